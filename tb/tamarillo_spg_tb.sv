`timescale 1ns/1ps

// tamarillo-spg top-level testbench

module tamarillo_spg_tb;

    // clock periods and phases
    localparam real TX_PERIOD = 1.0;
    localparam real RX_PERIOD = 0.9997;
    localparam real SCAN_PERIOD = 8.0;
    localparam real TX_START = 0.313;
    localparam real RX_START = 0.727;
    localparam real SCAN_START = 1.9;

    // Drive every input a little after the edge that launches it. The block
    // derives axi_clk, tx_clock and rx_clock through gates, so an input that
    // changed in the edge's own time step would race those clocks.
    localparam real DRIVE_DELAY = 0.1;

    // scan_en rises only after every clock gate has closed
    localparam real SCAN_ENABLE_DELAY = 20.0;

    // design constants
    localparam int SLIP_WINDOW = 64;
    localparam logic [31:0] BLOCK_ID = 32'h53504701;
    localparam logic [22:0] LFSR_TAPS = 23'h210124;
    localparam logic [7:0] TS1_SYMBOL = 8'h1E;
    localparam logic [7:0] TS2_SYMBOL = 8'h2D;

    // register map
    localparam logic [15:0] ID_ADDRESS = 16'h0000;
    localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
    localparam logic [15:0] FLIT_RANGE_ADDRESS = 16'h0008;
    localparam logic [15:0] SCRIPT_RANGE_ADDRESS = 16'h000C;
    localparam logic [15:0] JITTER_CONFIG_ADDRESS = 16'h0010;
    localparam logic [15:0] TRAIN_CONFIG_ADDRESS = 16'h0014;
    localparam logic [15:0] STATUS_ADDRESS = 16'h0018;
    localparam logic [15:0] IRQ_ENABLE_ADDRESS = 16'h001C;
    localparam logic [15:0] PRESET_BASE = 16'h1000;
    localparam logic [15:0] JITTER_BASE = 16'h2000;
    localparam logic [15:0] SCRIPT_BASE = 16'h4000;
    localparam logic [15:0] FLIT_BASE = 16'h8000;

    // register fields
    localparam logic [31:0] STREAM_ENABLE = 32'h01;
    localparam logic [31:0] SOURCE_SELECT = 32'h02;
    localparam logic [31:0] SLIP_ENABLE = 32'h10;
    localparam logic [31:0] TRAIN_START = 32'h20;
    localparam logic [31:0] JITTER_SATURATED = 32'h01;
    localparam logic [31:0] UNDERRUN = 32'h02;
    localparam logic [31:0] CORE_IN_RESET = 32'h04;
    localparam logic [31:0] TX_IN_RESET = 32'h08;
    localparam logic [31:0] RX_IN_RESET = 32'h10;
    localparam logic [31:0] LANE_FIFO_READY = 32'h20;
    localparam logic [31:0] TRAIN_DONE = 32'h40;
    localparam logic [31:0] TRAIN_FAILED = 32'h80;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // Latency bounds seen from the ports. A reset acts on ts_ready,
    // phy_tx_valid and the AXI ready and valid outputs within 8 cycles of
    // its own clock. The AXI reset is held four core cycles past its two
    // synchronizer flops and acts on the next axi_clk edge, so an access
    // waiting at the release is taken at the latest ten core edges after it.
    localparam int RESET_LATENCY = 8;
    localparam int AXI_RESET_LATENCY = RESET_LATENCY;
    localparam int AXI_FIRST_ACCESS_EDGES = 10;
    localparam int CORE_FIRST_ACCESS_EDGES = 6;
    localparam real TX_FIRST_ACCESS_NS = 12.0;
    localparam int RX_RESET_LATENCY = RESET_LATENCY;
    localparam int CORE_TS_LATENCY = 12;
    localparam int TS_FIRST_ACCEPT_EDGES = 16;
    localparam int TX_VALID_FALL_CYCLES = RESET_LATENCY;
    localparam int CORE_VALID_FALL_CYCLES = 40;
    localparam int AXI_TIMEOUT_EDGES = 4000;

    // clocks
    real core_period = 0.941176;
    logic core_clk = 1'b0;
    logic tx_clk = 1'b0;
    logic rx_clk = 1'b0;
    logic scan_clk = 1'b0;

    // resets
    logic core_rst_n = 1'b0;
    logic s_axi_aresetn = 1'b0;
    logic tx_rst_n = 1'b0;
    logic rx_rst_n = 1'b0;

    // AXI4-Lite
    logic [15:0] s_axi_awaddr = 16'h0;
    logic [2:0] s_axi_awprot = 3'b000;
    logic s_axi_awvalid = 1'b0;
    wire s_axi_awready;
    logic [31:0] s_axi_wdata = 32'h0;
    logic [3:0] s_axi_wstrb = 4'h0;
    logic s_axi_wvalid = 1'b0;
    wire s_axi_wready;
    wire [1:0] s_axi_bresp;
    wire s_axi_bvalid;
    logic s_axi_bready = 1'b0;
    logic [15:0] s_axi_araddr = 16'h0;
    logic [2:0] s_axi_arprot = 3'b000;
    logic s_axi_arvalid = 1'b0;
    wire s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    wire s_axi_rvalid;
    logic s_axi_rready = 1'b0;
    wire axi_phase;
    wire irq;

    // PHY and TS link
    wire [511:0] phy_tx_data;
    wire [47:0] phy_tx_phase;
    wire phy_tx_valid;
    logic [63:0] ts_data = 64'h0;
    logic ts_valid = 1'b0;
    wire ts_ready;

    // test controls, functional mode
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic occ_domain = 1'b0;
    logic [1:0] occ_pulses = 2'b00;
    logic [31:0] scan_in = 32'h0;
    wire [31:0] scan_out;

    tamarillo_spg dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_clk      (scan_clk),
        .s_axi_aresetn (s_axi_aresetn),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awprot  (s_axi_awprot),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arprot  (s_axi_arprot),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .axi_phase     (axi_phase),
        .irq           (irq),
        .tx_clk        (tx_clk),
        .tx_rst_n      (tx_rst_n),
        .phy_tx_data   (phy_tx_data),
        .phy_tx_phase  (phy_tx_phase),
        .phy_tx_valid  (phy_tx_valid),
        .rx_clk        (rx_clk),
        .rx_rst_n      (rx_rst_n),
        .ts_data       (ts_data),
        .ts_valid      (ts_valid),
        .ts_ready      (ts_ready),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .occ_domain    (occ_domain),
        .occ_pulses    (occ_pulses),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // verdict and progress
    string test_name = "";

    function automatic void fail(input string reason);
        $display("BENCH FAIL %s: %s", test_name, reason);
        $fatal(1, "%s", reason);
    endfunction

    function automatic void note(input string message);
        $display("[%10.3f ns] %s: %s", $realtime, test_name, message);
    endfunction

    // Schedule each edge from its ideal time, so that rounding to the 1 ps
    // resolution never accumulates into a period error. A hold stops
    // core_clk low and keeps its phase, so no pulse is cut short.
    bit core_clock_held = 1'b0;

    initial begin : core_clock_source
        real edge_time;
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 0.941176;
        end
        edge_time = 0.0;
        forever begin
            edge_time = edge_time + core_period / 2.0;
            #(edge_time - $realtime);
            if (!(core_clock_held && core_clk == 1'b0)) begin
                core_clk = ~core_clk;
            end
        end
    end

    // A hold stops tx_clk low, as the PHY does, and each pulse asked for
    // while it is held gives one full cycle on the usual edge times.
    bit tx_clock_held = 1'b0;
    int tx_pulses_due = 0;

    initial begin : tx_clock_source
        real edge_time;
        edge_time = TX_START;
        forever begin
            #(edge_time - $realtime);
            if (!tx_clock_held || tx_clk == 1'b1) begin
                tx_clk = ~tx_clk;
            end else if (tx_pulses_due > 0) begin
                tx_pulses_due = tx_pulses_due - 1;
                tx_clk = 1'b1;
            end
            edge_time = edge_time + TX_PERIOD / 2.0;
        end
    end

    initial begin : rx_clock_source
        real edge_time;
        edge_time = RX_START;
        forever begin
            #(edge_time - $realtime);
            rx_clk = ~rx_clk;
            edge_time = edge_time + RX_PERIOD / 2.0;
        end
    end

    // The tester holds scan_clk low through a capture, so that scan_en can
    // rise and fall with no shift edge reaching the scan chains.
    bit scan_clock_held = 1'b0;

    initial begin : scan_clock_source
        real edge_time;
        edge_time = SCAN_START;
        forever begin
            #(edge_time - $realtime);
            if (!(scan_clock_held && scan_clk == 1'b0)) begin
                scan_clk = ~scan_clk;
            end
            edge_time = edge_time + SCAN_PERIOD / 2.0;
        end
    end

    // edge counters and reset ages
    longint core_edges = 0;
    longint tx_cycle = 0;
    longint rx_edges = 0;
    int core_reset_edges = 0;
    int axi_reset_edges = 0;
    int axi_quiet_edges = 0;
    int rx_reset_edges = 0;

    always @(posedge core_clk) begin
        core_edges = core_edges + 1;
        core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
        axi_reset_edges = s_axi_aresetn ? 0 : axi_reset_edges + 1;
        axi_quiet_edges = s_axi_aresetn ? axi_quiet_edges + 1 : 0;
    end

    always @(posedge rx_clk) begin
        rx_edges = rx_edges + 1;
        rx_reset_edges = rx_rst_n ? 0 : rx_reset_edges + 1;
    end

    // Port checks that hold in every run
    bit startup_done = 1'b0;
    bit phase_check_on = 1'b1;
    longint phase_changes = 0;
    logic previous_phase = 1'b0;
    logic previous_bvalid = 1'b0;
    logic previous_bready = 1'b0;
    logic [1:0] previous_bresp = 2'b00;
    logic previous_rvalid = 1'b0;
    logic previous_rready = 1'b0;
    logic [1:0] previous_rresp = 2'b00;
    logic [31:0] previous_rdata = 32'h0;

    // AXI handshake outputs around test mode
    bit handshake_check_on = 1'b1;
    logic mode_seen = 1'b0;
    int mode_edges = 1000;
    int mode_axi_edges = 1000;
    logic [4:0] handshake_before [2] = '{5'b00000, 5'b00000};
    logic phase_before [2] = '{1'b1, 1'b1};

    // count core and axi_clk edges since test_mode last changed
    always @(posedge core_clk) begin
        if (test_mode !== mode_seen) begin
            mode_seen = test_mode;
            mode_edges = 0;
            mode_axi_edges = 0;
        end
        mode_edges = (mode_edges < 1000) ? mode_edges + 1 : mode_edges;
        if (previous_phase === 1'b1 && mode_axi_edges < 1000) begin
            mode_axi_edges = mode_axi_edges + 1;
        end
    end

    // The AXI domain moves on at most three axi_clk edges (six core_clk
    // edges) after test_mode rises, and again from the fifth core_clk edge
    // after it falls. While the core domain is held, axi_phase holds too, so
    // an output change after a low axi_phase counts as the start of an
    // axi_clk cycle only when axi_phase is low in the next cycle and high in
    // the one after it.
    function automatic void check_handshake_outputs();
        logic [4:0] handshake;
        int edges;
        int axi_edges;
        int closing_edge;
        handshake = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
        edges = (test_mode !== mode_seen) ? 0 : mode_edges;
        axi_edges = (test_mode !== mode_seen) ? 0 : mode_axi_edges;
        closing_edge = (axi_phase === 1'b1) ? edges + 1 : edges + 2;

        // high only in axi_clk cycles that end on a moving edge
        if (handshake !== 5'b00000 && test_mode === 1'b1 && (axi_edges + 1 > 3 || closing_edge > 6)) begin
            fail($sformatf("AXI ready or valid %b in the axi_clk cycle that ends on core_clk edge %0d (axi_clk edge %0d) after test_mode rose",
                handshake, closing_edge, axi_edges + 1));
        end
        if (handshake !== 5'b00000 && test_mode === 1'b0 && closing_edge < 5) begin
            fail($sformatf("AXI ready or valid %b in the axi_clk cycle that ends on core_clk edge %0d after test_mode fell",
                handshake, closing_edge));
        end

        // change only where an axi_clk cycle starts
        if (handshake_before[1] !== handshake_before[0] && phase_before[0] !== 1'b1
                && (phase_before[1] === 1'b1 || axi_phase !== 1'b1)) begin
            fail($sformatf("AXI ready or valid went from %b to %b on a core_clk edge in the middle of an axi_clk cycle",
                handshake_before[0], handshake_before[1]));
        end
        handshake_before[0] = handshake_before[1];
        handshake_before[1] = handshake;
        phase_before[0] = phase_before[1];
        phase_before[1] = axi_phase;
    endfunction

    always @(negedge core_clk) begin
        if (startup_done && handshake_check_on) begin
            check_handshake_outputs();
        end

        if (startup_done && phase_check_on && axi_phase === previous_phase) begin
            fail($sformatf("axi_phase stayed %b for two core cycles", axi_phase));
        end
        if (axi_phase !== previous_phase) begin
            phase_changes = phase_changes + 1;
        end
        previous_phase = axi_phase;

        if (axi_reset_edges >= AXI_RESET_LATENCY
                && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b00000) begin
            fail($sformatf("AXI ready or valid high while s_axi_aresetn is low (aw %b w %b b %b ar %b r %b)",
                s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
        end

        if (startup_done && $isunknown({axi_phase, irq, s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid,
                s_axi_arready, s_axi_rresp, s_axi_rvalid, phy_tx_valid, ts_ready, scan_out})) begin
            fail("a control output is unknown after reset");
        end

        // hold each response until it is taken
        if (axi_phase === 1'b1) begin
            if (axi_quiet_edges > 2 * AXI_RESET_LATENCY) begin
                if (previous_bvalid && !previous_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp)) begin
                    fail("write response changed before it was taken");
                end
                if (previous_rvalid && !previous_rready
                        && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== previous_rresp || s_axi_rdata !== previous_rdata)) begin
                    fail("read response changed before it was taken");
                end
            end
            previous_bvalid = s_axi_bvalid;
            previous_bready = s_axi_bready;
            previous_bresp = s_axi_bresp;
            previous_rvalid = s_axi_rvalid;
            previous_rready = s_axi_rready;
            previous_rresp = s_axi_rresp;
            previous_rdata = s_axi_rdata;
        end
    end

    always @(negedge rx_clk) begin
        if (rx_reset_edges >= RX_RESET_LATENCY && ts_ready !== 1'b0) begin
            fail("ts_ready high while rx_rst_n is low");
        end
        if (core_reset_edges >= CORE_TS_LATENCY && ts_ready !== 1'b0) begin
            fail("ts_ready high while core_rst_n is low");
        end
    end

    // AXI master on core_clk, active on axi_clk edges
    logic sample_awready = 1'b0;
    logic sample_wready = 1'b0;
    logic sample_bvalid = 1'b0;
    logic [1:0] sample_bresp = 2'b00;
    logic sample_arready = 1'b0;
    logic sample_rvalid = 1'b0;
    logic [1:0] sample_rresp = 2'b00;
    logic [31:0] sample_rdata = 32'h0;
    realtime step_time = -1.0;
    bit axi_busy = 1'b0;

    // Sample in the core cycle with axi_phase high, which ends on an axi_clk
    // edge, then drive just after that edge.
    task automatic axi_step();
        do begin
            @(negedge core_clk);
        end while (axi_phase !== 1'b1);
        sample_awready = s_axi_awready;
        sample_wready = s_axi_wready;
        sample_bvalid = s_axi_bvalid;
        sample_bresp = s_axi_bresp;
        sample_arready = s_axi_arready;
        sample_rvalid = s_axi_rvalid;
        sample_rresp = s_axi_rresp;
        sample_rdata = s_axi_rdata;
        @(posedge core_clk);
        #(DRIVE_DELAY);
        step_time = $realtime;
    endtask

    task automatic axi_claim();
        while (axi_busy) begin
            @(posedge core_clk);
        end
        axi_busy = 1'b1;
    endtask

    task automatic axi_claim_aligned();
        axi_claim();
        if ($realtime != step_time) begin
            axi_step();
        end
    endtask

    // The master process performs every access. Callers only post a request
    // and wait, so that the handshake code exists once.
    bit request_pending = 1'b0;
    bit request_write = 1'b0;
    logic [15:0] request_address = 16'h0;
    logic [31:0] request_data = 32'h0;
    logic [3:0] request_strobe = 4'h0;
    bit request_check = 1'b0;
    logic [1:0] request_response = 2'b00;
    logic [31:0] request_expected = 32'h0;
    logic [31:0] request_mask = 32'h0;
    bit request_table = 1'b0;
    string request_what = "";
    logic [31:0] reply_data = 32'h0;
    logic [1:0] reply_response = 2'b00;
    longint reply_edge = 0;
    realtime reply_accept_time = 0.0;
    longint reply_count = 0;

    always begin : axi_master
        int edges;
        bit address_taken;
        bit data_taken;
        wait (request_pending);
        if ($realtime != step_time) begin
            axi_step();
        end
        edges = 0;
        address_taken = 1'b0;
        data_taken = !request_write;
        if (request_write) begin
            s_axi_awaddr = request_address;
            s_axi_awvalid = 1'b1;
            s_axi_wdata = request_data;
            s_axi_wstrb = request_strobe;
            s_axi_wvalid = 1'b1;
            s_axi_bready = 1'b1;
        end else begin
            s_axi_araddr = request_address;
            s_axi_arvalid = 1'b1;
            s_axi_rready = 1'b1;
        end
        forever begin
            axi_step();
            if (request_write ? sample_bvalid : sample_rvalid) begin
                if (!(address_taken && data_taken)) begin
                    fail($sformatf("response before the access to %h was taken", request_address));
                end
                reply_response = request_write ? sample_bresp : sample_rresp;
                reply_data = sample_rdata;
                break;
            end
            if (s_axi_awvalid && sample_awready) begin
                address_taken = 1'b1;
                s_axi_awvalid = 1'b0;
                reply_edge = core_edges;
                reply_accept_time = $realtime;
            end
            if (s_axi_wvalid && sample_wready) begin
                data_taken = 1'b1;
                s_axi_wvalid = 1'b0;
            end
            if (s_axi_arvalid && sample_arready) begin
                address_taken = 1'b1;
                s_axi_arvalid = 1'b0;
                reply_edge = core_edges;
                reply_accept_time = $realtime;
            end
            edges = edges + 1;
            if (edges > AXI_TIMEOUT_EDGES) begin
                fail($sformatf("access to %h got no response", request_address));
            end
        end
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        check_reply();
        request_pending = 1'b0;
        reply_count = reply_count + 1;
    end

    task automatic axi_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input bit check = 1'b0, input logic [1:0] response = OKAY,
                              input logic [31:0] expected = 32'h0, input logic [31:0] mask = 32'h0,
                              input bit modelled = 1'b0, input string what = "");
        longint ticket;
        axi_claim();
        request_write = write;
        request_address = address;
        request_data = data;
        request_strobe = strobe;
        request_check = check;
        request_response = response;
        request_expected = expected;
        request_mask = mask;
        request_table = modelled;
        request_what = what;
        ticket = reply_count;
        request_pending = 1'b1;
        wait (reply_count != ticket);
        axi_busy = 1'b0;
    endtask

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output longint accept_edge);
        axi_access(1'b1, address, data, strobe);
        response = reply_response;
        accept_edge = reply_edge;
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                            output longint accept_edge);
        axi_access(1'b0, address, 32'h0, 4'h0);
        data = reply_data;
        response = reply_response;
        accept_edge = reply_edge;
    endtask

    function automatic string response_name(input logic [1:0] response);
        return (response == OKAY) ? "OKAY" : (response == SLVERR) ? "SLVERR" : $sformatf("%b", response);
    endfunction

    task automatic write_word(input logic [15:0] address, input logic [31:0] data,
                              input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
        axi_access(1'b1, address, data, strobe, 1'b1, expected);
    endtask

    task automatic read_word(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
        axi_access(1'b0, address, 32'h0, 4'h0, 1'b1, expected);
        data = reply_data;
    endtask

    task automatic check_word(input logic [15:0] address, input logic [31:0] expected, input string what,
                              input logic [31:0] mask = 32'hFFFFFFFF);
        axi_access(1'b0, address, 32'h0, 4'h0, 1'b1, OKAY, expected, mask, 1'b0, what);
    endtask

    task automatic read_status(output logic [31:0] status);
        read_word(STATUS_ADDRESS, status);
    endtask

    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real limit_ns, input string what);
        logic [31:0] status;
        realtime deadline;
        deadline = $realtime + limit_ns;
        forever begin
            read_status(status);
            if ((status & mask) == value) begin
                break;
            end
            if ($realtime > deadline) begin
                fail($sformatf("%s: STATUS is %h after %0.0f ns", what, status, limit_ns));
            end
        end
    endtask

    // Deterministic values, independent of the simulator's seed
    logic [63:0] random_state = 64'h9E3779B97F4A7C15;

    function automatic logic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[47:16];
    endfunction

    function automatic logic [511:0] random_row();
        logic [511:0] row;
        for (int word = 0; word < 16; word++) begin
            row[32 * word +: 32] = next_random();
        end
        return row;
    endfunction

    // Tables, with the staging register modelled so that every row that a
    // write commits can be read back and compared
    logic [31:0] staging_model [16];
    bit staging_known [16];
    logic [31:0] table_model [int];

    function automatic bit is_preset(input logic [15:0] address);
        return address >= PRESET_BASE && address < PRESET_BASE + 16'h100;
    endfunction

    function automatic bit is_jitter(input logic [15:0] address);
        return address >= JITTER_BASE && address < JITTER_BASE + 16'h800;
    endfunction

    function automatic logic [31:0] merge_bytes(input logic [31:0] old_word, input logic [31:0] new_word,
                                                input logic [3:0] strobe);
        logic [31:0] merged;
        for (int lane = 0; lane < 4; lane++) begin
            merged[8 * lane +: 8] = strobe[lane] ? new_word[8 * lane +: 8] : old_word[8 * lane +: 8];
        end
        return merged;
    endfunction

    task automatic table_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
        axi_access(1'b1, address, data, strobe, 1'b1, OKAY, 32'h0, 32'h0, 1'b1);
    endtask

    function automatic void model_table_write(input logic [15:0] address, input logic [31:0] data,
                                              input logic [3:0] strobe);
        int word;
        int row_words;
        logic [15:0] row_base;
        if (is_preset(address)) begin
            table_model[int'(address)] = merge_bytes(32'h0, data, strobe) & 32'h0FFFFFFF;
        end else begin
            row_words = is_jitter(address) ? 2 : 16;
            word = is_jitter(address) ? int'(address[2]) : int'(address[5:2]);
            row_base = is_jitter(address) ? {address[15:3], 3'b000} : {address[15:6], 6'b000000};
            staging_model[word] = merge_bytes(staging_known[word] ? staging_model[word] : 32'h0, data, strobe);
            staging_known[word] = staging_known[word] || strobe == 4'hF;
            if (word == row_words - 1) begin
                for (int index = 0; index < row_words; index++) begin
                    if (staging_known[index]) begin
                        table_model[int'(row_base) + 4 * index] = staging_model[index];
                    end else begin
                        table_model.delete(int'(row_base) + 4 * index);
                    end
                end
            end
        end
    endfunction

    // Check a finished access as its caller asked
    function automatic void check_reply();
        if (request_check && reply_response !== request_response) begin
            fail($sformatf("%s of %h answered %s, expected %s", request_write ? "write" : "read", request_address,
                response_name(reply_response), response_name(request_response)));
        end
        if (!request_write && (reply_data & request_mask) !== (request_expected & request_mask)) begin
            fail($sformatf("%s at %h reads %h, expected %h", request_what, request_address, reply_data & request_mask,
                request_expected & request_mask));
        end
        if (request_table && reply_response == OKAY) begin
            if (request_write) begin
                model_table_write(request_address, request_data, request_strobe);
            end else if (table_model.exists(int'(request_address)) && reply_data !== table_model[int'(request_address)]) begin
                fail($sformatf("%s: word at %h reads %h, expected %h", request_what, request_address, reply_data,
                    table_model[int'(request_address)]));
            end
        end
    endfunction

    task automatic table_write_row(input logic [15:0] base, input int row, input logic [511:0] data);
        for (int word = 0; word < 16; word++) begin
            table_write(base + 16'(64 * row + 4 * word), data[32 * word +: 32]);
        end
    endtask

    task automatic table_write_jitter(input int entry, input logic [63:0] data);
        table_write(JITTER_BASE + 16'(8 * entry), data[31:0]);
        table_write(JITTER_BASE + 16'(8 * entry + 4), data[63:32]);
    endtask

    task automatic check_table(input logic [15:0] address, input int words, input string what);
        for (int index = 0; index < words; index++) begin
            axi_access(1'b0, address + 16'(4 * index), 32'h0, 4'h0, 1'b1, OKAY, 32'h0, 32'h0, 1'b1, what);
        end
    endtask

    // Test vectors
    logic [511:0] flit_beats [0:511];
    logic [63:0] jitter_entries [0:255];
    logic [511:0] expected_data [0:1023];
    logic [47:0] expected_phase [0:1023];
    logic [511:0] reference_data [0:1023];
    int flit_count = 0;
    int expected_count = 0;
    int reference_count = 0;

    // Count the value lines of a hex file, or return -1 when it is missing
    function automatic int hex_lines(input string path);
        int file;
        int count;
        string line;
        file = $fopen(path, "r");
        if (file == 0) begin
            return -1;
        end
        count = 0;
        while ($fgets(line, file) > 0) begin
            for (int index = 0; index < line.len(); index++) begin
                if (line[index] != " " && line[index] != "\t" && line[index] != "\n" && line[index] != "\r") begin
                    if (line[index] != "/") begin
                        count = count + 1;
                    end
                    break;
                end
            end
        end
        $fclose(file);
        return count;
    endfunction

    function automatic void require_lines(input string path, input int minimum, input int maximum);
        int count;
        count = hex_lines(path);
        if (count < 0) begin
            fail($sformatf("cannot read %s", path));
        end
        if (count < minimum || count > maximum) begin
            fail($sformatf("%s has %0d values, expected %0d to %0d", path, count, minimum, maximum));
        end
    endfunction

    task automatic load_case(input string name, input int words, input bit with_jitter);
        string directory;
        directory = {"tests/cases/", name, "/"};
        require_lines({directory, "flits.hex"}, 64, 512);
        require_lines({directory, "expected_data.hex"}, words, words);
        require_lines({directory, "expected_phase.hex"}, words, words);
        $readmemh({directory, "flits.hex"}, flit_beats);
        flit_count = hex_lines({directory, "flits.hex"});
        $readmemh({directory, "expected_data.hex"}, expected_data);
        $readmemh({directory, "expected_phase.hex"}, expected_phase);
        expected_count = words;
        if (with_jitter) begin
            require_lines({directory, "jitter.hex"}, 8, 256);
            $readmemh({directory, "jitter.hex"}, jitter_entries);
        end
        note($sformatf("read %s: %0d beats, %0d expected words", directory, flit_count, words));
    endtask

    // Loop bounds in variables keep the per-bit and per-lane loops rolled,
    // because unrolled copies of their bodies make the compiled bench huge
    int word_bits = 64;
    int word_bytes = 8;
    int lane_count = 8;
    int slip_window = SLIP_WINDOW;

    // PHY monitor
    bit monitor_on = 1'b0;
    bit compare_on = 1'b0;
    bit lanes_on = 1'b0;
    bit block_mode = 1'b0;
    bit slip_on = 1'b0;
    bit decode_on = 1'b0;
    int next_expected = 0;
    longint words_since_restart = 0;
    longint total_words = 0;
    longint first_valid_cycle = -1;
    longint last_valid_cycle = -1;
    bit restart_armed = 1'b0;
    bit restart_source_only = 1'b0;
    bit restart_fell = 1'b0;
    bit reset_held = 1'b0;
    longint restart_deadline = 0;
    int restart_count = 0;
    bit cadence_on = 1'b0;
    int cadence_period = 1;
    int cadence_words = 0;
    bit window_on = 1'b0;
    longint window_slots = 0;
    longint window_valid = 0;

    // descrambler state for the lane check
    localparam logic [22:0] LANE_SEEDS [8] = '{23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB,
                                               23'h010F12, 23'h19CFC9, 23'h0277CE, 23'h1BB807};
    logic [22:0] lane_lfsr [8];
    logic [63:0] lane_beat [8];
    int block_position = 0;
    int beat_position = 0;
    longint beat_counter = 0;
    int range_first_beat = 0;
    int range_beats = 64;

    // slip check state
    int slip_sample_slots = 1;
    int slip_last_entry = 0;
    int slip_previous_delay = -1;
    int slip_crossings = 0;
    logic [1:0] slot_rate = 2'd0;

    // The slots of a new RATE are taken to start at the first word that
    // follows a gap, because the words read before the tx side took the
    // RATE still leave in consecutive cycles.
    bit rate_watch_on = 1'b0;
    logic [1:0] rate_watch_rate = 2'd0;
    longint rate_watch_first = -1;

    // Through a capture the port clocks run on while the block's own clocks
    // stop, so the monitor then takes a word only when the data changes
    bit change_only = 1'b0;
    logic [511:0] last_taken_data = 512'h0;

    // word spacing, fixed phase and recorded words
    bit spacing_on = 1'b0;
    int spacing_period = 1;
    bit phase_fixed_on = 1'b0;
    logic [5:0] phase_fixed = 6'd0;
    bit record_on = 1'b0;
    logic [511:0] recorded_words [$];

    function automatic void restart_stream();
        next_expected = 0;
        words_since_restart = 0;
        first_valid_cycle = -1;
        for (int lane = 0; lane < 8; lane++) begin
            lane_lfsr[lane] = LANE_SEEDS[lane];
        end
        block_position = 0;
        beat_position = 0;
        beat_counter = 0;
        slip_previous_delay = -1;
        restart_count = restart_count + 1;
    endfunction

    // A new start of streaming begins again at FIRST, and the scramblers
    // carry on from where they stopped
    function automatic void restart_source();
        words_since_restart = 0;
        first_valid_cycle = -1;
        beat_position = 0;
        beat_counter = 0;
        restart_count = restart_count + 1;
    endfunction

    function automatic string lane_difference(input logic [511:0] seen, input logic [511:0] expected);
        for (int lane = 0; lane < lane_count; lane++) begin
            if (seen[64 * lane +: 64] !== expected[64 * lane +: 64]) begin
                return $sformatf("lane %0d is %h, expected %h", lane, seen[64 * lane +: 64], expected[64 * lane +: 64]);
            end
        end
        return "lanes equal";
    endfunction

    // Compare a descrambled beat with the flit buffer. Bytes 242 to 255 of a
    // flit hold CRC and FEC, which only the vectors check.
    function automatic void check_beat();
        int beat;
        int byte_index;
        int flit_byte;
        beat = range_first_beat + int'(beat_counter % longint'(range_beats));
        for (int lane = 0; lane < lane_count; lane++) begin
            for (int symbol = 0; symbol < word_bytes; symbol++) begin
                byte_index = 8 * symbol + lane;
                flit_byte = 64 * (beat % 4) + byte_index;
                if (flit_byte < 242 && lane_beat[lane][8 * symbol +: 8] !== flit_beats[beat][8 * byte_index +: 8]) begin
                    fail($sformatf("stream beat %0d: lane %0d carries %h after descrambling, flit buffer beat %0d holds %h (lanes out of step or data wrong)",
                        beat_counter, lane, lane_beat[lane], beat, flit_beats[beat]));
                end
            end
        end
    endfunction

    function automatic void check_lanes(input logic [511:0] data);
        logic output_bit;
        for (int bit_index = 0; bit_index < word_bits; bit_index++) begin
            if (block_mode && block_position < 2) begin
                for (int lane = 0; lane < lane_count; lane++) begin
                    if (data[64 * lane + bit_index] !== (block_position == 1)) begin
                        fail($sformatf("word %0d lane %0d: sync header bit %0d is wrong", words_since_restart, lane,
                            block_position));
                    end
                end
            end else begin
                for (int lane = 0; lane < lane_count; lane++) begin
                    output_bit = lane_lfsr[lane][22];
                    lane_beat[lane][beat_position] = data[64 * lane + bit_index] ^ output_bit;
                    lane_lfsr[lane] = {lane_lfsr[lane][21:0], output_bit} ^ (output_bit ? LFSR_TAPS : 23'h0);
                end
                beat_position = beat_position + 1;
                if (beat_position == 64) begin
                    check_beat();
                    beat_position = 0;
                    beat_counter = beat_counter + 1;
                end
            end
            if (block_mode) begin
                block_position = (block_position == 129) ? 0 : block_position + 1;
            end
        end
    endfunction

    // Delay of slot n in 1/64 UI after saturation, as the profile gives it
    function automatic int profile_delay(input longint word);
        longint slots;
        longint index;
        logic [15:0] sample;
        slots = (slip_sample_slots == 0) ? 1 : slip_sample_slots;
        index = (word / slots) % (4 * (slip_last_entry + 1));
        sample = jitter_entries[index / 4][16 * (index % 4) +: 16];
        if (int'(sample[15:6]) > SLIP_WINDOW) begin
            return 64 * SLIP_WINDOW;
        end
        return int'(sample);
    endfunction

    // bits per UI in the slot of the word under check
    function automatic int ui_bits();
        return (slot_rate == 2'd0) ? 2 : 1;
    endfunction

    function automatic logic [63:0] reference_bits(input int lane, input longint start);
        logic [63:0] bits;
        longint position;
        for (int index = 0; index < word_bits; index++) begin
            position = start + index;
            bits[index] = (position < 0) ? 1'b0 : reference_data[position / 64][64 * lane + int'(position % 64)];
        end
        return bits;
    endfunction

    // Bits by which this word lies back in the unslipped stream, or -1
    function automatic int measure_shift(input int lane, input logic [63:0] word, input longint slot);
        for (int shift = 0; shift <= 2 * slip_window; shift++) begin
            if (reference_bits(lane, 64 * slot - shift) == word) begin
                return shift;
            end
        end
        return -1;
    endfunction

    // The delay of a word follows from its slot number alone, so every lane
    // is compared with the unslipped stream at the profile's delay
    function automatic void check_slip(input logic [511:0] data, input logic [47:0] phase);
        longint slot;
        int sample;
        int delay;
        int found;
        string found_text;
        slot = words_since_restart;
        if (slot >= reference_count) begin
            return;
        end
        sample = profile_delay(slot);
        delay = sample / 64;
        for (int lane = 0; lane < lane_count; lane++) begin
            if (reference_bits(lane, 64 * slot - ui_bits() * delay) !== data[64 * lane +: 64]) begin
                found = measure_shift(lane, data[64 * lane +: 64], slot);
                found_text = (found < 0) ? $sformatf("is not found up to %0d bits back", 2 * slip_window)
                    : $sformatf("is %0d bits back", found);
                fail($sformatf("word %0d in a %0d GT/s slot: lane %0d %s in its stream, the profile's %0d UI + %0d/64 puts it %0d bits back",
                    slot, 64 >> slot_rate, lane, found_text, delay, sample % 64, ui_bits() * delay));
            end
            if (int'(phase[6 * lane +: 6]) != sample % 64) begin
                fail($sformatf("slot %0d: lane %0d phase is %0d/64, the profile gives %0d UI + %0d/64", slot, lane,
                    phase[6 * lane +: 6], delay, sample % 64));
            end
        end
        if (slip_previous_delay >= 0 && delay != slip_previous_delay) begin
            slip_crossings = slip_crossings + 1;
        end
        slip_previous_delay = delay;
    endfunction

    // Script rows and presets written by the training runs
    logic [511:0] script_rows [0:63];
    logic [27:0] preset_entries [0:63];
    int script_first_row = 0;
    int script_pairs = 1;
    int preset_first = 0;
    int preset_last = 0;
    logic [511:0] pair_first_beat = 512'h0;
    longint pair_count = 0;

    // Training as seen at the PHY. TS1s that carry the script row's own
    // equalization symbols are let pass at any time, because nothing fixes
    // what is sent while a preset is read or after training ends.
    bit track_on = 1'b0;
    bit track_wait_first = 1'b0;
    int track_stage = -1;
    bit track_loopback = 1'b0;
    int track_limit = 63;
    int track_presets_seen = 0;

    // Error detector echo
    bit echo_on = 1'b0;
    bit echo_without_loopback = 1'b0;
    real echo_delay = 60.0;
    int echo_ts1_count = 0;
    logic [63:0] ts_queue [$];
    realtime ts_due [$];
    longint ts_taken = 0;
    longint ts_taken_edge = 0;
    logic [63:0] ts_last_taken = 64'h0;

    function automatic logic [31:0] equalization_symbols(input logic [27:0] entry);
        logic [7:0] symbol6;
        logic [7:0] symbol7;
        logic [7:0] symbol8;
        logic [6:0] symbol9;
        symbol6 = entry[7:0];
        symbol7 = {2'b00, entry[13:8]};
        symbol8 = {2'b00, entry[19:14]};
        symbol9 = {entry[26], entry[25:20]};
        return {^{symbol6, symbol7, symbol8, symbol9}, symbol9, symbol8, symbol7, symbol6};
    endfunction

    function automatic logic [63:0] ts_word(input logic [7:0] symbol0, input logic [7:0] symbol5,
                                            input logic [31:0] equalization, input logic [7:0] lane,
                                            input logic [7:0] rates);
        return {rates, lane, equalization, symbol5, symbol0};
    endfunction

    function automatic string stage_name(input int stage, input bit loopback);
        if (stage < 0) begin
            return "table symbols";
        end
        return loopback ? $sformatf("preset %0d with loopback", stage) : $sformatf("preset %0d", stage);
    endfunction

    function automatic void track_training(input int stage, input bit loopback);
        if (!track_on) begin
            return;
        end
        if (track_wait_first) begin
            if (stage == preset_first && !loopback) begin
                track_wait_first = 1'b0;
                track_stage = stage;
                track_loopback = 1'b0;
                track_presets_seen = 1;
                note($sformatf("TS1s carry preset %0d", stage));
            end
            return;
        end
        if ((stage == track_stage && loopback == track_loopback) || (stage < 0 && !loopback)) begin
            return;
        end
        if (!track_loopback && !loopback && stage == track_stage + 1 && stage <= preset_last) begin
            track_presets_seen = track_presets_seen + 1;
            note($sformatf("TS1s carry preset %0d", stage));
        end else if (!track_loopback && loopback && stage == preset_last && track_stage == preset_last) begin
            note("TS1s request loopback");
        end else begin
            fail($sformatf("TS1s went from %s to %s", stage_name(track_stage, track_loopback),
                stage_name(stage, loopback)));
        end
        if (stage > track_limit) begin
            fail($sformatf("training reached preset %0d with no matching TS1 returned", stage));
        end
        track_stage = stage;
        track_loopback = loopback;
    endfunction

    function automatic logic [63:0] lane_word(input logic [511:0] beat, input int lane);
        logic [63:0] word;
        for (int symbol = 0; symbol < word_bytes; symbol++) begin
            word[8 * symbol +: 8] = beat[8 * (8 * symbol + lane) +: 8];
        end
        return word;
    endfunction

    // Decode one row pair of ordered sets at 64 GT/s with slip off
    function automatic void decode_pair(input logic [511:0] first_beat, input logic [511:0] second_beat);
        int pair;
        int row;
        int stage;
        int lane_stage;
        bit loopback;
        bit lane_loopback;
        bit have_ts1;
        int echo_lane;
        logic [63:0] sent_first;
        logic [63:0] sent_second;
        logic [63:0] table_first;
        logic [63:0] table_second;
        logic [31:0] equalization;
        logic [63:0] echo;
        pair = int'((words_since_restart / 2) % script_pairs);
        row = script_first_row + 2 * pair;
        stage = -1;
        loopback = 1'b0;
        have_ts1 = 1'b0;
        for (int lane = 0; lane < lane_count; lane++) begin
            sent_first = first_beat[64 * lane +: 64];
            sent_second = second_beat[64 * lane +: 64];
            table_first = lane_word(script_rows[row], lane);
            table_second = lane_word(script_rows[row + 1], lane);
            if (table_first[7:0] == TS1_SYMBOL) begin
                if (sent_first[39:0] !== table_first[39:0] || sent_second[63:16] !== table_second[63:16]
                        || (sent_first[47:40] & 8'hFB) !== table_first[47:40]) begin
                    fail($sformatf("pair %0d lane %0d: TS1 symbols outside 6 to 9 and the loopback bit differ from script rows %0d and %0d (sent %h %h, table %h %h)",
                        pair_count, lane, row, row + 1, sent_first, sent_second, table_first, table_second));
                end
                lane_loopback = sent_first[42];
                equalization = {sent_second[15:0], sent_first[63:48]};
                lane_stage = -2;
                if (equalization === {table_second[15:0], table_first[63:48]}) begin
                    lane_stage = -1;
                end else begin
                    for (int preset = preset_first; preset <= preset_last; preset++) begin
                        if (equalization === equalization_symbols(preset_entries[preset])) begin
                            lane_stage = preset;
                            break;
                        end
                    end
                end
                if (lane_stage == -2) begin
                    fail($sformatf("pair %0d lane %0d: TS1 symbols 9 to 6 are %h, which match neither the script row nor one whole preset from %0d to %0d",
                        pair_count, lane, equalization, preset_first, preset_last));
                end
                if (have_ts1 && (lane_stage != stage || lane_loopback != loopback)) begin
                    fail($sformatf("pair %0d: lane %0d carries %s while another lane carries %s", pair_count, lane,
                        stage_name(lane_stage, lane_loopback), stage_name(stage, loopback)));
                end
                stage = lane_stage;
                loopback = lane_loopback;
                have_ts1 = 1'b1;
            end else if (sent_first !== table_first || sent_second !== table_second) begin
                fail($sformatf("pair %0d lane %0d: a lane that is not a TS1 changed (sent %h %h)", pair_count, lane,
                    sent_first, sent_second));
            end
        end
        if (have_ts1) begin
            track_training(stage, loopback);
        end

        // echo one lane's ordered set, with a mismatch now and then and a
        // wrong parity bit in every second one, which the sequencer ignores
        if (echo_on) begin
            echo_lane = int'(pair_count % 8);
            sent_first = first_beat[64 * echo_lane +: 64];
            sent_second = second_beat[64 * echo_lane +: 64];
            echo = ts_word(sent_first[7:0], sent_first[47:40], {sent_second[15:0], sent_first[63:48]},
                sent_first[23:16], sent_first[39:32]);
            if (sent_first[7:0] == TS1_SYMBOL) begin
                echo_ts1_count = echo_ts1_count + 1;
                if (echo_ts1_count % 7 == 3) begin
                    echo[31:24] = echo[31:24] ^ 8'h01;
                end
                if (echo_ts1_count % 2 == 0) begin
                    echo[47] = ~echo[47];
                end
                if (echo_without_loopback) begin
                    echo[10] = 1'b0;
                end
            end
            ts_queue.push_back(echo);
            ts_due.push_back($realtime + echo_delay);
        end
        pair_count = pair_count + 1;
    endfunction

    function automatic void take_word(input logic [511:0] data, input logic [47:0] phase);
        if (spacing_on && last_valid_cycle >= 0 && tx_cycle - last_valid_cycle < 64
                && tx_cycle - last_valid_cycle != spacing_period) begin
            fail($sformatf("word %0d came %0d tx cycles after the one before, expected %0d", total_words,
                tx_cycle - last_valid_cycle, spacing_period));
        end
        if (phase_fixed_on && phase !== {8{phase_fixed}}) begin
            fail($sformatf("word %0d: phase is %h, expected %0d/64 on every lane", total_words, phase, phase_fixed));
        end
        // open the slots of the new rate after a gap
        if (rate_watch_on && last_valid_cycle >= 0 && tx_cycle - last_valid_cycle > 1) begin
            rate_watch_on = 1'b0;
            rate_watch_first = words_since_restart;
            slot_rate = rate_watch_rate;
            spacing_on = 1'b1;
            spacing_period = 1 << rate_watch_rate;
        end
        if (record_on) begin
            recorded_words.push_back(data);
        end
        if (first_valid_cycle < 0) begin
            first_valid_cycle = tx_cycle;
        end
        last_valid_cycle = tx_cycle;
        last_taken_data = data;
        if (compare_on && next_expected < expected_count) begin
            if (data !== expected_data[next_expected]) begin
                fail($sformatf("word %0d: %s", next_expected, lane_difference(data, expected_data[next_expected])));
            end
            if (phase !== expected_phase[next_expected]) begin
                fail($sformatf("word %0d: phase is %h, expected %h", next_expected, phase,
                    expected_phase[next_expected]));
            end
            next_expected = next_expected + 1;
        end
        if (lanes_on) begin
            check_lanes(data);
        end
        if (slip_on) begin
            check_slip(data, phase);
        end
        if (decode_on) begin
            if (words_since_restart % 2 == 0) begin
                pair_first_beat = data;
            end else begin
                decode_pair(pair_first_beat, data);
            end
        end
        words_since_restart = words_since_restart + 1;
        total_words = total_words + 1;
    endfunction

    // Sample the PHY port in the middle of each tx_clk cycle
    always @(negedge tx_clk) begin
        tx_cycle = tx_cycle + 1;
        if (monitor_on) begin
            if (restart_armed) begin
                if (phy_tx_valid !== 1'b1) begin
                    restart_armed = 1'b0;
                    restart_fell = 1'b1;
                    if (restart_source_only) begin
                        restart_source();
                    end else begin
                        restart_stream();
                    end
                end else if (tx_cycle > restart_deadline) begin
                    fail("phy_tx_valid did not fall after the reset");
                end
            end
            if (cadence_on && first_valid_cycle >= 0 && words_since_restart < cadence_words
                    && phy_tx_valid !== ((tx_cycle - first_valid_cycle) % cadence_period == 0)) begin
                fail($sformatf("phy_tx_valid is %b %0d cycles after the first word, expected a word every %0d cycles",
                    phy_tx_valid, tx_cycle - first_valid_cycle, cadence_period));
            end
            if (phy_tx_valid === 1'b1) begin
                if (reset_held && restart_fell) begin
                    fail("phy_tx_valid high while a reset holds the lane FIFO");
                end
                if (!change_only || phy_tx_data !== last_taken_data) begin
                    take_word(phy_tx_data, phy_tx_phase);
                end
            end
            if (window_on && first_valid_cycle >= 0) begin
                window_slots = window_slots + 1;
                window_valid = window_valid + (phy_tx_valid === 1'b1 ? 1 : 0);
            end
        end
    end

    // TS link driver on rx_clk
    logic sample_ts_ready = 1'b0;

    always begin
        @(negedge rx_clk);
        sample_ts_ready = ts_ready;
        @(posedge rx_clk);
        #(DRIVE_DELAY);
        if (ts_valid && sample_ts_ready) begin
            ts_taken = ts_taken + 1;
            ts_taken_edge = rx_edges;
            ts_last_taken = ts_data;
            ts_valid = 1'b0;
            void'(ts_queue.pop_front());
            void'(ts_due.pop_front());
        end
        if (!ts_valid && ts_queue.size() > 0 && ts_due[0] <= $realtime) begin
            ts_data = ts_queue[0];
            ts_valid = 1'b1;
        end
    end

    task automatic ts_send(input logic [63:0] word);
        longint target;
        target = ts_taken + ts_queue.size() + 1;
        ts_queue.push_back(word);
        ts_due.push_back($realtime);
        while (ts_taken < target) begin
            @(posedge rx_clk);
            #(2 * DRIVE_DELAY);
            if (ts_queue.size() > 64) begin
                fail("TS link stopped taking words");
            end
        end
    endtask

    // Waits on the monitor
    task automatic wait_words(input longint count, input real limit_ns, input string what);
        realtime deadline;
        deadline = $realtime + limit_ns;
        while (words_since_restart < count) begin
            @(negedge tx_clk);
            if ($realtime > deadline) begin
                fail($sformatf("%s: only %0d of %0d words after %0.0f ns", what, words_since_restart, count, limit_ns));
            end
        end
    endtask

    task automatic wait_fall(input string what);
        while (!restart_fell) begin
            @(negedge tx_clk);
        end
        note($sformatf("phy_tx_valid fell after the %s", what));
    endtask

    // Shared steps
    task automatic startup();
        note("resets asserted");
        repeat (12) @(posedge core_clk);
        for (int cycle = 0; cycle < 6; cycle++) begin
            @(negedge core_clk);
            if (axi_phase !== 1'b1) begin
                fail("axi_phase is not held high while the core and AXI resets are asserted");
            end
        end
        @(posedge core_clk);
        #(DRIVE_DELAY);
        core_rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        tx_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        repeat (12) @(posedge core_clk);
        startup_done = 1'b1;
        wait_status(LANE_FIFO_READY | CORE_IN_RESET | TX_IN_RESET | RX_IN_RESET, LANE_FIFO_READY, 500.0,
            "lane FIFO ready after reset");
        restart_stream();
        monitor_on = 1'b1;
        note("resets released, lane FIFO ready");
    endtask

    task automatic check_reset_values();
        check_word(ID_ADDRESS, BLOCK_ID, "ID");
        check_word(CONTROL_ADDRESS, 32'h0, "CONTROL");
        check_word(FLIT_RANGE_ADDRESS, 32'h007F0000, "FLIT_RANGE");
        check_word(SCRIPT_RANGE_ADDRESS, 32'h003F0000, "SCRIPT_RANGE");
        check_word(JITTER_CONFIG_ADDRESS, 32'h00010000, "JITTER_CONFIG");
        check_word(TRAIN_CONFIG_ADDRESS, 32'h00013F00, "TRAIN_CONFIG");
        check_word(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE");
    endtask

    task automatic load_flits();
        note("writing flits 0 to 15 into the flit buffer");
        for (int beat = 0; beat < 64; beat++) begin
            table_write_row(FLIT_BASE, beat, flit_beats[beat]);
        end
    endtask

    function automatic logic [31:0] rate_field(input logic [1:0] rate);
        return {28'h0, rate, 2'b00};
    endfunction

    task automatic start_flits(input logic [1:0] rate, input bit slip);
        logic [31:0] control;
        control = {26'h0, 1'b0, slip, rate, 2'b00};
        write_word(FLIT_RANGE_ADDRESS, 32'h000F0000);
        if (control != 32'h0) begin
            write_word(CONTROL_ADDRESS, control);
        end
        write_word(CONTROL_ADDRESS, control | STREAM_ENABLE);
        note($sformatf("streaming flits 0 to 15, CONTROL %h", control | STREAM_ENABLE));
    endtask

    task automatic monitor_flits(input bit blocks);
        compare_on = 1'b1;
        lanes_on = 1'b1;
        block_mode = blocks;
        range_first_beat = 0;
        range_beats = 64;
    endtask

    task automatic wait_vectors(input real limit_ns);
        wait_words(expected_count, limit_ns, "expected vectors");
        note($sformatf("all %0d words equal the expected vectors", expected_count));
    endtask

    task automatic check_no_underrun();
        logic [31:0] status;
        read_status(status);
        if ((status & UNDERRUN) != 0) begin
            fail("STATUS.UNDERRUN is set");
        end
    endtask

    task automatic wait_stream_stop(input string what);
        longint deadline;
        deadline = tx_cycle + 1000;
        while (tx_cycle - last_valid_cycle < 100) begin
            @(negedge tx_clk);
            if (tx_cycle > deadline) begin
                fail($sformatf("%s: phy_tx_valid still high 1000 cycles later", what));
            end
        end
    endtask

    task automatic pulse_tx_reset();
        @(posedge tx_clk);
        #(DRIVE_DELAY);
        tx_rst_n = 1'b0;
        repeat (4) @(posedge tx_clk);
        #(DRIVE_DELAY);
        tx_rst_n = 1'b1;
        wait_status(LANE_FIFO_READY | TX_IN_RESET, LANE_FIFO_READY, 500.0, "lane FIFO ready after the tx reset");
    endtask

    // Capture with one OCC. The port clocks run on, and after scan_en falls
    // the selected domain must see exactly the programmed pulses (each core
    // pulse turns axi_phase over, each tx pulse sends the next word) and the
    // other domain none.
    task automatic capture(input bit tx_domain, input int pulses, input bit every_cycle = 1'b0);
        longint phase_before;
        longint words_before;
        longint core_pulses;
        longint tx_pulses;
        occ_domain = tx_domain;
        occ_pulses = 2'(pulses);
        change_only = !every_cycle;
        phase_check_on = 1'b0;
        @(posedge core_clk);
        #(DRIVE_DELAY);
        test_mode = 1'b1;
        #(SCAN_ENABLE_DELAY);
        phase_before = phase_changes;
        words_before = total_words;

        // raise and drop scan_en with scan_clk held low
        wait (scan_clk == 1'b0);
        scan_clock_held = 1'b1;
        #(DRIVE_DELAY);
        scan_en = 1'b1;
        repeat (10) @(posedge core_clk);
        if (phase_changes != phase_before || total_words != words_before) begin
            fail("a clock ran in test mode before scan_en fell");
        end
        scan_en = 1'b0;
        repeat (24) @(posedge core_clk);
        core_pulses = phase_changes - phase_before;
        tx_pulses = total_words - words_before;
        if (core_pulses != (tx_domain ? 0 : pulses) || tx_pulses != (tx_domain ? pulses : 0)) begin
            fail($sformatf("capture with the %0s OCC and occ_pulses %0d gave %0d core and %0d tx pulses",
                tx_domain ? "tx" : "core", pulses, core_pulses, tx_pulses));
        end
        note($sformatf("capture with the %0s OCC: %0d pulses", tx_domain ? "tx" : "core", pulses));

        // return to func mode
        scan_clock_held = 1'b0;
        test_mode = 1'b0;
        repeat (16) @(posedge core_clk);
        @(negedge tx_clk);
        #(DRIVE_DELAY);
        change_only = 1'b0;
        phase_check_on = 1'b1;
    endtask

    // In shift every domain runs on scan_clk. A netlist shifts its chains
    // then, so the check is only that core and tx flops are clocked.
    task automatic shift_clocks();
        longint phase_before;
        logic [511:0] data_before;
        bit tx_moved;
        int cycles;
        monitor_on = 1'b0;
        phase_check_on = 1'b0;
        handshake_check_on = 1'b0;
        @(posedge core_clk);
        #(DRIVE_DELAY);
        test_mode = 1'b1;
        #(SCAN_ENABLE_DELAY);
        @(negedge scan_clk);
        #(DRIVE_DELAY);
        scan_en = 1'b1;
        phase_before = phase_changes;
        data_before = phy_tx_data;
        tx_moved = 1'b0;
        cycles = 0;
        while (!tx_moved || phase_changes - phase_before < 2) begin
            @(negedge scan_clk);
            #(DRIVE_DELAY);
            scan_in = {32{cycles[0]}};
            tx_moved = tx_moved || phy_tx_data !== data_before;
            cycles = cycles + 1;
            if (cycles > 700) begin
                fail("core or tx flops not clocked in shift mode");
            end
        end
        scan_en = 1'b0;
        note($sformatf("shift: core and tx flops clocked by scan_clk within %0d cycles", cycles));
    endtask

    // Stop and restart the stream at several points, so that the lane FIFO
    // drains from different write positions. Each stop must end on a flit
    // boundary with the last word written, and set UNDERRUN.
    task automatic stop_and_restart(input int stops);
        logic [31:0] status;
        compare_on = 1'b0;
        write_word(IRQ_ENABLE_ADDRESS, UNDERRUN);
        for (int stop = 0; stop < stops; stop++) begin
            wait_words(words_since_restart + 40 + 9 * stop, 2000.0, "stream before a stop");
            write_word(CONTROL_ADDRESS, 32'h0);
            wait_stream_stop("stream stop");
            if (words_since_restart % 4 != 0) begin
                fail($sformatf("stream stopped after %0d words, not at a flit boundary", words_since_restart));
            end
            read_status(status);
            if ((status & UNDERRUN) == 0) begin
                fail("STATUS.UNDERRUN is not set after the lane FIFO ran empty");
            end
            repeat (4) @(posedge core_clk);
            if (irq !== 1'b1) begin
                fail("irq low with UNDERRUN set and enabled");
            end
            write_word(STATUS_ADDRESS, UNDERRUN);
            read_status(status);
            if ((status & UNDERRUN) != 0) begin
                fail("writing 1 did not clear STATUS.UNDERRUN");
            end
            repeat (4) @(posedge core_clk);
            if (irq !== 1'b0) begin
                fail("irq high after UNDERRUN was cleared");
            end
            note($sformatf("stream stopped after %0d words and restarted", words_since_restart));
            restart_source();
            write_word(CONTROL_ADDRESS, STREAM_ENABLE);
        end
        wait_words(256, 2000.0, "stream after the last restart");
        write_word(IRQ_ENABLE_ADDRESS, 32'h0);
    endtask

    // The writer outpaces every slot rate while STREAM_ENABLE is set, so the
    // lane FIFO is run empty in mid-stream by stopping core_clk. It refills at
    // one word per core edge at most, so reading cannot restart before 32 core
    // edges. No word is lost or repeated, so the vectors run on through the gap.
    task automatic underrun_restart(input int hold_ns);
        logic [31:0] status;
        longint gap_words;
        longint stop_deadline;
        longint resume_edge;
        longint restart_deadline;

        // stop core_clk and let the FIFO run empty
        if (!compare_on) begin
            fail("underrun restart called without the vector compare");
        end
        @(posedge core_clk);
        #(DRIVE_DELAY);
        core_clock_held = 1'b1;
        stop_deadline = tx_cycle + 400;
        while (tx_cycle - last_valid_cycle < 16) begin
            @(negedge tx_clk);
            if (tx_cycle > stop_deadline) begin
                fail("phy_tx_valid still high 400 tx cycles after core_clk stopped");
            end
        end
        gap_words = words_since_restart;
        if (next_expected + 32 > expected_count) begin
            fail($sformatf("the FIFO ran empty after word %0d, too late for 32 more words of the %0d vectors",
                next_expected, expected_count));
        end
        note($sformatf("core_clk stopped, lane FIFO ran empty after %0d words, %0d beats into a flit", gap_words,
            gap_words % 4));
        #(hold_ns);

        // restart core_clk and find the first word after the gap
        @(posedge tx_clk);
        #(DRIVE_DELAY);
        resume_edge = core_edges;
        core_clock_held = 1'b0;
        restart_deadline = tx_cycle + 400;
        do begin
            @(negedge tx_clk);
            if (tx_cycle > restart_deadline) begin
                fail("no word within 400 tx cycles after core_clk restarted");
            end
        end while (phy_tx_valid !== 1'b1);
        if (core_edges - resume_edge < 32) begin
            fail($sformatf("reading restarted %0d core edges after core_clk restarted, before the FIFO can hold 32 words",
                core_edges - resume_edge));
        end
        note($sformatf("reading restarted %0d core edges after core_clk restarted", core_edges - resume_edge));

        // check 32 slots in a row
        for (int slot = 1; slot < 32; slot++) begin
            @(negedge tx_clk);
            if (phy_tx_valid !== 1'b1) begin
                fail($sformatf("slot %0d after the restart carries no word, with 32 words in the FIFO", slot));
            end
        end

        // check and clear the flag
        read_status(status);
        if ((status & UNDERRUN) == 0) begin
            fail("STATUS.UNDERRUN is not set after the lane FIFO ran empty in mid-stream");
        end
        write_word(STATUS_ADDRESS, UNDERRUN);
        check_no_underrun();
        note("all lanes restarted together with the next word of the vectors");
    endtask

    task automatic load_jitter_profile(input logic [31:0] config_word);
        write_word(JITTER_CONFIG_ADDRESS, config_word);
        for (int entry = 0; entry < 8; entry++) begin
            table_write_jitter(entry, jitter_entries[entry]);
        end
        slip_last_entry = int'(config_word[7:0]);
        slip_sample_slots = int'(config_word[31:16]);
    endtask

    // Reset pulses start just after an edge of the reset's own clock
    task automatic align_core(input logic phase);
        do begin
            @(negedge core_clk);
        end while (axi_phase !== phase);
        @(posedge core_clk);
        #(DRIVE_DELAY);
    endtask

    task automatic arm_restart(input int cycles, input bit source_only = 1'b0);
        restart_source_only = source_only;
        restart_fell = 1'b0;
        restart_deadline = tx_cycle + cycles;
        restart_armed = 1'b1;
    endtask

    // Issue reads back to back across the end of a reset. Each read accepted
    // at or after the bound must answer OKAY with the expected word, and
    // none may answer SLVERR after one has answered OKAY.
    task automatic first_access(input logic [15:0] address, input logic [31:0] expected, input longint bound_edge,
                                input string what);
        logic [31:0] data;
        logic [1:0] response;
        longint accept_edge;
        longint first_okay_edge;
        int okay_count;
        int reads;
        okay_count = 0;
        reads = 0;
        while (okay_count < 3) begin
            axi_read(address, data, response, accept_edge);
            reads = reads + 1;
            if (response == OKAY) begin
                if (data !== expected) begin
                    fail($sformatf("%s: first reads of %h return %h, expected %h", what, address, data, expected));
                end
                if (okay_count == 0) begin
                    first_okay_edge = accept_edge;
                end
                okay_count = okay_count + 1;
            end else if (!(response == SLVERR && okay_count == 0 && accept_edge < bound_edge)) begin
                fail($sformatf("%s: read of %h accepted %0d core edges after the bound answered %s", what, address,
                    accept_edge - bound_edge, response_name(response)));
            end
            if (reads > 200) begin
                fail($sformatf("%s: no OKAY after 200 reads", what));
            end
        end
        note($sformatf("%s: read accepted %0d core edges after the release answered OKAY, %0d SLVERR before it", what,
            first_okay_edge - (bound_edge - CORE_FIRST_ACCESS_EDGES), reads - 3));
    endtask

    // Assert a reset just after the slave has taken a table read. The read
    // must still be answered while the reset is held, with OKAY and the
    // table's word if the table served it in time, or else with SLVERR.
    task automatic read_across_reset(input logic [15:0] address, input logic [31:0] expected, input bit tx_side,
                                     input string what);
        longint assert_edge;
        axi_claim_aligned();
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        do begin
            axi_step();
        end while (!sample_arready);
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        if (tx_side) begin
            @(posedge tx_clk);
            #(DRIVE_DELAY);
            tx_rst_n = 1'b0;
        end else begin
            core_rst_n = 1'b0;
        end
        reset_held = 1'b1;
        arm_restart(tx_side ? TX_VALID_FALL_CYCLES : CORE_VALID_FALL_CYCLES);
        assert_edge = core_edges;
        do begin
            axi_step();
            if (core_edges > assert_edge + 64) begin
                fail($sformatf("%s: no response 64 core cycles after the reset asserted", what));
            end
        end while (!sample_rvalid);
        s_axi_rready = 1'b0;
        axi_busy = 1'b0;
        if (!(sample_rresp == SLVERR || (sample_rresp == OKAY && sample_rdata === expected))) begin
            fail($sformatf("%s: answered %s with %h across the reset, expected SLVERR or OKAY with %h", what,
                response_name(sample_rresp), sample_rdata, expected));
        end
        note($sformatf("%s under way at the reset answered %s after %0d core cycles", what, response_name(sample_rresp),
            core_edges - assert_edge));
    endtask

    task automatic first_access_by_time(input logic [15:0] address, input logic [31:0] expected,
                                        input realtime bound_time, input string what);
        logic [31:0] data;
        logic [1:0] response;
        longint accept_edge;
        realtime accept_time;
        realtime first_okay_time;
        int okay_count;
        int reads;
        okay_count = 0;
        reads = 0;
        while (okay_count < 3) begin
            axi_read(address, data, response, accept_edge);
            accept_time = reply_accept_time;
            reads = reads + 1;
            if (response == OKAY) begin
                if (data !== expected) begin
                    fail($sformatf("%s: first reads of %h return %h, expected %h", what, address, data, expected));
                end
                if (okay_count == 0) begin
                    first_okay_time = accept_time;
                end
                okay_count = okay_count + 1;
            end else if (!(response == SLVERR && okay_count == 0 && accept_time < bound_time)) begin
                fail($sformatf("%s: read of %h answered %s %0.1f ns after the bound", what, address,
                    response_name(response), accept_time - bound_time));
            end
            if (reads > 200) begin
                fail($sformatf("%s: no OKAY after 200 reads", what));
            end
        end
        note($sformatf("%s: read answered OKAY %0.1f ns after the release, %0d SLVERR before it", what,
            first_okay_time - (bound_time - TX_FIRST_ACCESS_NS), reads - 3));
    endtask

    // Script table of ordered sets: pair 0 is TS1 on every lane, pair 1 TS2
    // on every lane, pair 2 TS1 on even lanes and TS2 on odd lanes
    function automatic logic [511:0] ordered_set_beat(input int pair, input int half);
        logic [511:0] beat;
        logic [7:0] symbols [16];
        bit ts1;
        for (int lane = 0; lane < lane_count; lane++) begin
            ts1 = (pair == 0) || (pair == 2 && lane % 2 == 0);
            symbols[0] = ts1 ? TS1_SYMBOL : TS2_SYMBOL;
            symbols[1] = 8'h01;
            symbols[2] = 8'(lane);
            symbols[3] = 8'h20;
            symbols[4] = 8'h1E + 8'(pair);
            symbols[5] = 8'h00;
            symbols[6] = ts1 ? 8'h00 : 8'h5A;
            symbols[7] = ts1 ? 8'h00 : 8'h21;
            symbols[8] = ts1 ? 8'h00 : 8'h13;
            symbols[9] = ts1 ? 8'h00 : 8'hC7;
            for (int symbol = 10; symbol < 16; symbol++) begin
                symbols[symbol] = ts1 ? 8'h4A : 8'h45;
            end
            for (int symbol = 0; symbol < word_bytes; symbol++) begin
                beat[8 * (8 * symbol + lane) +: 8] = symbols[8 * half + symbol];
            end
        end
        return beat;
    endfunction

    task automatic load_training(input logic [31:0] train_config);
        note("writing the script table and presets");
        script_first_row = 0;
        script_pairs = 3;
        for (int row = 0; row < 6; row++) begin
            script_rows[row] = ordered_set_beat(row / 2, row % 2);
            table_write_row(SCRIPT_BASE, row, script_rows[row]);
        end
        write_word(SCRIPT_RANGE_ADDRESS, 32'h00050000);
        for (int preset = 0; preset < 8; preset++) begin
            preset_entries[preset] = {next_random()} & 28'hFFFFFFF;
            preset_entries[preset][7:0] = 8'h10 + 8'(preset);
            table_write(PRESET_BASE + 16'(4 * preset), {4'hF, preset_entries[preset]});
        end
        check_table(PRESET_BASE, 8, "presets");
        write_word(TRAIN_CONFIG_ADDRESS, train_config);
        preset_first = int'(train_config[5:0]);
        preset_last = int'(train_config[13:8]);
    endtask

    task automatic start_script_stream();
        compare_on = 1'b0;
        lanes_on = 1'b0;
        decode_on = 1'b1;
        pair_count = 0;
        write_word(CONTROL_ADDRESS, SOURCE_SELECT);
        write_word(CONTROL_ADDRESS, SOURCE_SELECT | STREAM_ENABLE);
        note("streaming the script table at 64 GT/s");
    endtask

    task automatic start_training();
        track_on = 1'b1;
        track_wait_first = 1'b1;
        track_limit = 63;
        write_word(CONTROL_ADDRESS, SOURCE_SELECT | STREAM_ENABLE | TRAIN_START);
        check_word(CONTROL_ADDRESS, SOURCE_SELECT | STREAM_ENABLE, "CONTROL after TRAIN_START");
        note("training started");
    endtask

    task automatic wait_training_end(input real limit_ns, output logic [31:0] status);
        realtime deadline;
        int state;
        int preset;
        deadline = $realtime + limit_ns;
        forever begin
            read_status(status);
            state = int'(status[11:8]);
            preset = int'(status[21:16]);
            if ((status & (TRAIN_DONE | TRAIN_FAILED)) != 0) begin
                break;
            end
            if (state < 1 || state > 3) begin
                fail($sformatf("TRAIN_STATE is %0d while training runs", state));
            end
            if (preset < preset_first || preset > preset_last) begin
                fail($sformatf("TRAIN_PRESET is %0d, outside %0d to %0d", preset, preset_first, preset_last));
            end
            if ($realtime > deadline) begin
                fail($sformatf("training neither done nor failed after %0.0f ns (STATUS %h)", limit_ns, status));
            end
            repeat (20) @(posedge core_clk);
        end
    endtask

    function automatic logic [63:0] matching_ts1(input int preset, input bit corrupt);
        logic [31:0] equalization;
        equalization = equalization_symbols(preset_entries[preset]);
        if (corrupt) begin
            equalization[15:8] = equalization[15:8] ^ 8'h01;
        end
        return ts_word(TS1_SYMBOL, 8'h00, equalization, 8'h00, 8'h1E);
    endfunction

    function automatic logic [63:0] plain_ts2(input int index);
        return ts_word(TS2_SYMBOL, 8'h00, 32'h0, 8'(index), 8'h1E);
    endfunction

    task automatic wait_stage(input int stage, input real limit_ns, input string what);
        realtime deadline;
        deadline = $realtime + limit_ns;
        while (track_wait_first || track_stage != stage) begin
            @(negedge tx_clk);
            if ($realtime > deadline) begin
                fail($sformatf("%s: TS1s still carry %s after %0.0f ns", what,
                    track_wait_first ? "no preset" : stage_name(track_stage, track_loopback), limit_ns));
            end
        end
    endtask

    task automatic check_training_state(input int state, input int preset, input string what);
        logic [31:0] status;
        read_status(status);
        if (int'(status[11:8]) != state || int'(status[21:16]) != preset) begin
            fail($sformatf("%s: TRAIN_STATE %0d TRAIN_PRESET %0d, expected %0d and %0d", what, status[11:8],
                status[21:16], state, preset));
        end
    endtask

    // Runs

    task automatic run_rate64();
        startup();
        monitor_flits(1'b0);
        load_flits();
        start_flits(2'd0, 1'b0);
        wait_words(300, 2000.0, "stream before the captures");
        for (int pulses = 0; pulses < 4; pulses++) begin
            capture(1'b0, pulses);
            capture(1'b1, pulses);
        end
        check_no_underrun();
        underrun_restart(40);
        wait_vectors(4000.0);
        stop_and_restart(6);

        // restart the vectors from a tx reset
        write_word(CONTROL_ADDRESS, 32'h0);
        wait_stream_stop("stop before test mode");
        pulse_tx_reset();
        restart_stream();
        monitor_flits(1'b0);
        start_flits(2'd0, 1'b0);
        test_mode_stream();
        test_mode_accesses();
        test_mode_training();
        shift_clocks();
    endtask

    task automatic run_rate32();
        startup();
        monitor_flits(1'b1);
        cadence_on = 1'b1;
        cadence_period = 2;
        cadence_words = 1024;
        load_flits();
        start_flits(2'd1, 1'b0);
        wait_vectors(6000.0);
        check_no_underrun();
        note("phy_tx_valid came every second cycle without a gap");

        // 16 GT/s from a tx reset, checked against the flit buffer
        write_word(CONTROL_ADDRESS, rate_field(2'd1));
        wait_stream_stop("stop at 32 GT/s");
        write_word(CONTROL_ADDRESS, rate_field(2'd2));
        pulse_tx_reset();
        compare_on = 1'b0;
        restart_stream();
        cadence_period = 4;
        cadence_words = 256;
        write_word(CONTROL_ADDRESS, rate_field(2'd2) | STREAM_ENABLE);
        wait_words(256, 3000.0, "stream at 16 GT/s");
        check_no_underrun();
        note("256 words at 16 GT/s, phy_tx_valid every fourth cycle");

        // At 8 GT/s the source waits for credit in the middle of a flit, so
        // a stop followed at once by a change to 64 GT/s finds a flit under
        // way. That flit and every word still in the FIFO keep their framing.
        // The stops are spread over the 32 ns of one flit.
        write_word(CONTROL_ADDRESS, rate_field(2'd2));
        wait_stream_stop("stop at 16 GT/s");
        cadence_period = 8;
        cadence_words = 32;
        for (int stop = 0; stop < 4; stop++) begin
            write_word(CONTROL_ADDRESS, rate_field(2'd3));
            pulse_tx_reset();
            restart_stream();
            write_word(CONTROL_ADDRESS, rate_field(2'd3) | STREAM_ENABLE);
            wait_words(48, 3000.0, "stream at 8 GT/s");
            repeat (9 * stop) @(posedge core_clk);
            write_word(CONTROL_ADDRESS, rate_field(2'd3));
            write_word(CONTROL_ADDRESS, rate_field(2'd0));
            wait_stream_stop("stop at 8 GT/s");
            note($sformatf("%0d framed words in order across a stop and the change to 64 GT/s", words_since_restart));
        end

        // restart scramblers and framing for the tail checks
        cadence_on = 1'b0;
        compare_on = 1'b0;
        lanes_on = 1'b0;
        pulse_tx_reset();
        restart_stream();
        rate_tail();
    endtask

    task automatic run_slip64();
        logic [31:0] status;

        // The rate64 words are this case's stream before the slip units, so
        // they show the whole-UI delay of every slipped word.
        require_lines("tests/cases/rate64/expected_data.hex", 1024, 1024);
        $readmemh("tests/cases/rate64/expected_data.hex", reference_data);
        reference_count = 1024;
        startup();
        compare_on = 1'b1;
        slip_on = 1'b1;
        load_flits();
        load_jitter_profile(32'h00030007);
        start_flits(2'd0, 1'b1);
        wait_words(500, 2000.0, "slipped stream before the underrun");
        underrun_restart(100);
        wait_vectors(4000.0);
        if (slip_crossings == 0) begin
            fail("the compared words have no whole-UI step");
        end
        note($sformatf("every word at the profile's delay and phase, %0d whole-UI steps", slip_crossings));

        // saturation flag and its clear
        write_word(IRQ_ENABLE_ADDRESS, 32'h1);
        read_status(status);
        if ((status & JITTER_SATURATED) == 0) begin
            fail("STATUS.JITTER_SATURATED is not set after an out-of-range sample");
        end
        repeat (4) @(posedge core_clk);
        if (irq !== 1'b1) begin
            fail("irq low with JITTER_SATURATED set and enabled");
        end
        write_word(CONTROL_ADDRESS, STREAM_ENABLE);
        repeat (64) @(posedge core_clk);
        write_word(STATUS_ADDRESS, 32'h0);
        read_status(status);
        if ((status & JITTER_SATURATED) == 0) begin
            fail("writing 0 cleared STATUS.JITTER_SATURATED");
        end
        write_word(STATUS_ADDRESS, JITTER_SATURATED);
        read_status(status);
        if ((status & JITTER_SATURATED) != 0) begin
            fail("writing 1 did not clear STATUS.JITTER_SATURATED");
        end
        repeat (4) @(posedge core_clk);
        if (irq !== 1'b0) begin
            fail("irq high after JITTER_SATURATED was cleared");
        end
        note("JITTER_SATURATED set, kept by a 0 and cleared by a 1");

        // Fill all 256 entries with random samples up to 71 UI and give each
        // sample one word, so every entry address is used
        write_word(CONTROL_ADDRESS, 32'h0);
        wait_stream_stop("stop before the full profile");
        note("writing a profile of 256 entries");
        for (int entry = 0; entry < 256; entry++) begin
            for (int index = 0; index < 4; index++) begin
                jitter_entries[entry][16 * index +: 16] = {10'(next_random() % 72), 6'(next_random())};
            end
            table_write_jitter(entry, jitter_entries[entry]);
        end
        check_table(JITTER_BASE + 16'h7F8, 2, "jitter entry 255");
        write_word(JITTER_CONFIG_ADDRESS, 32'h000100FF);
        slip_last_entry = 255;
        slip_sample_slots = 1;

        // restart the count and the stream history with a tx reset
        pulse_tx_reset();
        compare_on = 1'b0;
        restart_stream();
        slip_crossings = 0;
        start_flits(2'd0, 1'b1);
        wait_words(1024, 4000.0, "stream with the full profile");
        note($sformatf("1024 words at the delay and phase of samples 0 to 1023, %0d whole-UI steps", slip_crossings));

        // change RATE with the lane FIFO full
        derive_encoded_words();
        scramble_reference(16, 16);
        slip_rate_change(2'd1);
        slip_rate_change(2'd3);
    endtask

    task automatic run_slip8();
        logic [31:0] status;
        startup();
        compare_on = 1'b1;
        load_flits();
        load_jitter_profile(32'h00020007);
        start_flits(2'd3, 1'b1);
        wait_vectors(8000.0);
        read_status(status);
        if ((status & JITTER_SATURATED) == 0) begin
            fail("STATUS.JITTER_SATURATED is not set after an out-of-range sample");
        end
    endtask

    task automatic run_training();
        logic [31:0] status;
        longint start_edge;
        longint failed_edge;
        logic [1:0] response;
        logic [31:0] data;
        longint accept_edge;
        startup();
        load_training(32'h02030502);
        write_word(IRQ_ENABLE_ADDRESS, TRAIN_DONE | TRAIN_FAILED);
        start_script_stream();
        wait_words(64, 2000.0, "script stream");
        echo_on = 1'b1;
        start_training();
        wait_training_end(20000.0, status);
        if ((status & TRAIN_FAILED) != 0 || (status & TRAIN_DONE) == 0 || status[11:8] != 4'd4) begin
            fail($sformatf("training ended with STATUS %h, expected done", status));
        end
        if (track_wait_first || track_stage != preset_last || !track_loopback
                || track_presets_seen != preset_last - preset_first + 1) begin
            fail($sformatf("training done, but the TS1s went through %0d presets and ended at %s",
                track_presets_seen, stage_name(track_stage, track_loopback)));
        end
        if (irq !== 1'b1) begin
            fail("irq low with TRAIN_DONE set and enabled");
        end
        note($sformatf("training done after presets %0d to %0d and loopback", preset_first, preset_last));

        // no echo: the first step times out
        echo_on = 1'b0;
        repeat (200) @(posedge core_clk);
        ts_queue.delete();
        ts_due.delete();
        write_word(TRAIN_CONFIG_ADDRESS, 32'h01030502);
        track_on = 1'b1;
        track_wait_first = 1'b1;
        track_limit = preset_first;
        write_word(CONTROL_ADDRESS, SOURCE_SELECT | STREAM_ENABLE | TRAIN_START);
        start_edge = core_edges;
        forever begin
            axi_read(STATUS_ADDRESS, data, response, accept_edge);
            if ((data & TRAIN_FAILED) != 0) begin
                failed_edge = accept_edge;
                break;
            end
            if (accept_edge > start_edge + 1024 + 128) begin
                fail($sformatf("TRAIN_FAILED not set %0d core cycles after the start with TIMEOUT 1", accept_edge - start_edge));
            end
        end
        if (failed_edge < start_edge + 1024 - 16) begin
            fail($sformatf("TRAIN_FAILED set %0d core cycles after the start, before TIMEOUT x 1024", failed_edge - start_edge));
        end
        if ((data & TRAIN_DONE) != 0 || data[11:8] != 4'd5) begin
            fail($sformatf("training failed with STATUS %h, expected state 5 and TRAIN_DONE clear", data));
        end
        if (irq !== 1'b1) begin
            fail("irq low with TRAIN_FAILED set and enabled");
        end
        note($sformatf("with no echo, TRAIN_FAILED after %0d core cycles", failed_edge - start_edge));

        // the partner never confirms loopback, so the loopback step times out
        repeat (200) @(posedge core_clk);
        write_word(TRAIN_CONFIG_ADDRESS, 32'h01010303);
        preset_first = 3;
        preset_last = 3;
        echo_without_loopback = 1'b1;
        echo_on = 1'b1;
        start_training();
        wait_training_end(4000.0, status);
        if ((status & TRAIN_FAILED) == 0 || status[11:8] != 4'd5) begin
            fail($sformatf("training ended with STATUS %h, expected failed", status));
        end
        if (!track_loopback) begin
            fail("training failed before the TS1s requested loopback");
        end
        note("with loopback never confirmed, TRAIN_FAILED in the loopback step");
    endtask

    task automatic run_tables();
        logic [31:0] data;
        logic [511:0] row;
        logic [15:0] unmapped [8];
        startup();
        check_reset_values();
        monitor_flits(1'b0);
        load_flits();
        start_flits(2'd0, 1'b0);

        // rows being streamed
        note("reading and rewriting streamed rows");
        check_table(FLIT_BASE + 16'(64 * 5), 16, "flit beat 5 while streamed");
        table_write_row(FLIT_BASE, 10, flit_beats[10]);
        check_table(FLIT_BASE + 16'(64 * 10), 16, "flit beat 10 rewritten while streamed");

        // rows outside the streamed range
        note("writing flit rows outside the streamed range");
        table_write_row(FLIT_BASE, 100, random_row());
        check_table(FLIT_BASE + 16'(64 * 100), 16, "flit beat 100");
        table_write_row(FLIT_BASE, 511, random_row());
        check_table(FLIT_BASE + 16'(64 * 511), 16, "flit beat 511");

        // an uncommitted row still reads from the table
        row = random_row();
        for (int word = 0; word < 8; word++) begin
            table_write(FLIT_BASE + 16'(64 * 100 + 4 * word), row[32 * word +: 32]);
        end
        check_table(FLIT_BASE + 16'(64 * 100), 16, "flit beat 100 with staged words");

        // staging shared with presets, jitter profile and unmapped writes
        note("checking the staging register rules");
        table_write(PRESET_BASE + 16'h24, next_random());
        write_word(16'h5008, next_random(), SLVERR);
        table_write_jitter(200, {next_random(), next_random()});
        check_table(JITTER_BASE + 16'(8 * 200), 2, "jitter entry 200");
        table_write(FLIT_BASE + 16'(64 * 301 + 60), next_random());
        check_table(FLIT_BASE + 16'(64 * 301), 16, "flit beat 301 written with its last word only");
        table_write(FLIT_BASE + 16'(64 * 302 + 12), next_random(), 4'b0011);
        table_write(FLIT_BASE + 16'(64 * 302 + 24), next_random(), 4'b1100);
        table_write(FLIT_BASE + 16'(64 * 302 + 60), next_random(), 4'b0001);
        check_table(FLIT_BASE + 16'(64 * 302), 16, "flit beat 302 written with partial strobes");

        // script table
        table_write_row(SCRIPT_BASE, 7, random_row());
        check_table(SCRIPT_BASE + 16'(64 * 7), 16, "script row 7");
        table_write(SCRIPT_BASE + 16'(64 * 9 + 60), next_random());
        check_table(SCRIPT_BASE + 16'(64 * 9), 16, "script row 9 written with its last word only");

        // presets with strobes and the unused high bits
        for (int preset = 0; preset < 4; preset++) begin
            table_write(PRESET_BASE + 16'(4 * preset), next_random());
        end
        table_write(PRESET_BASE + 16'h10, 32'hFFFFFFFF, 4'b0010);
        table_write(PRESET_BASE + 16'h14, 32'hFFFFFFFF, 4'b1000);
        table_write(PRESET_BASE + 16'hFC, 32'hFFFFFFFF, 4'b0101);
        check_table(PRESET_BASE, 10, "presets 0 to 9");
        check_table(PRESET_BASE + 16'hFC, 1, "preset 63");

        // registers and strobes
        note("register strobes and read-only bits");
        write_word(SCRIPT_RANGE_ADDRESS, 32'hFFFFFFFF);
        check_word(SCRIPT_RANGE_ADDRESS, 32'h003F003F, "SCRIPT_RANGE written with ones");
        write_word(SCRIPT_RANGE_ADDRESS, 32'h0, OKAY, 4'b0100);
        check_word(SCRIPT_RANGE_ADDRESS, 32'h0000003F, "SCRIPT_RANGE after a byte 2 write");
        write_word(TRAIN_CONFIG_ADDRESS, 32'hFFFFFFFF);
        check_word(TRAIN_CONFIG_ADDRESS, 32'hFF0F3F3F, "TRAIN_CONFIG written with ones");
        write_word(TRAIN_CONFIG_ADDRESS, 32'h00013F00);
        write_word(JITTER_CONFIG_ADDRESS, 32'h12345678, OKAY, 4'b1001);
        check_word(JITTER_CONFIG_ADDRESS, 32'h12010078, "JITTER_CONFIG after bytes 0 and 3");
        write_word(IRQ_ENABLE_ADDRESS, 32'hFFFFFFFF);
        check_word(IRQ_ENABLE_ADDRESS, 32'h000000C3, "IRQ_ENABLE written with ones");
        read_status(data);
        if ((data & 32'hC3) == 0 && irq !== 1'b0) begin
            fail("irq high with no STATUS event set");
        end
        write_word(IRQ_ENABLE_ADDRESS, 32'h0);
        write_word(CONTROL_ADDRESS, 32'h0, OKAY, 4'b1110);
        check_word(CONTROL_ADDRESS, STREAM_ENABLE, "CONTROL after a write without byte 0");

        // unmapped addresses
        note("unmapped addresses");
        unmapped = '{16'h0020, 16'h0FFC, 16'h1100, 16'h1FFC, 16'h2800, 16'h3FFC, 16'h5000, 16'h7FFC};
        for (int index = 0; index < 8; index++) begin
            read_word(unmapped[index], data, SLVERR);
            write_word(unmapped[index], 32'hFFFFFFFF, SLVERR);
        end
        check_word(CONTROL_ADDRESS, STREAM_ENABLE, "CONTROL after unmapped writes");
        check_word(FLIT_RANGE_ADDRESS, 32'h000F0000, "FLIT_RANGE after unmapped writes");

        // rate changes while streaming
        note("rate changes while streaming");
        write_word(CONTROL_ADDRESS, STREAM_ENABLE | 32'h4, SLVERR);
        write_word(CONTROL_ADDRESS, 32'h4, SLVERR);
        write_word(CONTROL_ADDRESS, STREAM_ENABLE);
        check_word(CONTROL_ADDRESS, STREAM_ENABLE, "CONTROL after refused rate changes");

        // the stream stayed right throughout
        check_table(FLIT_BASE + 16'(64 * 5), 16, "flit beat 5");
        wait_vectors(4000.0);
        wait_words(words_since_restart + 64, 1000.0, "stream after the table accesses");
        note($sformatf("%0d words checked against the flit buffer", words_since_restart));
    endtask

    task automatic run_reset_core();
        logic [31:0] data;
        logic [31:0] held_rdata;
        logic [31:0] status;
        longint release_edge;
        startup();
        monitor_flits(1'b0);
        load_flits();
        table_write(PRESET_BASE + 16'h4, 32'h0ABCDEF1);
        write_word(IRQ_ENABLE_ADDRESS, 32'h0);
        start_flits(2'd0, 1'b0);

        for (int pulse = 0; pulse < 2; pulse++) begin
            wait_words(200, 2000.0, "stream before the core reset");

            // hold a response, then assert the core reset under it
            axi_claim_aligned();
            if (pulse == 0) begin
                s_axi_awaddr = IRQ_ENABLE_ADDRESS;
                s_axi_wdata = 32'h2;
                s_axi_wstrb = 4'hF;
                s_axi_awvalid = 1'b1;
                s_axi_wvalid = 1'b1;
                do begin
                    axi_step();
                    if (sample_awready) s_axi_awvalid = 1'b0;
                    if (sample_wready) s_axi_wvalid = 1'b0;
                end while (s_axi_awvalid || s_axi_wvalid);
                do begin
                    axi_step();
                end while (!sample_bvalid);
            end else begin
                s_axi_araddr = FLIT_BASE + 16'h4;
                s_axi_arvalid = 1'b1;
                do begin
                    axi_step();
                end while (!sample_arready);
                s_axi_arvalid = 1'b0;
                do begin
                    axi_step();
                end while (!sample_rvalid);
                held_rdata = sample_rdata;
            end
            align_core(pulse == 0 ? 1'b1 : 1'b0);
            core_rst_n = 1'b0;
            reset_held = 1'b1;
            arm_restart(CORE_VALID_FALL_CYCLES);
            note($sformatf("core reset asserted with a %s response held, axi_phase %0d", pulse == 0 ? "write" : "read",
                pulse == 0 ? 1 : 0));
            repeat (16) begin
                axi_step();
                if (pulse == 0 && (sample_bvalid !== 1'b1 || sample_bresp !== OKAY)) begin
                    fail("held write response lost in the core reset");
                end
                if (pulse == 1 && (sample_rvalid !== 1'b1 || sample_rresp !== OKAY || sample_rdata !== held_rdata)) begin
                    fail("held read response lost in the core reset");
                end
            end
            if (pulse == 0) begin
                s_axi_bready = 1'b1;
                axi_step();
                s_axi_bready = 1'b0;
            end else begin
                if (held_rdata !== flit_beats[0][63:32]) begin
                    fail($sformatf("read of flit beat 0 word 1 returned %h, expected %h", held_rdata, flit_beats[0][63:32]));
                end
                s_axi_rready = 1'b1;
                axi_step();
                s_axi_rready = 1'b0;
            end
            axi_busy = 1'b0;

            // core tables refuse accesses, registers keep their values
            wait_status(CORE_IN_RESET, CORE_IN_RESET, 100.0, "core reset shown in STATUS");
            read_word(FLIT_BASE, data, SLVERR);
            read_word(SCRIPT_BASE, data, SLVERR);
            read_word(PRESET_BASE + 16'h4, data, SLVERR);
            write_word(PRESET_BASE + 16'h4, 32'h01234567, SLVERR);
            write_word(FLIT_BASE + 16'h3C, 32'h01234567, SLVERR);
            check_word(FLIT_RANGE_ADDRESS, 32'h000F0000, "FLIT_RANGE in core reset");
            check_word(CONTROL_ADDRESS, STREAM_ENABLE, "CONTROL in core reset");
            check_word(IRQ_ENABLE_ADDRESS, 32'h2, "IRQ_ENABLE written before the core reset");
            wait_fall("core reset");

            // release on the other divider phase and read at once
            align_core(pulse == 0 ? 1'b0 : 1'b1);
            core_rst_n = 1'b1;
            reset_held = 1'b0;
            release_edge = core_edges;
            first_access(FLIT_BASE, flit_beats[0][31:0], release_edge + CORE_FIRST_ACCESS_EDGES, "flit buffer after core reset");
            read_status(status);
            if ((status & CORE_IN_RESET) != 0) begin
                fail("STATUS.CORE_IN_RESET still set after the core reset");
            end
            check_word(PRESET_BASE + 16'h4, 32'h0ABCDEF1, "preset 1 after a refused write");
            wait_words(256, 2000.0, "stream after the core reset");
            note("stream restarted from word 0");
        end
        wait_vectors(3000.0);

        // a flit buffer read under way at a long core reset
        read_across_reset(FLIT_BASE + 16'h8, flit_beats[0][95:64], 1'b0, "flit buffer read");
        repeat (100) @(posedge core_clk);
        wait_fall("core reset under a read");
        align_core(1'b0);
        core_rst_n = 1'b1;
        reset_held = 1'b0;
        wait_words(256, 2000.0, "stream after the core reset under a read");
        note("stream restarted from word 0");
    endtask

    task automatic withdrawn_access(input bit write);
        axi_claim_aligned();
        if (write) begin
            s_axi_awaddr = FLIT_BASE + 16'(64 * 63 + 60);
            s_axi_wdata = 32'hDEADBEEF;
            s_axi_wstrb = 4'hF;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
        end else begin
            s_axi_araddr = ID_ADDRESS;
            s_axi_arvalid = 1'b1;
        end
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
        axi_step();
        s_axi_aresetn = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        if (sample_awready || sample_wready || sample_arready) begin
            fail("the slave took the access in its first cycle, so it cannot be withdrawn");
        end
        repeat (12) begin
            axi_step();
            if (sample_bvalid || sample_rvalid) begin
                fail($sformatf("a withdrawn %0s was answered", write ? "write" : "read"));
            end
        end
        s_axi_aresetn = 1'b1;
        repeat (8) begin
            axi_step();
            if (sample_bvalid || sample_rvalid) begin
                fail($sformatf("a withdrawn %0s was answered after the reset", write ? "write" : "read"));
            end
        end
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        axi_busy = 1'b0;
        note($sformatf("%0s withdrawn by a master in reset was not taken", write ? "write" : "read"));
    endtask

    task automatic run_reset_axi();
        logic [31:0] irq_enable_bits [4] = '{32'h01, 32'h02, 32'h40, 32'h80};
        logic [31:0] data;
        longint release_edge;
        longint stop_words;
        longint stop_deadline;
        startup();
        monitor_flits(1'b0);
        load_flits();
        start_flits(2'd0, 1'b0);
        write_word(IRQ_ENABLE_ADDRESS, 32'hC3);
        write_word(SCRIPT_RANGE_ADDRESS, 32'h00050001);
        write_word(TRAIN_CONFIG_ADDRESS, 32'h01020304);
        write_word(JITTER_CONFIG_ADDRESS, 32'h00030007);
        wait_words(200, 2000.0, "stream before the AXI reset");

        // a write whose response is held is dropped by the reset
        axi_claim_aligned();
        s_axi_awaddr = IRQ_ENABLE_ADDRESS;
        s_axi_wdata = 32'h1;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        do begin
            axi_step();
            if (sample_awready) s_axi_awvalid = 1'b0;
            if (sample_wready) s_axi_wvalid = 1'b0;
        end while (s_axi_awvalid || s_axi_wvalid);
        do begin
            axi_step();
        end while (!sample_bvalid);
        s_axi_aresetn = 1'b0;
        note("AXI reset asserted with a write response held");

        // offer a new write all through the reset
        s_axi_awaddr = IRQ_ENABLE_ADDRESS;
        s_axi_wdata = 32'h2;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b0;
        repeat (12) begin
            axi_step();
            if (axi_reset_edges > AXI_RESET_LATENCY + 1
                    && (sample_awready || sample_wready || sample_bvalid || sample_arready || sample_rvalid)) begin
                fail("the AXI slave shows ready or valid in reset");
            end
        end
        s_axi_aresetn = 1'b1;
        release_edge = core_edges;
        s_axi_bready = 1'b1;
        do begin
            axi_step();
            if (sample_bvalid) begin
                fail("a write response came before the new write was taken");
            end
            if (core_edges > release_edge + AXI_FIRST_ACCESS_EDGES) begin
                fail($sformatf("write waiting at the end of the AXI reset not taken within %0d core edges", AXI_FIRST_ACCESS_EDGES));
            end
        end while (!(sample_awready && sample_wready));
        note($sformatf("write taken %0d core edges after the AXI reset", core_edges - release_edge));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        do begin
            axi_step();
        end while (!sample_bvalid);
        if (sample_bresp !== OKAY) begin
            fail("write after the AXI reset answered SLVERR");
        end
        s_axi_bready = 1'b0;
        repeat (4) begin
            axi_step();
            if (sample_bvalid) begin
                fail("a second write response came after the AXI reset");
            end
        end
        axi_busy = 1'b0;

        // registers back at reset values
        check_word(ID_ADDRESS, BLOCK_ID, "ID");
        check_word(CONTROL_ADDRESS, 32'h0, "CONTROL after the AXI reset");
        check_word(FLIT_RANGE_ADDRESS, 32'h007F0000, "FLIT_RANGE after the AXI reset");
        check_word(SCRIPT_RANGE_ADDRESS, 32'h003F0000, "SCRIPT_RANGE after the AXI reset");
        check_word(JITTER_CONFIG_ADDRESS, 32'h00010000, "JITTER_CONFIG after the AXI reset");
        check_word(TRAIN_CONFIG_ADDRESS, 32'h00013F00, "TRAIN_CONFIG after the AXI reset");
        check_word(IRQ_ENABLE_ADDRESS, 32'h2, "IRQ_ENABLE written after the AXI reset");

        // streaming stops at a flit boundary
        stop_deadline = tx_cycle + 800;
        while (tx_cycle - last_valid_cycle < 100) begin
            @(negedge tx_clk);
            if (tx_cycle > stop_deadline) begin
                fail("streaming did not stop after the AXI reset");
            end
        end
        stop_words = words_since_restart;
        repeat (300) @(negedge tx_clk);
        if (words_since_restart != stop_words) begin
            fail("words sent again after streaming stopped");
        end
        if (stop_words % 4 != 0) begin
            fail($sformatf("streaming stopped after %0d words, not at a flit boundary", stop_words));
        end
        note($sformatf("streaming stopped after %0d words", stop_words));

        // reset the lane FIFO, which restarts the scramblers and framing
        @(posedge tx_clk);
        #(DRIVE_DELAY);
        tx_rst_n = 1'b0;
        repeat (4) @(posedge tx_clk);
        #(DRIVE_DELAY);
        tx_rst_n = 1'b1;
        repeat (100) @(posedge tx_clk);

        // a new start after the lane FIFO reset streams from word 0
        arm_restart(10);
        start_flits(2'd0, 1'b0);
        wait_words(256, 2000.0, "stream after the restart");
        note("stream restarted from word 0");

        // A master in reset drops its valid outputs at once, here in the
        // cycle after the slave raised its ready. Neither access may be
        // taken.
        withdrawn_access(1'b1);
        withdrawn_access(1'b0);
        check_table(FLIT_BASE + 16'(64 * 63), 16, "flit beat 63 after a withdrawn write to its last word");

        // the first access at several distances from the end of the reset
        for (int variant = 0; variant < 8; variant++) begin
            logic [31:0] enables;
            enables = irq_enable_bits[variant % 4];
            axi_claim_aligned();
            s_axi_aresetn = 1'b0;
            repeat (12) begin
                axi_step();
            end
            s_axi_aresetn = 1'b1;
            repeat (variant % 4) begin
                axi_step();
            end
            axi_busy = 1'b0;
            if (variant < 4) begin
                write_word(IRQ_ENABLE_ADDRESS, enables);
                check_word(IRQ_ENABLE_ADDRESS, enables, "IRQ_ENABLE written first after an AXI reset");
            end else begin
                check_word(ID_ADDRESS, BLOCK_ID, "ID read first after an AXI reset");
            end
        end
        note("first accesses 0 to 3 axi_clk cycles after the AXI reset served");

        // read the flit buffer first after an AXI reset
        for (int variant = 0; variant < 2; variant++) begin
            axi_claim_aligned();
            s_axi_aresetn = 1'b0;
            repeat (12) begin
                axi_step();
            end
            s_axi_aresetn = 1'b1;
            repeat (variant) begin
                axi_step();
            end
            axi_busy = 1'b0;
            check_word(FLIT_BASE + 16'h4, flit_beats[0][63:32], "flit buffer read first after an AXI reset");
        end
        note("flit buffer reads 0 and 1 axi_clk cycles after the AXI reset served");

        // training, then tx data, through an AXI reset
        wait_stream_stop("stop after the AXI resets");
        compare_on = 1'b0;
        lanes_on = 1'b0;
        reset_axi_training();
        write_word(CONTROL_ADDRESS, 32'h0);
        wait_stream_stop("stop before the AXI resets under a CONTROL write");
        lanes_on = 1'b0;
        reset_axi_tx_data();
    endtask

    task automatic run_reset_tx();
        logic [31:0] data;
        logic [31:0] status;
        realtime release_time;
        realtime assert_time;
        startup();
        monitor_flits(1'b0);
        load_flits();
        table_write_jitter(5, 64'h0123456789ABCDEF);
        start_flits(2'd0, 1'b0);
        wait_words(300, 2000.0, "stream before the tx reset");

        @(posedge tx_clk);
        #(DRIVE_DELAY);
        tx_rst_n = 1'b0;
        reset_held = 1'b1;
        arm_restart(TX_VALID_FALL_CYCLES);
        note("tx reset asserted");
        wait_fall("tx reset");
        wait_status(TX_IN_RESET, TX_IN_RESET, 100.0, "tx reset shown in STATUS");
        read_word(JITTER_BASE + 16'h28, data, SLVERR);
        write_word(JITTER_BASE + 16'h28, 32'h11111111, SLVERR);
        write_word(JITTER_BASE + 16'h2C, 32'h22222222, SLVERR);
        write_word(JITTER_CONFIG_ADDRESS, 32'h00010000);
        check_word(FLIT_BASE + 16'h40, flit_beats[1][31:0], "flit buffer in tx reset");
        repeat (30) @(posedge tx_clk);

        #(DRIVE_DELAY);
        tx_rst_n = 1'b1;
        reset_held = 1'b0;
        release_time = $realtime;
        first_access_by_time(JITTER_BASE + 16'h28, 32'h89ABCDEF, release_time + TX_FIRST_ACCESS_NS, "jitter profile after tx reset");
        check_word(JITTER_BASE + 16'h2C, 32'h01234567, "jitter entry 5 after refused writes");
        read_status(status);
        if ((status & TX_IN_RESET) != 0) begin
            fail("STATUS.TX_IN_RESET still set after the tx reset");
        end
        wait_words(300, 2000.0, "stream after the tx reset");
        note("stream restarted from word 0 with lanes aligned");

        // a jitter profile read under way at a tx reset
        read_across_reset(JITTER_BASE + 16'h28, 32'h89ABCDEF, 1'b1, "jitter profile read");
        wait_fall("tx reset under a read");
        repeat (30) @(posedge tx_clk);
        #(DRIVE_DELAY);
        tx_rst_n = 1'b1;
        reset_held = 1'b0;
        wait_status(LANE_FIFO_READY | TX_IN_RESET, LANE_FIFO_READY, 500.0, "lane FIFO ready after the tx reset");
        wait_words(200, 2000.0, "stream after the tx reset under a read");

        // a JITTER_CONFIG write under way at a tx reset still completes
        axi_claim_aligned();
        s_axi_awaddr = JITTER_CONFIG_ADDRESS;
        s_axi_wdata = 32'h00050003;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        do begin
            axi_step();
            if (sample_awready) s_axi_awvalid = 1'b0;
            if (sample_wready) s_axi_wvalid = 1'b0;
        end while (s_axi_awvalid || s_axi_wvalid);
        s_axi_bready = 1'b1;
        @(posedge tx_clk);
        #(DRIVE_DELAY);
        tx_rst_n = 1'b0;
        reset_held = 1'b1;
        arm_restart(TX_VALID_FALL_CYCLES);
        assert_time = $realtime;
        do begin
            axi_step();
            if ($realtime > assert_time + 100.0) begin
                fail("JITTER_CONFIG write under way at the tx reset got no response in 100 ns");
            end
        end while (!sample_bvalid);
        if (sample_bresp !== OKAY) begin
            fail("JITTER_CONFIG write under way at the tx reset answered SLVERR");
        end
        s_axi_bready = 1'b0;
        axi_busy = 1'b0;
        check_word(JITTER_CONFIG_ADDRESS, 32'h00050003, "JITTER_CONFIG written across the tx reset");
        wait_fall("tx reset under a write");
        repeat (30) @(posedge tx_clk);
        #(DRIVE_DELAY);
        tx_rst_n = 1'b1;
        reset_held = 1'b0;
        wait_words(200, 2000.0, "stream after the tx reset under a write");
        note("JITTER_CONFIG write across the tx reset answered OKAY");

        // two-cycle tx resets from fresh scramblers and framing
        write_word(CONTROL_ADDRESS, 32'h0);
        wait_stream_stop("stop before the two-cycle tx resets");
        compare_on = 1'b0;
        lanes_on = 1'b0;
        pulse_tx_reset();
        restart_stream();
        tx_reset_min();
    endtask

    task automatic run_reset_rx();
        logic [31:0] status;
        longint release_edge;
        longint taken_before;
        startup();
        load_training(32'h08030500);
        start_script_stream();
        wait_words(64, 2000.0, "script stream");
        echo_on = 1'b1;
        start_training();
        wait_stage(preset_first + 1, 5000.0, "training before the rx reset");

        @(posedge rx_clk);
        #(DRIVE_DELAY);
        rx_rst_n = 1'b0;
        note("rx reset asserted during training");
        wait_status(RX_IN_RESET, RX_IN_RESET, 100.0, "rx reset shown in STATUS");
        repeat (24) @(posedge rx_clk);
        #(DRIVE_DELAY);
        wait (ts_valid);
        taken_before = ts_taken;
        rx_rst_n = 1'b1;
        release_edge = rx_edges;
        while (ts_taken == taken_before) begin
            @(posedge rx_clk);
            if (rx_edges > release_edge + TS_FIRST_ACCEPT_EDGES) begin
                fail($sformatf("TS link took no word within %0d rx edges after the rx reset", TS_FIRST_ACCEPT_EDGES));
            end
        end
        note($sformatf("TS link took a word %0d rx edges after the rx reset", ts_taken_edge - release_edge));
        wait_training_end(20000.0, status);
        if ((status & TRAIN_DONE) == 0) begin
            fail($sformatf("training ended with STATUS %h after the rx reset, expected done", status));
        end
        if ((status & RX_IN_RESET) != 0) begin
            fail("STATUS.RX_IN_RESET still set after the rx reset");
        end
        note("training done after the rx reset");

        // stop the stream and the echo
        echo_on = 1'b0;
        write_word(CONTROL_ADDRESS, 32'h0);
        wait_stream_stop("stop before the rx reset with core_clk stopped");
        ts_queue.delete();
        ts_due.delete();

        // Stop core_clk once the TS FIFO's core side is in reset. That side
        // cannot leave its reset without its clock, so the rx side must not
        // take a word, however long it waits after rx_rst_n is released.
        @(posedge rx_clk);
        #(DRIVE_DELAY);
        rx_rst_n = 1'b0;
        wait_status(RX_IN_RESET, RX_IN_RESET, 100.0, "rx reset shown in STATUS");
        repeat (16) @(posedge core_clk);
        core_clock_held = 1'b1;
        repeat (4) @(posedge rx_clk);
        note("core_clk stopped with the rx reset asserted");
        #(DRIVE_DELAY);
        rx_rst_n = 1'b1;
        release_edge = rx_edges;
        taken_before = ts_taken;
        for (int index = 0; index < 12; index++) begin
            ts_queue.push_back(plain_ts2(index));
            ts_due.push_back($realtime);
        end
        while (rx_edges < release_edge + 64) begin
            @(negedge rx_clk);
            if (ts_ready !== 1'b0 || ts_taken != taken_before) begin
                fail($sformatf("ts_ready high %0d rx edges after the rx reset, with core_clk stopped since before the release",
                    rx_edges - release_edge));
            end
        end
        note("ts_ready stayed low for 64 rx edges while core_clk was stopped");

        // restart core_clk, and the held words must all be taken
        core_clock_held = 1'b0;
        release_edge = rx_edges;
        while (ts_queue.size() > 0) begin
            @(posedge rx_clk);
            if (rx_edges > release_edge + 64) begin
                fail($sformatf("TS link took %0d of 12 words in 64 rx edges after core_clk restarted", ts_taken - taken_before));
            end
        end
        note($sformatf("TS link took 12 words within %0d rx edges after core_clk restarted", ts_taken_edge - release_edge));
        check_training_state(4, preset_last, "after the rx reset with core_clk stopped");
    endtask

    task automatic run_short_resets();
        logic [31:0] status;
        startup();
        monitor_flits(1'b0);
        load_flits();
        start_flits(2'd0, 1'b0);

        // lane FIFO, core side
        wait_words(200, 2000.0, "stream before the core pulse");
        @(posedge core_clk);
        #(DRIVE_DELAY);
        core_rst_n = 1'b0;
        arm_restart(CORE_VALID_FALL_CYCLES);
        repeat (2) @(posedge core_clk);
        #(DRIVE_DELAY);
        core_rst_n = 1'b1;
        note("two-cycle core reset with the lane FIFO full");
        wait_fall("core pulse");
        wait_words(200, 2000.0, "stream after the core pulse");

        // lane FIFO, tx side
        @(posedge tx_clk);
        #(DRIVE_DELAY);
        tx_rst_n = 1'b0;
        arm_restart(TX_VALID_FALL_CYCLES);
        repeat (2) @(posedge tx_clk);
        #(DRIVE_DELAY);
        tx_rst_n = 1'b1;
        note("two-cycle tx reset with the lane FIFO full");
        wait_fall("tx pulse");
        wait_words(200, 2000.0, "stream after the tx pulse");
        note("lane FIFO restarted from word 0 after both pulses");

        // change to the script table once the flit stream has drained
        write_word(CONTROL_ADDRESS, 32'h0);
        while (tx_cycle - last_valid_cycle < 100) begin
            @(negedge tx_clk);
        end
        arm_restart(10);
        load_training(32'h00030100);
        start_script_stream();
        wait_words(64, 2000.0, "script stream");
        start_training();
        wait_stage(0, 2000.0, "first preset");

        // a mismatch restarts the count, a TS2 does not
        ts_send(matching_ts1(0, 1'b0));
        ts_send(matching_ts1(0, 1'b0));
        ts_send(matching_ts1(0, 1'b1));
        ts_send(matching_ts1(0, 1'b0));
        repeat (160) @(posedge core_clk);
        check_training_state(2, 0, "after a mismatch between matches");
        if (track_stage != 0) begin
            fail("training moved on although a mismatching TS1 broke the run of matches");
        end

        // TS FIFO, rx side: two matches counted, then words in flight at the pulse
        ts_send(matching_ts1(0, 1'b1));
        ts_send(matching_ts1(0, 1'b0));
        ts_send(matching_ts1(0, 1'b0));
        repeat (100) @(posedge core_clk);
        ts_send(plain_ts2(1));
        ts_send(plain_ts2(2));
        ts_send(plain_ts2(3));
        rx_rst_n = 1'b0;
        repeat (2) @(posedge rx_clk);
        #(2 * DRIVE_DELAY);
        rx_rst_n = 1'b1;
        note("two-cycle rx reset with TS words in the FIFO");
        repeat (160) @(posedge core_clk);
        check_training_state(2, 0, "after the rx pulse");
        if (track_stage != 0) begin
            fail("training moved on during the rx pulse");
        end
        ts_send(matching_ts1(0, 1'b0));
        wait_stage(1, 1000.0, "third match after the rx pulse");
        note("no stale TS word after the rx pulse");

        // TS FIFO, core side
        ts_send(plain_ts2(4));
        ts_send(matching_ts1(1, 1'b0));
        ts_send(matching_ts1(1, 1'b0));
        @(posedge core_clk);
        #(DRIVE_DELAY);
        core_rst_n = 1'b0;
        arm_restart(CORE_VALID_FALL_CYCLES);
        repeat (2) @(posedge core_clk);
        #(DRIVE_DELAY);
        core_rst_n = 1'b1;
        note("two-cycle core reset with TS words in the FIFO");
        wait_fall("core pulse");
        pair_count = 0;
        repeat (40) @(posedge core_clk);
        check_training_state(0, 0, "after the core pulse");
        wait_words(64, 2000.0, "script stream after the core pulse");
        start_training();
        wait_stage(0, 2000.0, "first preset after the core pulse");
        ts_send(matching_ts1(0, 1'b0));
        ts_send(matching_ts1(0, 1'b0));
        repeat (160) @(posedge core_clk);
        check_training_state(2, 0, "after two matches");
        ts_send(matching_ts1(0, 1'b0));
        wait_stage(1, 1000.0, "third match after the core pulse");
        note("no stale TS word after the core pulse");
    endtask

    task automatic run_workload();
        real rate;
        startup();
        monitor_flits(1'b0);
        window_on = 1'b1;
        load_flits();
        start_flits(2'd0, 1'b0);
        wait_vectors(4000.0);
        while (window_slots < 4096) begin
            @(negedge tx_clk);
        end
        window_on = 1'b0;
        rate = 100.0 * real'(window_valid) / real'(window_slots);
        note($sformatf("%0d of %0d slots carried a word, %0d words checked", window_valid, window_slots, total_words));
        check_no_underrun();
        $display("FIGURE tx_rate_pct %0.2f", rate);
    endtask

    // Encoded flits and framed rounds

    // The rate64 vectors start from the seeds with flits 0 to 15, so
    // descrambling their first 64 words gives every beat with its CRC and FEC.
    // They are read as the reference words, beside the run's own vectors.
    logic [511:0] encoded_words [0:63];
    logic [22:0] tail_lfsr [8];

    task automatic derive_encoded_words();
        logic [22:0] state;
        logic output_bit;
        logic [63:0] table_word;
        require_lines("tests/cases/rate64/expected_data.hex", 1024, 1024);
        $readmemh("tests/cases/rate64/expected_data.hex", reference_data);
        for (int lane = 0; lane < lane_count; lane++) begin
            state = LANE_SEEDS[lane];
            for (int beat = 0; beat < 64; beat++) begin
                for (int index = 0; index < word_bits; index++) begin
                    output_bit = state[22];
                    encoded_words[beat][64 * lane + index] = reference_data[beat][64 * lane + index] ^ output_bit;
                    state = {state[21:0], output_bit} ^ (output_bit ? LFSR_TAPS : 23'h0);
                end
                table_word = lane_word(flit_beats[beat], lane);
                for (int symbol = 0; symbol < word_bytes; symbol++) begin
                    if (64 * (beat % 4) + 8 * symbol + lane < 242
                            && encoded_words[beat][64 * lane + 8 * symbol +: 8] !== table_word[8 * symbol +: 8]) begin
                        fail($sformatf("rate64 vector %0d lane %0d does not descramble to flit buffer beat %0d", beat, lane, beat));
                    end
                end
            end
            tail_lfsr[lane] = LANE_SEEDS[lane];
        end
    endtask

    function automatic logic recorded_bit(input int lane, input longint position);
        return recorded_words[position / 64][64 * lane + int'(position % 64)];
    endfunction

    // Check a round of 130-bit blocks, its fill and the 64 GT/s words after
    // it, with the count of framed flits given. The scramblers move on to the
    // end of the round only when every bit is right. An error returns its
    // text and the bit of the lane stream at which it was found.
    function automatic string framed_round_error(input int rate, input int flits, output longint reached);
        int framed_words;
        int beat;
        longint position;
        logic [22:0] state;
        logic [22:0] end_state [8];
        logic output_bit;
        logic seen;
        logic expected;

        reached = 0;
        framed_words = (260 * flits + 63) / 64;
        if (recorded_words.size() < framed_words + 64) begin
            return $sformatf("RATE %0d: only %0d words recorded for %0d framed words and 64 more", rate,
                recorded_words.size(), framed_words);
        end

        for (int lane = 0; lane < lane_count; lane++) begin
            state = tail_lfsr[lane];

            // check the blocks of the framed flits
            for (int block = 0; block < 2 * flits; block++) begin
                position = 130 * block;
                reached = position;
                if (recorded_bit(lane, position) !== 1'b0 || recorded_bit(lane, position + 1) !== 1'b1) begin
                    return $sformatf("RATE %0d lane %0d: block %0d of %0d has sync header %b%b, expected 01", rate, lane,
                        block, 2 * flits, recorded_bit(lane, position), recorded_bit(lane, position + 1));
                end
                for (int index = 0; index < 128; index++) begin
                    beat = range_first_beat + (2 * block + index / 64) % range_beats;
                    output_bit = state[22];
                    seen = recorded_bit(lane, position + 2 + index) ^ output_bit;
                    state = {state[21:0], output_bit} ^ (output_bit ? LFSR_TAPS : 23'h0);
                    expected = encoded_words[beat][64 * lane + index % 64];
                    if (seen !== expected) begin
                        reached = position + 2 + index;
                        return $sformatf("RATE %0d lane %0d: bit %0d of block %0d of %0d (flit buffer beat %0d) is %b after descrambling, expected %b",
                            rate, lane, index, block, 2 * flits, beat, seen, expected);
                    end
                end
            end

            // check the fill up to the word boundary
            for (position = 260 * flits; position < 64 * framed_words; position++) begin
                reached = position;
                if (recorded_bit(lane, position) !== 1'b0) begin
                    return $sformatf("RATE %0d lane %0d: fill bit %0d after the last block is %b, expected 0", rate, lane,
                        position - 260 * flits, recorded_bit(lane, position));
                end
            end

            // check the 64 GT/s words from FIRST
            for (int word = framed_words; word < recorded_words.size(); word++) begin
                beat = range_first_beat + (word - framed_words) % range_beats;
                for (int index = 0; index < word_bits; index++) begin
                    output_bit = state[22];
                    seen = recorded_words[word][64 * lane + index] ^ output_bit;
                    state = {state[21:0], output_bit} ^ (output_bit ? LFSR_TAPS : 23'h0);
                    if (seen !== encoded_words[beat][64 * lane + index]) begin
                        reached = 64 * word + index;
                        return $sformatf("RATE %0d lane %0d: 64 GT/s word %0d (flit buffer beat %0d) differs after descrambling in bit %0d",
                            rate, lane, word - framed_words, beat, index);
                    end
                end
            end
            end_state[lane] = state;
        end
        tail_lfsr = end_state;
        reached = 64 * recorded_words.size();
        return "";
    endfunction

    // The words before the gap hold a whole number of flits, with the word
    // that carries the end of the last block either among them or first after
    // the gap.
    function automatic void check_framed_round(input int rate, input int gap_words);
        int flits;
        longint reached;
        string error;

        // count the flits
        flits = 0;
        for (int count = 1; count <= gap_words; count++) begin
            if ((260 * count) / 64 == gap_words || (260 * count + 63) / 64 == gap_words) begin
                flits = count;
                break;
            end
        end
        if (flits == 0) begin
            fail($sformatf("RATE %0d: %0d words before the gap hold no whole number of flits", rate, gap_words));
        end
        note($sformatf("RATE %0d: %0d words before the gap, %0d flits, %0d bits of the last block in word %0d",
            rate, gap_words, flits, (260 * flits - 1) % 64 + 1, (260 * flits + 63) / 64 - 1));

        error = framed_round_error(rate, flits, reached);
        if (error != "") begin
            fail(error);
        end
        note($sformatf("RATE %0d: every bit of %0d flits, the fill and %0d words at 64 GT/s in order", rate, flits,
            recorded_words.size() - (260 * flits + 63) / 64));
    endfunction

    task automatic wait_quiet(input int cycles, input string what);
        longint deadline;
        deadline = tx_cycle + cycles + 1000;
        while (tx_cycle - last_valid_cycle < cycles) begin
            @(negedge tx_clk);
            if (tx_cycle > deadline) begin
                fail($sformatf("%s: phy_tx_valid still high 1000 cycles later", what));
            end
        end
    endtask

    // Stop framed streams at 8 and 32 GT/s and change to 64 GT/s
    task automatic rate_tail();
        logic [1:0] rates [2] = '{2'd3, 2'd1};
        int stream_ns [2] = '{300, 150};
        int gap_words;
        derive_encoded_words();
        write_word(FLIT_RANGE_ADDRESS, 32'h00070004);
        range_first_beat = 16;
        range_beats = 16;

        for (int round = 0; round < 2; round++) begin
            // stream framed flits, then stop
            recorded_words.delete();
            record_on = 1'b1;
            write_word(CONTROL_ADDRESS, rate_field(rates[round]));
            write_word(CONTROL_ADDRESS, rate_field(rates[round]) | STREAM_ENABLE);
            note($sformatf("streaming flits 4 to 7 at RATE %0d", rates[round]));
            #(stream_ns[round]);
            write_word(CONTROL_ADDRESS, rate_field(rates[round]));
            wait_quiet(1500, "stop of the framed stream");
            gap_words = recorded_words.size();

            // change to 64 GT/s and stream again
            write_word(CONTROL_ADDRESS, rate_field(2'd0));
            write_word(CONTROL_ADDRESS, STREAM_ENABLE);
            while (recorded_words.size() < gap_words + 96) begin
                @(negedge tx_clk);
            end
            write_word(CONTROL_ADDRESS, 32'h0);
            wait_quiet(200, "stop at 64 GT/s");
            record_on = 1'b0;
            check_framed_round(int'(rates[round]), gap_words);
        end

        // Change RATE with tx_clk stopped after four words in a row, so that
        // one stop finds the source starting a flit. Restart tx_clk after
        // STREAM_ENABLE is set, and two core cycles before it.
        write_word(FLIT_RANGE_ADDRESS, 32'h000B0008);
        range_first_beat = 32;
        for (int stop = 56; stop < 60; stop++) begin
            stalled_rate_change(2'd3, 2'd0, stop, RESTART_AFTER);
            stalled_rate_change(2'd3, 2'd0, stop, 2);
        end
        stalled_rate_change(2'd0, 2'd3, 200, RESTART_AFTER);
    endtask

    // stalled change of RATE
    localparam int RESTART_AFTER = -1;
    logic [1:0] rate_changed_to = 2'd0;
    bit rate_written = 1'b0;

    // Check a round of 64 GT/s words followed by 130-bit blocks, with the
    // count of unframed flits given. Only the whole blocks recorded are
    // checked, because the last one stays in the gearbox.
    function automatic string unframed_round_error(input int flits, output longint reached);
        int beat;
        int blocks;
        longint position;
        logic [22:0] state;
        logic [22:0] end_state [8];
        logic output_bit;
        logic seen;

        reached = 0;
        blocks = int'((64 * longint'(recorded_words.size()) - 256 * flits) / 130);
        if (blocks < 16) begin
            return $sformatf("only %0d words recorded for %0d flits at 64 GT/s and 16 blocks", recorded_words.size(),
                flits);
        end

        for (int lane = 0; lane < lane_count; lane++) begin
            state = tail_lfsr[lane];

            // check the 64 GT/s words from FIRST
            for (int word = 0; word < 4 * flits; word++) begin
                beat = range_first_beat + word % range_beats;
                for (int index = 0; index < word_bits; index++) begin
                    output_bit = state[22];
                    seen = recorded_words[word][64 * lane + index] ^ output_bit;
                    state = {state[21:0], output_bit} ^ (output_bit ? LFSR_TAPS : 23'h0);
                    if (seen !== encoded_words[beat][64 * lane + index]) begin
                        reached = 64 * word + index;
                        return $sformatf("lane %0d: 64 GT/s word %0d of %0d (flit buffer beat %0d) differs after descrambling in bit %0d",
                            lane, word, 4 * flits, beat, index);
                    end
                end
            end

            // check the blocks from FIRST, starting at a word boundary
            for (int block = 0; block < blocks; block++) begin
                position = 256 * flits + 130 * block;
                reached = position;
                if (recorded_bit(lane, position) !== 1'b0 || recorded_bit(lane, position + 1) !== 1'b1) begin
                    return $sformatf("lane %0d: block %0d after the 64 GT/s words has sync header %b%b, expected 01", lane,
                        block, recorded_bit(lane, position), recorded_bit(lane, position + 1));
                end
                for (int index = 0; index < 128; index++) begin
                    beat = range_first_beat + (2 * block + index / 64) % range_beats;
                    output_bit = state[22];
                    seen = recorded_bit(lane, position + 2 + index) ^ output_bit;
                    state = {state[21:0], output_bit} ^ (output_bit ? LFSR_TAPS : 23'h0);
                    if (seen !== encoded_words[beat][64 * lane + index % 64]) begin
                        reached = position + 2 + index;
                        return $sformatf("lane %0d: bit %0d of block %0d after the 64 GT/s words (flit buffer beat %0d) differs after descrambling",
                            lane, index, block, beat);
                    end
                end
            end
            end_state[lane] = state;
        end
        tail_lfsr = end_state;
        reached = 64 * recorded_words.size();
        return "";
    endfunction

    // Find the count of flits sent in the old framing. The flit under way at
    // the stop had its first beat issued before the stop, when at most 64
    // words per lane were in the lane FIFO or on their way, and its last word
    // was not sent before the stop. Exactly one count in that range may fit.
    function automatic void check_stalled_round(input logic [1:0] old_rate, input longint stop_words);
        int flit_words;
        int first_count;
        int best_count;
        longint reached;
        longint best_reached;
        string error;
        string best_error;

        flit_words = (old_rate == 2'd0) ? 256 : 260;
        first_count = 0;
        best_count = 0;
        best_reached = -1;
        for (int flits = 1; (flit_words * (flits - 1)) / 64 <= stop_words + 64; flits++) begin
            if ((flit_words * flits + 63) / 64 <= stop_words) begin
                continue;
            end
            if (first_count == 0) begin
                first_count = flits;
            end
            if (old_rate == 2'd0) begin
                error = unframed_round_error(flits, reached);
            end else begin
                error = framed_round_error(int'(old_rate), flits, reached);
            end
            if (error == "") begin
                note($sformatf("RATE %0d to %0d: %0d words before the stop, %0d flits in the old framing, then %0d words in the new one, every bit in order",
                    old_rate, rate_changed_to, stop_words, flits, recorded_words.size() - (flit_words * flits + 63) / 64));
                return;
            end
            if (reached > best_reached) begin
                best_reached = reached;
                best_count = flits;
                best_error = error;
            end
        end
        fail($sformatf("RATE %0d to %0d after %0d words: no count of flits from %0d on fits the old framing followed by the new one from FIRST; with %0d flits, %s",
            old_rate, rate_changed_to, stop_words, first_count, best_count, best_error));
    endfunction

    task automatic pulse_tx_clock();
        tx_pulses_due = 1;
        @(negedge tx_clk);
    endtask

    // Change RATE while tx_clk is stopped and a flit waits for credit. The
    // write of the new RATE is answered only once tx_clk has given the tx side
    // enough cycles to take it, so the clock is pulsed until it answers. With
    // a restart lead, tx_clk restarts that many core cycles before STREAM_ENABLE
    // is written, so that the flit under way ends just before the new stream
    // starts, with its last beats still on their way to the lane FIFO.
    task automatic stalled_rate_change(input logic [1:0] old_rate, input logic [1:0] new_rate, input int stop_at,
                                      input int restart_lead);
        longint stop_words;
        int pulses;
        int wanted_words;

        // stream flits 8 to 11 until the lane FIFO is full
        recorded_words.delete();
        record_on = 1'b1;
        rate_changed_to = new_rate;
        write_word(CONTROL_ADDRESS, rate_field(old_rate));
        write_word(CONTROL_ADDRESS, rate_field(old_rate) | STREAM_ENABLE);

        // Stop tx_clk 5 ns after word stop_at is sampled. The credit of the
        // next word read is then still on its way to the flit source, which
        // may start a new flit with it just before the stream stops.
        wait (recorded_words.size() >= stop_at);
        #(5.0);
        tx_clock_held = 1'b1;
        while (tx_clk !== 1'b0) begin
            @(negedge tx_clk);
        end
        stop_words = recorded_words.size();

        // Clear STREAM_ENABLE. At 64 GT/s the lane FIFO fills only once
        // tx_clk has stopped, so the write waits 100 ns there.
        #((old_rate == 2'd0) ? 100.0 : 20.0);
        write_word(CONTROL_ADDRESS, rate_field(old_rate));

        // change RATE and pulse tx_clk until the write answers
        rate_written = 1'b0;
        fork
            begin
                write_word(CONTROL_ADDRESS, rate_field(new_rate));
                rate_written = 1'b1;
            end
        join_none
        #(30.0);
        if (rate_written) begin
            fail($sformatf("the write of RATE %0d answered while tx_clk was stopped", new_rate));
        end
        pulses = 0;
        while (!rate_written) begin
            if (pulses == 20) begin
                fail($sformatf("the write of RATE %0d got no answer after 20 tx_clk cycles", new_rate));
            end
            pulse_tx_clock();
            pulses = pulses + 1;
            #(30.0);
        end
        note($sformatf("tx_clk stopped after %0d words at RATE %0d, RATE %0d taken after %0d single cycles, %0d words sent",
            stop_words, old_rate, new_rate, pulses, recorded_words.size()));

        // set STREAM_ENABLE and restart tx_clk
        if (restart_lead == RESTART_AFTER) begin
            write_word(CONTROL_ADDRESS, rate_field(new_rate) | STREAM_ENABLE);
            #(100.0);
            tx_clock_held = 1'b0;
        end else begin
            tx_clock_held = 1'b0;
            repeat (restart_lead) @(posedge core_clk);
            write_word(CONTROL_ADDRESS, rate_field(new_rate) | STREAM_ENABLE);
        end

        // let the new stream run, then stop it
        wanted_words = int'(stop_words) + 64 + ((new_rate == 2'd0) ? 96 : 48);
        while (recorded_words.size() < wanted_words) begin
            @(negedge tx_clk);
        end
        write_word(CONTROL_ADDRESS, rate_field(new_rate));
        wait_quiet(100, "stop after the change of RATE");
        record_on = 1'b0;
        check_stalled_round(old_rate, stop_words);
    endtask

    // Scramble flit buffer beats from first_beat on, as the source repeats
    // them from FIRST after a reset, into the reference words at 64 GT/s
    function automatic void scramble_reference(input int first_beat, input int beats);
        logic [22:0] state;
        logic output_bit;
        for (int lane = 0; lane < lane_count; lane++) begin
            state = LANE_SEEDS[lane];
            for (int word = 0; word < reference_count; word++) begin
                for (int index = 0; index < word_bits; index++) begin
                    output_bit = state[22];
                    reference_data[word][64 * lane + index] = encoded_words[first_beat + word % beats][64 * lane + index]
                        ^ output_bit;
                    state = {state[21:0], output_bit} ^ (output_bit ? LFSR_TAPS : 23'h0);
                end
            end
        end
    endfunction

    // Stream flits 4 to 7 with slip at 64 GT/s until the lane FIFO is full,
    // then stop and change RATE at once. Every word is checked at the
    // profile's delay, 2 bits per UI while words leave in consecutive cycles
    // and 1 bit per UI from the first word after a gap.
    task automatic slip_rate_change(input logic [1:0] new_rate);
        longint written_words;

        // restart the count and the stream history with a tx reset
        write_word(CONTROL_ADDRESS, 32'h0);
        wait_stream_stop("stop before the change of RATE");
        pulse_tx_reset();
        restart_stream();
        slot_rate = 2'd0;
        spacing_on = 1'b0;
        slip_crossings = 0;

        // samples 0 UI + 13/64, 48 UI + 31/64, 0 UI + 44/64 and 49 UI + 62/64
        jitter_entries[0] = 64'h0C7E002C0C1F000D;
        table_write_jitter(0, jitter_entries[0]);
        write_word(JITTER_CONFIG_ADDRESS, 32'h0);
        slip_last_entry = 0;
        slip_sample_slots = 0;

        // stream at 64 GT/s
        write_word(FLIT_RANGE_ADDRESS, 32'h00070004);
        write_word(CONTROL_ADDRESS, SLIP_ENABLE);
        write_word(CONTROL_ADDRESS, SLIP_ENABLE | STREAM_ENABLE);
        note($sformatf("streaming flits 4 to 7 with slip at 64 GT/s before a change to RATE %0d", new_rate));
        #(500.0);

        // stop the stream and write the new RATE
        write_word(CONTROL_ADDRESS, SLIP_ENABLE);
        rate_watch_rate = new_rate;
        rate_watch_first = -1;
        rate_watch_on = 1'b1;
        written_words = words_since_restart;
        write_word(CONTROL_ADDRESS, SLIP_ENABLE | rate_field(new_rate));
        wait_quiet(100, "drain after the change of RATE");
        rate_watch_on = 1'b0;
        spacing_on = 1'b0;

        // check that both kinds of slot were seen
        if (rate_watch_first < 0) begin
            fail($sformatf("RATE %0d: no word came after a gap from the write of RATE %0d on, so no slot of the new rate was checked",
                new_rate, new_rate));
        end
        if (words_since_restart > reference_count) begin
            fail($sformatf("RATE %0d: %0d words sent, more than the %0d reference words", new_rate, words_since_restart,
                reference_count));
        end
        note($sformatf("RATE 0 to %0d: words %0d to %0d left in consecutive cycles from the write of RATE %0d, words %0d to %0d in %0d GT/s slots, each at the profile's delay and phase",
            new_rate, written_words, rate_watch_first - 1, new_rate, rate_watch_first, words_since_restart - 1,
            64 >> new_rate));
    endtask

    // Reset the AXI domain alone during equalization
    task automatic reset_axi_training();
        logic [31:0] status;
        load_training(32'h00010505);
        write_word(SCRIPT_RANGE_ADDRESS, 32'h00030000);
        write_word(FLIT_RANGE_ADDRESS, 32'h00030000);

        write_word(CONTROL_ADDRESS, STREAM_ENABLE | TRAIN_START);
        note("training started with no TS words, flit buffer selected");
        #(1000.0);
        check_training_state(2, 5, "training before the AXI reset");

        // reset the AXI domain alone
        axi_claim_aligned();
        s_axi_aresetn = 1'b0;
        #(20.0);
        s_axi_aresetn = 1'b1;
        axi_busy = 1'b0;
        note("AXI reset for 20 ns during equalization");
        #(300.0);
        read_status(status);
        if ((status & 32'h003F0FC0) != 0) begin
            fail($sformatf("STATUS %h 300 ns after the AXI reset: TRAIN_STATE %0d TRAIN_PRESET %0d TRAIN_DONE %0d TRAIN_FAILED %0d, expected training idle",
                status, status[11:8], status[21:16], status[6], status[7]));
        end
        wait_stream_stop("stop after the AXI reset");

        // Restart the scramblers with a tx reset before the flits are
        // checked, because the source may send one more unit after the AXI
        // reset.
        pulse_tx_reset();
        restart_stream();
        lanes_on = 1'b1;
        block_mode = 1'b0;
        range_first_beat = 0;
        range_beats = 16;
        write_word(FLIT_RANGE_ADDRESS, 32'h00030000);
        write_word(CONTROL_ADDRESS, STREAM_ENABLE);
        wait_words(128, 2000.0, "flit stream after the AXI reset");
        check_training_state(0, 0, "training after the restart");
        note("training idle after the AXI reset, 128 words of flits 0 to 3 sent");
    endtask

    // Hold test_mode between tx edges. The tx domain stops within 4 edges and
    // moves again on the fourth or fifth edge after the fall, and
    // phy_tx_valid must be low in every cycle that ends on a held edge.
    task automatic hold_test_mode(input int cycles);
        phase_check_on = 1'b0;
        @(posedge tx_clk);
        #(TX_PERIOD / 4.0);
        test_mode = 1'b1;
        for (int edge_count = 1; edge_count <= cycles + 3; edge_count++) begin
            @(negedge tx_clk);
            if (edge_count > 4 && phy_tx_valid !== 1'b0) begin
                fail($sformatf("phy_tx_valid is %b in the cycle that ends on tx edge %0d after test_mode %s", phy_tx_valid,
                    edge_count > cycles ? edge_count - cycles : edge_count, edge_count > cycles ? "fell" : "rose"));
            end
            @(posedge tx_clk);
            if (edge_count == cycles) begin
                #(TX_PERIOD / 4.0);
                test_mode = 1'b0;
            end
        end
        repeat (16) @(posedge core_clk);
        phase_check_on = 1'b1;
    endtask

    // Stream to a PHY that takes a word in every cycle with phy_tx_valid high
    task automatic test_mode_stream();
        wait_words(200, 2000.0, "stream before test mode");
        for (int hold = 0; hold < 2; hold++) begin
            hold_test_mode(40);
            note("test_mode held for 40 tx cycles");
            wait_words(words_since_restart + 100, 1000.0, "stream after test mode");
        end
        for (int pulses = 1; pulses < 3; pulses++) begin
            capture(1'b1, pulses, 1'b1);
            wait_words(words_since_restart + 100, 1000.0, "stream after a tx capture");
        end
        note("no word lost or repeated across test mode and tx captures");
    endtask

    // Keep the AXI master busy while test_mode rises and falls and while
    // the core OCC pulses. A write is read back only after a write to another
    // register and a read of ID, so a lost write reads back wrong, and a
    // repeated response comes before the next access is taken.
    task automatic test_mode_accesses();
        bit traffic_done;
        longint accesses;
        traffic_done = 1'b0;
        accesses = 0;
        fork
            begin
                logic [31:0] train_config;
                logic [31:0] script_range;
                while (!traffic_done) begin
                    train_config = next_random() & 32'hFF0F3F3F;
                    script_range = next_random() & 32'h003F003F;
                    write_word(TRAIN_CONFIG_ADDRESS, train_config);
                    write_word(SCRIPT_RANGE_ADDRESS, script_range);
                    check_word(TRAIN_CONFIG_ADDRESS, train_config, "TRAIN_CONFIG written across test mode");
                    check_word(ID_ADDRESS, BLOCK_ID, "ID across test mode");
                    check_word(SCRIPT_RANGE_ADDRESS, script_range, "SCRIPT_RANGE written across test mode");
                    accesses = accesses + 5;
                end
            end
            begin
                // hold test_mode from every core_clk phase of an access
                for (int hold = 0; hold < 16; hold++) begin
                    repeat (5 + hold) @(posedge core_clk);
                    #(DRIVE_DELAY);
                    phase_check_on = 1'b0;
                    test_mode = 1'b1;
                    repeat (24 + 3 * hold) @(posedge core_clk);
                    #(DRIVE_DELAY);
                    test_mode = 1'b0;
                    repeat (16) @(posedge core_clk);
                    phase_check_on = 1'b1;
                end

                // capture with the core OCC, leaving the divider on either phase
                for (int pulses = 1; pulses < 4; pulses++) begin
                    repeat (3 + pulses) @(posedge core_clk);
                    capture(1'b0, pulses);
                end
                capture(1'b1, 1);
                traffic_done = 1'b1;
            end
        join
        note($sformatf("%0d AXI accesses answered once each across 16 test_mode holds and 4 captures", accesses));
    endtask

    task automatic test_mode_training();
        logic [31:0] status;
        longint taken_before;
        int held_ready_edges;
        write_word(CONTROL_ADDRESS, 32'h0);
        wait_stream_stop("stop before training");

        // start equalization at preset 3
        compare_on = 1'b0;
        lanes_on = 1'b0;
        load_training(32'h00010303);
        start_script_stream();
        decode_on = 1'b0;
        write_word(CONTROL_ADDRESS, SOURCE_SELECT | STREAM_ENABLE | TRAIN_START);
        wait_status(32'hF00, 32'h200, 2000.0, "equalization");
        check_training_state(2, 3, "training before test mode");

        // hand over the matching TS1 while test_mode holds the clocks
        phase_check_on = 1'b0;
        @(posedge rx_clk);
        #(RX_PERIOD / 4.0);
        test_mode = 1'b1;
        held_ready_edges = 0;
        for (int edge_count = 1; edge_count <= 230; edge_count++) begin
            @(negedge rx_clk);
            if (edge_count > 4 && ts_ready !== 1'b0) begin
                held_ready_edges = held_ready_edges + 1;
            end
            @(posedge rx_clk);
            if (edge_count == 30) begin
                taken_before = ts_taken;
                ts_queue.push_back(matching_ts1(3, 1'b0));
                ts_due.push_back($realtime);
            end
        end
        note($sformatf("matching TS1 offered in test mode, %0d taken", ts_taken - taken_before));
        #(RX_PERIOD / 4.0);
        test_mode = 1'b0;
        for (int edge_count = 1; edge_count <= 3; edge_count++) begin
            @(negedge rx_clk);
            if (ts_ready !== 1'b0) begin
                held_ready_edges = held_ready_edges + 1;
            end
            @(posedge rx_clk);
        end
        repeat (16) @(posedge core_clk);
        phase_check_on = 1'b1;
        #(300.0);
        if (ts_taken == taken_before) begin
            fail("the matching TS1 was not taken 300 ns after test_mode fell");
        end
        read_status(status);
        if (status[11:8] != 4'd3) begin
            fail($sformatf("TRAIN_STATE %0d TRAIN_PRESET %0d after test_mode fell, expected 3 (loopback): the TS1 handed over was lost",
                status[11:8], status[21:16]));
        end

        if (held_ready_edges != 0) begin
            fail($sformatf("ts_ready high in %0d cycles that end on rx edges at which test_mode holds the rx domain",
                held_ready_edges));
        end

        // confirm loopback
        ts_send(ts_word(TS1_SYMBOL, 8'h04, equalization_symbols(preset_entries[3]), 8'h00, 8'h1E));
        wait_status(32'hFC0, TRAIN_DONE | 32'h400, 1000.0, "training done after loopback");
        note("TS1 taken across test mode, training done");
    endtask

    // A tx reset of two cycles can reach the synchronizer as one low sample
    // when its release lands on the second edge. The release is placed 1 ps
    // before that edge to take that outcome in every step of the sweep.
    task automatic tx_reset_min();
        realtime axi_edge;
        real axi_period;
        real phase;
        table_write_jitter(0, 64'h0025002500250025);
        write_word(JITTER_CONFIG_ADDRESS, 32'h00010000);
        write_word(FLIT_RANGE_ADDRESS, 32'h00030000);
        write_word(CONTROL_ADDRESS, rate_field(2'd3) | SLIP_ENABLE);
        write_word(CONTROL_ADDRESS, rate_field(2'd3) | SLIP_ENABLE | STREAM_ENABLE);
        lanes_on = 1'b1;
        block_mode = 1'b1;
        range_first_beat = 0;
        range_beats = 16;
        phase_fixed_on = 1'b1;
        phase_fixed = 6'd37;
        cadence_on = 1'b1;
        cadence_period = 8;
        cadence_words = 24;
        wait_words(24, 2000.0, "stream at 8 GT/s");

        // find an axi_clk edge
        do begin
            @(negedge core_clk);
        end while (axi_phase !== 1'b1);
        @(posedge core_clk);
        axi_edge = $realtime;
        axi_period = 2.0 * core_period;

        for (int step = 0; step < 32; step++) begin
            // pick the tx edge in this 1/32 of the axi_clk period
            do begin
                @(posedge tx_clk);
                phase = $realtime - axi_edge;
                phase = phase - axi_period * $floor(phase / axi_period);
            end while (int'($floor(32.0 * phase / axi_period)) != step);

            note($sformatf("tx reset %0.0f ps after an axi_clk edge", 1000.0 * phase));
            monitor_on = 1'b0;
            #(0.001);
            tx_rst_n = 1'b0;
            @(posedge tx_clk);
            #(TX_PERIOD - 0.001);
            tx_rst_n = 1'b1;
            repeat (12) @(posedge tx_clk);
            restart_stream();
            monitor_on = 1'b1;
            wait_words(24, 2000.0, "stream after the tx reset");
        end
        note("24 words at 8 GT/s with slip after each of 32 tx resets");
    endtask

    // Reset the AXI domain while a CONTROL write waits for the tx side
    task automatic reset_axi_tx_data();
        longint words_before;
        table_write_jitter(0, 64'h0);
        phase_fixed_on = 1'b1;
        phase_fixed = 6'd0;
        spacing_on = 1'b1;

        for (int step = 0; step < 24; step++) begin
            // fill the lane FIFO at 8 GT/s
            spacing_period = 8;
            write_word(FLIT_RANGE_ADDRESS, 32'h00030000);
            write_word(CONTROL_ADDRESS, rate_field(2'd3));
            write_word(CONTROL_ADDRESS, rate_field(2'd3) | STREAM_ENABLE);
            restart_source();
            wait_words(16, 2000.0, "stream at 8 GT/s");

            // write SLIP_ENABLE and reset the AXI domain after the handshake
            axi_claim_aligned();
            s_axi_awaddr = CONTROL_ADDRESS;
            s_axi_wdata = rate_field(2'd3) | SLIP_ENABLE | STREAM_ENABLE;
            s_axi_wstrb = 4'hF;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
            s_axi_bready = 1'b0;
            do begin
                axi_step();
            end while (!(sample_awready && sample_wready));
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            #(0.2 * step);
            s_axi_aresetn = 1'b0;
            words_before = total_words;
            #(600.0);
            s_axi_aresetn = 1'b1;
            axi_busy = 1'b0;
            if (total_words - words_before < 8) begin
                fail($sformatf("only %0d words left during the AXI reset", total_words - words_before));
            end
            note($sformatf("AXI reset %0.1f ns after the handshake: %0d words left at 8 GT/s during it",
                DRIVE_DELAY + 0.2 * step, total_words - words_before));

            // stream from the reset values
            check_word(CONTROL_ADDRESS, 32'h0, "CONTROL after the AXI reset");
            wait_quiet(100, "drain during the AXI reset");
            spacing_period = 1;
            write_word(FLIT_RANGE_ADDRESS, 32'h00030000);
            write_word(CONTROL_ADDRESS, STREAM_ENABLE);
            restart_source();
            wait_words(64, 2000.0, "stream at 64 GT/s after the AXI reset");
            write_word(CONTROL_ADDRESS, 32'h0);
            wait_quiet(100, "stop at 64 GT/s");
        end
    endtask

    // Watchdog
    initial begin : watchdog
        #(100000.0);
        fail("watchdog: the run did not finish in 100 us");
    end

    initial begin : main
        for (int word = 0; word < 16; word++) begin
            staging_model[word] = 32'h0;
            staging_known[word] = 1'b0;
        end
        for (int lane = 0; lane < 8; lane++) begin
            lane_lfsr[lane] = LANE_SEEDS[lane];
            lane_beat[lane] = 64'h0;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            fail("no +test=NAME given");
        end
        note("start");
        if (test_name == "rate32") begin
            load_case("rate32", 1024, 1'b0);
        end else if (test_name == "slip64" || test_name == "slip8") begin
            load_case(test_name, test_name == "slip8" ? 512 : 1024, 1'b1);
        end else if (test_name != "training" && test_name != "reset_rx") begin
            load_case("rate64", 1024, 1'b0);
        end
        case (test_name)
            "rate64": run_rate64();
            "rate32": run_rate32();
            "slip64": run_slip64();
            "slip8": run_slip8();
            "training": run_training();
            "tables": run_tables();
            "reset_core": run_reset_core();
            "reset_axi": run_reset_axi();
            "reset_tx": run_reset_tx();
            "reset_rx": run_reset_rx();
            "short_resets": run_short_resets();
            "workload": run_workload();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        $display("BENCH PASS");
        $finish;
    end

endmodule
