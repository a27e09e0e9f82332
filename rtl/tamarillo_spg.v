// tamarillo-spg top level

module tamarillo_spg #(
    parameter SLIP_WINDOW = 64,
    parameter SCAN_CHAINS = 32
) (
    // core clock, reset and scan clock
    input  wire                   core_clk,
    input  wire                   core_rst_n,
    input  wire                   scan_clk,

    // AXI4-Lite
    input  wire                   s_axi_aresetn,
    input  wire [15:0]            s_axi_awaddr,
    input  wire [2:0]             s_axi_awprot,
    input  wire                   s_axi_awvalid,
    output wire                   s_axi_awready,
    input  wire [31:0]            s_axi_wdata,
    input  wire [3:0]             s_axi_wstrb,
    input  wire                   s_axi_wvalid,
    output wire                   s_axi_wready,
    output wire [1:0]             s_axi_bresp,
    output wire                   s_axi_bvalid,
    input  wire                   s_axi_bready,
    input  wire [15:0]            s_axi_araddr,
    input  wire [2:0]             s_axi_arprot,
    input  wire                   s_axi_arvalid,
    output wire                   s_axi_arready,
    output wire [31:0]            s_axi_rdata,
    output wire [1:0]             s_axi_rresp,
    output wire                   s_axi_rvalid,
    input  wire                   s_axi_rready,

    // AXI sideband
    output wire                   axi_phase,
    output wire                   irq,

    // PHY transmit
    input  wire                   tx_clk,
    input  wire                   tx_rst_n,
    output wire [511:0]           phy_tx_data,
    output wire [47:0]            phy_tx_phase,
    output wire                   phy_tx_valid,

    // TS link from the error detector
    input  wire                   rx_clk,
    input  wire                   rx_rst_n,
    input  wire [63:0]            ts_data,
    input  wire                   ts_valid,
    output wire                   ts_ready,

    // test
    input  wire                   test_mode,
    input  wire                   scan_en,
    input  wire                   occ_domain,
    input  wire [1:0]             occ_pulses,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out
);

    localparam OFFSET_WIDTH = $clog2(2 * SLIP_WINDOW + 1);

    // clocks and resets
    wire core_clock;
    wire axi_clock;
    wire tx_clock;
    wire rx_clock;
    wire core_reset;
    wire axi_reset;
    wire tx_reset;
    wire rx_reset;
    wire tx_clock_enable;
    wire rx_clock_enable;
    wire axi_clock_enable;
    wire train_reset;

    // register file to core units
    wire         stream_enable;
    wire         source_select;
    wire [1:0]   core_rate;
    wire [6:0]   flit_first;
    wire [6:0]   flit_last;
    wire [5:0]   script_first;
    wire [5:0]   script_last;
    wire         train_start;
    wire [5:0]   preset_first;
    wire [5:0]   preset_last;
    wire [3:0]   match_count;
    wire [7:0]   train_timeout;

    // table access, AXI side to core side
    wire         table_request;
    wire         table_write;
    wire [1:0]   table_select;
    wire [8:0]   table_row;
    wire [511:0] table_wdata;
    wire         source_table_ack;
    wire [511:0] source_table_rdata;
    wire         preset_table_ack;
    wire [27:0]  preset_table_rdata;

    // table access and configuration, AXI side to tx side
    wire         jitter_table_request;
    wire         jitter_table_write;
    wire [7:0]   jitter_table_row;
    wire [63:0]  jitter_table_wdata;
    wire         jitter_table_ack;
    wire [63:0]  jitter_table_rdata;
    wire         tx_config_request;
    wire [28:0]  tx_config_data;
    wire         tx_config_ack;
    wire         tx_config_stale;
    wire         tx_saturated;
    wire         tx_underrun;
    wire         tx_underrun_event;

    // training status
    wire         train_done;
    wire         train_failed;
    wire [3:0]   train_state;
    wire [5:0]   train_preset;
    wire         train_active;
    wire         eq_override;
    wire         loopback_request;
    wire [27:0]  eq_fields;

    // FIFO status
    wire         core_side_reset;
    wire         tx_side_reset;
    wire         lane_fifo_ready;

    // flit source to encoder
    wire         source_valid;
    wire [511:0] source_data;
    wire [1:0]   source_beat;
    wire         source_ordered_set;
    wire         beat_issue;
    wire         extra_word;
    wire         credit_ok;
    wire         block_mode;
    wire         tail_word;

    // encoder to lanes
    wire         encoded_valid;
    wire [511:0] encoded_data;
    wire         encoded_ordered_set;

    // lanes to FIFO
    wire [7:0]   scrambled_valid;
    wire [511:0] scrambled_data;
    wire [7:0]   scrambled_ordered_set;
    wire [7:0]   lane_word_valid;
    wire [511:0] lane_word;

    // FIFO to slip units
    wire         tx_slot;
    wire         fifo_word_valid;
    wire [511:0] fifo_word;
    wire [1:0]   tx_rate;
    wire [7:0]   lane_out_valid;

    // jitter sequencer to slip units
    wire [OFFSET_WIDTH-1:0] slip_offset;
    wire [5:0]   slip_phase;

    // TS link to training sequencer
    wire         ts_word_valid;
    wire [63:0]  ts_word;
    wire         ts_word_pop;

    // scan outputs until the flow stitches the chains
    assign scan_out = {SCAN_CHAINS{1'b0}};

    // clocks, OCCs and reset synchronizers
    clock_reset u_clock_reset (
        .core_clk      (core_clk),
        .tx_clk        (tx_clk),
        .rx_clk        (rx_clk),
        .scan_clk      (scan_clk),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .occ_domain    (occ_domain),
        .occ_pulses    (occ_pulses),
        .core_rst_n    (core_rst_n),
        .s_axi_aresetn (s_axi_aresetn),
        .tx_rst_n      (tx_rst_n),
        .rx_rst_n      (rx_rst_n),
        .core_clock    (core_clock),
        .axi_clock     (axi_clock),
        .tx_clock      (tx_clock),
        .rx_clock      (rx_clock),
        .core_reset    (core_reset),
        .axi_reset     (axi_reset),
        .tx_reset      (tx_reset),
        .rx_reset      (rx_reset),
        .tx_clock_enable (tx_clock_enable),
        .occ_rx_enable   (rx_clock_enable),
        .occ_axi_enable  (axi_clock_enable),
        .axi_phase     (axi_phase)
    );

    // AXI4-Lite and registers
    wire         access_valid;
    wire         access_write;
    wire [15:0]  access_address;
    wire [31:0]  access_wdata;
    wire [3:0]   access_wstrb;
    wire         access_done;
    wire         access_error;
    wire [31:0]  access_rdata;
    wire         slave_awready;
    wire         slave_wready;
    wire         slave_bvalid;
    wire         slave_arready;
    wire         slave_rvalid;

    axi_slave u_axi_slave (
        .clock          (axi_clock),
        .reset          (axi_reset),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awprot   (s_axi_awprot),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (slave_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (slave_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (slave_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arprot   (s_axi_arprot),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (slave_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (slave_rvalid),
        .s_axi_rready   (s_axi_rready),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_wstrb   (access_wstrb),
        .access_done    (access_done),
        .access_error   (access_error),
        .access_rdata   (access_rdata)
    );

    // The AXI enable runs on the free core_clk and changes only where an
    // axi_clk cycle starts. It is high in exactly the axi_clk cycles that end
    // on an edge, so no handshake is offered while test mode holds the domain.
    assign s_axi_awready = slave_awready & axi_clock_enable;
    assign s_axi_wready = slave_wready & axi_clock_enable;
    assign s_axi_bvalid = slave_bvalid & axi_clock_enable;
    assign s_axi_arready = slave_arready & axi_clock_enable;
    assign s_axi_rvalid = slave_rvalid & axi_clock_enable;

    reg_file u_reg_file (
        .clock                (axi_clock),
        .reset                (axi_reset),
        .access_valid         (access_valid),
        .access_write         (access_write),
        .access_address       (access_address),
        .access_wdata         (access_wdata),
        .access_wstrb         (access_wstrb),
        .access_done          (access_done),
        .access_error         (access_error),
        .access_rdata         (access_rdata),
        .irq                  (irq),
        .core_reset           (core_reset),
        .stream_enable        (stream_enable),
        .source_select        (source_select),
        .core_rate            (core_rate),
        .flit_first           (flit_first),
        .flit_last            (flit_last),
        .script_first         (script_first),
        .script_last          (script_last),
        .train_start          (train_start),
        .preset_first         (preset_first),
        .preset_last          (preset_last),
        .match_count          (match_count),
        .train_timeout        (train_timeout),
        .train_done           (train_done),
        .train_failed         (train_failed),
        .train_state          (train_state),
        .train_preset         (train_preset),
        .lane_fifo_ready      (lane_fifo_ready),
        .table_request        (table_request),
        .table_write          (table_write),
        .table_select         (table_select),
        .table_row            (table_row),
        .table_wdata          (table_wdata),
        .source_table_ack     (source_table_ack),
        .source_table_rdata   (source_table_rdata),
        .preset_table_ack     (preset_table_ack),
        .preset_table_rdata   (preset_table_rdata),
        .tx_reset_async       (tx_reset),
        .rx_reset_async       (rx_reset),
        .jitter_table_request (jitter_table_request),
        .jitter_table_write   (jitter_table_write),
        .jitter_table_row     (jitter_table_row),
        .jitter_table_wdata   (jitter_table_wdata),
        .jitter_table_ack     (jitter_table_ack),
        .jitter_table_rdata   (jitter_table_rdata),
        .tx_config_request    (tx_config_request),
        .tx_config_data       (tx_config_data),
        .tx_config_ack        (tx_config_ack),
        .tx_config_stale      (tx_config_stale),
        .tx_saturated         (tx_saturated),
        .tx_underrun          (tx_underrun)
    );

    // flit source, encoder and lanes
    flit_source u_flit_source (
        .clock              (core_clock),
        .reset              (core_reset),
        .stream_reset       (core_side_reset),
        .stream_enable      (stream_enable),
        .source_select      (source_select),
        .rate               (core_rate),
        .flit_first         (flit_first),
        .flit_last          (flit_last),
        .script_first       (script_first),
        .script_last        (script_last),
        .train_active       (train_active),
        .eq_override        (eq_override),
        .loopback_request   (loopback_request),
        .eq_fields          (eq_fields),
        .credit_ok          (credit_ok),
        .beat_issue         (beat_issue),
        .extra_word         (extra_word),
        .block_mode         (block_mode),
        .tail_word          (tail_word),
        .table_request      (table_request),
        .table_write        (table_write),
        .table_select       (table_select),
        .table_row          (table_row),
        .table_wdata        (table_wdata),
        .table_ack          (source_table_ack),
        .table_rdata        (source_table_rdata),
        .beat_valid         (source_valid),
        .beat_data          (source_data),
        .beat_index         (source_beat),
        .beat_ordered_set   (source_ordered_set)
    );

    flit_encoder u_flit_encoder (
        .clock            (core_clock),
        .reset            (core_side_reset),
        .in_valid         (source_valid),
        .in_data          (source_data),
        .in_beat          (source_beat),
        .in_ordered_set   (source_ordered_set),
        .out_valid        (encoded_valid),
        .out_data         (encoded_data),
        .out_ordered_set  (encoded_ordered_set)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire [63:0] striped;
            genvar byte_index;
            for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : g_byte
                assign striped[8*byte_index +: 8] = encoded_data[64*byte_index + 8*lane +: 8];
            end

            lane_scrambler #(.LANE(lane)) u_scrambler (
                .clock            (core_clock),
                .reset            (core_side_reset),
                .in_valid         (encoded_valid),
                .in_data          (striped),
                .in_ordered_set   (encoded_ordered_set),
                .out_valid        (scrambled_valid[lane]),
                .out_data         (scrambled_data[64*lane +: 64]),
                .out_ordered_set  (scrambled_ordered_set[lane])
            );

            lane_gearbox u_gearbox (
                .clock           (core_clock),
                .reset           (core_side_reset),
                .block_mode      (block_mode),
                .tail_word       (tail_word),
                .in_valid        (scrambled_valid[lane]),
                .in_data         (scrambled_data[64*lane +: 64]),
                .in_ordered_set  (scrambled_ordered_set[lane]),
                .out_valid       (lane_word_valid[lane]),
                .out_data        (lane_word[64*lane +: 64])
            );

            slip_unit #(.SLIP_WINDOW(SLIP_WINDOW)) u_slip (
                .clock         (tx_clock),
                .reset         (tx_side_reset),
                .in_valid      (fifo_word_valid),
                .in_data       (fifo_word[64*lane +: 64]),
                .offset        (slip_offset),
                .phase         (slip_phase),
                .out_valid     (lane_out_valid[lane]),
                .out_data      (phy_tx_data[64*lane +: 64]),
                .out_phase     (phy_tx_phase[6*lane +: 6])
            );
        end
    endgenerate

    // Lane 4 sits beside the valid pin. The tx gate's enable register runs
    // on the free tx_clk and is high only in cycles that end on a tx_clock
    // edge, so no word is offered while test mode holds the tx domain.
    assign phy_tx_valid = lane_out_valid[4] & tx_clock_enable;

    // lane FIFO, one control for all eight macros
    lane_fifo u_lane_fifo (
        .write_clock      (core_clock),
        .write_reset      (core_reset),
        .read_clock       (tx_clock),
        .read_reset       (tx_reset),
        .rate             (tx_rate),
        .beat_issue       (beat_issue),
        .extra_word       (extra_word),
        .credit_ok        (credit_ok),
        .write_valid      (lane_word_valid[0]),
        .write_data       (lane_word),
        .write_side_reset (core_side_reset),
        .ready            (lane_fifo_ready),
        .read_side_reset  (tx_side_reset),
        .slot             (tx_slot),
        .read_valid       (fifo_word_valid),
        .read_data        (fifo_word),
        .underrun         (tx_underrun_event)
    );

    // jitter profile and broadcast
    jitter_sequencer #(.SLIP_WINDOW(SLIP_WINDOW)) u_jitter_sequencer (
        .clock              (tx_clock),
        .reset              (tx_side_reset),
        .tx_reset           (tx_reset),
        .config_request     (tx_config_request),
        .config_data        (tx_config_data),
        .config_ack         (tx_config_ack),
        .config_stale       (tx_config_stale),
        .table_request      (jitter_table_request),
        .table_write        (jitter_table_write),
        .table_row          (jitter_table_row),
        .table_wdata        (jitter_table_wdata),
        .table_ack          (jitter_table_ack),
        .table_rdata        (jitter_table_rdata),
        .slot               (tx_slot),
        .word_valid         (fifo_word_valid),
        .underrun_event     (tx_underrun_event),
        .rate               (tx_rate),
        .underrun           (tx_underrun),
        .offset             (slip_offset),
        .phase              (slip_phase),
        .saturated          (tx_saturated)
    );

    // TS link and training
    ts_link_rx u_ts_link_rx (
        .rx_clock     (rx_clock),
        .rx_reset     (rx_reset),
        .core_clock   (core_clock),
        .core_reset   (core_reset),
        .ts_data      (ts_data),
        .ts_valid     (ts_valid),
        .ts_ready     (ts_ready),
        .rx_clock_enable (rx_clock_enable),
        .out_valid    (ts_word_valid),
        .out_data     (ts_word),
        .out_pop      (ts_word_pop)
    );

    // stop training on an AXI reset as well
    assign train_reset = core_reset | axi_reset;

    training_sequencer u_training_sequencer (
        .clock             (core_clock),
        .reset             (train_reset),
        .start             (train_start),
        .preset_first      (preset_first),
        .preset_last       (preset_last),
        .match_count       (match_count),
        .timeout           (train_timeout),
        .ts_valid          (ts_word_valid),
        .ts_word           (ts_word),
        .ts_pop            (ts_word_pop),
        .table_request     (table_request),
        .table_write       (table_write),
        .table_select      (table_select),
        .table_row         (table_row[5:0]),
        .table_wdata       (table_wdata[27:0]),
        .table_ack         (preset_table_ack),
        .table_rdata       (preset_table_rdata),
        .active            (train_active),
        .eq_override       (eq_override),
        .loopback_request  (loopback_request),
        .eq_fields         (eq_fields),
        .done              (train_done),
        .failed            (train_failed),
        .state             (train_state),
        .preset_index      (train_preset)
    );

endmodule
