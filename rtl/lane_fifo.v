// Lane FIFO, core clock to tx clock

module lane_fifo (
    input  wire         write_clock,
    input  wire         write_reset,
    input  wire         read_clock,
    input  wire         read_reset,
    input  wire [1:0]   rate,
    input  wire         beat_issue,
    input  wire         extra_word,
    output reg          credit_ok,
    input  wire         write_valid,
    input  wire [511:0] write_data,
    output wire         write_side_reset,
    output wire         ready,
    output wire         read_side_reset,
    output reg          slot,
    output reg          read_valid,
    output wire [511:0] read_data,
    output reg          underrun
);

    // A beat reserves its words when it is issued. The reservation reaches
    // credit_ok two cycles later, so a source that acts on credit_ok after
    // L more cycles of its own can still issue L + 2 beats with one extra
    // word among them. The margin of 8 words keeps that within 64 words for
    // L up to 5.
    localparam CREDIT_MARGIN = 8;
    localparam START_LEVEL = 32;

    // The binary pointers address the macros and a registered Gray copy of
    // each crosses to the other clock, as in "Simulation and Synthesis
    // Techniques for Asynchronous FIFO Design" (Cummings), sections 2.1 and
    // 2.3 of the summary "Asynchronous FIFO Design". The extra pointer bit
    // tells a full FIFO from an empty one.
    function [6:0] to_gray;
        input [6:0] binary;
        begin
            to_gray = binary ^ (binary >> 1);
        end
    endfunction

    function [6:0] to_binary;
        input [6:0] gray;
        integer index;
        begin
            to_binary[6] = gray[6];
            for (index = 5; index >= 0; index = index - 1)
                to_binary[index] = to_binary[index+1] ^ gray[index];
        end
    endfunction

    wire read_ready;

    // reset both sides as a unit
    fifo_reset_handshake u_reset_handshake (
        .a_clock      (write_clock),
        .a_reset      (write_reset),
        .a_side_reset (write_side_reset),
        .a_side_reset_next (),
        .a_ready      (ready),
        .b_clock      (read_clock),
        .b_reset      (read_reset),
        .b_side_reset (read_side_reset),
        .b_ready      (read_ready)
    );

    // write pointer
    reg  [6:0] write_binary;
    reg  [6:0] write_gray;
    wire       write_enable = write_valid & ready;
    wire [6:0] write_binary_next = write_binary + 7'd1;

    always @(posedge write_clock) begin
        if (write_side_reset) begin
            write_binary <= 7'd0;
            write_gray <= 7'd0;
        end else if (write_enable) begin
            write_binary <= write_binary_next;
            write_gray <= to_gray(write_binary_next);
        end
    end

    // credit against the synchronized read pointer
    reg  [6:0] read_gray;
    wire [6:0] read_gray_synced;
    reg  [6:0] read_binary_synced;
    reg  [6:0] reserved;
    wire [6:0] outstanding = reserved - read_binary_synced;

    sync_2ff #(.WIDTH(7)) u_read_pointer_sync (
        .clock (write_clock),
        .clear (write_side_reset),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    always @(posedge write_clock) begin
        if (write_side_reset) begin
            read_binary_synced <= 7'd0;
            reserved <= 7'd0;
            credit_ok <= 1'b0;
        end else begin
            read_binary_synced <= to_binary(read_gray_synced);
            reserved <= reserved + {6'd0, beat_issue} + {6'd0, extra_word};
            credit_ok <= ready & (outstanding <= 7'd64 - CREDIT_MARGIN);
        end
    end

    // word slots
    reg [2:0] slot_timer;
    reg [2:0] slot_mask;

    always @(*) begin
        case (rate)
            2'd0:    slot_mask = 3'd0;
            2'd1:    slot_mask = 3'd1;
            2'd2:    slot_mask = 3'd3;
            default: slot_mask = 3'd7;
        endcase
    end

    always @(posedge read_clock) begin
        if (read_side_reset) begin
            slot_timer <= 3'd0;
            slot <= 1'b0;
        end else begin
            slot_timer <= (slot_timer + 3'd1) & slot_mask;
            slot <= (slot_timer == 3'd0);
        end
    end

    // read pointer and start level
    wire [6:0] write_gray_synced;
    reg  [6:0] write_binary_synced;
    reg  [6:0] read_binary;
    reg        reading;
    wire [6:0] fill = write_binary_synced - read_binary;
    wire       fifo_empty = (fill == 7'd0);
    wire       start_level = (fill >= START_LEVEL);
    wire       slot_open = slot & read_ready;
    wire       read_now = slot_open & (reading ? !fifo_empty : start_level);
    wire [6:0] read_binary_next = read_binary + 7'd1;

    sync_2ff #(.WIDTH(7)) u_write_pointer_sync (
        .clock (read_clock),
        .clear (read_side_reset),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    always @(posedge read_clock) begin
        if (read_side_reset) begin
            write_binary_synced <= 7'd0;
            read_binary <= 7'd0;
            read_gray <= 7'd0;
            reading <= 1'b0;
            underrun <= 1'b0;
        end else begin
            write_binary_synced <= to_binary(write_gray_synced);
            underrun <= slot_open & reading & fifo_empty;
            if (slot_open)
                reading <= reading ? !fifo_empty : start_level;
            if (read_now) begin
                read_binary <= read_binary_next;
                read_gray <= to_gray(read_binary_next);
            end
        end
    end

    // Register the read enable and address before they fan out to the
    // eight macros across the lane slices.
    reg       read_enable;
    reg [5:0] read_address;
    reg       data_ready;

    always @(posedge read_clock) begin
        if (read_side_reset) begin
            read_enable <= 1'b0;
            data_ready <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            read_enable <= read_now;
            data_ready <= read_enable;
            read_valid <= data_ready;
        end
    end

    always @(posedge read_clock) begin
        if (read_now)
            read_address <= read_binary[5:0];
    end

    // one macro per lane, output registered beside it
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire [63:0] macro_data;
            reg  [63:0] lane_data;

            sram_regfile_64x64 u_lane_fifo_mem (
                .write_clock   (write_clock),
                .write_enable  (write_enable),
                .write_address (write_binary[5:0]),
                .write_data    (write_data[64*lane +: 64]),
                .read_clock    (read_clock),
                .read_enable   (read_enable),
                .read_address  (read_address),
                .read_data     (macro_data)
            );

            always @(posedge read_clock) begin
                lane_data <= macro_data;
            end

            assign read_data[64*lane +: 64] = lane_data;
        end
    endgenerate

endmodule
