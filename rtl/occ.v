// On-chip clock controller

module occ (
    input  wire       fast_clock,
    input  wire       scan_clock,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       selected,
    input  wire [1:0] pulses,
    input  wire       keep_open,
    output wire       clock_out,
    output wire       gate_enable
);

    localparam IDLE  = 2'd0;
    localparam WAIT  = 2'd1;
    localparam PULSE = 2'd2;
    localparam HOLD  = 2'd3;

    wire       occ_test_mode;
    wire       occ_shift;
    reg        occ_shift_previous;
    reg  [1:0] occ_state;
    reg  [1:0] occ_count;
    reg  [1:0] occ_state_next;
    reg  [1:0] occ_count_next;
    reg        occ_enable;
    wire       gate_open;
    wire       gated_clock;

    // synchronize the test controls
    sync_2ff occ_test_mode_sync (
        .clock (fast_clock),
        .clear (1'b0),
        .d     (test_mode),
        .q     (occ_test_mode)
    );

    sync_2ff occ_scan_enable_sync (
        .clock (fast_clock),
        .clear (1'b0),
        .d     (scan_en),
        .q     (occ_shift)
    );

    // step through wait, pulses and hold after scan_en falls
    always @(*) begin
        occ_state_next = occ_state;
        occ_count_next = occ_count;
        if (~occ_test_mode | occ_shift) begin
            occ_state_next = IDLE;
            occ_count_next = 2'd0;
        end else begin
            case (occ_state)
                IDLE: begin
                    if (occ_shift_previous & selected) begin
                        occ_state_next = WAIT;
                        occ_count_next = 2'd1;
                    end
                end
                WAIT: begin
                    if (occ_count != 2'd0) begin
                        occ_count_next = occ_count - 2'd1;
                    end else if (pulses == 2'd0) begin
                        occ_state_next = HOLD;
                    end else begin
                        occ_state_next = PULSE;
                        occ_count_next = pulses - 2'd1;
                    end
                end
                PULSE: begin
                    if (occ_count != 2'd0)
                        occ_count_next = occ_count - 2'd1;
                    else
                        occ_state_next = HOLD;
                end
                default: begin
                    occ_state_next = HOLD;
                end
            endcase
        end
    end

    // The enable comes from a flop even in func mode, because timing
    // analysis blocks a gate whose enable is a constant.
    always @(posedge fast_clock) begin
        occ_shift_previous <= occ_shift;
        occ_state <= occ_state_next;
        occ_count <= occ_count_next;
        occ_enable <= ~occ_test_mode | (occ_state_next == PULSE);
    end

    // Keep the gate open while keep_open asks for it, which must come from
    // a flop on the fast clock because the gate latches it.
    assign gate_open = occ_enable | keep_open;

    // gate the fast clock
    clock_gate u_gate (
        .clock       (fast_clock),
        .enable      (gate_open),
        .gated_clock (gated_clock)
    );

    assign gate_enable = gate_open;

    // Select scan_clk in shift only. Both inputs are low when scan_en
    // changes, because the gate is off in test mode outside the pulses.
    clock_mux u_mux (
        .a      (gated_clock),
        .b      (scan_clock),
        .select (test_mode & scan_en),
        .y      (clock_out)
    );

endmodule
