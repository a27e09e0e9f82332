`timescale 1ps/1fs

// Clock phase monitor

module occ_clock_monitor #(
    parameter      NAME      = "clock",
    parameter real SHORTEST  = 470.588,
    parameter real FAST_HIGH = 470.588,
    parameter real SLOW_HIGH = 4000.0,
    parameter real TOLERANCE = 1.0
) (
    input wire clock,
    input wire enable
);

    localparam integer REPORTED = 5;

    reg     previous;
    reg     seen_edge;
    real    last_edge;
    real    phase;
    real    shortest_high;
    real    shortest_low;
    real    first_rise;
    real    last_rise;
    integer pulses;
    integer total_pulses;
    integer faults;

    initial begin
        previous = 1'bx;
        seen_edge = 1'b0;
        last_edge = 0.0;
        shortest_high = 1.0e12;
        shortest_low = 1.0e12;
        first_rise = -1.0;
        last_rise = -1.0;
        pulses = 0;
        total_pulses = 0;
        faults = 0;
    end

    // start counting pulses from now
    task start_window;
        begin
            pulses = 0;
            first_rise = -1.0;
            last_rise = -1.0;
        end
    endtask

    task fault;
        input [8*64-1:0] text;
        begin
            if (faults < REPORTED)
                $display("occ: FAIL %0s at %0.3f ps: %0s", NAME, $realtime, text);
            faults = faults + 1;
        end
    endtask

    task phase_fault;
        input [8*64-1:0] text;
        begin
            if (faults < REPORTED)
                $display("occ: FAIL %0s at %0.3f ps: %0s (%0.3f ps)", NAME, $realtime, text, phase);
            faults = faults + 1;
        end
    endtask

    // measure from the first edge after checking starts
    always @(posedge enable) begin
        seen_edge = 1'b0;
    end

    // A wake-up that finds the clock at its old level is a pulse of zero
    // width, which only a zero-delay simulation can show.
    always @(clock) begin
        if (enable) begin
            if (clock !== 1'b0 && clock !== 1'b1) begin
                fault("unknown level");
            end else if (clock === previous) begin
                fault("pulse of zero width");
            end else if (seen_edge) begin
                phase = $realtime - last_edge;
                if (clock) begin
                    if (phase < shortest_low)
                        shortest_low = phase;
                    if (phase < SHORTEST - TOLERANCE)
                        phase_fault("low phase shorter than the faster source's half-period");
                end else begin
                    if (phase < shortest_high)
                        shortest_high = phase;
                    if (phase < SHORTEST - TOLERANCE)
                        phase_fault("high phase shorter than the faster source's half-period");
                    else if ((phase < FAST_HIGH - TOLERANCE || phase > FAST_HIGH + TOLERANCE) &&
                             (phase < SLOW_HIGH - TOLERANCE || phase > SLOW_HIGH + TOLERANCE))
                        phase_fault("high phase matches neither source");
                end
            end
            if (clock === 1'b1) begin
                pulses = pulses + 1;
                total_pulses = total_pulses + 1;
                if (first_rise < 0.0)
                    first_rise = $realtime;
                last_rise = $realtime;
            end
            seen_edge = (clock === 1'b0 || clock === 1'b1);
            last_edge = $realtime;
        end
        previous = clock;
    end

endmodule
