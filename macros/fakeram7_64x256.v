// Script table macro model

module fakeram7_64x256 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [255:0] rd_out;
    input      [5:0]   addr_in;
    input              we_in;
    input      [255:0] wd_in;
    input              clk;
    input              ce_in;

    reg [255:0] memory [0:63];

    // write the row and read the old contents
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end
    end

endmodule
