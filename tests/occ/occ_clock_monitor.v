`timescale 1ps/1fs

// Clock phase monitor

module occ_clock_monitor #(
    parameter      NAME      = "clock",
    parameter real SHORTEST  = 470.588,
    parameter real FAST_HIGH = 470.588,
    parameter real SLOW_HIGH = 4000.0,
    parameter real TOLERANCE = 1.0,
    parameter      TIMED     = 0
) (
    input wire clock,
    input wire enable
);

    localparam integer REPORTED = 5;

    reg     previous;
    reg     seen_edge;
    reg     counting;
    real    last_edge;
    real    phase;
    real    shortest_high;
    real    shortest_low;
    real    first_rise;
    real    last_rise;
    real    latest_rise;
    integer pulses;
    integer total_pulses;
    integer faults;
    real    limit;
    real    fast_width;
    real    slow_width;

    initial begin
        previous = 1'bx;
        seen_edge = 1'b0;
        last_edge = 0.0;
        shortest_high = 1.0e12;
        shortest_low = 1.0e12;
        counting = 1'b1;
        first_rise = -1.0;
        last_rise = -1.0;
        latest_rise = -1.0e12;
        pulses = 0;
        total_pulses = 0;
        faults = 0;
        limit = SHORTEST;
        fast_width = -1.0;
        slow_width = -1.0;
    end

    // start counting pulses from now
    task start_window;
        begin
            counting = 1'b1;
            pulses = 0;
            first_rise = -1.0;
            last_rise = -1.0;
        end
    endtask

    // stop counting pulses until the next window
    task stop_window;
        begin
            counting = 1'b0;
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

    // With routed delays a clock keeps the rise and fall delays of its path,
    // so its phases differ from the source's by a fixed amount. Every phase is
    // held to the minimum width, and every high phase must equal the first
    // high phase of the same source at this point, which a pulse cut short by
    // a gate or mux cannot.
    task timed_phase;
        begin
            if (clock) begin
                if (phase < shortest_low)
                    shortest_low = phase;
                if (phase < SHORTEST)
                    phase_fault("low phase shorter than the minimum width");
            end else begin
                if (phase < shortest_high)
                    shortest_high = phase;
                if (phase < SHORTEST) begin
                    phase_fault("high phase shorter than the minimum width");
                end else if (phase - FAST_HIGH < SLOW_HIGH - phase || FAST_HIGH == SLOW_HIGH) begin
                    if (fast_width < 0.0)
                        fast_width = phase;
                    else if (phase < fast_width - TOLERANCE || phase > fast_width + TOLERANCE)
                        phase_fault("high phase differs from the fast clock's first one here");
                end else begin
                    if (slow_width < 0.0)
                        slow_width = phase;
                    else if (phase < slow_width - TOLERANCE || phase > slow_width + TOLERANCE)
                        phase_fault("high phase differs from the scan clock's first one here");
                end
            end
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
            end else if (seen_edge && TIMED) begin
                phase = $realtime - last_edge;
                timed_phase;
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
                total_pulses = total_pulses + 1;
                latest_rise = $realtime;
                if (counting) begin
                    pulses = pulses + 1;
                    if (first_rise < 0.0)
                        first_rise = $realtime;
                    last_rise = $realtime;
                end
            end
            seen_edge = (clock === 1'b0 || clock === 1'b1);
            last_edge = $realtime;
        end
        previous = clock;
    end

endmodule
