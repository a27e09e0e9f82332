`timescale 1ns/1ps

// Four-state check of the control outputs after reset

module xprop_tb;

    localparam real CORE_PERIOD = 0.941176;
    localparam real TX_PERIOD = 1.0;
    localparam real RX_PERIOD = 0.9997;
    localparam real SCAN_PERIOD = 8.0;
    localparam integer RESET_CYCLES = 24;
    localparam integer RUN_CYCLES = 400;
    localparam integer CHECK_CYCLES = 100;
    localparam integer OUTPUTS = 12;

    reg core_clk = 1'b0;
    reg tx_clk = 1'b0;
    reg rx_clk = 1'b0;
    reg scan_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg s_axi_aresetn = 1'b0;
    reg tx_rst_n = 1'b0;
    reg rx_rst_n = 1'b0;

    wire s_axi_awready;
    wire s_axi_wready;
    wire [1:0] s_axi_bresp;
    wire s_axi_bvalid;
    wire s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    wire s_axi_rvalid;
    wire axi_phase;
    wire irq;
    wire [511:0] phy_tx_data;
    wire [47:0] phy_tx_phase;
    wire phy_tx_valid;
    wire ts_ready;
    wire [31:0] scan_out;

    tamarillo_spg dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_clk      (scan_clk),
        .s_axi_aresetn (s_axi_aresetn),
        .s_axi_awaddr  (16'h0),
        .s_axi_awprot  (3'b000),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'h0),
        .s_axi_wstrb   (4'h0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (16'h0),
        .s_axi_arprot  (3'b000),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .axi_phase     (axi_phase),
        .irq           (irq),
        .tx_clk        (tx_clk),
        .tx_rst_n      (tx_rst_n),
        .phy_tx_data   (phy_tx_data),
        .phy_tx_phase  (phy_tx_phase),
        .phy_tx_valid  (phy_tx_valid),
        .rx_clk        (rx_clk),
        .rx_rst_n      (rx_rst_n),
        .ts_data       (64'h0),
        .ts_valid      (1'b0),
        .ts_ready      (ts_ready),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .occ_domain    (1'b0),
        .occ_pulses    (2'b00),
        .scan_in       (32'h0),
        .scan_out      (scan_out)
    );

    // clocks with unrelated phases
    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    initial #0.313 forever #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;
    initial #0.727 forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
    initial #1.9 forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

    // one flag per output that was ever unknown in the checked cycles
    reg [OUTPUTS-1:0] unknown_seen = {OUTPUTS{1'b0}};
    reg checking = 1'b0;

    function known;
        input [63:0] value;
        input integer width;
        integer index;
        begin
            known = 1'b1;
            for (index = 0; index < width; index = index + 1) begin
                if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
                    known = 1'b0;
                end
            end
        end
    endfunction

    always @(negedge core_clk or negedge tx_clk or negedge rx_clk) begin
        if (checking) begin
            if (!known(axi_phase, 1)) unknown_seen[0] = 1'b1;
            if (!known(irq, 1)) unknown_seen[1] = 1'b1;
            if (!known(s_axi_awready, 1)) unknown_seen[2] = 1'b1;
            if (!known(s_axi_wready, 1)) unknown_seen[3] = 1'b1;
            if (!known(s_axi_bresp, 2)) unknown_seen[4] = 1'b1;
            if (!known(s_axi_bvalid, 1)) unknown_seen[5] = 1'b1;
            if (!known(s_axi_arready, 1)) unknown_seen[6] = 1'b1;
            if (!known(s_axi_rresp, 2)) unknown_seen[7] = 1'b1;
            if (!known(s_axi_rvalid, 1)) unknown_seen[8] = 1'b1;
            if (!known(phy_tx_valid, 1)) unknown_seen[9] = 1'b1;
            if (!known(ts_ready, 1)) unknown_seen[10] = 1'b1;
            if (!known(scan_out, 32)) unknown_seen[11] = 1'b1;
        end
    end

    task report;
        input integer index;
        input [8*16-1:0] name;
        begin
            if (unknown_seen[index]) begin
                $display("xprop: FAIL %0s is unknown after reset", name);
            end else begin
                $display("xprop: ok   %0s", name);
            end
        end
    endtask

    integer failed;
    integer index;

    initial begin
        $display("xprop: resets asserted for %0d core cycles", RESET_CYCLES);
        repeat (RESET_CYCLES) @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        tx_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        $display("xprop: resets released, running %0d core cycles", RUN_CYCLES);
        repeat (RUN_CYCLES - CHECK_CYCLES) @(posedge core_clk);
        checking = 1'b1;
        $display("xprop: checking the control outputs for %0d core cycles", CHECK_CYCLES);
        repeat (CHECK_CYCLES) @(posedge core_clk);
        checking = 1'b0;
        report(0, "axi_phase");
        report(1, "irq");
        report(2, "s_axi_awready");
        report(3, "s_axi_wready");
        report(4, "s_axi_bresp");
        report(5, "s_axi_bvalid");
        report(6, "s_axi_arready");
        report(7, "s_axi_rresp");
        report(8, "s_axi_rvalid");
        report(9, "phy_tx_valid");
        report(10, "ts_ready");
        report(11, "scan_out");
        failed = 0;
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            failed = failed + unknown_seen[index];
        end
        $display("xprop: %0d passed, %0d failed", OUTPUTS - failed, failed);
        $finish;
    end

endmodule
