OCC pulses with the routed delays of eco-19
=============================================

The OCC pulse bench had run on the RTL and the netlists without delays only, so a runt from unequal delays through a clock gate or mux could not show. This run puts the delays of the routed database into the same bench. It used eco-19's final database (commit 955a542), ``build/flow/results/asap7/tamarillo_spg/base/6_final.odb`` with its netlist ``6_final.v`` and extraction ``6_final.spef``, all written at 08:16 to 08:17 on 2026-12-25. Past its date line, ``6_final.spef`` is the same file as the extraction of sign-off run ``full-17`` (``parasitics/SS.spef``; the kit has one RC set, so full-17's SS, TT and FF files are identical). The commands were ``make occ-timing`` (``scripts/occ_timing_sim`` at SS and FF, 15.1 minutes on one core, with two threads for the SDF) and ``make occ-timing-bad``.

How the delays reach Icarus
---------------------------

``scripts/occ_sdf.tcl`` writes one SDF per corner in its own OpenROAD session, with the corner's Liberty, the clocks and port drivers of the constraints, propagated clocks, no case analysis and no derates. The SDF headers read ``(VOLTAGE 0.630::0.630) (TEMPERATURE 100.000::100.000)`` at SS and ``(VOLTAGE 0.770::0.770) (TEMPERATURE 0.000::0.000)`` at FF. The timer found 78 drivers without parasitics: 40 clock-tree dummy loads and four leaf buffers that drive nothing, and 34 input ports whose net has no wire.

Icarus 13 took the kit's cell models and these SDF files only after five changes, which ``scripts/occ_timing_netlist.py`` makes and the guide (OCC pulse simulation, Routed delays) explains. These lines, from small probe files and the first compile, led to them:

::

    SDF ERROR: t.sdf:11: Submodule u in port path not found!
    SDF ERROR: h.sdf:11: Could not find intermodpath!
    sorry: ifnone with an edge-sensitive path is not supported.

The first came from the escaped instance names, and the second from a wire between two scopes. The third concerns the asynchronous set and reset flop (``DFFASRHQNx1``), which the netlist does not use, and the script fails if it ever does. The annotation of the flat netlist read 2 MB of the 31 MB SDF in 12 minutes, because each instance is found by a linear search of the top scope, so the netlist is split into 720 groups of 128 cells. The first run of the split netlist held every clock at its first level, because Icarus took the SDF's picosecond values in the models' 1 ns unit. A three-cell test showed it, and the models now take a unit of 1 ps.

Results
-------

Both corners passed every check. Each run simulates 6.9 us: func, shift of 4 cycles, every ``occ_pulses`` setting from 0 to 3 on each OCC, a full load of 600 shift cycles, a reset, 16 captures without shift from every phase of ``core_clk`` and the divider, and func again.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - checks
     - 926 passed, 0 failed
     - 926 passed, 0 failed
   * - capture pulses (core, tx) for ``occ_pulses`` 0 to 3
     - 0, 1, 2, 3 and 0, 1, 2, 3, with none on the held domains
     - the same
   * - first pulse after ``scan_en`` falls
     - 5.42 to 6.05 fast cycles
     - 5.36 to 5.98 fast cycles
   * - narrowest phase at a gate or mux output (minimum 440.588 ps core and AXI, 470 ps tx, 469.85 ps rx)
     - 463.397 ps, low, AXI mux
     - 466.377 ps, low, AXI mux
   * - narrowest phase at a register pin (minimum its min_pulse_width, 39.3 to 43.3 ps at SS, 20.0 to 28.3 ps at FF)
     - 432.340 ps, low, core register
     - 444.588 ps, low, core register
   * - fast clock high at the mux outputs (core, tx, AXI, rx)
     - 471.6, 496.5, 477.8, 503.5 ps
     - 471.5, 501.1, 474.8, 502.1 ps
   * - scan clock high at the mux outputs (core, tx, AXI, rx)
     - 4007.4, 4039.2, 4035.3, 4075.3 ps
     - 4009.7, 4012.2, 4011.3, 4017.2 ps
   * - select moves at each clock mux, with a clock input high
     - 100, none
     - 100, none
   * - AXI mux behind ``core_clk``
     - 181.6 ps
     - 80.4 ps

The core register's clock is high for 508.8 ps and low for 432.3 ps at SS, 38 ps of distortion that the tree adds behind the mux. The scan clock reaches the rx mux 75 ps wider than at the port, through the scan-clock balance buffers. Both are fixed per path, so every pulse at a point has the same width, and the propagated-clock closure holds them.

The bench without delays still passes 922 of 922 checks on the RTL and on ``6_final.v`` after the changes below.

