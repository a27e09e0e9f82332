A fourth repair round: spare hold buffers off the failing setup paths
===================================================================

Run eco-13 adds a fourth round to the ECO (``flow/eco_post.tcl`` with ``ECO_ROUND`` 4, then ``flow/eco_post_shift.tcl`` and the route of the changed nets), on the route of eco-12's third round, at commit 2e00f70 (RTL aaadb48). eco-12's last route is the fourth round's start: its database and extraction were copied to the names that the new step ``eco_route4`` writes (``6_0_eco_routed4.odb``, ``eco_routed4.spef``), since ``eco_route4`` runs the same script on the same input as eco-12's last route; that a new run repeats it byte for byte was not checked. The stamps of the steps from ``eco_post`` to ``eco_route4`` were written again (the new code runs from round 4 on; see the README's known weaknesses). The round ran ``make eco_post4`` and ``make eco`` on the flow's thread count, the sign-off ``signoff run signoff/tamarillo_spg.toml -j 10 --record --out build/signoff/full-10``.

What eco-12 showed
------------------

Read on eco-12's final database with its extraction, in the ECO's own view (which gave the same worst setup and hold slack as the sign-off, -98.5 and -57.4 ps):

- The worst setup paths, the lane FIFO's reset handshake ``a_side_reset`` into the read-pointer synchronizers' first stages, passed the shift round's 110 ps delay cell ``shift_hold2_3133969`` after the gate that joins the FIFO reset to the read pointer. In shift the delay is needed on the read pointer's branch (7.2 ps of hold slack at FF, from ``u_lane_fifo.read_gray[0]``), not on the reset's (463 ps). Of the 16,515 hold buffers in the design, those on failing setup paths often had hold slack to spare in both modes: ``hold16957`` and ``hold16958`` on the next path had 108 ps of functional and 130 ps of shift hold slack.
- The 143 slew pins at SS lay on 60 nets (a timer query of every signal net's loads): 42 of them on paths under 80 ps of setup slack, which the third round kept out of its slew repairs, and 16 driven by the round's own halfway buffers. Their routed wires are about three times their pins' span: ``slow_wire3_net_27934634``, pins 72 um apart, is routed at 39.4 fF and 5.5 kohm. Their global-route guides already detour: ``net13535``, with pins between y = 40.6 and 44.1 um, has guides down to y = 0. The round's congestion report (``eco_congestion.rpt``) puts its overflow in the dense centre-east of the core (x 145-175 um, y 50-110 um), where the kept wires leave the changed nets no tracks; the routed design's picture shows the cell area densest there.

The fourth round
----------------

A new step, ``eco_budget4`` (``flow/eco_hold_budget.tcl``), loads the route with the shift mode's constraints and writes the hold slack of every pin of the 16,515 hold buffers and of every input of the gates that drive them (53,547 pins, 4,151 with no hold check in shift). ``flow/eco_post.tcl`` then, before its other edits, walks the failing setup paths worst first (``::spg_trim_hold_buffers`` in ``flow/eco_edits.tcl``): it takes out a hold buffer while the hold slack of both modes at it, less its delay at FF, stays at least 10 ps (``ECO_TRIM_HOLD_MARGIN``), and moves a delay cell that must stay onto the other inputs of the gate before it when the setup path's input keeps that margin without it and the other inputs have its delay in setup slack to spare, until the delay taken off covers the path's negative slack and 20 ps (``ECO_TRIM_SETUP_MARGIN``). What it takes off one path is charged to the hold room of the path's other hold buffers. New trunk copies start beside their driver, and the critical nets over 250 ps of slew are open to the halfway split.

On 57 failing paths the trim took out 26 hold buffers and moved 7 delay cells, the read-pointer synchronizers' ``shift_hold2_*``, onto the read-pointer input of their gate; 10 paths had no hold buffer to spare (the script macros' address from ``u_reg_file.table_select``, whose seven hold buffers the hold of another branch needs at 8.6 ps of slack, and the TS link's output data). The trunk split took two core clock nets (two buffers), the electrical repair inserted 24 buffers for 29 violations, the halfway split buffered 86 nets (4 of them critical), the threshold-voltage repair resized 152 cells on 145 endpoints and gave 58 their old size back, and the hold repair inserted 81 buffers; 222 cells were added and 505 nets changed. The views read:

.. code-block:: none

    routed (eco-12), before the round          setup  -98.5 ps   hold -57.4 ps   TNS -1,765.1 ps
    after the edits, scaled estimate           setup -125.7 ps
    after the threshold-voltage repair         setup  -53.5 ps                   TNS   -159.8 ps
    same, on the unscaled estimate             setup  -85.0 ps                   TNS   -443.5 ps
    after the hold repair                                         hold  +5.1 ps

The difference between the third and fourth lines, which the third round showed too (-57.3 against -97.5 ps), has a likely cause, read from the figures and not checked in the tool's code: a cell that the repair swaps has its nets estimated again by the timer, in place of their routed extraction, and the view that reads the extraction again sees the routed wires. The shift step mended 88 of 101 endpoints with 87 delay cells, to -2.3 ps in its view. The route kept every wire in the database and routed 629 nets: global routing ended with 18 gcells over capacity, and detailed routing took 41 passes (6,845 violations after the first, 0 after the last; from the sixteenth pass on, three or fewer). The ECO's report on the new extraction read -144.6 ps of setup (an AXI read-data path, which the sign-off puts at -62.2 ps with its own AXI clock), +2.2 ps of hold and -1,095.0 ps of TNS.

Sign-off
--------

Full sign-off (10 jobs, 33 minutes): SIGNOFF OPEN, 26 passed; open: slack, electrical. Against eco-12:

.. list-table::
   :header-rows: 1

   * - Check
     - eco-12
     - eco-13
   * - setup, func and capture, SS
     - -98.5 ps, 64 endpoints, 1.06 ns
     - -89.2 ps, 21 endpoints, 0.61 ns; met at TT (+141.4 ps) and FF
   * - setup, shift
     - met
     - met (+225.5 ps at SS)
   * - hold, func and capture, FF
     - -57.4 ps, 17 endpoints
     - met, +2.2 ps (SS +14.9, TT +10.7)
   * - hold, shift, FF
     - -57.4 ps, 26 endpoints
     - met, +0.1 ps
   * - signal slew, SS, TT, FF
     - 143, 85, 82 pins, worst 437 ps
     - 55, 37, 32 pins, worst 498 ps at ``place12578/A``
   * - clock trees at SS (scripts/check_physical)
     - core 143.4-671.9, axi 430.2-562.5, tx 347.1-476.9, rx 204.4-211.8 ps; scan_clk in shift 266.0-794.5
     - core 143.4-671.9, axi 429.9-562.5, tx 347.5-474.3, rx 202.9-210.1 ps; scan_clk in shift 265.6-794.2
   * - cells, wire, power, IR drop
     - 91,568, 947,498 um, 159.0 mW, 0.93%
     - 91,877, 949,250 um, 159.1 mW, 0.93%

The other checks passed, among them routing, DRC on the command's sample, LVS, equivalence, gate-level simulation, crossings, constraints and clocks. The project's checks on the final database: SLVT 18.5%, utilization 56.0%, chains and floorplan pass, the clock trees miss as listed; the scan shift simulation passes on all 32 chains and the OCC pulse simulation on the final netlist passes (922 of 922). eco-13 is the design's current state.

The failing setup endpoints at SS, by start and end:

.. code-block:: none

    endpoints  worst (ps)  from                                   to
            4      -89.2   u_reg_file.staging[120]               flit buffer macros' wd_in
            3      -65.0   u_reg_file.table_select[2]            script macros' addr_in
            1      -62.2   u_flit_source.table_rdata[427]        u_reg_file.access_rdata[11]
            4      -28.3   u_flit_source.index_stage2[0]         u_flit_source.beat_data
            2      -26.9   u_flit_source.beat_data[18]           u_flit_encoder.stage1_crc_head
            5      -22.8   lane 2 and 3 gearbox and block_mode   gearbox out_data, residue
            2       -5.0   others (training sequencer, flit source, jitter macro)

What the round did wrong
------------------------

Read in the ECO's view of the new route (``6_1_fill.odb`` with ``eco_after.spef``):

- The worst path is new. The round took out ``hold27669``, which stood after ``hold24752`` on the staging register's way to the flit buffer macro; ``hold24752``, a ``BUFx2``, now drives the whole 52.5 fF wire to ``place12578`` at 431 ps of slew (-2.1 ps on eco-12). The trim weighs hold slack only; what the buffer left in front drives once the buffer behind it is gone was not weighed.
- The AXI read-data path from ``table_rdata[427]`` was -1.0 ps on eco-12. Its net after ``wire24152`` was over 250 ps and on a critical path, so the round's new rule opened it to the slew repairs: two buffers (``wire35228``, ``slow_wire4_6335314``) now split it, and the three stages from ``wire24152``'s output to the next gate's output take 337 ps at SS, wires included. As in eco-11, routing a critical net again among the kept wires cost more than its repair gained.
- The lane FIFO family, eco-12's worst, is gone: its seven delay cells now sit on the read-pointer inputs, and the shift mode's hold there is met.

A fifth round along these lines was written, and not run (only its choice of trunk copies was tried, in a probe on eco-12's route): moving round 3's slow trunk copies beside a buffer of their level (on eco-12's route the clock reaches ``clock_trunk3_3``'s output 46.9 ps after the buffer that it copies, 27 um away), reading the kept nets' extraction again between passes of the threshold-voltage repair, and keeping critical nets closed to the slew repairs again.
