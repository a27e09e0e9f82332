// Clock gate wrapper

module clock_gate (
    input  wire clock,
    input  wire enable,
    output wire gated_clock
);

    // scan enable of the cell is unused, the OCC controls every gate
    ICGx1_ASAP7_75t_R u_cell (
        .CLK  (clock),
        .ENA  (enable),
        .SE   (1'b0),
        .GCLK (gated_clock)
    );

endmodule
