// Registers and table access

module reg_file (
    input  wire         clock,
    input  wire         reset,

    // access from the AXI slave
    input  wire         access_valid,
    input  wire         access_write,
    input  wire [15:0]  access_address,
    input  wire [31:0]  access_wdata,
    input  wire [3:0]   access_wstrb,
    output reg          access_done,
    output reg          access_error,
    output reg  [31:0]  access_rdata,
    output reg          irq,

    // core-side registers and status
    input  wire         core_reset,
    output reg          stream_enable,
    output reg          source_select,
    output reg  [1:0]   core_rate,
    output reg  [6:0]   flit_first,
    output reg  [6:0]   flit_last,
    output reg  [5:0]   script_first,
    output reg  [5:0]   script_last,
    output reg          train_start,
    output reg  [5:0]   preset_first,
    output reg  [5:0]   preset_last,
    output reg  [3:0]   match_count,
    output reg  [7:0]   train_timeout,
    input  wire         train_done,
    input  wire         train_failed,
    input  wire [3:0]   train_state,
    input  wire [5:0]   train_preset,
    input  wire         lane_fifo_ready,

    // core-side table bus
    output reg          table_request,
    output reg          table_write,
    output reg  [1:0]   table_select,
    output reg  [8:0]   table_row,
    output wire [511:0] table_wdata,
    input  wire         source_table_ack,
    input  wire [511:0] source_table_rdata,
    input  wire         preset_table_ack,
    input  wire [27:0]  preset_table_rdata,

    // tx and rx domains
    input  wire         tx_reset_async,
    input  wire         rx_reset_async,
    output reg          jitter_table_request,
    output reg          jitter_table_write,
    output reg  [7:0]   jitter_table_row,
    output wire [63:0]  jitter_table_wdata,
    input  wire         jitter_table_ack,
    input  wire [63:0]  jitter_table_rdata,
    output reg          tx_config_request,
    output reg  [28:0]  tx_config_data,
    input  wire         tx_config_ack,
    input  wire         tx_config_stale,
    input  wire         tx_saturated,
    input  wire         tx_underrun
);

    localparam IDLE           = 3'd0;
    localparam FINISH         = 3'd1;
    localparam CORE_REQUEST   = 3'd2;
    localparam CORE_RELEASE   = 3'd3;
    localparam JITTER_REQUEST = 3'd4;
    localparam JITTER_RELEASE = 3'd5;
    localparam CONFIG_WAIT    = 3'd6;

    localparam SEND_IDLE    = 2'd0;
    localparam SEND_REQUEST = 2'd1;
    localparam SEND_RELEASE = 2'd2;

    localparam SELECT_PRESET = 2'd0;
    localparam SELECT_SCRIPT = 2'd1;
    localparam SELECT_FLIT   = 2'd2;

    localparam ID_VALUE = 32'h53504701;

    integer word;

    // register contents
    reg          slip_enable;
    reg  [7:0]   last_entry;
    reg  [15:0]  sample_slots;
    reg  [3:0]   irq_enable;
    reg  [511:0] staging;
    reg  [27:0]  preset_word;

    // access state
    reg  [2:0]   state;
    reg  [3:0]   guard_count;

    // tx configuration sender
    reg  [1:0]   send_state;
    reg          config_pending;
    reg          clear_saturated_pending;
    reg          clear_underrun_pending;

    // synchronized tx and rx levels
    wire         tx_in_reset;
    wire         config_stale;
    wire         rx_in_reset;
    wire         saturated;
    wire         underrun;
    wire         jitter_ack;
    wire         config_ack;

    // synchronize the tx and rx levels
    sync_2ff u_tx_reset_sync (
        .clock (clock),
        .clear (1'b0),
        .d     (tx_reset_async),
        .q     (tx_in_reset)
    );

    sync_2ff u_rx_reset_sync (
        .clock (clock),
        .clear (1'b0),
        .d     (rx_reset_async),
        .q     (rx_in_reset)
    );

    sync_2ff u_saturated_sync (
        .clock (clock),
        .clear (1'b0),
        .d     (tx_saturated),
        .q     (saturated)
    );

    sync_2ff u_underrun_sync (
        .clock (clock),
        .clear (1'b0),
        .d     (tx_underrun),
        .q     (underrun)
    );

    sync_2ff u_jitter_ack_sync (
        .clock (clock),
        .clear (1'b0),
        .d     (jitter_table_ack),
        .q     (jitter_ack)
    );

    sync_2ff u_config_ack_sync (
        .clock (clock),
        .clear (1'b0),
        .d     (tx_config_ack),
        .q     (config_ack)
    );

    sync_2ff u_config_stale_sync (
        .clock (clock),
        .clear (1'b0),
        .d     (tx_config_stale),
        .q     (config_stale)
    );

    // decode the address
    wire [15:0] address = access_address;
    wire [2:0]  register_index = address[4:2];
    wire        register_hit = (address[15:5] == 11'd0);
    wire        preset_hit = (address[15:8] == 8'h10);
    wire        jitter_hit = (address[15:11] == 5'b00100);
    wire        script_hit = (address[15:12] == 4'h4);
    wire        flit_hit = address[15];
    wire        core_table_hit = preset_hit | script_hit | flit_hit;
    wire        table_hit = core_table_hit | jitter_hit;
    wire [3:0]  staging_index = jitter_hit ? {3'd0, address[2]} : address[5:2];
    wire        row_last_word = jitter_hit ? address[2] : (address[5:2] == 4'd15);
    wire [31:0] write_mask = {{8{access_wstrb[3]}}, {8{access_wstrb[2]}}, {8{access_wstrb[1]}}, {8{access_wstrb[0]}}};

    // read values
    wire [31:0] control_value = {26'd0, 1'b0, slip_enable, core_rate, source_select, stream_enable};
    wire [31:0] flit_range_value = {9'd0, flit_last, 9'd0, flit_first};
    wire [31:0] script_range_value = {10'd0, script_last, 10'd0, script_first};
    wire [31:0] jitter_config_value = {sample_slots, 8'd0, last_entry};
    wire [31:0] train_config_value = {train_timeout, 4'd0, match_count, 2'd0, preset_last, 2'd0, preset_first};
    // Register the core reset and the core acknowledges, so that no core_clk
    // path ends deep in this domain after only one core cycle.
    reg core_in_reset;
    reg source_ack_seen;
    reg preset_ack_seen;
    always @(posedge clock) begin
        core_in_reset <= core_reset;
        source_ack_seen <= source_table_ack;
        preset_ack_seen <= preset_table_ack;
    end

    // show a tx reset until the tx side has taken the registers again
    wire        tx_reset_shown = tx_in_reset | config_stale;
    wire [31:0] status_value = {10'd0, train_preset, 4'd0, train_state, train_failed, train_done, lane_fifo_ready, rx_in_reset, tx_reset_shown, core_in_reset, underrun, saturated};
    wire [31:0] irq_enable_value = {24'd0, irq_enable[3], irq_enable[2], 4'd0, irq_enable[1], irq_enable[0]};

    reg  [31:0] register_value;

    always @(*) begin
        case (register_index)
            3'd0: register_value = ID_VALUE;
            3'd1: register_value = control_value;
            3'd2: register_value = flit_range_value;
            3'd3: register_value = script_range_value;
            3'd4: register_value = jitter_config_value;
            3'd5: register_value = train_config_value;
            3'd6: register_value = status_value;
            default: register_value = irq_enable_value;
        endcase
    end

    // merge the strobed bytes into the register
    wire [31:0] merged = (register_value & ~write_mask) | (access_wdata & write_mask);

    // check a write for a forbidden rate change and for tx-side fields
    wire        rate_changes = (merged[3:2] != core_rate);
    wire        rate_error = (register_index == 3'd1) & rate_changes & (stream_enable | merged[0]);
    wire        clear_saturated = access_wdata[0] & access_wstrb[0];
    wire        clear_underrun = access_wdata[1] & access_wstrb[0];
    reg         tx_change;

    always @(*) begin
        case (register_index)
            3'd1: tx_change = rate_changes | (merged[4] != slip_enable);
            3'd4: tx_change = (merged != jitter_config_value);
            3'd6: tx_change = clear_saturated | clear_underrun;
            default: tx_change = 1'b0;
        endcase
    end

    // qualify the access in the idle state
    wire        start = (state == IDLE) & access_valid;
    wire        guard_done = (guard_count == 4'd0);
    wire        core_busy = source_ack_seen | preset_ack_seen | ~guard_done;
    wire        jitter_busy = jitter_ack | ~guard_done;
    wire        register_write = start & register_hit & access_write & ~rate_error;
    wire        config_write = register_write & tx_change & ~tx_in_reset;
    wire        table_blocked = (core_table_hit & core_in_reset) | (jitter_hit & tx_in_reset);
    wire        table_access = start & table_hit & ~table_blocked;
    wire        staging_only = access_write & ~preset_hit & ~row_last_word;
    wire        core_start = table_access & core_table_hit & ~staging_only & ~core_busy;
    wire        jitter_start = table_access & jitter_hit & ~staging_only & ~jitter_busy;
    wire        staging_write = (table_access & staging_only) | ((core_start | jitter_start) & access_write & ~preset_hit);
    wire        immediate_error = start & ((register_hit & access_write & rate_error) | (table_hit & table_blocked) | ~(register_hit | table_hit));
    wire        immediate_done = immediate_error | (start & register_hit & ~config_write) | (table_access & staging_only);

    // pick the word of a core table row
    wire [31:0] source_word = source_table_rdata[32 * address[5:2] +: 32];
    wire        core_ack = (table_select == SELECT_PRESET) ? preset_ack_seen : source_ack_seen;
    wire        send_idle = (send_state == SEND_IDLE);

    // step through an access
    always @(posedge clock) begin
        if (reset) begin
            state <= IDLE;
            access_done <= 1'b0;
            access_error <= 1'b0;
            table_request <= 1'b0;
            jitter_table_request <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (immediate_done) begin
                        access_done <= 1'b1;
                        access_error <= immediate_error;
                        state <= FINISH;
                    end else if (config_write) begin
                        state <= CONFIG_WAIT;
                    end else if (core_start) begin
                        table_request <= 1'b1;
                        state <= CORE_REQUEST;
                    end else if (jitter_start) begin
                        jitter_table_request <= 1'b1;
                        state <= JITTER_REQUEST;
                    end
                end
                FINISH: begin
                    access_done <= 1'b0;
                    state <= IDLE;
                end
                CORE_REQUEST: begin
                    if (core_in_reset) begin
                        table_request <= 1'b0;
                        access_done <= 1'b1;
                        access_error <= 1'b1;
                        state <= FINISH;
                    end else if (core_ack) begin
                        table_request <= 1'b0;
                        state <= CORE_RELEASE;
                    end
                end
                CORE_RELEASE: begin
                    if (~core_ack | core_in_reset) begin
                        access_done <= 1'b1;
                        access_error <= 1'b0;
                        state <= FINISH;
                    end
                end
                JITTER_REQUEST: begin
                    if (tx_in_reset) begin
                        jitter_table_request <= 1'b0;
                        access_done <= 1'b1;
                        access_error <= 1'b1;
                        state <= FINISH;
                    end else if (jitter_ack) begin
                        jitter_table_request <= 1'b0;
                        state <= JITTER_RELEASE;
                    end
                end
                JITTER_RELEASE: begin
                    if (~jitter_ack | tx_in_reset) begin
                        access_done <= 1'b1;
                        access_error <= 1'b0;
                        state <= FINISH;
                    end
                end
                default: begin
                    if (tx_in_reset | (~config_pending & send_idle)) begin
                        access_done <= 1'b1;
                        access_error <= 1'b0;
                        state <= FINISH;
                    end
                end
            endcase
        end
    end

    // Hold off new handshakes for a while after a reset or an abort, so that
    // an acknowledge still on its way from an old request is not taken for a
    // new one.
    always @(posedge clock) begin
        if (reset)
            guard_count <= 4'd15;
        else if ((state == CORE_REQUEST) & core_in_reset)
            guard_count <= 4'd15;
        else if (((state == JITTER_REQUEST) | (state == JITTER_RELEASE)) & tx_in_reset)
            guard_count <= 4'd15;
        else if ((send_state != SEND_IDLE) & tx_in_reset)
            guard_count <= 4'd15;
        else if (~guard_done)
            guard_count <= guard_count - 4'd1;
    end

    // capture the read data
    always @(posedge clock) begin
        if (reset)
            access_rdata <= 32'd0;
        else if (start & register_hit)
            access_rdata <= register_value;
        else if (immediate_done)
            access_rdata <= 32'd0;
        else if ((state == CORE_REQUEST) & core_ack & ~table_write & (table_select == SELECT_PRESET))
            access_rdata <= {4'd0, preset_table_rdata};
        else if ((state == CORE_REQUEST) & core_ack & ~table_write)
            access_rdata <= source_word;
        else if ((state == JITTER_REQUEST) & jitter_ack & ~jitter_table_write)
            access_rdata <= address[2] ? jitter_table_rdata[63:32] : jitter_table_rdata[31:0];
    end

    // latch the core table command
    always @(posedge clock) begin
        if (reset) begin
            table_write <= 1'b0;
            table_select <= SELECT_PRESET;
            table_row <= 9'd0;
        end else if (core_start) begin
            table_write <= access_write;
            if (preset_hit) begin
                table_select <= SELECT_PRESET;
                table_row <= {3'd0, address[7:2]};
            end else if (script_hit) begin
                table_select <= SELECT_SCRIPT;
                table_row <= {3'd0, address[11:6]};
            end else begin
                table_select <= SELECT_FLIT;
                table_row <= address[14:6];
            end
        end
    end

    // A preset write goes straight to its entry, with zero in bytes that
    // are not strobed.
    always @(posedge clock) begin
        if (reset)
            preset_word <= 28'd0;
        else if (core_start & preset_hit & access_write)
            preset_word <= access_wdata[27:0] & write_mask[27:0];
    end

    assign table_wdata = {staging[511:28], (table_select == SELECT_PRESET) ? preset_word : staging[27:0]};

    // Latch the jitter table command. It has no reset, because the tx side
    // may still take a request that an AXI reset withdrew.
    always @(posedge clock) begin
        if (jitter_start) begin
            jitter_table_write <= access_write;
            jitter_table_row <= address[10:3];
        end
    end

    assign jitter_table_wdata = staging[63:0];

    // The staging register has no reset, and an AXI reset leaves its words.
    always @(posedge clock) begin
        for (word = 0; word < 16; word = word + 1) begin
            if (staging_write & (staging_index == word[3:0]))
                staging[32 * word +: 32] <= (staging[32 * word +: 32] & ~write_mask) | (access_wdata & write_mask);
        end
    end

    // write the registers
    always @(posedge clock) begin
        if (reset) begin
            stream_enable <= 1'b0;
            source_select <= 1'b0;
            core_rate <= 2'd0;
            slip_enable <= 1'b0;
        end else if (register_write & (register_index == 3'd1)) begin
            stream_enable <= merged[0];
            source_select <= merged[1];
            core_rate <= merged[3:2];
            slip_enable <= merged[4];
        end
    end

    always @(posedge clock) begin
        if (reset)
            train_start <= 1'b0;
        else
            train_start <= register_write & (register_index == 3'd1) & merged[5];
    end

    always @(posedge clock) begin
        if (reset) begin
            flit_first <= 7'd0;
            flit_last <= 7'd127;
        end else if (register_write & (register_index == 3'd2)) begin
            flit_first <= merged[6:0];
            flit_last <= merged[22:16];
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            script_first <= 6'd0;
            script_last <= 6'd63;
        end else if (register_write & (register_index == 3'd3)) begin
            script_first <= merged[5:0];
            script_last <= merged[21:16];
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            last_entry <= 8'd0;
            sample_slots <= 16'd1;
        end else if (register_write & (register_index == 3'd4)) begin
            last_entry <= merged[7:0];
            sample_slots <= merged[31:16];
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            preset_first <= 6'd0;
            preset_last <= 6'd63;
            match_count <= 4'd1;
            train_timeout <= 8'd0;
        end else if (register_write & (register_index == 3'd5)) begin
            preset_first <= merged[5:0];
            preset_last <= merged[13:8];
            match_count <= merged[19:16];
            train_timeout <= merged[31:24];
        end
    end

    always @(posedge clock) begin
        if (reset)
            irq_enable <= 4'd0;
        else if (register_write & (register_index == 3'd7))
            irq_enable <= {merged[7], merged[6], merged[1], merged[0]};
    end

    // raise the interrupt
    always @(posedge clock) begin
        if (reset)
            irq <= 1'b0;
        else
            irq <= (saturated & irq_enable[0]) | (underrun & irq_enable[1]) | (train_done & irq_enable[2]) | (train_failed & irq_enable[3]);
    end

    // Collect tx configuration changes. A change and an AXI reset each ask
    // for a new copy, and so does config_stale after a tx reset. The flag is
    // looked at only between handshakes. It falls as the copy that clears
    // it is acknowledged, well before that handshake ends, so one tx reset
    // never asks twice.
    wire send_start = send_idle & config_pending & ~tx_in_reset & ~config_ack & guard_done;
    wire send_abort = (send_state == SEND_REQUEST) & tx_in_reset;

    always @(posedge clock) begin
        if (reset)
            config_pending <= 1'b1;
        else if (config_write | send_abort)
            config_pending <= 1'b1;
        else if (send_start)
            config_pending <= 1'b0;
        else if (config_stale & send_idle)
            config_pending <= 1'b1;
    end

    always @(posedge clock) begin
        if (reset) begin
            clear_saturated_pending <= 1'b0;
            clear_underrun_pending <= 1'b0;
        end else if (config_write & (register_index == 3'd6)) begin
            clear_saturated_pending <= clear_saturated;
            clear_underrun_pending <= clear_underrun;
        end else if (send_start | tx_in_reset) begin
            clear_saturated_pending <= 1'b0;
            clear_underrun_pending <= 1'b0;
        end
    end

    // send the configuration with a four-phase handshake
    always @(posedge clock) begin
        if (reset) begin
            send_state <= SEND_IDLE;
            tx_config_request <= 1'b0;
        end else begin
            case (send_state)
                SEND_IDLE: begin
                    if (send_start) begin
                        tx_config_request <= 1'b1;
                        send_state <= SEND_REQUEST;
                    end
                end
                SEND_REQUEST: begin
                    if (tx_in_reset) begin
                        tx_config_request <= 1'b0;
                        send_state <= SEND_IDLE;
                    end else if (config_ack) begin
                        tx_config_request <= 1'b0;
                        send_state <= SEND_RELEASE;
                    end
                end
                default: begin
                    if (~config_ack | tx_in_reset)
                        send_state <= SEND_IDLE;
                end
            endcase
        end
    end

    // Hold the data from the request until the acknowledge falls. Like the
    // jitter table command it has no reset, and it changes only with the
    // next request.
    always @(posedge clock) begin
        if (send_start)
            tx_config_data <= {clear_underrun_pending, clear_saturated_pending, slip_enable, core_rate, last_entry, sample_slots};
    end

endmodule
