Run clean-4: the port-fault mends laid out, with a last ECO round on the ECO's own route
=======================================================================================

Run clean-4 builds the RTL that mends the five port faults (commits 49f0f4c and e8bbfb4) from a clean checkout, with the flow's pinned twelve threads, on a machine with 15 cores and 48 GB. The stages up to the route are ``make route`` of commit e8bbfb4 in a fresh clone, started at 18:56. The ECO stage and sign-off are ``make signoff`` in the same clone at commit 93dff9d, started at 21:26, after the ECO scripts had changed (the changes below); a stage is redone only when the content of its inputs changes, and the stages before the ECO kept theirs. Beside it ran, at reduced priority, the eight-thread route of the current trees on the RTL of 33a6de2 (the test placement below) and its ECO probes, and the CI function checks of commit 186bcd0.

Changes to the flow
-------------------

- ``flow/cts_post.tcl`` splits every clock leaf with more than 32 sinks: a twin of the leaf buffer, on the same input net, takes the sinks east of the middle. It split two tx leaves of 33 sinks here, and four (33 to 35) on the test placement.
- ``flow/eco_repair.tcl`` splits the clock leaves that have a sink over 55 ps of slew on the route's extraction, the far half of the sinks to a twin buffer. On the flow route of the test placement 16 register clock pins were over 60 ps at TT, and SS read the same slews, since the leaf wire makes them (``u_reg_file.u_rx_reset_sync.q``: 107.5 ps at TT, 111.2 ps at SS). Here it split nine leaves, among them a core leaf of six sinks spanning 134.4 um.
- ``flow/eco_final.tcl`` is a last round on the ECO's own route: it extracts the route, buffers long wires and slow nets (``repair_design``), upsizes the drivers of pins still over the slew limit on the extraction, repairs setup by resizing and hold by buffers, repairs the nets that case analysis holds with the test controls freed, and routes the changed nets along the kept guides after an incremental global route. Its shift-mode round is not in the stage, because each round's detailed route takes as long as the flow's.

On the flow route of the test placement, the round took setup from -57.3 to +10.8 ps and hold from -9.1 to +7.1 ps in its own view, and the pins over the slew limit from 255 to 6, with 679 buffers from ``repair_design``, 15 drivers upsized and 1,680 nets to route again (``test3``); a version without ``repair_design`` had taken 255 pins to 118. The first detailed-route pass of such a round counted 25,598 violations over the die, as the flow's first pass does (23,725).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
     - What it left
   * - synthesis
     - 18:59
     - 2.5
     - the enable registers under their own names (``u_clock_reset.occ_rx_enable``, ``occ_axi_enable``); the first try, at commit 49f0f4c, stopped at scan stitching on the two registers named after new ports, and commit e8bbfb4 renamed the ports
   * - floorplan
     - 19:01
     - 1.5
     - as clean-3
   * - global placement
     - 19:07
     - 6.6
     - 32 scan chains
   * - placement
     - 19:10
     - 2.2
     -
   * - clock tree
     - 19:14
     - 4.0
     - two tx leaves of 33 sinks split; setup +0.9 ps, hold +15.0 ps (the repair margin; 5,480 hold buffers) on the placement estimate
   * - global route and its repair
     - 20:33
     - 79.4
     - no overflow, 1,066,676 um; setup -42.2 to +1.0 ps at 18 endpoints, hold at 2,400 endpoints from -76.0 ps to -12.3 ps
   * - detailed route and fill
     - 21:03
     - 30.3
     - no violation; 130,836 fill cells; 55% utilization (28,958 um2)
   * - ECO, functional repair
     - 21:30
     - 4
     - on the extraction: setup -63.2 ps, hold -16.9 ps, TNS -788.4 ps before; 390 + 339 buffers for slew and long wires, 49 cells resized, 6,145 hold buffers; nine clock leaves split
   * - ECO, shift hold and full route
     - 22:18
     - 48
     - shift hold -489.1 ps at 80 endpoints, 1,098 hold buffers, then +20.0 ps; every signal wire taken out (87,500 nets) and routed again, 1,094,252 um, no violation
   * - ECO, last round (functional mode)
     - see below
     -
     - on the extraction of the ECO's route: setup -187.2 ps, hold -75.8 ps, TNS -3,681.1 ps, 394 pins over the slew limit; 270 buffers on 392 nets, 15 drivers upsized, 348 cells resized for setup, 932 hold buffers; in its own view setup +10.2 ps, hold +5.0 ps; 4,401 nets to route again

How the ECO stage ran
---------------------

The ECO stage was started three times. The first start (21:07, commit 0c8bcca) was stopped in the global route of its first round, because the leaf split in the last round stopped ``repair_design`` with EST-0104 on the test placement; the second (21:22, commit cd3f98f) was stopped in its first step when the shift round was taken out of the stage. The third (21:26, commit 93dff9d) ran the first round to its full route, and its last round stopped at its first ``repair_design`` with EST-0104 on this database. After the fix (commit cd42c2c) the last round was run again by hand, at 22:31, with the stage's own command for that step (the ORFS ``run`` target with ``flow/eco.mk``, ``ECO_FINAL_MODE=func``, ``ECO_FINAL_INPUT=6_0_eco_route.odb`` and ``ECO_FINAL_OUTPUT=6_1_fill.odb``) on the first round's outputs, whose scripts had not changed. A build from a clean checkout of cd42c2c runs the same three steps in order.

