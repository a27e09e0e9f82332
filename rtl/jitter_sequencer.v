// Jitter sequencer

module jitter_sequencer #(
    parameter SLIP_WINDOW = 128,
    parameter OFFSET_WIDTH = $clog2(2 * SLIP_WINDOW + 1)
) (
    input  wire                    clock,
    input  wire                    reset,
    input  wire                    tx_reset,
    input  wire                    config_request,
    input  wire [28:0]             config_data,
    output reg                     config_ack,
    output reg                     config_stale,
    input  wire                    table_request,
    input  wire                    table_write,
    input  wire [7:0]              table_row,
    input  wire [63:0]             table_wdata,
    output reg                     table_ack,
    output reg  [63:0]             table_rdata,
    input  wire                    slot,
    input  wire                    word_valid,
    input  wire                    underrun_event,
    output wire [1:0]              rate,
    output reg                     underrun,
    output reg  [OFFSET_WIDTH-1:0] offset,
    output reg  [5:0]              phase,
    output reg                     saturated
);

    // A limited sample is {saturated, whole UI, phase}, with the whole UI
    // already clamped to SLIP_WINDOW.
    localparam WHOLE_WIDTH = OFFSET_WIDTH - 1;
    localparam SAMPLE_WIDTH = WHOLE_WIDTH + 7;
    localparam ENTRY_WIDTH = 4 * SAMPLE_WIDTH;
    localparam [9:0] SAMPLE_LIMIT = SLIP_WINDOW;
    localparam [WHOLE_WIDTH-1:0] WHOLE_LIMIT = SLIP_WINDOW;

    function [SAMPLE_WIDTH-1:0] limit_sample;
        input [15:0] sample;
        begin
            if (sample[15:6] > SAMPLE_LIMIT)
                limit_sample = {1'b1, WHOLE_LIMIT, 6'd0};
            else
                limit_sample = {1'b0, sample[WHOLE_WIDTH+5:0]};
        end
    endfunction

    // Configuration from the AXI side, taken on the rising request.
    // config_stale stays set from a tx reset until a configuration is
    // taken, so the AXI side sees a level however short the reset was.
    wire        config_synced;
    wire        config_capture = config_synced & ~config_ack;
    reg         slip_enable;
    reg  [1:0]  rate_setting;
    reg  [7:0]  last_entry;
    reg  [15:0] sample_last;

    sync_2ff u_config_sync (
        .clock (clock),
        .clear (tx_reset),
        .d     (config_request),
        .q     (config_synced)
    );

    wire [15:0] slots_minus_one = (config_data[15:0] == 16'd0) ? 16'd0 : config_data[15:0] - 16'd1;

    always @(posedge clock) begin
        if (tx_reset) begin
            config_ack <= 1'b0;
            slip_enable <= 1'b0;
            rate_setting <= 2'd0;
            last_entry <= 8'd0;
            sample_last <= 16'd0;
            config_stale <= 1'b1;
        end else begin
            config_ack <= config_synced;
            if (config_capture) begin
                config_stale <= 1'b0;
                slip_enable <= config_data[26];
                rate_setting <= config_data[25:24];
                last_entry <= config_data[23:16];
                sample_last <= slots_minus_one;
            end
        end
    end

    assign rate = rate_setting;

    wire        enable_next = config_capture ? config_data[26] : slip_enable;

    // RATE of the slot in which the lane FIFO read the word that the slip
    // units take next. The FIFO's slot register follows the RATE of two
    // edges before, and a read passes read_enable, data_ready and
    // read_valid before the slip units take the word with the offset
    // registered here, so the offset's scale follows rate_setting four
    // registers late, two bits a stage.
    reg  [7:0]  slot_rate;

    always @(posedge clock) begin
        if (tx_reset)
            slot_rate <= 8'd0;
        else
            slot_rate <= {slot_rate[5:0], rate_setting};
    end

    // table port from the AXI side
    wire        table_synced;
    reg         table_pending;
    reg         table_data_ready;
    wire        table_start = table_synced & ~table_ack & ~table_pending & ~table_data_ready;

    sync_2ff u_table_sync (
        .clock (clock),
        .clear (tx_reset),
        .d     (table_request),
        .q     (table_synced)
    );

    // While slip is off the walk waits at entry 0. Restart it and refetch
    // on every table write and configuration unless slip stays on, so that
    // the first samples after enabling follow the latest table and
    // LAST_ENTRY.
    wire        restart_request = (config_capture | (table_start & table_write)) & ~(slip_enable & enable_next);
    reg         walk_restart;

    // jitter profile, AXI ahead of the prefetch
    reg  [7:0]  fetch_entry;
    wire        fetch_start;
    wire [63:0] memory_data;
    reg  [63:0] memory_data_q;

    sram_256x64 u_jitter_mem (
        .clock        (clock),
        .chip_enable  (table_start | fetch_start),
        .write_enable (table_start & table_write),
        .address      (table_start ? table_row : fetch_entry),
        .write_data   (table_wdata),
        .read_data    (memory_data)
    );

    always @(posedge clock) begin
        memory_data_q <= memory_data;
    end

    always @(posedge clock) begin
        if (tx_reset) begin
            walk_restart <= 1'b0;
            table_pending <= 1'b0;
            table_data_ready <= 1'b0;
            table_ack <= 1'b0;
        end else begin
            walk_restart <= restart_request;
            table_pending <= table_start;
            table_data_ready <= table_pending;
            if (table_data_ready)
                table_ack <= 1'b1;
            else if (!table_synced)
                table_ack <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (table_data_ready)
            table_rdata <= memory_data_q;
    end

    // Keep the current entry and two more. At one word a cycle and one
    // slot per sample an entry lasts four cycles and a fetch takes three,
    // so an AXI access can take the port without leaving the walk short.
    reg  [ENTRY_WIDTH-1:0] entry_queue [0:2];
    reg  [1:0]             queue_count;
    reg  [1:0]             queue_head;
    reg  [1:0]             queue_tail;
    reg                    fetch_pending;
    reg                    fetch_data_ready;
    wire [2:0]             queue_claimed = {1'b0, queue_count} + {2'b0, fetch_pending} + {2'b0, fetch_data_ready};
    wire [ENTRY_WIDTH-1:0] fetched_entry;

    assign fetch_start = ~reset & ~table_start & ~walk_restart & (queue_claimed < 3'd3);

    genvar sample_number;
    generate
        for (sample_number = 0; sample_number < 4; sample_number = sample_number + 1) begin : g_limit
            assign fetched_entry[SAMPLE_WIDTH*sample_number +: SAMPLE_WIDTH] =
                limit_sample(memory_data_q[16*sample_number +: 16]);
        end
    endgenerate

    // Walk the samples. last_slot flags that the current sample has had
    // its last slot, worked out a cycle ahead from early signals so that
    // only word_valid is late.
    reg  [1:0]  sample_index;
    reg  [15:0] slot_count;
    reg         last_slot;
    reg         sample_shown;
    wire        word_used = sample_shown & word_valid;
    wire        sample_done = word_used & last_slot;
    wire        entry_done = sample_done & (sample_index == 2'd3);
    wire        queue_pop = entry_done & (queue_count != 2'd0);
    wire [1:0]  head_after = (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
    wire [15:0] sample_last_next = config_capture ? slots_minus_one : sample_last;
    wire [15:0] slot_count_up = slot_count + 16'd1;
    wire        last_after_start = (sample_last_next == 16'd0);
    wire        last_after_hold = (slot_count >= sample_last_next);
    wire        last_after_count = (slot_count_up >= sample_last_next);

    always @(posedge clock) begin
        if (reset || walk_restart) begin
            fetch_entry <= 8'd0;
            fetch_pending <= 1'b0;
            fetch_data_ready <= 1'b0;
            queue_count <= 2'd0;
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            sample_index <= 2'd0;
            slot_count <= 16'd0;
            last_slot <= last_after_start;
        end else begin
            fetch_pending <= fetch_start;
            fetch_data_ready <= fetch_pending;
            if (fetch_start)
                fetch_entry <= (fetch_entry >= last_entry) ? 8'd0 : fetch_entry + 8'd1;
            queue_count <= queue_count - {1'b0, queue_pop} + {1'b0, fetch_data_ready};
            if (queue_pop)
                queue_head <= head_after;
            if (fetch_data_ready)
                queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
            if (sample_done) begin
                slot_count <= 16'd0;
                sample_index <= sample_index + 2'd1;
                last_slot <= last_after_start;
            end else if (word_used) begin
                slot_count <= slot_count_up;
                last_slot <= last_after_count;
            end else begin
                last_slot <= last_after_hold;
            end
        end
    end

    // Fill the ring of three entries. A write never depends on word_valid.
    always @(posedge clock) begin
        if (fetch_data_ready)
            entry_queue[queue_tail] <= fetched_entry;
    end

    // Show the sample of the next word. The slip units register it once
    // more, and take it with the word that arrives in the same cycle as it
    // leaves here, so word n gets the sample after n words. Both choices
    // are ready before word_valid decides between them.
    wire [ENTRY_WIDTH-1:0]  entry_now = entry_queue[queue_head];
    wire [SAMPLE_WIDTH-1:0] first_after = entry_queue[head_after][SAMPLE_WIDTH-1:0];
    wire [1:0]              index_after = sample_index + 2'd1;
    wire [SAMPLE_WIDTH-1:0] sample_stay = entry_now[SAMPLE_WIDTH*sample_index +: SAMPLE_WIDTH];
    wire [SAMPLE_WIDTH-1:0] sample_step = (sample_index == 2'd3)
                                          ? first_after
                                          : entry_now[SAMPLE_WIDTH*index_after +: SAMPLE_WIDTH];
    wire                    ready_stay = (queue_count != 2'd0);
    wire                    ready_step = (sample_index == 2'd3) ? (queue_count >= 2'd2) : ready_stay;
    wire [SAMPLE_WIDTH-1:0] sample_next = sample_done ? sample_step : sample_stay;
    wire                    entry_ready = sample_done ? ready_step : ready_stay;
    wire                    show_sample = enable_next & entry_ready & ~reset & ~restart_request & ~walk_restart;
    wire [WHOLE_WIDTH-1:0]  whole_next = sample_next[WHOLE_WIDTH+5:6];
    reg                     sample_saturated;

    always @(posedge clock) begin
        sample_shown <= show_sample;
        if (!show_sample) begin
            offset <= {OFFSET_WIDTH{1'b0}};
            phase <= 6'd0;
            sample_saturated <= 1'b0;
        end else begin
            offset <= (slot_rate[7:6] == 2'd0) ? {whole_next, 1'b0} : {1'b0, whole_next};
            phase <= sample_next[5:0];
            sample_saturated <= sample_next[SAMPLE_WIDTH-1];
        end
    end

    // sticky status
    wire clear_saturated = config_capture & config_data[27];
    wire clear_underrun = config_capture & config_data[28];

    always @(posedge clock) begin
        if (tx_reset) begin
            saturated <= 1'b0;
            underrun <= 1'b0;
        end else begin
            if (word_used && sample_saturated)
                saturated <= 1'b1;
            else if (clear_saturated)
                saturated <= 1'b0;
            if (underrun_event)
                underrun <= 1'b1;
            else if (clear_underrun)
                underrun <= 1'b0;
        end
    end

endmodule