Failures on the way
-------------------

The first runs with delays failed, and each failure changed the bench rather than the design:

- A first minimum of half the period less 30 ps at every point failed the core register at SS (432.3 ps low) and the scan phases at the mux outputs, which no source width matched within 30 ps (4035 to 4084 ps high). Register pins now take their Liberty min_pulse_width, and every high phase must match the first one of its source at the same point within 1 ps.
- ``axi_phase`` was read at the falling edge of ``core_clk``, as without delays, and was one cycle old at SS, because its path to the port is longer than half a period. Four of the captures without shift then found the AXI mux at the wrong level. It is now read at the rising edge.
- At FF the window of a func count closed 2.8 ps after the AXI gate's rise and 18.7 ps before the AXI mux passed it, so the gate counted 9 pulses and the mux 8. A window of the specification's largest insertion delay (420 ps) behind the port still cut the AXI register at SS (8 against 9). Each domain's window now opens and closes 20 ps before a rise of its port clock.

The faulty input
----------------

``tests/cases/occ_timing_runt/edit`` adds 1.3 ns to the wire into B1 of the tx OCC's clock mux, which makes the scan clock still high there when ``scan_en`` moves the select, 1 ns after ``scan_clk`` falls. ``make occ-timing-bad`` ran it at SS:

::

    occ: FAIL tx OCC mux select at 129478.591 ps: select moved with the fast clock input at 0 and the scan clock input at 1
    occ: FAIL tx OCC mux at 129756.709 ps: high phase shorter than the minimum width (198.065 ps)
    occ: FAIL tx OCC mux at 193548.570 ps: high phase differs from the scan clock's first one here (3831.094 ps)
    occ: tx OCC mux select: 100 changes, 68 while a clock input was high
    occ: 857 passed, 53 failed
    occ_timing_sim: FAIL
    occ_timing_runt: failed as expected

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Routed delays
     - With the late scan clock
   * - checks
     - 926 passed
     - 857 passed, 53 failed
   * - narrowest high phase at the tx OCC mux
     - 496.482 ps
     - 198.065 ps
   * - pulses in each 4-cycle shift, tx mux
     - 4
     - 5
   * - select moves with a clock input high, tx mux
     - none
     - 68 of 100

What was not checked
--------------------

- Icarus has no timing checks, so a setup, hold or width violation in the simulation never makes a flop unknown. Setup, hold, clock gating and pulse width stay with sign-off's timing, and the timer's pulse-width report was not run for this record.
- The 20 macros keep no delays, since their Liberty is typical only and their models have no specify block; the 2,906 wire delays into their pins and the 637 into output ports are left out.
- Conditional arcs take the unconditional delay, and arcs with conditional delays only take the largest at SS and the smallest at FF (28,410 arcs at SS, all of XOR and XNOR cells, and 11,690 at FF).
- LVT and SLVT cells run on renamed copies of the kit's RVT models. The functions were not compared cell by cell.
- Icarus drops a pulse narrower than the delay of its path. The select check covers the four clock muxes, but a glitch on a clock gate's enable or inside the tree would not show.
- One register per domain is watched behind the tree, and the TT corner was not run.

The target runs again on a new final database, from the ``RESULTS`` folder of the Makefile. It needs ``6_final.odb``, ``6_final.v`` and ``6_final.spef`` from one final stage, and fails if the netlist or extraction is older than the database.

The same run on clean-3
-----------------------

``make occ-timing`` ran on run clean-3's final database (commit be64508, ``6_final.odb`` with ``6_final.spef``) from 04:22 to 04:36, beside other single-thread work. Both corners passed: 926 of 926 checks at SS and 926 of 926 at FF, with the programmed pulse counts on each OCC and none on the held domains. The narrowest pulses at the clock gate and mux outputs, against the bench's limit of 440.6 ps:

.. list-table::
   :header-rows: 1

   * - Output
     - SS shortest high / low (ps)
     - FF shortest high / low (ps)
   * - core OCC gate
     - 472.0 / 469.2
     - 471.0 / 470.2
   * - core OCC mux
     - 475.2 / 465.9
     - 472.2 / 469.0
   * - AXI gate
     - 477.1 / 464.1
     - 472.6 / 468.6
   * - AXI mux
     - 480.8 / 460.4
     - 473.7 / 467.4

The first capture pulse came 5.49 to 5.99 fast cycles after ``scan_en`` fell on the core OCC at SS and 5.69 on the tx OCC (5.47 to 5.97 and 5.66 at FF). clean-3's database is not signed off (runs/2026-12-25-clean-3.rst).
