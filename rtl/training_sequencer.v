// Training sequencer

module training_sequencer (
    input  wire        clock,
    input  wire        reset,

    // training configuration
    input  wire        start,
    input  wire [5:0]  preset_first,
    input  wire [5:0]  preset_last,
    input  wire [3:0]  match_count,
    input  wire [7:0]  timeout,

    // TS words from the link
    input  wire        ts_valid,
    input  wire [63:0] ts_word,
    output wire        ts_pop,

    // preset table port
    input  wire        table_request,
    input  wire        table_write,
    input  wire [1:0]  table_select,
    input  wire [5:0]  table_row,
    input  wire [27:0] table_wdata,
    output reg         table_ack,
    output wire [27:0] table_rdata,

    // to the flit source and status
    output wire        active,
    output wire        eq_override,
    output wire        loopback_request,
    output reg  [27:0] eq_fields,
    output wire        done,
    output wire        failed,
    output wire [3:0]  state,
    output wire [5:0]  preset_index
);

    localparam IDLE      = 3'd0;
    localparam READ      = 3'd1;
    localparam EQUALIZE  = 3'd2;
    localparam LOOPBACK  = 3'd3;
    localparam DONE      = 3'd4;
    localparam FAILED    = 3'd5;

    localparam PORT_IDLE   = 2'd0;
    localparam PORT_ACCESS = 2'd1;
    localparam PORT_ACK    = 2'd2;

    reg  [2:0]  train_state;
    reg  [2:0]  train_state_next;
    reg  [5:0]  preset;
    reg  [5:0]  preset_next;
    reg  [3:0]  run_length;
    reg  [3:0]  run_length_next;
    reg         step_start;
    reg         start_previous;
    reg         read_issued;
    reg         entry_loaded;
    reg  [9:0]  prescaler;
    reg  [7:0]  units;

    reg  [1:0]  port_state;
    reg         port_write;
    reg         sequencer_wait;
    reg         sequencer_capture;
    reg  [27:0] read_data;
    wire [27:0] memory_rdata;

    // detect the start request, which lasts one axi_clk cycle
    wire start_pulse = start & ~start_previous;

    always @(posedge clock) begin
        if (reset)
            start_previous <= 1'b0;
        else
            start_previous <= start;
    end

    // give the macro port to an AXI access first
    wire        axi_take = table_request & (table_select == 2'd0) & (port_state == PORT_IDLE);
    wire        read_idle = ~sequencer_wait & ~sequencer_capture;
    wire        sequencer_read = (train_state == READ) & ~read_issued & ~axi_take & (port_state == PORT_IDLE) & read_idle & ~start_pulse;
    wire        memory_enable = axi_take | sequencer_read;
    wire        memory_write = axi_take & table_write;
    wire [5:0]  memory_address = axi_take ? table_row : preset;

    sram_64x28 u_preset_mem (
        .clock   (clock),
        .enable  (memory_enable),
        .write   (memory_write),
        .address (memory_address),
        .wdata   (table_wdata),
        .rdata   (memory_rdata)
    );

    // answer the table bus with a four-phase handshake
    always @(posedge clock) begin
        if (reset) begin
            port_state <= PORT_IDLE;
            port_write <= 1'b0;
            table_ack <= 1'b0;
        end else begin
            case (port_state)
                PORT_IDLE: begin
                    if (axi_take) begin
                        port_write <= table_write;
                        port_state <= PORT_ACCESS;
                    end
                end
                PORT_ACCESS: begin
                    table_ack <= 1'b1;
                    port_state <= PORT_ACK;
                end
                default: begin
                    if (~table_request) begin
                        table_ack <= 1'b0;
                        port_state <= PORT_IDLE;
                    end
                end
            endcase
        end
    end

    // register the macro output in the cycle after each read
    always @(posedge clock) begin
        if (reset) begin
            sequencer_wait <= 1'b0;
            sequencer_capture <= 1'b0;
        end else begin
            sequencer_wait <= sequencer_read;
            sequencer_capture <= sequencer_wait;
        end
    end

    always @(posedge clock) begin
        if (((port_state == PORT_ACCESS) & ~port_write) | sequencer_wait)
            read_data <= memory_rdata;
    end

    assign table_rdata = read_data;

    // compare a TS1 with the symbols sent
    wire       ts1 = ts_valid & (ts_word[7:0] == 8'h1E);
    wire       symbol6_match = (ts_word[23:16] == eq_fields[7:0]);
    wire       symbol7_match = (ts_word[31:24] == {2'd0, eq_fields[13:8]});
    wire       symbol8_match = (ts_word[39:32] == {2'd0, eq_fields[19:14]});
    wire       symbol9_match = (ts_word[46:40] == {eq_fields[26], eq_fields[25:20]});
    wire       fields_match = symbol6_match & symbol7_match & symbol8_match & symbol9_match;
    wire [3:0] match_target = (match_count == 4'd0) ? 4'd1 : match_count;
    wire       match_reached = ({1'b0, run_length} + 5'd1 >= {1'b0, match_target});
    wire       loopback_seen = ts1 & ts_word[10];
    wire       entry_arrives = sequencer_capture & read_issued;
    wire       timed_out = (timeout != 8'd0) & (units >= timeout);

    // step through presets, loopback and the end states
    always @(*) begin
        train_state_next = train_state;
        preset_next = preset;
        run_length_next = run_length;
        step_start = 1'b0;
        if (start_pulse) begin
            train_state_next = READ;
            preset_next = preset_first;
            run_length_next = 4'd0;
            step_start = 1'b1;
        end else begin
            case (train_state)
                READ: begin
                    if (entry_arrives) begin
                        train_state_next = EQUALIZE;
                        run_length_next = 4'd0;
                    end else if (timed_out) begin
                        train_state_next = FAILED;
                    end
                end
                EQUALIZE: begin
                    if (ts1 & fields_match & match_reached) begin
                        step_start = 1'b1;
                        run_length_next = 4'd0;
                        if (preset == preset_last) begin
                            train_state_next = LOOPBACK;
                        end else begin
                            train_state_next = READ;
                            preset_next = preset + 6'd1;
                        end
                    end else if (timed_out) begin
                        train_state_next = FAILED;
                    end else if (ts1 & fields_match) begin
                        run_length_next = run_length + 4'd1;
                    end else if (ts1) begin
                        run_length_next = 4'd0;
                    end
                end
                LOOPBACK: begin
                    if (loopback_seen)
                        train_state_next = DONE;
                    else if (timed_out)
                        train_state_next = FAILED;
                end
                default: begin
                    train_state_next = train_state;
                end
            endcase
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            train_state <= IDLE;
            preset <= 6'd0;
            run_length <= 4'd0;
        end else begin
            train_state <= train_state_next;
            preset <= preset_next;
            run_length <= run_length_next;
        end
    end

    // fetch one entry per step
    always @(posedge clock) begin
        if (reset)
            read_issued <= 1'b0;
        else if (step_start)
            read_issued <= 1'b0;
        else if (sequencer_read)
            read_issued <= 1'b1;
    end

    // Keep sending the previous entry while the next one is read, so TS1s
    // in flight do not lose their fields between steps.
    always @(posedge clock) begin
        if (reset)
            entry_loaded <= 1'b0;
        else if (start_pulse)
            entry_loaded <= 1'b0;
        else if (entry_arrives & (train_state == READ))
            entry_loaded <= 1'b1;
    end

    always @(posedge clock) begin
        if (reset)
            eq_fields <= 28'd0;
        else if (entry_arrives & (train_state == READ) & ~start_pulse)
            eq_fields <= read_data;
    end

    // time each step in units of 1024 cycles
    always @(posedge clock) begin
        if (reset | step_start) begin
            prescaler <= 10'd0;
            units <= 8'd0;
        end else if (active) begin
            prescaler <= prescaler + 10'd1;
            if (prescaler == 10'd1023)
                units <= units + 8'd1;
        end
    end

    // take every TS word, and drop those that arrive outside a step
    assign ts_pop = ts_valid;

    // decode the outputs
    assign active = (train_state == READ) | (train_state == EQUALIZE) | (train_state == LOOPBACK);
    assign eq_override = active & entry_loaded;
    assign loopback_request = (train_state == LOOPBACK);
    assign done = (train_state == DONE);
    assign failed = (train_state == FAILED);
    assign state = {1'b0, train_state};
    assign preset_index = preset;

endmodule
