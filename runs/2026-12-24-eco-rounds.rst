Repair rounds on the routed design
==================================

Run eco-7 repaired the design on the extraction of route-8's wires for the nets that it left alone and on the placement estimate for the 11,935 nets that it changed, then routed the whole design again: its own view read -15.6 ps of setup, and the routed design -151.5 ps (-131.1 ps at sign-off). Runs eco-8 to eco-10 add repair steps on the routed design. All ran ``make eco`` on twelve threads.

eco-7's first route is the start of each: the first three ECO steps (``eco_repair``, ``eco_shift``, ``eco_route``) are eco-7's, kept in the build folder. ``flow/eco_route.tcl`` now takes its input and output names from the Makefile, and the shift constraints gained the bound on the AXI gate's enable described below, so their stamps were written again by hand rather than the steps run again. The shift step, run again with the new constraints into a folder of its own, wrote a database byte for byte equal to eco-7's (SHA-256 ``5d46d8bb694e...``), once with the first form of the constraint and once with the one committed.

eco-8: a second repair, then a route of the whole design
--------------------------------------------------------

eco-8 (commit 1bbc3f4) added ``flow/eco_post.tcl``, which loads the first route with its extraction (every net on its routed wires) and makes these edits, from the sign-off run of eco-7:

- the six ``phy_tx_phase`` registers, which synthesis merged from the eight lanes into lane 3's, took ``SDFHx4_ASAP7_75t_SL`` for ``SDFHx1_ASAP7_75t_L`` and the clock net above their leaf (``clknet_3_2_0`` of the tx tree for ``clknet_leaf_93``);
- each of the 32 ``scan_out`` ports got a ``BUFx4f`` at the port, 51 to 206 um from its driver (eco-7 had up to 562 ps of slew at the ports);
- 20 clock leaves with a register over 50 ps of slew at SS were split into clusters of at most ten registers, each cluster on a copy of the leaf's buffer driven from the leaf buffer's own input net (42 buffers); leaves with buffers among their loads were skipped.

The repair then found 365 slew violations (145 buffers), 578 setup endpoints (11 buffers removed, 25 inserted, 241 cells resized, 180 of them threshold-voltage swaps) and 794 hold endpoints (10 buffers):

.. code-block:: none

    eco: routed, before the second repair
    worst slack max -151.5
    worst slack min -40.6
    eco: after the second repair, on the extraction and the placement estimate
    worst slack max -1.5
    worst slack min 5.0
    eco: 1393 cells added, 2818 nets changed

The whole design was routed again. Global routing ended with 193 gcells over capacity (eco-7: 142), detailed routing with no violation after nine passes, and the ECO's report on the new extraction read -153.6 ps of setup, -41.2 ps of hold and -12,627.7 ps of TNS. The worst paths were other paths than before: single nets came out 18% to 55% longer than in the route before (``net24077`` 37.2 to 43.9 fF, ``net10963`` 15.3 to 23.6 fF), with the cells in the same places.

The full sign-off run of eco-8 (``-D results=`` a copy of its results folder, ``--out build/signoff/full-5``, 9 jobs) gave SIGNOFF FAIL: 24 passed; failed: constrained, record; open: slack, clocks, electrical. ``constrained`` failed on the first form of the shift constraint below (a false path between core_clk and scan_clk has no bound), and ``record`` on figures that moved by more than 2% from eco-7's. Against eco-7:

.. list-table::
   :header-rows: 1

   * - Check
     - eco-7
     - eco-8
   * - setup, func and capture, SS
     - -131.1 ps, 314 endpoints, 10.54 ns
     - -113.3 ps, 340 endpoints, 10.39 ns
   * - output setup, SS
     - -64.1 ps, 48 ports (``phy_tx_phase``)
     - -5.8 ps, 48 ports (``phy_tx_data``; the phase ports meet)
   * - hold, func and capture, FF
     - -41 ps, 102 endpoints
     - -41.2 ps, 147 endpoints (``divider_q`` into its chain neighbour's scan input)
   * - setup, shift, SS
     - -137 ps, one endpoint
     - met (the gate enable is bounded, see below)
   * - hold, shift, SS and FF
     - -109 and -116 ps
     - -162 and -176 ps (the TS link's reset handshake into its synchronizer)
   * - output hold, shift, FF
     - met
     - -14.4 ps, 22 ``phy_tx_phase`` ports
   * - clock slew at TT
     - 124.6 ps, 83 pins
     - 60.3 ps, 1 pin (``u_reg_file.staging[275]``)
   * - port register skew, tx_clk, SS
     - 19.4 ps
     - 61.3 ps against 50 (the six phase registers 61 ps ahead of the mean)
   * - signal slew, SS
     - 850 pins, worst 564 ps
     - 848 pins, worst 674 ps
   * - wire, power, IR drop
     - 934,072 um, 158.4 mW, 0.93%
     - 945,471 um, 158.9 mW, 0.93%

Keeping the wires of unchanged nets
-----------------------------------

Whether the detailed router keeps the wires in a database was tried on the flow's example design: its routed database took 20 buffers (40 nets changed), every other cell locked, the wires of the changed nets taken out, a global route and a detailed route run. Of the other 421 signal nets, 418 kept their wires point for point and 3 were routed anew; no net was left open. An earlier form of this test, which compared the printed handles of the wires' lengths rather than their points, had seemed to show every wire changed.

eco-9: the shift step and a route of the changed nets
-----------------------------------------------------

eco-9 (commit 89b1b0b) repeats eco-8's edits, now splitting the leaves with buffers among their loads too (27 leaves, 52 buffers), and its repair (365 slew violations, 145 buffers; 640 setup endpoints, 6 buffers removed, 25 inserted, 237 cells resized, 177 of them threshold-voltage swaps; 738 hold endpoints, 9 buffers; 1,230 cells added; -1.5 ps of setup and +5.0 ps of hold in its view), and adds:

- the repair writes the functional setup slack of every register and macro input, and ``flow/eco_post_shift.tcl`` then loads the shift mode's constraints and puts ``HB4xp67`` delay cells ahead of each endpoint below 10 ps of hold, one at a time, while the delay added at SS stays 40 ps inside that endpoint's functional slack. Hold from the ports is left out: the TS link's inputs, whose delays are given against rx_clk, read up to -626 ps in shift, which sign-off does not time. 573 endpoints were below the margin, the worst at -105.1 ps; 512 cells mended 536 of them, and the worst left is -35.9 ps at the lane FIFO's read-pointer synchronizers, whose functional slack is 55 ps or less;
- both steps take out the wires of the nets that they change (1,767 and 411), and the last route keeps the other 88,265.

The last route took about 35 minutes: global routing with no overflow, detailed routing to no violation after seven passes (15,453, 979, 727, 33, 2, 2, 0). The ECO's report read -158.2 ps of setup, -60.7 ps of hold and -4,756.6 ps of TNS (eco-8: -12,627.7). The worst setup paths run through nets that the repair changed and therefore timed on the placement estimate: ``net11036``, after ``place11080``, came out at 47.0 fF against 34.9 fF in the first route. 177 of the 237 cells that the setup repair resized were threshold-voltage swaps, whose nets were routed anew although the kit's L, R and SL cells differ in their implant layers only (their LEF macros differ in nothing else).

eco-10: a second round
----------------------

eco-10 (commits fef1488 and 6d27957, the second of which only renames the second round's new cells after a first attempt stopped on a name that round 1 had made) takes eco-9's route as the second round's start (``eco_route2``, stamped by hand as above) and runs the repair and the shift step again on its extraction. It keeps the place and wires of cells that only change their threshold voltage, and gives the phase registers a clock buffer of their own (two buffers, since eco-9's leaf split had put four of the six on a copy of their clock buffer), so that they are clocked one stage later than in eco-8.

.. code-block:: none

    eco: routed, before the repair of round 2
    worst slack max -158.2
    worst slack min -60.7
    tns max -4756.6
    eco: 3 slow clock leaves split, 4 leaf buffers added
    [INFO RSZ-0034] Found 204 slew violations.
    [INFO RSZ-0038] Inserted 8 buffers in 204 nets.
    [INFO RSZ-0094] Found 284 endpoints with setup violations.
    [INFO RSZ-0051] Resized 174 instances: 35 up, 0 up match, 0 down, 139 VT
    [INFO RSZ-0046] Found 227 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 199 hold buffers.
    eco: 368 cells added, 771 nets changed, 388 left out of eco_post2_kept.spef
    eco: after the repair of round 2, on the extraction and the placement estimate
    worst slack max 14.3
    worst slack min 5.0

The electrical repair found 204 slew violations on the routed extraction and buffered 8 nets: it plans its buffers on its own estimate of each net from the placement, on which the others are short. The shift step found 417 endpoints below 10 ps (worst -94.6 ps) and mended 373 of them with 348 delay cells; the worst left is -56.7 ps at the TS link's output data registers, whose functional setup slack leaves no room. The two steps took out the wires of 449 and 271 nets; the route kept 91,456, global routing had no overflow, and detailed routing ended with no violation after seven passes (5,649, 565, 302, 18, 8, 8, 0; 20 minutes), with 936,686 um of wire. The whole of ``make eco`` from the second round's start took 50 minutes. The ECO's report on the new extraction:

.. code-block:: none

    eco: after the ECO
    worst slack max -152.0
    worst slack min -23.3
    tns max -3160.3

The repair's +14.3 ps became -152.0 ps on the same kind of path as in eco-9: the worst, from ``u_flit_source.table_rdata`` to ``u_reg_file.access_rdata[10]``, runs through ``net24091`` after the wire buffer ``wire24167``, which the second round's repair changed. It was routed again at 49.2 fF, against 39.3 fF in eco-9's route, and its load now takes 244 ps. The repair works hardest on the critical paths, so the nets that it reroutes, and times on the optimistic placement estimate, are those that matter most. Not tried: a pessimistic estimate for the changed nets, or a timing-driven route of them.

Sign-off of eco-10
------------------

The full sign-off run (``signoff run signoff/tamarillo_spg.toml -j 10 --record --out build/signoff/full-6``, 40 minutes) gave

.. code-block:: none

    SIGNOFF FAIL tamarillo_spg (not signed off): 25 passed; failed: clocks; open: slack, electrical

``clocks`` failed only on its row of ``signoff/pending``: "nothing fails under the pending row tamarillo_spg:clocks: remove the row". Every clock pin is under 60 ps of slew at TT, and the tx port registers, the phase registers among them, lie within 50 ps of their mean. The row is removed, and a second full run on the same database with the new list (``--out build/signoff/full-7``, 12 jobs, 46 minutes) gave the same figures and

.. code-block:: none

    SIGNOFF OPEN tamarillo_spg (not signed off): 27 passed; open: slack, electrical

Against eco-7:

.. list-table::
   :header-rows: 1

   * - Check
     - eco-7
     - eco-10
   * - setup, func and capture, SS
     - -131.1 ps, 314 endpoints, 10.54 ns
     - -107.7 ps, 84 endpoints, 1.92 ns (the lane FIFO reset handshake into a read-pointer synchronizer)
   * - output setup, SS
     - -64.1 ps, 48 ports
     - -10.8 ps, 4 ``phy_tx_data`` ports, 15 ps in all
   * - hold, func and capture, FF
     - -41 ps, 102 endpoints
     - -23.3 ps, 18 endpoints (reg_file staging registers into their chain neighbours)
   * - setup, shift, SS
     - -137 ps, one endpoint
     - met
   * - hold, shift, FF
     - -116 ps, 219 endpoints
     - -57.4 ps, 48 endpoints (the TS link's output data registers)
   * - clock slew at TT; tx port register skew at SS
     - 124.6 ps at 83 pins; 19.4 ps
     - met; met
   * - signal slew, SS
     - 850 pins, worst 564 ps
     - 454 pins, worst 505 ps
   * - routing, DRC, LVS
     - pass
     - pass (0 router violations, none in the deck's sample)
   * - cells (fillers, taps and macros left out), wire, power, IR drop
     - 88,198, 934,072 um, 158.4 mW, 0.93%
     - 90,656, 936,687 um, 159.0 mW, 0.93%

The other checks passed: equivalence (the six phase registers' larger cell included), gate-level simulation on the synthesized and final netlists, bench, coverage, mutants, crossings, constraints (``constrained`` now passes with the bounded gate enable), exceptions, power and IR drop. The project's own checks on the final database: SLVT 18.4%, utilization 55.7%, chains and floorplan pass, and the clock trees miss at SS as in ``signoff/pending`` (core 143.4 to 688.1 ps, axi 430.0 to 636.5, tx 356.2 to 487.0, scan_clk in shift 266.0 to 810.7; rx 205.8 to 213.6 meets). The scan shift simulation passes on all 32 chains, and the OCC pulse simulation on the final netlist passes 922 of 922 checks.