The first round's full route made the timing worse than on clean-3: the ECO's route read setup -187.2 ps and hold -75.8 ps, where clean-3's final route read -124.5 ps and +1.3 ps at sign-off. Part of it is the nine split clock leaves, which the first round made after its own hold repair, so that only the last round repaired the paths that they moved.

During the full route, a ``make check-placed NUM_CORES=1`` started in the same folder began the synthesis stage again (a different thread count changes every stage's input hash) and was stopped within a minute. It had removed the synthesis stamp and written the canonicalized RTL again from the same inputs; the stamp was written back with the hash that the Makefile computes, which reproduces the floorplan stamp that follows from it, and no later result was touched.

The last round's detailed route converges more slowly than the flow's: 45,348 violations after its first pass, then 12,909, 10,978, 2,661, 1,609, 1,108, 839, 721, 609, 494, 215 93, 74, 73, 73, 73, 5, 5, 3, 3, 3 and 0 after the 22nd pass (the flow's route: 33,268, 6,269, 4,816, 247, 17, then 0 after the ninth). The round wrote ``6_1_fill.odb`` at 00:46. Its final report and GDS followed at 00:49 with the stage's own command, the ECO stamp was written with the hash that the Makefile computes, and ``signoff run --record`` started at 00:56 beside ``make check-physical``.

Sign-off of the final database
------------------------------

The verdict is SIGNOFF OPEN: 24 checks passed; open: slack, clocks and electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults and record (15 figures written to runs/signoff.csv, 01:23). Cell area 12,547 um2, 914,790 um of wire, 164.84 mW.

.. list-table::
   :header-rows: 1

   * - Check
     - clean-4
     - clean-3
   * - slack
     - setup SS -46.7 ps at 5 endpoints (func, capture); hold FF -4.7 ps at 2 (func, capture); shift hold FF -35.3 ps at 14 registers, -19.4 ps at 39 outputs; shift TT -8.7 ps
     - setup SS -124.5 ps at 82; shift output hold FF -1.2 ps
   * - electrical
     - 8 pins over 250 ps at SS (258.9 ps), 3 at FF; fanout met
     - 334 pins at SS (506 ps); fanout 35 and 34
   * - clocks
     - 8 clock pins over 60 ps at TT (94.8 ps)
     - 15 pins (133.2 ps)
   * - size, placement, structure, design, bench, grid, equiv, coverage, mutants, lvs, gatesim, rtl, crossings, power, parasitics, drc, corners, macros, constrained, exceptions, sdc, ir
     - pass
     - pass

``scripts/check_physical`` on the final database and extraction, clock latency at SS in func (min, mean, max, skew in ps): core_clk 417.0, 467.3, 534.0, 116.9; axi_clk 308.9, 359.2, 409.0, 100.1; tx_clk 261.4, 282.7, 339.1, 77.7; rx_clk 156.0, 166.5, 178.2, 22.2. The core tree is about 70 ps later than on clean-3 and its skew 26 ps wider.

The last round brought setup from -187.2 to -46.7 ps and the slow pins from 394 to 8, but its own view (+10.2 ps) was still 57 ps off the sign-off's: the 4,401 changed nets were repaired on the placement estimate and then routed. The shift mode's hold, repaired only before the first round's full route, misses at the FIFO reset handshakes' synchronizers and the AXI outputs; a shift round (``ECO_FINAL_MODE=shift``) would repair them at the cost of another detailed route.

Not run on clean-4: the hand-off views, the OCC pulse simulations on its netlists and with routed delays, and the scan shift simulation.

Sign-off of the first round's database (clean-4-eco1)
-----------------------------------------------------

While the last round's detailed route went on, the database of the ECO's first round (``6_0_eco_route.odb``, copied to ``6_1_fill.odb`` in a fresh clone of commit cd42c2c with clean-4's synthesized netlist) was taken through the flow's final report and GDS on four threads and through ``signoff run`` without ``--record`` (00:18 to 00:55). Its verdict is SIGNOFF FAIL (24 passed; open: slack, clocks, electrical; failed: record, since its figures were compared with clean-3's recorded ones; not applicable: lock, frozen, antenna, rebuilt, levels, faults), with 70,743 synthesized cells, 164.84 mW and 927,100 um of wire:

.. list-table::
   :header-rows: 1

   * - Check
     - clean-4-eco1
     - clean-3
   * - slack
     - setup SS -152.0 ps (74 endpoints) in func and capture; hold FF -69.1 ps (624), TT -28.1 ps (129), SS -2.2 ps (1) in func and capture; shift hold FF -39.4 ps (39) and outputs -15.8 ps (36)
     - setup SS -124.5 ps (82); shift output hold FF -1.2 ps
   * - electrical
     - slew over 250 ps at 255 pins at SS (427.2 ps), 128 at TT, 103 at FF; fanout met
     - 334 pins at SS (506 ps); fanout 35 and 34
   * - clocks
     - 7 clock pins over 60 ps at TT (93.6 ps at ``u_reg_file.u_rx_reset_sync.first_stage``)
     - 15 pins (133.2 ps)
   * - bench, gatesim, equiv, rtl, lvs, crossings, coverage, mutants, drc, power, ir, macros, corners, sdc, exceptions, constrained, parasitics, placement, size, structure, grid, design
     - pass (gatesim 24 of 24; mutants 29 of 30 and 19 of 20)
     - pass

The hold misses come from the first round: nine clock leaves were split after its hold repair, and its full route changed every signal wire after it. These figures are those that the last round starts from; in its own view it reached setup +10.2 ps and hold +5.0 ps with 932 hold buffers.


