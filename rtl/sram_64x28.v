// Preset table SRAM wrapper

module sram_64x28 (
    input  wire        clock,
    input  wire        enable,
    input  wire        write,
    input  wire [5:0]  address,
    input  wire [27:0] wdata,
    output wire [27:0] rdata
);

    fakeram7_64x28 u_macro (
        .rd_out  (rdata),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (wdata),
        .clk     (clock),
        .ce_in   (enable)
    );

endmodule
