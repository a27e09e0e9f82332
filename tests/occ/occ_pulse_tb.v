`timescale 1ps/1fs

// OCC pulse bench

`include "occ_paths.vh"

module occ_pulse_tb;

    localparam real CORE_PERIOD = 941.176;
    localparam real TX_PERIOD = 1000.0;
    localparam real RX_PERIOD = 999.7;
    localparam real SCAN_PERIOD = 8000.0;
    localparam real TX_START = 123.0;
    localparam real RX_START = 357.0;
    localparam real TOLERANCE = 1.0;
`ifdef OCC_TIMING
    // With routed delays a gate or mux output may lose up to the
    // specification's 30 ps of setup uncertainty from a half period, which the
    // at-speed closure allows for. A register behind the clock tree is held to
    // its Liberty min_pulse_width instead, because the tree's own rise and fall
    // delays are part of the propagated-clock closure.
    localparam integer TIMED = 1;
    localparam real WIDTH_MARGIN = 30.0;
    // A func window opens and closes for each domain 20 ps before a rise of
    // its port clock, so that every point of the domain, however far behind
    // the port, has passed the same pulses.
    localparam real WINDOW_EARLY = 20.0;
    localparam real CORE_LEAF_WIDTH = `CORE_LEAF_WIDTH;
    localparam real TX_LEAF_WIDTH = `TX_LEAF_WIDTH;
    localparam real AXI_LEAF_WIDTH = `AXI_LEAF_WIDTH;
    localparam real RX_LEAF_WIDTH = `RX_LEAF_WIDTH;
`else
    localparam integer TIMED = 0;
    localparam real WIDTH_MARGIN = 0.0;
    localparam real WINDOW_EARLY = 0.0;
    localparam real CORE_LEAF_WIDTH = CORE_PERIOD / 2.0;
    localparam real TX_LEAF_WIDTH = TX_PERIOD / 2.0;
    localparam real AXI_LEAF_WIDTH = CORE_PERIOD / 2.0;
    localparam real RX_LEAF_WIDTH = RX_PERIOD / 2.0;
