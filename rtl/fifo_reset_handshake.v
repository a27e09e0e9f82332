// Two-clock FIFO reset handshake

module fifo_reset_handshake (
    input  wire a_clock,
    input  wire a_reset,
    output reg  a_side_reset,
    output wire a_side_reset_next,
    output wire a_ready,
    input  wire b_clock,
    input  wire b_reset,
    output reg  b_side_reset,
    output wire b_ready
);

    reg  a_pending;
    reg  a_request;
    reg  b_pending;
    reg  b_request;
    wire a_sees_b_request;
    wire a_sees_b_in_reset;
    wire b_sees_a_request;
    wire b_sees_a_in_reset;

    // carry each side's request and state to the other
    sync_2ff #(.WIDTH(2)) u_a_sync (
        .clock (a_clock),
        .clear (1'b0),
        .d     ({b_request, b_side_reset}),
        .q     ({a_sees_b_request, a_sees_b_in_reset})
    );

    sync_2ff #(.WIDTH(2)) u_b_sync (
        .clock (b_clock),
        .clear (1'b0),
        .d     ({a_request, a_side_reset}),
        .q     ({b_sees_a_request, b_sees_a_in_reset})
    );

    // A reset request is held until the other side shows that it is in reset,
    // so that a short pulse still clears both pointers.
    always @(posedge a_clock) begin
        if (a_reset)
            a_pending <= 1'b1;
        else if (a_sees_b_in_reset)
            a_pending <= 1'b0;
    end

    assign a_side_reset_next = a_reset | a_pending | a_sees_b_request;

    always @(posedge a_clock) begin
        a_request <= a_reset | a_pending;
        a_side_reset <= a_side_reset_next;
    end

    always @(posedge b_clock) begin
        if (b_reset)
            b_pending <= 1'b1;
        else if (b_sees_a_in_reset)
            b_pending <= 1'b0;
    end

    always @(posedge b_clock) begin
        b_request <= b_reset | b_pending;
        b_side_reset <= b_reset | b_pending | b_sees_a_request;
    end

    // pass words only while both sides are out of reset
    assign a_ready = ~a_side_reset & ~a_sees_b_in_reset;
    assign b_ready = ~b_side_reset & ~b_sees_a_in_reset;

endmodule
