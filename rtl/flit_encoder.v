// Flit CRC and FEC encoder

module flit_encoder (
    input  wire         clock,
    input  wire         reset,
    input  wire         in_valid,
    input  wire [511:0] in_data,
    input  wire [1:0]   in_beat,
    input  wire         in_ordered_set,
    output reg          out_valid,
    output reg  [511:0] out_data,
    output reg          out_ordered_set
);

    // Partial sums of one beat. The CRC treats the flit as 256 bytes behind
    // 14 zero bytes, so beat offsets 0 to 49 fall in the beat's own 512-bit
    // chunk (head) and offsets 50 to 63 in the next one (carry). The FEC
    // keeps, per class of offset modulo 3, the sum of the bytes (m(1)) and
    // the Horner sum at alpha. Offsets 50 to 63 of the last beat hold CRC
    // and parity bytes and are left out here.
    wire [223:0] beat_terms;

    crc_fec_matrix #(
        .MAP     (0),
        .INPUTS  (512),
        .OUTPUTS (224)
    ) u_beat_map (
        .in_bits  (in_data),
        .out_bits (beat_terms)
    );

    wire        in_last_beat;
    wire [47:0] fec_partial;

    assign in_last_beat = (in_beat == 2'd3);
    assign fec_partial = beat_terms[175:128] ^ (beat_terms[223:176] & {48{~in_last_beat}});

    // register the partial sums
    reg         stage1_valid;
    reg [1:0]   stage1_beat;
    reg         stage1_ordered_set;
    reg [63:0]  stage1_crc_head;
    reg [63:0]  stage1_crc_carry;
    reg [47:0]  stage1_fec;
    reg [511:0] stage1_data;

    always @(posedge clock) begin
        if (reset) begin
            stage1_valid <= 1'b0;
            stage1_beat <= 2'd0;
            stage1_ordered_set <= 1'b0;
        end else begin
            stage1_valid <= in_valid;
            stage1_beat <= in_beat;
            stage1_ordered_set <= in_ordered_set;
        end
    end

    always @(posedge clock) begin
        stage1_crc_head <= beat_terms[63:0];
        stage1_crc_carry <= beat_terms[127:64];
        stage1_fec <= fec_partial;
        stage1_data <= in_data;
    end

    // CRC state update: state times x^512, plus this chunk
    reg  [63:0] crc_state;
    reg  [63:0] crc_carry;
    wire [63:0] crc_shifted;

    crc_fec_matrix #(
        .MAP     (1),
        .INPUTS  (64),
        .OUTPUTS (64)
    ) u_shift_map (
        .in_bits  (crc_state),
        .out_bits (crc_shifted)
    );

    // FEC state per code j: bits 16j+7:16j sum at 1, 16j+15:16j+8 sum at alpha
    reg  [47:0] fec_sums;
    wire [47:0] fec_sums_next;

    wire stage1_flit;
    wire stage1_first;

    assign stage1_flit = stage1_valid & ~stage1_ordered_set;
    assign stage1_first = (stage1_beat == 2'd0);

    genvar code;
    generate
        for (code = 0; code < 3; code = code + 1) begin : g_code
            // Byte 64k + o belongs to code (k + o) mod 3, so code j takes
            // offset class (j - k) mod 3 of beat k, which has 22 bytes for
            // class 0 and 21 for the others.
            reg  [1:0]  offset_class;
            wire [15:0] stepped;
            wire [7:0]  local_at_one;
            wire [7:0]  local_at_alpha;
            wire [7:0]  kept_at_one;
            wire [7:0]  kept_at_alpha;

            always @(*) begin
                case (stage1_beat)
                    2'd1: offset_class = (code + 2) % 3;
                    2'd2: offset_class = (code + 1) % 3;
                    default: offset_class = code;
                endcase
            end

            crc_fec_matrix #(
                .MAP     (3),
                .INPUTS  (8),
                .OUTPUTS (16)
            ) u_step_map (
                .in_bits  (fec_sums[16 * code + 8 +: 8]),
                .out_bits (stepped)
            );

            assign local_at_one = stage1_fec[16 * offset_class +: 8];
            assign local_at_alpha = stage1_fec[16 * offset_class + 8 +: 8];

            // restart the sums on the first beat of a flit
            assign kept_at_one = stage1_first ? 8'd0 : fec_sums[16 * code +: 8];
            assign kept_at_alpha = stage1_first ? 8'd0 : (offset_class == 2'd0 ? stepped[15:8] : stepped[7:0]);

            assign fec_sums_next[16 * code +: 8] = kept_at_one ^ local_at_one;
            assign fec_sums_next[16 * code + 8 +: 8] = kept_at_alpha ^ local_at_alpha;
        end
    endgenerate

    // accumulate flit beats, script rows leave the state alone
    always @(posedge clock) begin
        if (stage1_flit) begin
            if (stage1_first) begin
                crc_state <= stage1_crc_head;
            end else begin
                crc_state <= crc_shifted ^ crc_carry ^ stage1_crc_head;
            end
            crc_carry <= stage1_crc_carry;
            fec_sums <= fec_sums_next;
        end
    end

    reg         stage2_valid;
    reg [1:0]   stage2_beat;
    reg         stage2_ordered_set;
    reg [511:0] stage2_data;

    always @(posedge clock) begin
        if (reset) begin
            stage2_valid <= 1'b0;
            stage2_beat <= 2'd0;
            stage2_ordered_set <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_beat <= stage1_beat;
            stage2_ordered_set <= stage1_ordered_set;
        end
    end

    always @(posedge clock) begin
        stage2_data <= stage1_data;
    end

    // parity of the last beat, with the registered CRC in bytes 242 to 249
    wire [47:0] parity;
    wire        stage2_last_flit_beat;

    crc_fec_matrix #(
        .MAP     (2),
        .INPUTS  (112),
        .OUTPUTS (48)
    ) u_parity_map (
        .in_bits  ({crc_state, fec_sums}),
        .out_bits (parity)
    );

    assign stage2_last_flit_beat = ~stage2_ordered_set & (stage2_beat == 2'd3);

    // insert CRC and parity into the last beat
    always @(posedge clock) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_ordered_set <= 1'b0;
        end else begin
            out_valid <= stage2_valid;
            out_ordered_set <= stage2_ordered_set;
        end
    end

    always @(posedge clock) begin
        if (stage2_last_flit_beat) begin
            out_data <= {parity, crc_state, stage2_data[399:0]};
        end else begin
            out_data <= stage2_data;
        end
    end

endmodule
