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
