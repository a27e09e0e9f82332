A fifth repair round: trunk copies moved, the Vt repair repeated, long merges kept
==================================================================================

Run eco-14 adds a fifth round to the ECO (``flow/eco_post.tcl`` with ``ECO_ROUND`` 5, then ``flow/eco_post_shift.tcl`` and the route of the changed nets), on the route of eco-13's fourth round, at commit 776b589 (RTL aaadb48). eco-13's last route is the fifth round's start: its database and extraction were copied to the names that the new step ``eco_route5`` writes (``6_0_eco_routed5.odb``, ``eco_routed5.spef``), since ``eco_route5`` runs the same script on the same input as eco-13's last route; that a new run repeats it byte for byte was not checked. The stamps of the steps from ``eco_post`` to ``eco_route5`` were written again (the new code runs from round 5 on; see the README's known weaknesses). The round ran ``make eco`` on the flow's thread count (12), the sign-off ``signoff run signoff/tamarillo_spg.toml -j 12 --record --out build/signoff/full-11``. The machine stopped once during the round's shift step; ``make eco`` then took the round up again from that step, since the steps before it had written their stamps.

What the round changed
----------------------

Three changes that eco-13's record called for, all from round 5 on:

- Round 3's trunk copies whose output the clock reaches more than 30 ps (``ECO_TRUNK_MOVE_EXCESS``) after the nearest buffer of their level move beside that buffer if it lies within 40 um (``ECO_TRUNK_MOVE_MAX``; ``::spg_move_trunk_copies``). On eco-13's route only ``clock_trunk3_3`` qualified (46.5 ps late, moved 27.1 um); ``clock_trunk3_1`` (51.8 ps late) lies 113.7 um from its level's buffer and ``clock_trunk3_4`` (56.4 ps) 61.5 um, and both stayed.
- The threshold-voltage repair runs three passes (``ECO_VT_PASSES``), each after the extraction of the kept nets is read again.
- A hold buffer whose removal would leave a net with pins over 20 um apart stays (``ECO_TRIM_MAX_SPAN``, ``::spg_merged_span``), and critical nets are closed to the slew repairs again, as before round 4.

The budget step wrote 54,043 pins of the 16,714 hold buffers. The trim took 14 hold buffers off the failing setup paths and moved one onto another input of its gate. The views read:

.. code-block:: none

    routed (eco-13), before the round          setup -144.6 ps   hold  +2.2 ps
    after the edits, scaled estimate           setup  -79.7 ps   hold  -1.7 ps
    after three threshold-voltage passes       setup  -53.9 ps (scaled estimate)
    after the repair, extraction and estimate  setup  -79.7 ps   hold  +5.7 ps

Each pass of the threshold-voltage repair started from -79.7 ps on the kept nets' extraction and ended at -53.9 ps on the scaled estimate; the worst path, the table row register into a script macro's address, has no cell that a swap of threshold voltage speeds up enough, so the passes did not move it. The repair resized 65, 50 and 50 cells in the three passes and each time gave 25 of them their old size back (``::spg_keep_footprints``); its log also counts 15 buffers removed in each pass although ``-skip_buffer_removal`` is given, which was not looked into. 24 cells were added and 104 nets changed. The shift step found 30 endpoints under 10 ps of hold and mended 18 of them with 17 delay cells; of the 12 left, six are the lane FIFO's read-pointer synchronizers' first stages (0.1 to 5.2 ps), whose functional setup slack (13.8 to 93.7 ps) is under the delay cell's 90 to 150 ps at SS and the 40 ps guard. The route kept every wire and routed 121 nets: global routing ended with one gcell over capacity, and detailed routing took six passes (2,644 violations after the first, 0 after the sixth, 22 minutes). The ECO's report on the new extraction read -79.9 ps of setup and +6.8 ps of hold.

Sign-off
--------

Full sign-off (12 jobs, 36 minutes): SIGNOFF OPEN, 26 passed; open: slack, electrical. Against eco-13:

.. list-table::
   :header-rows: 1

   * - Check
     - eco-13
     - eco-14
   * - setup, func and capture, SS
     - -89.2 ps, 21 endpoints, 0.61 ns
     - -59.5 ps, 26 endpoints, 0.30 ns; met at TT (+171.8 ps) and FF (+279.2 ps)
   * - setup, shift
     - met (+225.5 ps at SS)
     - met (+229.1 ps at SS)
   * - hold, func and capture
     - met, +2.2 ps at FF
     - met, +6.8 ps at FF (SS +14.9, TT +13.3)
   * - hold, shift
     - met, +0.1 ps at FF
     - -0.2 ps at FF, one endpoint (the read-pointer synchronizer ``first_stage[5]`` from ``read_gray[5]``); met at SS (+14.9) and TT (+11.5)
   * - signal slew, SS, TT, FF
     - 55, 37, 32 pins, worst 498 ps at ``place12578/A``
     - 50, 31, 28 pins, worst 500 ps at ``place12578/A``
   * - clock trees at SS (scripts/check_physical)
     - core 143.4-671.9, axi 429.9-562.5, tx 347.5-474.3, rx 202.9-210.1 ps; scan_clk in shift 265.6-794.2
     - core 143.4-663.7, axi 429.9-562.5, tx 347.1-473.9, rx 201.8-209.1 ps; scan_clk in shift 265.6-785.9
   * - cells, wire, power, IR drop
     - 91,877, 949,250 um, 159.1 mW, 0.93%
     - 91,918, 949,539 um, 159.1 mW, 0.93% (VSS; VDD 0.85%)

The other checks passed, among them routing, DRC on the command's sample, LVS, equivalence, gate-level simulation, crossings, constraints and clocks. The project's checks on the final database: SLVT 18.5%, utilization 56.0%, chains and floorplan pass, the clock trees miss as listed; the scan shift simulation passes on all 32 chains and the OCC pulse simulation on the final netlist passes (922 of 922).

The failing setup endpoints at SS in func (the same in capture), by start and end:

.. code-block:: none

    endpoints  worst (ps)  from                                        to
            3      -59.5   u_reg_file.table_row[0]                     script macros' addr_in
            4      -32.7   u_flit_source.index_stage2[0]               u_flit_source.beat_data
           18      -18.1   u_lane_fifo.u_reset_handshake.a_side_reset  script_stage2, lane 0 gearbox block_index and residue
            1       -5.0   u_training_sequencer.eq_fields[1]           u_training_sequencer.preset_index[5]

eco-13's worst path (the staging register into the flit buffer macro) and the AXI read data are no longer among them; the AXI read-data registers pass at sign-off by +3.5 to +61.4 ps, while the ECO's own view, whose AXI clock reads differently, still puts them at -78.9 ps. The worst slew pin is the same as eco-13's: the critical net from ``hold24752`` to ``place12578`` that round 4 made and round 5 kept closed to the slew repairs.

What the round showed
---------------------

Read in eco-14's sign-off paths, and in probes on eco-13's route (the same ECO view as ``flow/eco_post.tcl``):

- The worst paths go from the AXI-clocked table registers (``u_reg_file.table_row[0]`` in eco-14; ``table_select[2]`` in the probe on eco-13) into the script macros' address, through chains of hold buffers that other branches of the same nets need, and over a long wire to the macros: on eco-13's route four repeaters from the address logic to the macro pin took about 360 ps at SS, and seven hold buffers on ``table_select[2]``'s output about 220 ps. No hold buffer on them can go as a whole.
- The AXI read-data registers are captured by ``axi_clk`` about 270 ps before the flit source's registers that launch into them are clocked by ``core_clk`` (about 615 against 345 ps of insertion at SS in the probe), and their own outputs have over 1.5 ns of setup slack. The worst hold slack at their data inputs is 31 to 63 ps at FF, the same in the ECO's view and with the sign-off's constraints (a probe on eco-14's sign-off database with ``constraints/func.sdc``; the probe meant to leave out each register's own paths but compared the path's first pin, the clock gate's output, so it took every path).
- The shift mode's one hold miss (0.2 ps) is an endpoint that the shift step left, since its only delay cell is larger than the endpoint's functional setup slack allows.

eco-14 is better than eco-13 in setup and slew and misses hold in shift by 0.2 ps at one endpoint; it is the design's current state until a later run does better. A sixth round was written on these findings (see the next record).
