// Simulation model of the 64x28 single-port SRAM

module fakeram7_64x28 (
    output reg  [27:0] rd_out,
    input  wire [5:0]  addr_in,
    input  wire        we_in,
    input  wire [27:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [27:0] memory [0:63];

    // write the word and read the old contents
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end
    end

endmodule
