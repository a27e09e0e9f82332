A sixth repair round: chain loads moved forward and useful skew
===============================================================

Run eco-15 adds a sixth round to the ECO (``flow/eco_hold_budget.tcl``, ``flow/eco_post.tcl`` and ``flow/eco_post_shift.tcl`` with ``ECO_ROUND`` 6, then the route of the changed nets), on the route of eco-14's fifth round, at commit 51d919e (RTL aaadb48). eco-14's last route is the sixth round's start: its database and extraction were linked to the names that the new step ``eco_route6`` writes (``6_0_eco_routed6.odb``, ``eco_routed6.spef``), since ``eco_route6`` runs the same script on the same input as eco-14's last route; that a new run repeats it byte for byte was not checked. The stamps of the steps from ``eco_post`` to ``eco_route6`` were written again (the new code runs from round 6 on; see the README's known weaknesses), and once more after the round, when comments in ``flow/eco_edits.tcl``, ``flow/eco_hold_budget.tcl`` and ``flow/eco_post.mk`` were corrected (see below). The round ran ``make eco`` on the flow's thread count (12), the sign-off ``signoff run signoff/tamarillo_spg.toml -j 12 --record --out build/signoff/full-12``.

Before the round, its two new edits were tried on eco-13's route in a separate work folder (the budget step and ``flow/eco_post.tcl`` with ``ECO_ROUND`` 6): the trial found two faults, a query that the tool lacks (``all_fanin``) and a ``BUFx2`` ahead of a script macro's clock pin, which gave that pin 136 ps of slew at SS. A macro now takes the tree's ``BUFx12``, and the port check uses timing paths from the inputs and to the outputs. On eco-13's route the trial's repair ended at -22.1 ps in its own view, against -79.7 ps for the fifth round's repair on the same route.

What the round changed
----------------------

From eco-14's sign-off paths and the probes recorded with it (``runs/2026-12-24-round5.rst``), all from round 6 on:

- The budget step also writes the shift mode's hold slack at the loads of the hold buffers (58,624 pins), and the hold slack of the data inputs of the 102 registers and macros whose setup slack the fifth round's repair left under 30 ps (1,211 pins, ``eco_skew6.txt``).
- After the trim, ``::spg_retap_hold_chains`` takes each failing setup path that runs through a chain of hold buffers, and connects the chain's load on the path to an earlier net of the chain: the latest one that covers the path's negative slack and 20 ps, or else the earliest one at which the load's own hold slack in both modes, less the fast delay of the buffers that it skips, keeps 10 ps; the net's pins with the load must span at most 30 um (``ECO_RETAP_MAX_SPAN``). A hold buffer left without a load goes.
- Then ``::spg_delay_capture_clocks`` delays the clock of each register or macro whose setup still fails by up to four buffers beside its clock pin (``ECO_SKEW_MAX_BUFFERS``): a ``BUFx2_ASAP7_75t_R`` for a register, the tree's ``BUFx12_ASAP7_75t_L`` for a macro, with their delays read on the design's own instances of the cell with one load (14.2 ps at FF and 26.8 ps at SS for the ``BUFx2``, 24.8 and 24.4 ps for the ``BUFx12``, the 75th percentile of the fast delays against the 25th of the slow ones). It inserts as many as the slack and 20 ps call for while the hold slack of the data inputs keeps 10 ps in both modes and the outputs keep 20 ps of setup, and leaves registers that a timing path joins to a port. The hold figure was meant to leave out each register's own paths, which a clock delay does not change; as written it compares the path's first pin, which with propagated clocks is the clock's source, so it takes every path, the safe side.
- The shift step puts a ``BUFx2`` where the delay cell (90 to 150 ps at SS) is larger than an endpoint's functional setup slack less 40 ps allows.

The round's own log:

- The trim took out one hold buffer and moved one (``hold17239``) onto three other inputs of its gate.
- The chain edit moved three loads: two on the way from the table row register to script macro 1's address (``_065887_/A`` before one of five buffers, 27.4 ps off the path; ``_085789_/B`` before its one buffer, 42.9 ps) and ``beat_data[188]``'s data input before its buffer (95.6 ps); the loads of the same paths after those two gates had no hold slack left, and ``beat_data[157]`` had the room but no net within 30 um.
- The skew edit delayed the clocks of 25 registers and macros with 36 buffers: script macro 1 by one ``BUFx12`` (hold room 46.2 ps; script macro 0 had 15.8 ps and got none), five AXI read-data registers by 1 to 3 buffers, ``beat_data[117]`` and ``[119]`` by 2, three of lane 0's gearbox ``block_index`` registers by 2 and 14 of its ``residue`` registers by 1. ``script_stage2`` got none, since its outputs have 9.8 ps of setup slack, and ``beat_data[157]`` none, since it was not among the registers of the budget.
- The views read:

.. code-block:: none

    routed (eco-14), before the round          setup  -79.9 ps   hold  +6.8 ps
    before the skew edit (after trim, chains)  setup  -78.9 ps   hold  +5.9 ps
    after the edits, scaled estimate           setup  -44.6 ps   hold -23.9 ps
    after the repair, extraction and estimate  setup  -44.6 ps   hold  +5.3 ps

  The hold repair found 14 endpoints and inserted 18 buffers; 60 cells were added and 109 nets changed. The worst path left is the table row register into script macro 0's address.
- The shift step found 30 endpoints under 10 ps of hold and mended 28 with 26 cells, ten of them ``BUFx2`` (17.6 to 45.1 ps at SS), among them the read-pointer synchronizer first stages 2, 4 and 5; first stages 0 and 1 (5.8 and 6.7 ps of hold) have 26.8 ps of functional setup slack, under the guard, and stay.
- The route kept every wire and routed 155 nets: global routing ended without overflow, and detailed routing took eight passes (665 violations after the first, 0 after the last, 21 minutes). The ECO's report on the new extraction read -46.8 ps of setup, +7.7 ps of hold and -138.7 ps of TNS (eco-14's route: -79.9, +6.8 and -628.4).