`endif
    localparam integer SHIFT_CYCLES = 4;
    localparam integer CHAIN_LIMIT = 600;
    localparam integer CAPTURE_CYCLES = 5;
    localparam integer LATENCY_LIMIT = 8;
    localparam integer SCAN_CHAINS = 32;
    localparam real TEST_MODE_SETTLE = 20000.0;
    localparam integer PHASE_SETTINGS = 8;

    reg core_clk = 1'b0;
    reg tx_clk = 1'b0;
    reg rx_clk = 1'b0;
    reg scan_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg s_axi_aresetn = 1'b0;
    reg tx_rst_n = 1'b0;
    reg rx_rst_n = 1'b0;
    reg test_mode = 1'b0;
    reg scan_en = 1'b0;
    reg occ_domain = 1'b0;
    reg [1:0] occ_pulses = 2'd0;
    reg check = 1'b0;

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
    wire [SCAN_CHAINS-1:0] scan_out;

    integer passed = 0;
    integer failed = 0;
    integer domain;
    integer count;
    integer setting;
    real scan_en_fall;
    real shortest_phase;
    real axi_latency = 0.0;

    // run the port clocks
    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

    initial begin
        #(TX_START);
        forever #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;
    end

    initial begin
        #(RX_START);
        forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
    end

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
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .occ_domain    (occ_domain),
        .occ_pulses    (occ_pulses),
        .scan_in       ({SCAN_CHAINS{1'b0}}),
        .scan_out      (scan_out)
    );

    // watch the port clocks
    occ_clock_monitor #(.NAME("core_clk port"), .TIMED(TIMED), .SHORTEST(CORE_PERIOD / 2.0 - WIDTH_MARGIN), .FAST_HIGH(CORE_PERIOD / 2.0), .SLOW_HIGH(CORE_PERIOD / 2.0))
        core_port (.clock(core_clk), .enable(check));
    occ_clock_monitor #(.NAME("tx_clk port"), .TIMED(TIMED), .SHORTEST(TX_PERIOD / 2.0 - WIDTH_MARGIN), .FAST_HIGH(TX_PERIOD / 2.0), .SLOW_HIGH(TX_PERIOD / 2.0))
        tx_port (.clock(tx_clk), .enable(check));
    occ_clock_monitor #(.NAME("rx_clk port"), .TIMED(TIMED), .SHORTEST(RX_PERIOD / 2.0 - WIDTH_MARGIN), .FAST_HIGH(RX_PERIOD / 2.0), .SLOW_HIGH(RX_PERIOD / 2.0))
        rx_port (.clock(rx_clk), .enable(check));
    occ_clock_monitor #(.NAME("scan_clk port"), .TIMED(TIMED), .SHORTEST(SCAN_PERIOD / 2.0 - WIDTH_MARGIN), .FAST_HIGH(SCAN_PERIOD / 2.0), .SLOW_HIGH(SCAN_PERIOD / 2.0))
        scan_port (.clock(scan_clk), .enable(check));

    // watch the clock gate outputs
    occ_clock_monitor #(.NAME("core OCC gate"), .TIMED(TIMED), .SHORTEST(CORE_PERIOD / 2.0 - WIDTH_MARGIN), .FAST_HIGH(CORE_PERIOD / 2.0), .SLOW_HIGH(CORE_PERIOD / 2.0))
        core_gate (.clock(`CORE_GATE), .enable(check));
    occ_clock_monitor #(.NAME("tx OCC gate"), .TIMED(TIMED), .SHORTEST(TX_PERIOD / 2.0 - WIDTH_MARGIN), .FAST_HIGH(TX_PERIOD / 2.0), .SLOW_HIGH(TX_PERIOD / 2.0))
        tx_gate (.clock(`TX_GATE), .enable(check));
    occ_clock_monitor #(.NAME("axi gate"), .TIMED(TIMED), .SHORTEST(CORE_PERIOD / 2.0 - WIDTH_MARGIN), .FAST_HIGH(CORE_PERIOD / 2.0), .SLOW_HIGH(CORE_PERIOD / 2.0))
        axi_gate (.clock(`AXI_GATE), .enable(check));
    occ_clock_monitor #(.NAME("rx gate"), .TIMED(TIMED), .SHORTEST(RX_PERIOD / 2.0 - WIDTH_MARGIN), .FAST_HIGH(RX_PERIOD / 2.0), .SLOW_HIGH(RX_PERIOD / 2.0))
        rx_gate (.clock(`RX_GATE), .enable(check));

    // watch the clock mux outputs
    occ_clock_monitor #(.NAME("core OCC mux"), .TIMED(TIMED), .SHORTEST(CORE_PERIOD / 2.0 - WIDTH_MARGIN), .FAST_HIGH(CORE_PERIOD / 2.0), .SLOW_HIGH(SCAN_PERIOD / 2.0))
        core_mux (.clock(`CORE_MUX), .enable(check));
    occ_clock_monitor #(.NAME("tx OCC mux"), .TIMED(TIMED), .SHORTEST(TX_PERIOD / 2.0 - WIDTH_MARGIN), .FAST_HIGH(TX_PERIOD / 2.0), .SLOW_HIGH(SCAN_PERIOD / 2.0))
        tx_mux (.clock(`TX_MUX), .enable(check));
    occ_clock_monitor #(.NAME("axi mux"), .TIMED(TIMED), .SHORTEST(CORE_PERIOD / 2.0 - WIDTH_MARGIN), .FAST_HIGH(CORE_PERIOD / 2.0), .SLOW_HIGH(SCAN_PERIOD / 2.0))
        axi_mux (.clock(`AXI_MUX), .enable(check));
    occ_clock_monitor #(.NAME("rx mux"), .TIMED(TIMED), .SHORTEST(RX_PERIOD / 2.0 - WIDTH_MARGIN), .FAST_HIGH(RX_PERIOD / 2.0), .SLOW_HIGH(SCAN_PERIOD / 2.0))
        rx_mux (.clock(`RX_MUX), .enable(check));

    // watch one register clock pin in each domain
    occ_clock_monitor #(.NAME("core register"), .TIMED(TIMED), .SHORTEST(CORE_LEAF_WIDTH), .FAST_HIGH(CORE_PERIOD / 2.0), .SLOW_HIGH(SCAN_PERIOD / 2.0))
        core_leaf (.clock(`CORE_LEAF), .enable(check));
    occ_clock_monitor #(.NAME("tx register"), .TIMED(TIMED), .SHORTEST(TX_LEAF_WIDTH), .FAST_HIGH(TX_PERIOD / 2.0), .SLOW_HIGH(SCAN_PERIOD / 2.0))
        tx_leaf (.clock(`TX_LEAF), .enable(check));
    occ_clock_monitor #(.NAME("axi register"), .TIMED(TIMED), .SHORTEST(AXI_LEAF_WIDTH), .FAST_HIGH(CORE_PERIOD / 2.0), .SLOW_HIGH(SCAN_PERIOD / 2.0))
        axi_leaf (.clock(`AXI_LEAF), .enable(check));
    occ_clock_monitor #(.NAME("rx register"), .TIMED(TIMED), .SHORTEST(RX_LEAF_WIDTH), .FAST_HIGH(RX_PERIOD / 2.0), .SLOW_HIGH(SCAN_PERIOD / 2.0))
        rx_leaf (.clock(`RX_LEAF), .enable(check));

`ifdef OCC_TIMING
    // annotate the routed delays
    initial begin
`include "occ_annotate.vh"
    end

    // watch the select of every clock mux
    occ_select_monitor #(.NAME("core OCC mux select")) core_select (
        .fast_clock (`CORE_MUX_CELL.A1),
        .select_n   (`CORE_MUX_CELL.A2),
        .scan_clock (`CORE_MUX_CELL.B1),
        .select     (`CORE_MUX_CELL.B2),
        .enable     (check)
    );
    occ_select_monitor #(.NAME("tx OCC mux select")) tx_select (
        .fast_clock (`TX_MUX_CELL.A1),
        .select_n   (`TX_MUX_CELL.A2),
        .scan_clock (`TX_MUX_CELL.B1),
        .select     (`TX_MUX_CELL.B2),
        .enable     (check)
    );
    occ_select_monitor #(.NAME("axi mux select")) axi_select (
        .fast_clock (`AXI_MUX_CELL.A1),
        .select_n   (`AXI_MUX_CELL.A2),
        .scan_clock (`AXI_MUX_CELL.B1),
        .select     (`AXI_MUX_CELL.B2),
        .enable     (check)
    );
    occ_select_monitor #(.NAME("rx mux select")) rx_select (
        .fast_clock (`RX_MUX_CELL.A1),
        .select_n   (`RX_MUX_CELL.A2),
        .scan_clock (`RX_MUX_CELL.B1),
        .select     (`RX_MUX_CELL.B2),
        .enable     (check)
    );

    // report the selects seen over the whole run
    task select_summary;
        input [8*40-1:0] what;
        input integer changes;
        input integer faults;
        begin
            $display("occ: %0s: %0d changes, %0d while a clock input was high", what, changes, faults);
            if (faults == 0 && changes > 0) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (changes == 0)
                    $display("occ: FAIL %0s: the select never moved", what);
            end
        end
    endtask
`endif

    task check_pulses;
        input [8*40-1:0] what;
        input integer seen;
        input integer wanted;
        begin
            if (seen == wanted) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("occ: FAIL %0s: %0d pulses, expected %0d", what, seen, wanted);
            end
        end
    endtask

    task start_windows;
        begin
            core_port.start_window;
            tx_port.start_window;
            rx_port.start_window;
            scan_port.start_window;
            core_gate.start_window;
            tx_gate.start_window;
            axi_gate.start_window;
            rx_gate.start_window;
            core_mux.start_window;
            tx_mux.start_window;
            axi_mux.start_window;
            rx_mux.start_window;
            core_leaf.start_window;
            tx_leaf.start_window;
            axi_leaf.start_window;
            rx_leaf.start_window;
        end
    endtask

    // wait until just before the next rise of a port clock
    task before_rise;
        input real latest_rise;
        input real period;
        real wait_time;
        begin
            if (TIMED) begin
                wait_time = latest_rise + period - WINDOW_EARLY - $realtime;
                if (wait_time < 0.0)
                    wait_time = wait_time + period;
                #(wait_time);
            end
        end
    endtask

    // open or close the func window of each domain
    task func_windows;
        input opening;
        begin
            before_rise(core_port.latest_rise, CORE_PERIOD);
            if (opening) begin
                core_port.start_window;
                core_gate.start_window;
                core_mux.start_window;
                core_leaf.start_window;
                axi_gate.start_window;
                axi_mux.start_window;
                axi_leaf.start_window;
            end else begin
                core_port.stop_window;
                core_gate.stop_window;
                core_mux.stop_window;
                core_leaf.stop_window;
                axi_gate.stop_window;
                axi_mux.stop_window;
                axi_leaf.stop_window;
            end
            before_rise(tx_port.latest_rise, TX_PERIOD);
            if (opening) begin
                tx_port.start_window;
                tx_gate.start_window;
                tx_mux.start_window;
                tx_leaf.start_window;
            end else begin
                tx_port.stop_window;
                tx_gate.stop_window;
                tx_mux.stop_window;
                tx_leaf.stop_window;
            end
            before_rise(rx_port.latest_rise, RX_PERIOD);
            if (opening) begin
                rx_port.start_window;
                rx_gate.start_window;
                rx_mux.start_window;
                rx_leaf.start_window;
            end else begin
                rx_port.stop_window;
                rx_gate.stop_window;
                rx_mux.stop_window;
                rx_leaf.stop_window;
            end
        end
    endtask

    // wait an eighth of a period into the low phase of scan_clk
    task scan_low;
        begin
            @(negedge scan_clk);
            #(SCAN_PERIOD / 8.0);
        end
    endtask

    // count a func window, with every domain on its own clock
    task func_window;
        begin
            scan_low;
            start_windows;
            func_windows(1'b1);
            repeat (2) @(posedge scan_clk);
            scan_low;
            func_windows(1'b0);
            check_pulses("func core OCC gate", core_gate.pulses, core_port.pulses);
            check_pulses("func core OCC mux", core_mux.pulses, core_port.pulses);
            check_pulses("func core register", core_leaf.pulses, core_port.pulses);
            check_pulses("func tx OCC gate", tx_gate.pulses, tx_port.pulses);
            check_pulses("func tx OCC mux", tx_mux.pulses, tx_port.pulses);
            check_pulses("func tx register", tx_leaf.pulses, tx_port.pulses);
            check_pulses("func rx gate", rx_gate.pulses, rx_port.pulses);
            check_pulses("func rx mux", rx_mux.pulses, rx_port.pulses);
            check_pulses("func rx register", rx_leaf.pulses, rx_port.pulses);
            check_pulses("func axi gate", axi_gate.pulses, axi_mux.pulses);
            check_pulses("func axi register", axi_leaf.pulses, axi_mux.pulses);
            if (axi_mux.pulses >= core_port.pulses / 2 && axi_mux.pulses <= core_port.pulses / 2 + 1)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("occ: FAIL func axi mux: %0d pulses against %0d of core_clk", axi_mux.pulses, core_port.pulses);
            end
            $display("occ: func window: core %0d, tx %0d, rx %0d, axi %0d pulses",
                core_mux.pulses, tx_mux.pulses, rx_mux.pulses, axi_mux.pulses);
`ifdef OCC_TIMING
            // measure the delay from a core_clk edge to the axi mux output
            axi_latency = axi_mux.last_rise - core_port.last_rise;
            while (axi_latency < 0.0)
                axi_latency = axi_latency + CORE_PERIOD;
            $display("occ: axi mux output %0.3f ps after core_clk", axi_latency);
`endif
        end
    endtask

    // count a shift window, with every domain on scan_clk and every gate closed
    task shift_window;
        input integer cycles;
        begin
            start_windows;
            repeat (cycles) @(posedge scan_clk);
            scan_low;
            check_pulses("shift scan_clk port", scan_port.pulses, cycles);
            check_pulses("shift core OCC mux", core_mux.pulses, scan_port.pulses);
            check_pulses("shift tx OCC mux", tx_mux.pulses, scan_port.pulses);
            check_pulses("shift axi mux", axi_mux.pulses, scan_port.pulses);
            check_pulses("shift rx mux", rx_mux.pulses, scan_port.pulses);
            check_pulses("shift core register", core_leaf.pulses, scan_port.pulses);
            check_pulses("shift tx register", tx_leaf.pulses, scan_port.pulses);
            check_pulses("shift axi register", axi_leaf.pulses, scan_port.pulses);
            check_pulses("shift rx register", rx_leaf.pulses, scan_port.pulses);
            check_pulses("shift core OCC gate", core_gate.pulses, 0);
            check_pulses("shift tx OCC gate", tx_gate.pulses, 0);
            check_pulses("shift axi gate", axi_gate.pulses, 0);
            check_pulses("shift rx gate", rx_gate.pulses, 0);
        end
    endtask

    // check that a burst is back to back and starts in time
    task check_burst;
        input [8*40-1:0] what;
        input real first_rise;
        input real last_rise;
        input integer pulses;
        input real period;
        real spread;
        real latency;
        begin
            spread = last_rise - first_rise - (pulses - 1) * period;
            latency = (first_rise - scan_en_fall) / period;
            if (spread < -TOLERANCE || spread > TOLERANCE) begin
                failed = failed + 1;
                $display("occ: FAIL %0s: %0d pulses over %0.3f ps, not back to back", what, pulses, last_rise - first_rise);
            end else begin
                passed = passed + 1;
            end
            if (latency > LATENCY_LIMIT) begin
                failed = failed + 1;
                $display("occ: FAIL %0s: first pulse %0.2f cycles after scan_en fell", what, latency);
            end else begin
                passed = passed + 1;
            end
            $display("occ: %0s: first pulse %0.2f fast cycles after scan_en fell", what, latency);
        end
    endtask

    // count the pulses of a capture, from the fall of scan_en
    task capture_checks;
        input [8*40-1:0] mode;
        input integer selected;
        input integer wanted;
        integer core_wanted;
        integer tx_wanted;
        reg [8*40-1:0] what;
        begin
            core_wanted = (selected == 0) ? wanted : 0;
            tx_wanted = (selected == 1) ? wanted : 0;
            repeat (CAPTURE_CYCLES) @(negedge scan_clk);
            #(SCAN_PERIOD / 8.0);
            $sformat(what, "%0s core OCC mux", mode);
            check_pulses(what, core_mux.pulses, core_wanted);
            $sformat(what, "%0s core OCC gate", mode);
            check_pulses(what, core_gate.pulses, core_wanted);
            $sformat(what, "%0s core register", mode);
            check_pulses(what, core_leaf.pulses, core_wanted);
            $sformat(what, "%0s tx OCC mux", mode);
            check_pulses(what, tx_mux.pulses, tx_wanted);
            $sformat(what, "%0s tx OCC gate", mode);
            check_pulses(what, tx_gate.pulses, tx_wanted);
            $sformat(what, "%0s tx register", mode);
            check_pulses(what, tx_leaf.pulses, tx_wanted);
            $sformat(what, "%0s axi mux", mode);
            check_pulses(what, axi_mux.pulses, 0);
            $sformat(what, "%0s axi gate", mode);
            check_pulses(what, axi_gate.pulses, 0);
            $sformat(what, "%0s axi register", mode);
            check_pulses(what, axi_leaf.pulses, 0);
            $sformat(what, "%0s rx mux", mode);
            check_pulses(what, rx_mux.pulses, 0);
            $sformat(what, "%0s rx gate", mode);
            check_pulses(what, rx_gate.pulses, 0);
            $sformat(what, "%0s rx register", mode);
            check_pulses(what, rx_leaf.pulses, 0);
            $display("occ: %0s %0s, occ_pulses %0d: core %0d, tx %0d, axi %0d, rx %0d pulses",
                mode, selected ? "tx" : "core", wanted, core_mux.pulses, tx_mux.pulses, axi_mux.pulses, rx_mux.pulses);
            $sformat(what, "%0s core OCC mux", mode);
            if (core_wanted > 0 && core_mux.pulses == core_wanted)
                check_burst(what, core_mux.first_rise, core_mux.last_rise, core_wanted, CORE_PERIOD);
            $sformat(what, "%0s tx OCC mux", mode);
            if (tx_wanted > 0 && tx_mux.pulses == tx_wanted)
                check_burst(what, tx_mux.first_rise, tx_mux.last_rise, tx_wanted, TX_PERIOD);
        end
    endtask

    // count a capture window, in which only the selected OCC pulses
    task capture_window;
        input integer selected;
        input integer wanted;
        begin
            start_windows;
            scan_en = 1'b0;
            scan_en_fall = $realtime;
            capture_checks("capture", selected, wanted);
        end
    endtask

    task check_low;
        input [8*40-1:0] moment;
        input [8*40-1:0] what;
        input level;
        begin
            if (level === 1'b0) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("occ: FAIL %0s, %0s: level %b while its gate is closed", moment, what, level);
            end
        end
    endtask

    // check that every gated clock is low
    task check_clocks_low;
        input [8*40-1:0] moment;
        begin
            check_low(moment, "core OCC gate", `CORE_GATE);
            check_low(moment, "core OCC mux", `CORE_MUX);
            check_low(moment, "core register", `CORE_LEAF);
            check_low(moment, "tx OCC gate", `TX_GATE);
            check_low(moment, "tx OCC mux", `TX_MUX);
            check_low(moment, "tx register", `TX_LEAF);
            check_low(moment, "axi gate", `AXI_GATE);
            check_low(moment, "axi mux", `AXI_MUX);
            check_low(moment, "axi register", `AXI_LEAF);
            check_low(moment, "rx gate", `RX_GATE);
            check_low(moment, "rx mux", `RX_MUX);
            check_low(moment, "rx register", `RX_LEAF);
        end
    endtask

    // Enter test mode at one phase of core_clk and the divider, then capture
    // after a shift of zero cycles. Setting N raises test_mode N + 0.5 core_clk
    // half periods after an axi_clk rising edge.
    task no_shift_capture;
        input integer selected;
        input integer setting;
        reg axi_high;
        begin
            occ_domain = selected;
            occ_pulses = 2'd1;

            // find a core_clk edge that is also an axi_clk edge
`ifdef OCC_TIMING
            // With routed delays axi_phase settles after the falling edge, so
            // it is read at the rising edge, before that edge's change arrives.
            @(posedge core_clk);
            while (axi_phase !== 1'b1)
                @(posedge core_clk);
`else
            @(negedge core_clk);
            while (axi_phase !== 1'b1)
                @(negedge core_clk);
            @(posedge core_clk);
`endif

            // raise test_mode at the set phase
            #((setting + 0.5) * CORE_PERIOD / 2.0);
            axi_high = (setting % 4 == 0);
            test_mode = 1'b1;
            $display("occ: test_mode raised with core_clk %0s in core cycle %0d of the axi_clk period",
                (setting % 2 == 0) ? "high" : "low", (setting / 2) % 2 + 1);
            // read the axi mux one clock latency after test_mode rises
            #(axi_latency);
            if (`AXI_MUX === axi_high) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("occ: FAIL no-shift capture setting %0d: axi mux %b when test_mode rose, expected %b",
                    setting, `AXI_MUX, axi_high);
            end

            // Raise and drop scan_en within one low phase of scan_clk, so the
            // chains take no shift edge and the OCCs still see a shift end.
            #(TEST_MODE_SETTLE - axi_latency);
            scan_low;
            start_windows;
            check_clocks_low("before scan_en rises");
            scan_en = 1'b1;
            #(SCAN_PERIOD / 4.0);
            scan_en = 1'b0;
            scan_en_fall = $realtime;
            capture_checks("no-shift capture", selected, 1);
            check_clocks_low("after the capture");

            // leave test mode and let the gates reopen
            test_mode = 1'b0;
            repeat (8) @(posedge core_clk);
        end
    endtask

    // report the width of a full pulse of each source at a point
    task widths;
        input [8*40-1:0] what;
        input real fast_width;
        input real slow_width;
        begin
            if (TIMED && slow_width < 0.0)
                $display("occ: %0s: fast clock high %0.3f ps", what, fast_width);
            else if (TIMED)
                $display("occ: %0s: fast clock high %0.3f ps, scan clock high %0.3f ps", what, fast_width, slow_width);
        end
    endtask

    // report what a monitor saw over the whole run
    task summary;
        input [8*40-1:0] what;
        input integer total;
        input real high;
        input real low;
        input real limit;
        input integer faults;
        begin
            $display("occ: %0s: %0d pulses, shortest high %0.3f ps, shortest low %0.3f ps, limit %0.3f ps, %0d faults",
                what, total, high, low, limit, faults);
            if (faults == 0) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
            end
            if (high < shortest_phase)
                shortest_phase = high;
            if (low < shortest_phase)
                shortest_phase = low;
        end
    endtask

    initial begin
        $display("occ: source %0s", `OCC_SOURCE);

        // hold every domain in reset
        $display("occ: func mode, resets asserted");
        repeat (16) @(posedge core_clk);
        core_rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        tx_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        repeat (64) @(posedge core_clk);
        $display("occ: resets released, clock checks on");
        check = 1'b1;
        func_window;

        // enter test mode with scan_en low, then shift
        scan_low;
        test_mode = 1'b1;
        $display("occ: test_mode raised");
        repeat (3) @(posedge scan_clk);
        scan_low;
        scan_en = 1'b1;
        $display("occ: shift");
        shift_window(SHIFT_CYCLES);

        // try every programmable count on each OCC
        for (domain = 0; domain < 2; domain = domain + 1) begin
            for (count = 0; count < 4; count = count + 1) begin
                occ_domain = domain;
                occ_pulses = count;
                shift_window(SHIFT_CYCLES);
                capture_window(domain, count);
                scan_en = 1'b1;
            end
        end

        // Load every chain in full before leaving test mode, as the last
        // unload of a tester does. The short shifts above carry the unknown
        // state of registers without reset (flit buffer read data) into the
        // reset synchronizers and the divider. A chip holds 0 or 1 there, but
        // the simulation would show an unknown axi_clk after the exit.
        occ_pulses = 2'd0;
        $display("occ: full load of %0d shift cycles", CHAIN_LIMIT);
        shift_window(CHAIN_LIMIT);

        // leave test mode through a capture without pulses
        capture_window(1, 0);
        test_mode = 1'b0;
        $display("occ: back to func mode");

        // reset every domain, since the load left the divider arbitrary
        core_rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        tx_rst_n = 1'b0;
        rx_rst_n = 1'b0;
        repeat (16) @(posedge core_clk);
        core_rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        tx_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        $display("occ: resets released");
        repeat (4) @(posedge scan_clk);
        func_window;

        // capture without a shift from every phase of core_clk and the divider
        for (setting = 0; setting < PHASE_SETTINGS; setting = setting + 1) begin
            for (domain = 0; domain < 2; domain = domain + 1) begin
                no_shift_capture(domain, setting);
            end
        end
        $display("occ: back to func mode");
        repeat (2) @(posedge scan_clk);
        func_window;

        // report every monitor over the whole run
        shortest_phase = 1.0e12;
        summary("core OCC gate", core_gate.total_pulses, core_gate.shortest_high, core_gate.shortest_low, core_gate.limit, core_gate.faults);
        widths("core OCC gate", core_gate.fast_width, core_gate.slow_width);
        summary("core OCC mux", core_mux.total_pulses, core_mux.shortest_high, core_mux.shortest_low, core_mux.limit, core_mux.faults);
        widths("core OCC mux", core_mux.fast_width, core_mux.slow_width);
        summary("core register", core_leaf.total_pulses, core_leaf.shortest_high, core_leaf.shortest_low, core_leaf.limit, core_leaf.faults);
        widths("core register", core_leaf.fast_width, core_leaf.slow_width);
        summary("tx OCC gate", tx_gate.total_pulses, tx_gate.shortest_high, tx_gate.shortest_low, tx_gate.limit, tx_gate.faults);
        widths("tx OCC gate", tx_gate.fast_width, tx_gate.slow_width);
        summary("tx OCC mux", tx_mux.total_pulses, tx_mux.shortest_high, tx_mux.shortest_low, tx_mux.limit, tx_mux.faults);
        widths("tx OCC mux", tx_mux.fast_width, tx_mux.slow_width);
        summary("tx register", tx_leaf.total_pulses, tx_leaf.shortest_high, tx_leaf.shortest_low, tx_leaf.limit, tx_leaf.faults);
        widths("tx register", tx_leaf.fast_width, tx_leaf.slow_width);
        summary("axi gate", axi_gate.total_pulses, axi_gate.shortest_high, axi_gate.shortest_low, axi_gate.limit, axi_gate.faults);
        widths("axi gate", axi_gate.fast_width, axi_gate.slow_width);
        summary("axi mux", axi_mux.total_pulses, axi_mux.shortest_high, axi_mux.shortest_low, axi_mux.limit, axi_mux.faults);
        widths("axi mux", axi_mux.fast_width, axi_mux.slow_width);
        summary("axi register", axi_leaf.total_pulses, axi_leaf.shortest_high, axi_leaf.shortest_low, axi_leaf.limit, axi_leaf.faults);
        widths("axi register", axi_leaf.fast_width, axi_leaf.slow_width);
        summary("rx gate", rx_gate.total_pulses, rx_gate.shortest_high, rx_gate.shortest_low, rx_gate.limit, rx_gate.faults);
        widths("rx gate", rx_gate.fast_width, rx_gate.slow_width);
        summary("rx mux", rx_mux.total_pulses, rx_mux.shortest_high, rx_mux.shortest_low, rx_mux.limit, rx_mux.faults);
        widths("rx mux", rx_mux.fast_width, rx_mux.slow_width);
        summary("rx register", rx_leaf.total_pulses, rx_leaf.shortest_high, rx_leaf.shortest_low, rx_leaf.limit, rx_leaf.faults);
        widths("rx register", rx_leaf.fast_width, rx_leaf.slow_width);
        $display("occ: shortest phase of any domain clock %0.3f ps", shortest_phase);
`ifdef OCC_TIMING
        select_summary("core OCC mux select", core_select.changes, core_select.faults);
        select_summary("tx OCC mux select", tx_select.changes, tx_select.faults);
        select_summary("axi mux select", axi_select.changes, axi_select.faults);
        select_summary("rx mux select", rx_select.changes, rx_select.faults);
`endif

        $display("occ: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // stop a hung run
    initial begin
        #(2000 * SCAN_PERIOD);
        $display("occ: FAIL watchdog expired");
        $display("occ: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
