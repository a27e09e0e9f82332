// Lane gearbox, 128b/130b

module lane_gearbox (
    input  wire        clock,
    input  wire        reset,
    input  wire        block_mode,
    input  wire        tail_word,
    input  wire        in_valid,
    input  wire [63:0] in_data,
    input  wire        in_ordered_set,
    output reg         out_valid,
    output reg  [63:0] out_data
);

    // Block b of a group of 32 starts 2b bits into word 2b, so the beat
    // that follows its header is rotated by 2b + 2. Bits below the residue
    // count come from the residue, the rest of the rotated beat fills the
    // word, and the rotated bits that wrap around become the new residue.
    reg  [4:0]  block_index;
    reg         second_beat;
    reg  [63:0] residue;
    reg         extra_pending;

    reg  [4:0]  rotate_pairs;
    wire        block_beat = in_valid & block_mode;
    wire        block_end = block_beat & second_beat;
    wire [4:0]  block_index_next = block_mode ? block_index + {4'd0, block_end} : 5'd0;
    wire [1:0]  sync_header = in_ordered_set ? 2'b01 : 2'b10;
    wire [63:0] stage_0;
    wire [63:0] stage_1;
    wire [63:0] stage_2;
    wire [63:0] stage_3;
    wire [63:0] rotated;
    reg  [63:0] residue_mask;
    reg  [63:0] header_bits;
    wire [63:0] word;

    // rotate left by twice rotate_pairs
    assign stage_0 = rotate_pairs[0] ? {in_data[61:0], in_data[63:62]} : in_data;
    assign stage_1 = rotate_pairs[1] ? {stage_0[59:0], stage_0[63:60]} : stage_0;
    assign stage_2 = rotate_pairs[2] ? {stage_1[55:0], stage_1[63:56]} : stage_1;
    assign stage_3 = rotate_pairs[3] ? {stage_2[47:0], stage_2[63:48]} : stage_2;
    assign rotated = rotate_pairs[4] ? {stage_3[31:0], stage_3[63:32]} : stage_3;

    // mark the residue bits and place the header
    wire [31:0] block_number = {27'd0, block_index};
    integer     pair;

    always @(*) begin
        residue_mask = 64'd0;
        header_bits = 64'd0;
        for (pair = 0; pair < 32; pair = pair + 1) begin
            if (block_mode && pair <= block_number)
                residue_mask[2*pair +: 2] = 2'b11;
            if (block_mode && !second_beat && pair == block_number)
                header_bits[2*pair +: 2] = sync_header;
        end
    end

    assign word = residue | (in_valid ? (header_bits | (rotated & ~residue_mask)) : 64'd0);

    // Count beats and blocks. The rotation is kept as a register of its own
    // so that its select lines start from flops.
    always @(posedge clock) begin
        if (reset) begin
            block_index <= 5'd0;
            rotate_pairs <= 5'd0;
            second_beat <= 1'b0;
            extra_pending <= 1'b0;
        end else begin
            block_index <= block_index_next;
            rotate_pairs <= {5{block_mode}} & (block_index_next + 5'd1);
            second_beat <= block_mode & (second_beat ^ in_valid);
            extra_pending <= block_end & (block_index == 5'd31);
        end
    end

    always @(posedge clock) begin
        if (reset)
            residue <= 64'd0;
        else if (block_beat)
            residue <= rotated & residue_mask;
        else if (extra_pending || !block_mode)
            residue <= 64'd0;
    end

    // The 65th word of a group leaves in the idle cycle that the source
    // inserts after the 64th beat, so a beat is never due in that cycle.
    // tail_word comes with the fall of block_mode, several cycles ahead of
    // the first 64 GT/s beat, and sends the residue of a group cut short.
    always @(posedge clock) begin
        if (reset)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid | extra_pending | tail_word;
    end

    always @(posedge clock) begin
        out_data <= word;
    end

endmodule
