// CRC and FEC XOR matrices

module crc_fec_matrix #(
    parameter MAP     = 0,
    parameter INPUTS  = 512,
    parameter OUTPUTS = 224
) (
    input  wire [INPUTS-1:0]  in_bits,
    output wire [OUTPUTS-1:0] out_bits
);

    // MAP selects the matrix:
    // 0: one beat to the CRC head [63:0] and carry [127:64] and the FEC
    //    sums of offsets 0 to 49 [175:128] and 50 to 63 [223:176]
    // 1: CRC state times x^512
    // 2: FEC sums [47:0] and CRC [111:48] to parity bytes 250 to 255
    // 3: FEC sum times alpha^21 [7:0] and alpha^22 [15:8]
    localparam MAP_BEAT   = 0;
    localparam MAP_SHIFT  = 1;
    localparam MAP_PARITY = 2;
    localparam MAP_STEP   = 3;

    localparam [63:0] CRC_POLYNOMIAL = 64'h42F0E1EBA9EA3693;
    localparam [8:0]  FIELD_POLYNOMIAL = 9'h11D;

    // product in GF(256)
    function [7:0] gf_multiply;
        input [7:0] a;
        input [7:0] b;
        integer bit_index;
        reg [7:0] product;
        reg [7:0] term;
        begin
            product = 8'd0;
            term = a;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                if (b[bit_index]) begin
                    product = product ^ term;
                end
                if (term[7]) begin
                    term = {term[6:0], 1'b0} ^ FIELD_POLYNOMIAL[7:0];
                end else begin
                    term = {term[6:0], 1'b0};
                end
            end
            gf_multiply = product;
        end
    endfunction

    // 1 / (alpha + 1) in GF(256)
    function [7:0] gf_inverse_of_three;
        input integer unused;
        integer candidate;
        reg [7:0] found;
        begin
            found = 8'd0;
            for (candidate = 1; candidate < 256; candidate = candidate + 1) begin
                if (gf_multiply(candidate[7:0], 8'h03) == 8'h01) begin
                    found = candidate[7:0];
                end
            end
            gf_inverse_of_three = found;
        end
    endfunction

    localparam [7:0] INVERSE_OF_THREE = gf_inverse_of_three(0);

    // parity bytes {r0, r1} of one code from its sums m(1) and m(alpha) alpha^2
    function [15:0] parity_of_sums;
        input [7:0] sum_at_one;
        input [7:0] sum_at_alpha;
        reg [7:0] high;
        begin
            high = gf_multiply(sum_at_one ^ sum_at_alpha, INVERSE_OF_THREE);
            parity_of_sums = {sum_at_one ^ high, high};
        end
    endfunction

    // CRC register from a remainder, bit i the coefficient of x^(63-i)
    function [63:0] reversed;
        input [63:0] value;
        integer i;
        begin
            for (i = 0; i < 64; i = i + 1) begin
                reversed[i] = value[63 - i];
            end
        end
    endfunction

    // Build the whole matrix in one pass, column after column, because a
    // separate power series per column makes elaboration take minutes.
    function [INPUTS*OUTPUTS-1:0] matrix;
        input integer unused;
        integer degree;
        integer index;
        integer offset;
        integer bit_in_byte;
        integer chunk_bit;
        integer code;
        integer base;
        integer step;
        reg [63:0] remainder;
        reg [8*23-1:0] alpha_powers;
        reg [7:0] weight;
        reg [15:0] parity;
        begin
            matrix = 0;

            // tabulate alpha^0 to alpha^22
            alpha_powers[7:0] = 8'd1;
            for (step = 1; step < 23; step = step + 1) begin
                alpha_powers[8 * step +: 8] = gf_multiply(alpha_powers[8 * (step - 1) +: 8], 8'h02);
            end

            // step x^degree through the CRC columns
            remainder = 64'd1;
            for (degree = 0; degree < 576; degree = degree + 1) begin
                if (MAP == MAP_BEAT && degree >= 64) begin
                    // The flit is taken as 256 bytes behind 14 zero bytes,
                    // so offsets 50 to 63 of a beat count in the next chunk.
                    chunk_bit = 575 - degree;
                    if (chunk_bit >= 112) begin
                        index = chunk_bit - 112;
                        base = 0;
                    end else begin
                        index = chunk_bit + 400;
                        base = 64;
                    end
                    matrix[index * OUTPUTS + base +: 64] = reversed(remainder);
                end
                if (MAP == MAP_SHIFT && degree >= 512) begin
                    index = 575 - degree;
                    matrix[index * OUTPUTS +: 64] = reversed(remainder);
                end
                if (remainder[63]) begin
                    remainder = {remainder[62:0], 1'b0} ^ CRC_POLYNOMIAL;
                end else begin
                    remainder = {remainder[62:0], 1'b0};
                end
            end

            // FEC sums at 1 and at alpha per offset class
            if (MAP == MAP_BEAT) begin
                for (index = 0; index < 512; index = index + 1) begin
                    offset = index / 8;
                    bit_in_byte = index % 8;
                    weight = gf_multiply(8'd1 << bit_in_byte, alpha_powers[8 * ((63 - offset) / 3) +: 8]);
                    if (offset <= 49) begin
                        base = 128 + 16 * (offset % 3);
                    end else begin
                        base = 176 + 16 * (offset % 3);
                    end
                    matrix[index * OUTPUTS + base + bit_in_byte] = 1'b1;
                    matrix[index * OUTPUTS + base + 8 +: 8] = weight;
                end
            end

            // parity bytes from the FEC sums and the CRC
            if (MAP == MAP_PARITY) begin
                for (index = 0; index < 112; index = index + 1) begin
                    if (index < 48) begin
                        code = index / 16;
                        bit_in_byte = index % 8;
                        if ((index % 16) < 8) begin
                            parity = parity_of_sums(8'd1 << bit_in_byte, 8'd0);
                        end else begin
                            parity = parity_of_sums(8'd0, 8'd1 << bit_in_byte);
                        end
                    end else begin
                        // CRC bytes sit at offsets 50 to 57 of the last beat
                        offset = 50 + (index - 48) / 8;
                        bit_in_byte = (index - 48) % 8;
                        code = offset % 3;
                        weight = gf_multiply(8'd1 << bit_in_byte, alpha_powers[8 * ((63 - offset) / 3) +: 8]);
                        parity = parity_of_sums(8'd1 << bit_in_byte, weight);
                    end
                    matrix[index * OUTPUTS + 8 * code +: 8] = parity[7:0];
                    matrix[index * OUTPUTS + 24 + 8 * code +: 8] = parity[15:8];
                end
            end

            // FEC sum times alpha^21 and alpha^22
            if (MAP == MAP_STEP) begin
                for (index = 0; index < 8; index = index + 1) begin
                    matrix[index * OUTPUTS +: 8] = gf_multiply(8'd1 << index, alpha_powers[8 * 21 +: 8]);
                    matrix[index * OUTPUTS + 8 +: 8] = gf_multiply(8'd1 << index, alpha_powers[8 * 22 +: 8]);
                end
            end
        end
    endfunction

    localparam [INPUTS*OUTPUTS-1:0] MATRIX = matrix(0);

    // XOR the masked columns in a balanced tree, padded to a power of two
    // leaves. Neighbouring input bits meet at the bottom, so the sums of two
    // to four bits are built once and shared by every output that needs them.
    localparam LEVELS = $clog2(INPUTS);
    localparam LEAVES = 1 << LEVELS;

    genvar level;
    genvar node;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
            wire [(LEAVES>>level)*OUTPUTS-1:0] sums;

            for (node = 0; node < (LEAVES >> level); node = node + 1) begin : g_node
                if (level == 0 && node < INPUTS) begin : g_leaf
                    assign sums[node * OUTPUTS +: OUTPUTS] = {OUTPUTS{in_bits[node]}} & MATRIX[node * OUTPUTS +: OUTPUTS];
                end else if (level == 0) begin : g_pad
                    assign sums[node * OUTPUTS +: OUTPUTS] = {OUTPUTS{1'b0}};
                end else begin : g_sum
                    assign sums[node * OUTPUTS +: OUTPUTS] = g_level[level - 1].sums[2 * node * OUTPUTS +: OUTPUTS] ^ g_level[level - 1].sums[(2 * node + 1) * OUTPUTS +: OUTPUTS];
                end
            end
        end
    endgenerate

    assign out_bits = g_level[LEVELS].sums;

endmodule
