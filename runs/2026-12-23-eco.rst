ECO on the routed database
==========================

The ECO stage (``make eco``, ``flow/eco.tcl`` with the clock edits of ``flow/eco_clock.tcl``) takes the routed database of run route-7 (RTL aaadb48) and repairs what the first full sign-off run found: the AXI clock gate's enable 287 ps late at SS, hold into the flit macros at FF, hold between domains in shift, clock slew at TT and signal slew after routing. Five runs were made on twelve threads, eco-1 to eco-4 with working copies of the script and eco-5 with the script as committed.

Clock edits
-----------

The edits are the same in every run. Latencies are the mean arrival at the registers and macros of each tree at SS, read on route-7's extracted parasitics before the edits and on placement estimates for the new nets after them.

- The tree builder's delay chains ahead of the OCC and gate-enable registers were taken out: 12 cells on ``core_clk``, 12 on ``tx_clk`` and 6 on ``rx_clk``.
- ``divider_q`` moved onto the ``core_clock`` root net beside the AXI clock gate, with the NOR gate that makes the enable, and the three wire buffers between that gate and the enable pin were taken out.
- 18 clock leaves whose registers saw more than 70 ps of slew at SS got a second buffer for those registers (114 register clock pins were over 75 ps before).
- ``axi_clk`` got 3 buffers after its mux, for a gap of 68.2 ps to the core tree.
- ``scan_clk`` got 6, 8 and 15 buffers ahead of the AXI, tx and rx muxes.

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - func before (ps)
     - func after (ps)
     - shift before, estimated (ps)
     - shift after, estimated (ps)
   * - core
     - 6,611
     - 592.7
     - 592.7
     - 715.2
     - 714.4
   * - axi
     - 840
     - 524.5
     - 554.0
     - 543.8
     - 706.4
   * - tx
     - 3,210
     - 383.1
     - 383.1
     - 527.0
     - 700.8
   * - rx
     - 345
     - 204.4
     - 204.4
     - 348.8
     - 684.9

The shift figures add the ``scan_clk`` arrival at each mux's scan input, the mux's delay from its functional input and the tree behind it, since the constraints of the functional mode disable the scan input.

Runs that stopped
-----------------

eco-1 repaired on the extracted parasitics alone, so the resizer timed every net that it made as a bare pin (EST-0027). The setup repair reached +1.5 ps in its own view by sizing cells (553 endpoints), and the hold repair inserted 2 buffers for 2,040 failing endpoints, leaving -150 ps. The detailed route of the 6,637 changed nets among the kept wires ended its first pass with 3,669,258 violations in 23 GB, and the run was stopped.

eco-2 made the placement estimate before the clock edits, and the first ``insert_buffer`` stopped on an inconsistent parasitics state (EST-0104).

eco-3 made the estimate after the setup repair and routed the whole design again. Detailed routing ended clean after six passes (35,327 violations in the first), but sign-off's view would have been far worse than before:

.. code-block:: none

    eco: after the ECO
    worst slack max -1026.6
    worst slack min -87.7
    tns max -151598.5
    place12700/A                          250.00 1999.26 -1749.26 (VIOLATED)

A run script gets no dont-use list, and ``repair_design``, which saw the new nets without wire, had put delay cells (HB1xp67) on long nets as repeaters. eco-4 set the flow's dont-use list and made the estimate before ``repair_design``, and its setup repair stopped in the incremental global route (GRT-0703, no routing segment at a pin).

eco-5
-----

eco-5 sets the dont-use list, estimates every net from the placement after the clock edits and reads the extraction over the estimate, so that only the nets that the ECO makes or changes are estimated. It then repairs and routes the whole design again with the flow's global-route settings.

.. code-block:: none

    [INFO RSZ-0034] Found 623 slew violations.
    [INFO RSZ-0038] Inserted 405 buffers in 623 nets.
    [INFO RSZ-0094] Found 569 endpoints with setup violations.
        final |       7 |     172 |       14 |      0 |     1 |    +0.0% |  -18.404 |   -31310.4 |     -180.7 |     19 | phy_tx_phase[47]
    [INFO RSZ-0046] Found 1924 endpoints with hold violations.
        final |      32 |     823 |            0 |    +1.4% |   5.005 |   0.000 | u_flit_source.g_bank[1].g_flit_mem[3].u_flit_mem.u_macro/wd_in[29]
    eco: 0 macro inputs given a buffer of their own
    eco: 5702 cells added, 5780 new nets

