// Clock gate cell model

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable;

    // The latch is transparent while CLK is low. It is written with a
    // blocking assignment so that an enable which changes in the time step
    // of a rising CLK either makes the whole pulse or none of it, never a
    // pulse of zero width.
    always @(CLK or ENA or SE) begin
        if (CLK === 1'b0)
            enable = ENA | SE;
    end

    assign GCLK = CLK & enable;

endmodule

// The same cell at x2 drive in SLVT, which the clock-cell stage puts at each clock root
module ICGx2_ASAP7_75t_SL (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable;

    always @(CLK or ENA or SE) begin
        if (CLK === 1'b0)
            enable = ENA | SE;
    end

    assign GCLK = CLK & enable;

endmodule
