`timescale 1ps/1fs

// Clock mux select monitor

module occ_select_monitor #(
    parameter NAME = "mux"
) (
    input wire fast_clock,
    input wire select_n,
    input wire scan_clock,
    input wire select,
    input wire enable
);

    localparam integer REPORTED = 5;

    integer changes;
    integer faults;

    initial begin
        changes = 0;
        faults = 0;
    end

    // A select that moves while either clock input is high cuts that clock's
    // pulse at the mux output. The pins are read inside the cell, after the
    // wire delays, and a runt narrower than the cell's own delay never reaches
    // the output in the simulation, so it shows only here.
    always @(select_n or select) begin
        if (enable) begin
            changes = changes + 1;
            if (fast_clock !== 1'b0 || scan_clock !== 1'b0) begin
                if (faults < REPORTED)
                    $display("occ: FAIL %0s at %0.3f ps: select moved with the fast clock input at %b and the scan clock input at %b",
                        NAME, $realtime, fast_clock, scan_clock);
                faults = faults + 1;
            end
        end
    end

endmodule
