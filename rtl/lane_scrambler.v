// Lane scrambler

module lane_scrambler #(
    parameter LANE = 0
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        in_valid,
    input  wire [63:0] in_data,
    input  wire        in_ordered_set,
    output reg         out_valid,
    output reg  [63:0] out_data,
    output reg         out_ordered_set
);

    // Each mask row lists the state bits whose XOR gives one key bit (rows
    // 0 to 63) or one bit of the state 64 steps on (rows 64 to 86).
    function [87*23-1:0] lfsr_masks;
        input integer unused;
        reg   [23*23-1:0] state;
        reg   [22:0]      feedback;
        integer           step;
        integer           index;
        begin
            lfsr_masks = {87*23{1'b0}};
            for (index = 0; index < 23; index = index + 1)
                state[23*index +: 23] = 23'd1 << index;
            for (step = 0; step < 64; step = step + 1) begin
                feedback = state[23*22 +: 23];
                lfsr_masks[23*step +: 23] = feedback;
                for (index = 22; index > 0; index = index - 1) begin
                    if (index == 2 || index == 5 || index == 8 || index == 16 || index == 21)
                        state[23*index +: 23] = state[23*(index-1) +: 23] ^ feedback;
                    else
                        state[23*index +: 23] = state[23*(index-1) +: 23];
                end
                state[0 +: 23] = feedback;
            end
            lfsr_masks[64*23 +: 23*23] = state;
        end
    endfunction

    function [22:0] lane_seed;
        input integer lane_number;
        begin
            case (lane_number)
                0:       lane_seed = 23'h1DBFBC;
                1:       lane_seed = 23'h0607BB;
                2:       lane_seed = 23'h1EC760;
                3:       lane_seed = 23'h18C0DB;
                4:       lane_seed = 23'h010F12;
                5:       lane_seed = 23'h19CFC9;
                6:       lane_seed = 23'h0277CE;
                default: lane_seed = 23'h1BB807;
            endcase
        end
    endfunction

    localparam [87*23-1:0] MASKS = lfsr_masks(0);
    localparam [22:0]      SEED  = lane_seed(LANE);

    reg  [22:0] state;
    wire [63:0] key;
    wire [22:0] state_advanced;

    // key bits and the state after one beat, as XOR trees
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : g_key
            assign key[bit_index] = ^(state & MASKS[23*bit_index +: 23]);
        end
        for (bit_index = 0; bit_index < 23; bit_index = bit_index + 1) begin : g_advance
            assign state_advanced[bit_index] = ^(state & MASKS[23*(64+bit_index) +: 23]);
        end
    endgenerate

    // step the LFSR on scrambled beats only
    always @(posedge clock) begin
        if (reset) begin
            state <= SEED;
            out_valid <= 1'b0;
            out_ordered_set <= 1'b0;
        end else begin
            out_valid <= in_valid;
            out_ordered_set <= in_ordered_set;
            if (in_valid && !in_ordered_set)
                state <= state_advanced;
        end
    end

    // pass script beats unscrambled
    always @(posedge clock) begin
        if (in_ordered_set)
            out_data <= in_data;
        else
            out_data <= in_data ^ key;
    end

endmodule