Sign-off
--------

Full sign-off (12 jobs, 41 minutes, beside the first steps of a seventh round): SIGNOFF OPEN, 26 passed; open: slack, electrical. Against eco-14:

.. list-table::
   :header-rows: 1

   * - Check
     - eco-14
     - eco-15
   * - setup, func and capture, SS
     - -59.5 ps, 26 endpoints, 0.30 ns
     - -32.4 ps, 9 endpoints, 0.10 ns; met at TT (+181.2 ps) and FF (+279.2 ps)
   * - setup, shift
     - met (+229.1 ps at SS)
     - met (+229.1 ps at SS)
   * - hold, func and capture
     - met, +6.8 ps at FF
     - met, +7.7 ps at FF (SS +14.9, TT +13.3)
   * - hold, shift
     - -0.2 ps at FF, one endpoint
     - met, +1.0 ps at FF (SS +14.9, TT +11.5)
   * - signal slew, SS, TT, FF
     - 50, 31, 28 pins, worst 500 ps at ``place12578/A``
     - 48, 30, 28 pins, worst 457 ps at ``_093916_/A``
   * - clock trees at SS (scripts/check_physical)
     - core 143.4-663.7, axi 429.9-562.5, tx 347.1-473.9, rx 201.8-209.1 ps; scan_clk in shift 265.6-785.9
     - core 143.4-663.5, axi 429.9-562.6, tx 347.1-473.9, rx 201.8-209.1 ps; scan_clk in shift 265.6-785.7
   * - cells, wire, power, IR drop
     - 91,918, 949,539 um, 159.1 mW, 0.93%
     - 92,004, 949,380 um, 159.1 mW, 0.93% (VSS; VDD 0.85%)

The other checks passed, among them routing, DRC on the command's sample, LVS, equivalence, gate-level simulation, crossings, constraints and clocks (clock-pin slew, and the port registers' clock against the tree's mean). The project's checks on the final database: SLVT 18.5%, utilization 56.0%, chains and floorplan pass, the clock trees miss as listed; the scan shift simulation passes on all 32 chains and the OCC pulse simulation on the final netlist passes (922 of 922).

The failing setup endpoints at SS in func (the same in capture):

.. code-block:: none

    slack (ps)  endpoint                                        from
       -32.4    script macro 0 addr_in[3]                       u_flit_source.next_script
       -22.9    script macro 1 addr_in[3]                       u_flit_source.next_script
       -11.8    g_lane[3].u_gearbox.out_data[1]                 u_flit_source.block_mode
       -11.3    u_flit_encoder.stage1_crc_head[43]              u_flit_source.beat_data[32]
       -10.8    g_lane[2].u_gearbox.rotate_pairs[4]             u_flit_source.block_mode
        -2.4    g_lane[2].u_gearbox.residue[38]                 u_flit_source.block_mode
        -2.1    g_lane[2].u_gearbox.residue[39]                 u_flit_source.block_mode
        -1.9    u_flit_source.script_stage2                     u_lane_fifo.u_reset_handshake.a_side_reset
        -0.1    g_lane[2].u_gearbox.out_data[63]                u_flit_source.block_mode

Every family of eco-14 moved: the table row register's paths into the script macros now pass (the worst script-macro path starts at ``next_script``), the flit source's beat data and lane 0's gearbox pass, and the lane FIFO's reset handshake misses at one endpoint by 1.9 ps. The AXI read-data registers, whose clocks the round delayed on the ECO's view alone (sign-off passed them in eco-14), pass by 70 ps or more. Hold is met in every mode and corner.

What the round showed
---------------------

- The skew edit is limited by hold at the inputs that it does not aim at: script macro 0's clock got no buffer, since a few of its write-data inputs, with ample setup slack, have 15.8 ps of hold slack in the ECO's view (25.2 ps at sign-off).
- The ECO's view of the AXI clock still differs from the sign-off's, so the round spent eleven buffers on AXI read-data registers that sign-off already passed; their hold at FF went down by the buffers' delay.
- The slew misses are still on critical nets that the rounds keep closed to the slew repairs; the worst pin of eco-14, ``place12578/A``, is down from 500 to 392 ps; the round's log shows the drop during its repair, and which change made it was not looked into.
