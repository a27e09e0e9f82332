// TS link receive FIFO

module ts_link_rx (
    input  wire        rx_clock,
    input  wire        rx_reset,
    input  wire        core_clock,
    input  wire        core_reset,
    input  wire [63:0] ts_data,
    input  wire        ts_valid,
    output wire        ts_ready,
    input  wire        rx_clock_enable,
    output reg         out_valid,
    output reg  [63:0] out_data,
    input  wire        out_pop
);

    wire        rx_side_reset;
    wire        rx_side_reset_next;
    wire        rx_ready;
    wire        core_side_reset;
    wire        core_ready;

    reg  [63:0] storage [0:7];
    reg  [3:0]  write_binary;
    reg  [3:0]  write_gray;
    reg  [3:0]  read_binary;
    reg  [3:0]  read_gray;
    wire [3:0]  read_gray_rx;
    wire [3:0]  write_gray_core;
    reg         space;

    // reset both sides as a unit
    fifo_reset_handshake u_reset_handshake (
        .a_clock      (rx_clock),
        .a_reset      (rx_reset),
        .a_side_reset (rx_side_reset),
        .a_side_reset_next (rx_side_reset_next),
        .a_ready      (rx_ready),
        .b_clock      (core_clock),
        .b_reset      (core_reset),
        .b_side_reset (core_side_reset),
        .b_ready      (core_ready)
    );

    // carry the Gray pointers across
    sync_2ff #(.WIDTH(4)) u_read_pointer_sync (
        .clock (rx_clock),
        .clear (rx_side_reset),
        .d     (read_gray),
        .q     (read_gray_rx)
    );

    sync_2ff #(.WIDTH(4)) u_write_pointer_sync (
        .clock (core_clock),
        .clear (core_side_reset),
        .d     (write_gray),
        .q     (write_gray_core)
    );

    // Write on space alone. The rx domain takes an edge only at the end of
    // a cycle in which the gate's enable is high, so this matches the port
    // handshake and keeps the free-running enable register off these paths.
    wire       write_enable = ts_valid & space;
    wire [3:0] write_binary_next = write_binary + {3'd0, write_enable};
    wire [3:0] write_gray_next = write_binary_next ^ (write_binary_next >> 1);
    wire       full_next = (write_gray_next == {~read_gray_rx[3:2], read_gray_rx[1:0]});

    always @(posedge rx_clock) begin
        if (rx_side_reset) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_gray_next;
        end
    end

    always @(posedge rx_clock) begin
        if (write_enable)
            storage[write_binary[2:0]] <= ts_data;
    end

    // The ready output is two flops for the port budget. space takes the
    // side reset's next value, so it falls in the same cycle as the reset,
    // and the rx gate's enable register holds ts_ready low while test mode
    // holds the rx domain.
    always @(posedge rx_clock) begin
        if (rx_side_reset)
            space <= 1'b0;
        else
            space <= rx_ready & ~rx_side_reset_next & ~full_next;
    end

    assign ts_ready = space & rx_clock_enable;

    // read side, with the head held in an output register
    wire       fifo_empty = (read_gray == write_gray_core);
    wire       load = core_ready & ~fifo_empty & (~out_valid | out_pop);
    wire [3:0] read_binary_next = read_binary + 4'd1;

    always @(posedge core_clock) begin
        if (core_side_reset) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
        end else if (load) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    always @(posedge core_clock) begin
        if (core_side_reset)
            out_valid <= 1'b0;
        else if (load)
            out_valid <= 1'b1;
        else if (out_pop)
            out_valid <= 1'b0;
    end

    always @(posedge core_clock) begin
        if (load)
            out_data <= storage[read_binary[2:0]];
    end

endmodule
