// Clock multiplexer wrapper

module clock_mux (
    input  wire a,
    input  wire b,
    input  wire select,
    output wire y
);

    wire select_n;

    // invert the select
    INVx1_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    // pick b while select is high
    AO22x2_ASAP7_75t_R u_cell (
        .A1 (a),
        .A2 (select_n),
        .B1 (b),
        .B2 (select),
        .Y  (y)
    );

endmodule
