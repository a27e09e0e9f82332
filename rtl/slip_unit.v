// Slip unit

module slip_unit #(
    parameter SLIP_WINDOW = 128,
    parameter OFFSET_WIDTH = $clog2(2 * SLIP_WINDOW + 1)
) (
    input  wire                    clock,
    input  wire                    reset,
    input  wire                    in_valid,
    input  wire [63:0]             in_data,
    input  wire [OFFSET_WIDTH-1:0] offset,
    input  wire [5:0]              phase,
    output reg                     out_valid,
    output reg  [63:0]             out_data,
    output wire [5:0]              out_phase
);

    // SLIP_WINDOW must be a power of two. The top offset bit is then set
    // only for the full delay of 2 * SLIP_WINDOW bits, which selects the
    // oldest word directly, and the lower bits drive a left shifter whose
    // stages narrow from the top.
    localparam WINDOW_BITS = 2 * SLIP_WINDOW + 64;
    localparam TOP_BIT = OFFSET_WIDTH - 1;
    localparam LOADS = 32;

    function integer stage_width;
        input integer stage;
        begin
            stage_width = 63 + (1 << stage);
        end
    endfunction

    function integer copy_base;
        input integer stage;
        integer lower;
        begin
            copy_base = 0;
            for (lower = 0; lower < stage; lower = lower + 1)
                copy_base = copy_base + (stage_width(lower) + LOADS - 1) / LOADS;
        end
    endfunction

    function integer copy_stage;
        input integer copy;
        integer stage;
        begin
            copy_stage = 0;
            for (stage = 0; stage < TOP_BIT; stage = stage + 1)
                if (copy >= copy_base(stage))
                    copy_stage = stage;
        end
    endfunction

    localparam COPIES = copy_base(TOP_BIT) + 2;

    // stream history, newest word in the top 64 bits
    reg [WINDOW_BITS-1:0] window;

    always @(posedge clock) begin
        if (reset)
            window <= {WINDOW_BITS{1'b0}};
        else if (in_valid)
            window <= {in_data, window[WINDOW_BITS-1:64]};
    end

    // Register the offset once per 32 multiplexers of each stage, the top
    // bit in the last two copies. Each copy is a register of its own with
    // keep on it, because synthesis merges equal bits of one register.
    wire [COPIES-1:0] select;

    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_copy
            localparam SOURCE_BIT = (copy >= COPIES - 2) ? TOP_BIT : copy_stage(copy);

            (* keep *) reg select_copy;

            (* keep *)
            always @(posedge clock) begin
                if (reset)
                    select_copy <= 1'b0;
                else
                    select_copy <= offset[SOURCE_BIT];
            end

            assign select[copy] = select_copy;
        end
    endgenerate

    genvar stage;
    genvar position;
    generate
        for (stage = 0; stage < TOP_BIT; stage = stage + 1) begin : g_stage
            localparam WIDTH = stage_width(stage);
            localparam FIRST_COPY = copy_base(stage);

            wire [WIDTH+(1<<stage)-1:0] upper;
            wire [WIDTH-1:0]            value;

            if (stage == TOP_BIT - 1) begin : g_first
                assign upper = window[WINDOW_BITS-1:1];
            end else begin : g_next
                assign upper = g_stage[stage+1].value;
            end

            for (position = 0; position < WIDTH; position = position + 1) begin : g_position
                assign value[position] = select[FIRST_COPY+position/LOADS]
                    ? upper[position]
                    : upper[position+(1<<stage)];
            end
        end
    endgenerate

    wire [63:0] selected;

    generate
        for (position = 0; position < 64; position = position + 1) begin : g_output
            assign selected[position] = select[COPIES-2+position/LOADS]
                ? window[position]
                : g_stage[0].value[position];
        end
    endgenerate

    // output registers
    // Each lane keeps its own two phase registers beside its own pins: the
    // eight lanes' copies hold equal values, and synthesis would otherwise
    // merge them into one set that drives all eight lanes' phase pins.
    (* keep *) reg [5:0] phase_copy;
    (* keep *) reg [5:0] phase_out;
    reg       valid_delay;

    (* keep *)
    always @(posedge clock) begin
        if (reset) begin
            phase_copy <= 6'd0;
            phase_out <= 6'd0;
        end else begin
            phase_copy <= phase;
            phase_out <= phase_copy;
        end
    end

    assign out_phase = phase_out;

    always @(posedge clock) begin
        if (reset) begin
            valid_delay <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_delay <= in_valid;
            out_valid <= valid_delay;
        end
    end

    // The window clears in the first reset cycle, so the data clears in the
    // second without a reset of its own.
    always @(posedge clock) begin
        out_data <= selected;
    end

endmodule
