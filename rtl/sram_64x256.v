// 64x256 SRAM wrapper

module sram_64x256 (
    input  wire         clock,
    input  wire         enable,
    input  wire         write_enable,
    input  wire [5:0]   address,
    input  wire [255:0] write_data,
    output reg  [255:0] read_data
);

    wire [255:0] macro_data;

    fakeram7_64x256 u_macro (
        .rd_out  (macro_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (clock),
        .ce_in   (enable)
    );

    // register the macro output beside the macro
    always @(posedge clock) begin
        read_data <= macro_data;
    end

endmodule
