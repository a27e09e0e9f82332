// Clocks, OCCs and reset synchronizers

module clock_reset (
    input  wire       core_clk,
    input  wire       tx_clk,
    input  wire       rx_clk,
    input  wire       scan_clk,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       occ_domain,
    input  wire [1:0] occ_pulses,
    input  wire       core_rst_n,
    input  wire       s_axi_aresetn,
    input  wire       tx_rst_n,
    input  wire       rx_rst_n,
    output wire       core_clock,
    output wire       axi_clock,
    output wire       tx_clock,
    output wire       rx_clock,
    output wire       core_reset,
    output wire       axi_reset,
    output wire       tx_reset,
    output wire       rx_reset,
    output wire       tx_clock_enable,
    output reg        occ_rx_enable,
    output reg        occ_axi_enable,
    output wire       axi_phase
);

    wire       shift_select;
    wire       axi_reset_sync;
    reg  [2:0] axi_reset_hold;
    reg        axi_reset_q;
    wire       divider_clear;
    reg        divider_q;
    reg        axi_phase_q;
    wire       axi_mode_sync;
    wire       core_gate_open;
    wire       axi_cycle_start;
    wire       axi_enable;
    wire       axi_gated;
    wire       rx_mode_sync;
    wire       rx_gated;

    assign shift_select = test_mode & scan_en;

    // core and tx OCCs
    occ u_core_occ (
        .fast_clock  (core_clk),
        .scan_clock  (scan_clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .selected    (~occ_domain),
        .pulses      (occ_pulses),
        .keep_open   (occ_axi_enable),
        .clock_out   (core_clock),
        .gate_enable (core_gate_open)
    );

    occ u_tx_occ (
        .fast_clock  (tx_clk),
        .scan_clock  (scan_clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .selected    (occ_domain),
        .pulses      (occ_pulses),
        .keep_open   (1'b0),
        .clock_out   (tx_clock),
        .gate_enable (tx_clock_enable)
    );

    // synchronize the resets
    sync_2ff u_core_reset_sync (
        .clock (core_clock),
        .clear (1'b0),
        .d     (~core_rst_n),
        .q     (core_reset)
    );

    sync_2ff u_axi_reset_sync (
        .clock (core_clock),
        .clear (1'b0),
        .d     (~s_axi_aresetn),
        .q     (axi_reset_sync)
    );

    sync_2ff u_tx_reset_sync (
        .clock (tx_clock),
        .clear (1'b0),
        .d     (~tx_rst_n),
        .q     (tx_reset)
    );

    sync_2ff u_rx_reset_sync (
        .clock (rx_clock),
        .clear (1'b0),
        .d     (~rx_rst_n),
        .q     (rx_reset)
    );

    // Hold the AXI reset four core cycles past its release, so the AXI
    // domain sees it on two axi_clk edges even when the divider has just
    // started.
    always @(posedge core_clock) begin
        if (axi_reset_sync)
            axi_reset_hold <= 3'd4;
        else if (axi_reset_hold != 3'd0)
            axi_reset_hold <= axi_reset_hold - 3'd1;
    end

    always @(posedge core_clock) begin
        axi_reset_q <= axi_reset_sync | (axi_reset_hold != 3'd0);
    end

    assign axi_reset = axi_reset_q;

    // divide the core clock by two
    assign divider_clear = core_reset & axi_reset_sync;

    always @(posedge core_clock) begin
        if (divider_clear)
            divider_q <= 1'b0;
        else
            divider_q <= ~divider_q;
    end

    // mark the core cycle that ends on an axi_clk rising edge
    always @(posedge core_clock) begin
        if (divider_clear)
            axi_phase_q <= 1'b1;
        else
            axi_phase_q <= divider_q;
    end

    assign axi_phase = axi_phase_q;

    // The gate enables run on the free port clocks, outside the scan
    // chains, so they stay off through shift and capture.
    sync_2ff occ_axi_mode_sync (
        .clock (core_clk),
        .clear (1'b0),
        .d     (~test_mode),
        .q     (axi_mode_sync)
    );

    // The AXI enable changes only where an axi_clk cycle starts, and while it
    // is high the core OCC gate stays open, so every axi_clk cycle that starts
    // with it high ends on an edge. A cycle starts at each core_clk edge after
    // which the divider is high, and at every edge while it is cleared.
    assign axi_cycle_start = divider_clear | (core_gate_open ^ divider_q);

    always @(posedge core_clk) begin
        if (axi_cycle_start)
            occ_axi_enable <= axi_mode_sync;
    end

    // Pass every second core_clock pulse as the AXI clock
    // The gate is clocked by core_clock itself and enabled in the cycles that end on an
    // AXI edge, so that it closes while its clock is low whenever test mode stops the
    // core clock, and the AXI clock never stays high. While the divider is cleared, every
    // pulse passes, so the AXI registers take their synchronous reset while both domains
    // are in reset.
    assign axi_enable = occ_axi_enable & ~divider_q;

    clock_gate u_axi_gate (
        .clock       (core_clock),
        .enable      (axi_enable),
        .gated_clock (axi_gated)
    );

    clock_mux u_axi_mux (
        .a      (axi_gated),
        .b      (scan_clk),
        .select (shift_select),
        .y      (axi_clock)
    );

    // gate and select the rx clock
    sync_2ff occ_rx_mode_sync (
        .clock (rx_clk),
        .clear (1'b0),
        .d     (~test_mode),
        .q     (rx_mode_sync)
    );

    always @(posedge rx_clk) begin
        occ_rx_enable <= rx_mode_sync;
    end

    clock_gate u_rx_gate (
        .clock       (rx_clk),
        .enable      (occ_rx_enable),
        .gated_clock (rx_gated)
    );

    clock_mux u_rx_mux (
        .a      (rx_gated),
        .b      (scan_clk),
        .select (shift_select),
        .y      (rx_clock)
    );

endmodule