Global routing ended with 106 gcells over capacity, by at most eight horizontal and two vertical tracks (route-7: 72).

.. code-block:: none

    Total          5689783       1606660           28.24%             8 /  2 / 106

Detailed routing ended with no violation after eight passes (35,042 in the first), with 933,324 um of wire. The ECO's own report on the new extraction read setup WNS -209.7 ps, TNS -32.1 ns and hold WNS -48.4 ps, with 52 register clock pins over 75 ps of slew at SS (114 before).

Sign-off of eco-5
-----------------

The full sign-off run (``signoff run signoff/tamarillo_spg.toml -j 10 --record``, about 46 minutes) gave SIGNOFF FAIL, and rewrote ``runs/signoff.csv``:

.. code-block:: none

    SIGNOFF FAIL tamarillo_spg (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - route-7
     - eco-5
   * - setup, func and capture, SS
     - -287 ps, 536 endpoints
     - -158 ps, 464 endpoints (flit source ``block_mode`` to the lane 3 gearbox)
   * - output setup, SS
     - -40 ps, 40 ports
     - -65 ps, 94 ports (``phy_tx_phase``)
   * - hold, func and capture, FF
     - -117 ps, 1,716 endpoints
     - -40 ps, 126 endpoints
   * - setup, shift, SS
     - -344 ps
     - -219 ps (``occ_axi_enable`` to the AXI gate's enable)
   * - hold, shift, SS
     - -396 ps, 1,438 endpoints
     - -153 ps, 93 endpoints (``scan_in`` ports into the first scan flops)
   * - clock slew at TT
     - 131.8 ps, 116 pins
     - 114.4 ps, 47 pins
   * - signal slew at SS
     - 1,607 pins, worst 801 ps
     - 921 pins, worst 707 ps
   * - scan inputs without a buffer
     - 15
     - 0
   * - DRC on the command's sample of 113 windows
     - 0
     - 36,975 markers in six rules (32,973 V1.M2.EN.2, 3,565 M3.S.6, 415 M2.S.6)
   * - database wires missing from the GDS
     - 0
     - 15, on M2 near the south edge
   * - the command's routing check
     - pass
     - 12,227 corner-spacing violations on M2 to M6 and 3 end-of-line keep-outs on M3

Equivalence, gate-level simulation on the synthesized and final netlists, the bench (with the new ``reset_rx`` check), coverage, mutants (29 of 30, 19 of 20 in control logic), crossings, constraints and IR drop pass. The project's own checks on the final database: SLVT 19.0%, utilization 55.0%, chains and floorplan pass, and the clock trees miss as in ``signoff/pending``. The scan shift simulation passes on all 32 chains, and the OCC pulse simulation on the final netlist passes 922 of 922 checks.

Reading of the misses:

- The worst slew and the shift setup miss are one net. The clock edit moved the AXI gate's enable logic to the west edge, 250 um from ``occ_axi_enable``, and the repair saw that net with the extraction of its old, short wire. The other changed nets have the same hazard. The extraction should be read without the nets that the edits change, so that they are estimated.
- The setup misses in func have the shape of route-7's, with the wire that routing adds beyond the repair's view. They were -18 ps before the reroute.
- The hold misses in shift come from the ``scan_in`` ports. Their input delays count from the mean ``scan_clk`` arrival, which the balancing moved from about 530 ps to about 700 ps, while the chains that they feed start in trees that reach their registers earlier than that mean.
- The routing violations, the DRC markers and the missing wires are new with the ECO's route: route-7's passed all three checks. The markers sit in clusters (the first ones between x = 81 and 89 um, y = 70 and 76 um), and the router reported no violation. Neither has been traced yet. The ECO's detailed route runs in the ECO session on the database that the repair left, while the flow's own detailed route starts from a fresh session on the global-route database, so the difference between the two sessions is where to look first.
- The divider register now sits on the root net of the core tree, so the project's clock-tree script counts it as a core sink at 143 ps, and the core skew that it reports (554 ps) is that register's.

Not run: the ECO with the extraction read without the changed nets, and any check of the eco-5 GDS beyond the command's sample of windows.
