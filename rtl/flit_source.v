// Flit and script beat source

module flit_source (
    input  wire         clock,
    input  wire         reset,
    input  wire         stream_reset,
    input  wire         stream_enable,
    input  wire         source_select,
    input  wire [1:0]   rate,
    input  wire [6:0]   flit_first,
    input  wire [6:0]   flit_last,
    input  wire [5:0]   script_first,
    input  wire [5:0]   script_last,
    input  wire         train_active,
    input  wire         eq_override,
    input  wire         loopback_request,
    input  wire [27:0]  eq_fields,
    input  wire         credit_ok,
    output wire         beat_issue,
    output wire         extra_word,
    output wire         block_mode,
    output reg          tail_word,
    input  wire         table_request,
    input  wire         table_write,
    input  wire [1:0]   table_select,
    input  wire [8:0]   table_row,
    input  wire [511:0] table_wdata,
    output reg          table_ack,
    output reg  [511:0] table_rdata,
    output reg          beat_valid,
    output reg  [511:0] beat_data,
    output reg  [1:0]   beat_index,
    output reg          beat_ordered_set
);

    localparam [1:0] SELECT_SCRIPT = 2'd1;
    localparam [1:0] SELECT_FLIT = 2'd2;

    // register the controls
    reg       enable_q;
    reg       script_wanted_q;
    reg       block_wanted_q;
    reg       eq_override_q;
    reg       loopback_q;
    reg [7:0] eq_symbol6_q;
    reg [7:0] eq_symbol7_q;
    reg [7:0] eq_symbol8_q;
    reg [7:0] eq_symbol9_q;

    always @(posedge clock) begin
        if (reset) begin
            enable_q <= 1'b0;
            script_wanted_q <= 1'b0;
            block_wanted_q <= 1'b0;
            eq_override_q <= 1'b0;
            loopback_q <= 1'b0;
            eq_symbol6_q <= 8'd0;
            eq_symbol7_q <= 8'd0;
            eq_symbol8_q <= 8'd0;
            eq_symbol9_q <= 8'd0;
        end else begin
            enable_q <= stream_enable;
            script_wanted_q <= source_select | train_active;
            block_wanted_q <= (rate != 2'd0);
            eq_override_q <= eq_override;
            loopback_q <= loopback_request;
            eq_symbol6_q <= eq_fields[7:0];
            eq_symbol7_q <= {2'b00, eq_fields[13:8]};
            eq_symbol8_q <= {2'b00, eq_fields[19:14]};
            eq_symbol9_q <= {^{eq_fields[26:0]}, eq_fields[26:20]};
        end
    end

    // Stream position. A unit is one flit (four beats) or one script row
    // pair (two beats). unit_beat is the next beat within the open unit.
    reg       running;
    reg       in_unit;
    reg       unit_script;
    reg [6:0] unit_index;
    reg [1:0] unit_beat;
    reg       block_mode_q;
    reg [5:0] group_count;
    reg       idle_next;
    reg [2:0] drain_count;

    // choose the next unit at a boundary
    wire       next_script;
    wire       continue_range;
    wire [6:0] flit_next;
    wire [4:0] pair_next;
    wire [6:0] start_index;

    assign next_script = script_wanted_q;
    assign continue_range = running & (unit_script == next_script);
    assign flit_next = (unit_index == flit_last) ? flit_first : unit_index + 7'd1;
    assign pair_next = (unit_index[4:0] == script_last[5:1]) ? script_first[5:1] : unit_index[4:0] + 5'd1;

    assign start_index = next_script ? (continue_range ? {2'b00, pair_next} : {2'b00, script_first[5:1]})
                                     : (continue_range ? flit_next : flit_first);

    // target of the next read
    wire       source_active;
    wire       target_script;
    wire       target_bank;
    wire [6:0] target_index;
    wire [1:0] target_beat;
    wire [7:0] flit_row;
    wire [5:0] script_row;

    assign source_active = in_unit | enable_q;
    assign target_script = in_unit ? unit_script : next_script;
    assign target_index = in_unit ? unit_index : start_index;
    assign target_beat = in_unit ? unit_beat : 2'd0;
    assign target_bank = target_beat[0];
    assign flit_row = {target_index, target_beat[1]};
    assign script_row = {target_index[4:0], target_beat[0]};

    // table port, one access at a time
    reg       request_q;
    reg       access_busy;
    reg       access_waited;
    reg       read_stage1;
    reg       read_stage2;
    reg       read_script1;
    reg       read_script2;
    reg       read_bank1;
    reg       read_bank2;

    wire source_wants;
    wire framing_wait;
    wire access_mine;
    wire access_pending;
    wire access_script;
    wire access_bank;
    wire access_clash;
    wire access_go;

    assign access_mine = table_request & ((table_select == SELECT_SCRIPT) | (table_select == SELECT_FLIT));
    assign access_pending = request_q & ~access_busy & ~table_ack;
    assign access_script = (table_select == SELECT_SCRIPT);
    assign access_bank = table_row[0];

    // An access waits one cycle when the source reads the same macros, so
    // that the bank alternation of a flit stream leaves it a free slot, and
    // takes the macros ahead of the source after that.
    assign source_wants = source_active & credit_ok & ~idle_next & ~framing_wait;
    assign access_clash = source_wants & (target_script == access_script) & (access_script | (target_bank == access_bank));
    assign access_go = access_pending & (~access_clash | access_waited);

    always @(posedge clock) begin
        if (reset) begin
            request_q <= 1'b0;
            access_busy <= 1'b0;
            access_waited <= 1'b0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            table_ack <= 1'b0;
        end else begin
            request_q <= access_mine;
            access_waited <= access_pending & ~access_go;
            read_stage1 <= access_go & ~table_write;
            read_stage2 <= read_stage1;

            // raise the acknowledge when the row is written or read
            if (access_go) begin
                access_busy <= 1'b1;
            end
            if (access_go & table_write) begin
                table_ack <= 1'b1;
            end
            if (read_stage2) begin
                table_ack <= 1'b1;
            end

            // drop it after the request drops
            if (table_ack & ~request_q) begin
                table_ack <= 1'b0;
                access_busy <= 1'b0;
            end
        end
    end

    always @(posedge clock) begin
        read_script1 <= access_script;
        read_script2 <= read_script1;
        read_bank1 <= access_bank;
        read_bank2 <= read_bank1;
    end

    // issue a beat
    wire issue;
    wire issue_block;
    wire [5:0] issue_count;
    wire unit_last_beat;
    wire group_end;
    wire block_tail;

    assign issue = source_wants & ~(access_go & access_clash);
    // A unit keeps the framing that it started with; each new unit takes
    // the framing of the RATE in force. The 64-beat group runs on across a
    // stop and a restart at the same rate, as the gearbox's block count
    // does, and restarts only with the stream reset or a stream in flit mode.
    assign issue_block = in_unit ? block_mode_q : block_wanted_q;

    // block_mode reaches the gearboxes in the cycle after the issue, and a
    // beat reaches them DRAIN_CYCLES cycles after its issue (two read
    // stages, the beat register, three encoder stages and the scrambler).
    // A unit whose framing differs from that of the last beat therefore
    // waits until that beat has passed the gearboxes, so that every beat
    // is packed in the framing of its own unit, and the tail word of a
    // group cut short leaves ahead of the first beat of the new framing.
    localparam [2:0] DRAIN_CYCLES = 3'd7;
    assign framing_wait = ~in_unit & (block_wanted_q != block_mode_q) & (drain_count != 3'd0);
    assign issue_count = (running | block_mode_q) ? group_count : 6'd0;
    assign unit_last_beat = target_script ? (target_beat == 2'd1) : (target_beat == 2'd3);

    // The first 64 GT/s beat after a group cut short reserves one more
    // word, which carries the rest of the last block from each gearbox.
    assign group_end = issue & issue_block & (issue_count == 6'd63);
    assign block_tail = issue & block_mode_q & ~issue_block & (group_count != 6'd0);

    assign beat_issue = issue;
    assign extra_word = group_end | block_tail;
    assign block_mode = block_mode_q;

    always @(posedge clock) begin
        if (stream_reset) begin
            running <= 1'b0;
            in_unit <= 1'b0;
            unit_script <= 1'b0;
            unit_index <= 7'd0;
            unit_beat <= 2'd0;
            block_mode_q <= 1'b0;
            group_count <= 6'd0;
            idle_next <= 1'b0;
            tail_word <= 1'b0;
            drain_count <= 3'd0;
        end else begin
            idle_next <= group_end;
            tail_word <= block_tail;

            // count the cycles until the last beat issued has passed the gearboxes
            if (issue) begin
                drain_count <= DRAIN_CYCLES - 3'd1;
            end else if (drain_count != 3'd0) begin
                drain_count <= drain_count - 3'd1;
            end

            // End the range at every stop, also one that ends before the
            // unit under way does, so that the next unit starts at FIRST.
            if (~enable_q) begin
                running <= 1'b0;
            end

            if (issue) begin
                if (~in_unit) begin
                    running <= 1'b1;
                end
                in_unit <= ~unit_last_beat;
                unit_script <= target_script;
                unit_index <= target_index;
                unit_beat <= target_beat + 2'd1;
                block_mode_q <= issue_block;
                if (issue_block) begin
                    group_count <= issue_count + 6'd1;
                end else begin
                    group_count <= 6'd0;
                end
            end
        end
    end

    // flit buffer: bank = beat bit 0, macro m of a bank holds bits 128m+127:128m
    wire [1:0]    flit_access;
    wire [1023:0] flit_data;

    genvar bank;
    genvar slice;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            wire       source_read;
            wire       enable;
            wire [7:0] address;

            assign source_read = issue & ~target_script & (target_bank == bank);
            assign flit_access[bank] = access_go & ~access_script & (access_bank == bank);
            assign enable = source_read | flit_access[bank];
            assign address = flit_access[bank] ? table_row[8:1] : flit_row;

            for (slice = 0; slice < 4; slice = slice + 1) begin : g_flit_mem
                sram_256x128 u_flit_mem (
                    .clock        (clock),
                    .enable       (enable),
                    .write_enable (flit_access[bank] & table_write),
                    .address      (address),
                    .write_data   (table_wdata[128 * slice +: 128]),
                    .read_data    (flit_data[512 * bank + 128 * slice +: 128])
                );
            end
        end
    endgenerate

    // script table: macro m holds bits 256m+255:256m
    wire         script_source_read;
    wire         script_access;
    wire         script_enable;
    wire [5:0]   script_address;
    wire [511:0] script_data;

    assign script_source_read = issue & target_script;
    assign script_access = access_go & access_script;
    assign script_enable = script_source_read | script_access;
    assign script_address = script_access ? table_row[5:0] : script_row;

    generate
        for (slice = 0; slice < 2; slice = slice + 1) begin : g_script_mem
            sram_64x256 u_script_mem (
                .clock        (clock),
                .enable       (script_enable),
                .write_enable (script_access & table_write),
                .address      (script_address),
                .write_data   (table_wdata[256 * slice +: 256]),
                .read_data    (script_data[256 * slice +: 256])
            );
        end
    endgenerate

    // follow each read to the macro output registers
    reg       beat_stage1;
    reg       beat_stage2;
    reg       script_stage1;
    reg       script_stage2;
    reg [1:0] index_stage1;
    reg [1:0] index_stage2;

    always @(posedge clock) begin
        if (stream_reset) begin
            beat_stage1 <= 1'b0;
            beat_stage2 <= 1'b0;
            script_stage1 <= 1'b0;
            script_stage2 <= 1'b0;
            index_stage1 <= 2'd0;
            index_stage2 <= 2'd0;
        end else begin
            beat_stage1 <= issue;
            beat_stage2 <= beat_stage1;
            script_stage1 <= target_script;
            script_stage2 <= script_stage1;
            index_stage1 <= target_beat;
            index_stage2 <= index_stage1;
        end
    end

    // return table reads
    always @(posedge clock) begin
        if (read_stage2) begin
            if (read_script2) begin
                table_rdata <= script_data;
            end else if (read_bank2) begin
                table_rdata <= flit_data[1023:512];
            end else begin
                table_rdata <= flit_data[511:0];
            end
        end
    end

    // Equalization override. The override and fields are taken once per
    // row pair at its first row, so both rows of a pair carry one preset.
    reg [7:0] pair_lanes;
    reg [7:0] pair_symbol8;
    reg [7:0] pair_symbol9;

    wire [7:0] lane_ts1;
    wire       first_row;
    reg  [511:0] script_beat;

    assign first_row = (index_stage2 == 2'd0);

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            assign lane_ts1[lane] = (script_data[8 * lane +: 8] == 8'h1E);
        end
    endgenerate

    integer lane_index;

    always @(*) begin
        script_beat = script_data;
        for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1) begin
            if (first_row) begin
                if (lane_ts1[lane_index] & loopback_q) begin
                    script_beat[8 * (40 + lane_index) + 2] = 1'b1;
                end
                if (lane_ts1[lane_index] & eq_override_q) begin
                    script_beat[8 * (48 + lane_index) +: 8] = eq_symbol6_q;
                    script_beat[8 * (56 + lane_index) +: 8] = eq_symbol7_q;
                end
            end else if (pair_lanes[lane_index]) begin
                script_beat[8 * lane_index +: 8] = pair_symbol8;
                script_beat[8 * (8 + lane_index) +: 8] = pair_symbol9;
            end
        end
    end

    always @(posedge clock) begin
        if (stream_reset) begin
            pair_lanes <= 8'd0;
        end else if (beat_stage2 & script_stage2 & first_row) begin
            pair_lanes <= lane_ts1 & {8{eq_override_q}};
        end
    end

    always @(posedge clock) begin
        if (beat_stage2 & script_stage2 & first_row) begin
            pair_symbol8 <= eq_symbol8_q;
            pair_symbol9 <= eq_symbol9_q;
        end
    end

    // select the beat
    always @(posedge clock) begin
        if (stream_reset) begin
            beat_valid <= 1'b0;
            beat_index <= 2'd0;
            beat_ordered_set <= 1'b0;
        end else begin
            beat_valid <= beat_stage2;
            beat_index <= index_stage2;
            beat_ordered_set <= script_stage2;
        end
    end

    always @(posedge clock) begin
        if (script_stage2) begin
            beat_data <= script_beat;
        end else if (index_stage2[0]) begin
            beat_data <= flit_data[1023:512];
        end else begin
            beat_data <= flit_data[511:0];
        end
    end

endmodule
