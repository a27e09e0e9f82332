Run clean-6: the slip mend laid out, with the ECO's last round routed whole
===========================================================================

Run clean-6 builds the RTL that mends the seventh port fault (commit b51f84e: the slip shift of the words that leave in slots of the old rate after a RATE change) from a clean checkout, with the flow's pinned twelve threads, on a machine with 15 cores and 48 GB. The RTL also carries the sixth fault's mend (commit 6b56408), which run clean-5 did not take to a final database. The stages up to the route are ``make route`` of commit b51f84e in a fresh clone, started at 09:42. The ECO stage is ``make eco`` in the same clone at commit db812f0, started at 12:11 when the route ended. Its last step, the route of the last round, ran the script of commit 48fc9cf, which was pulled into the clone while the first round was routing; the other ECO scripts are the same at both commits. Beside it ran the bench, coverage and mutants of the new case (four threads, at reduced priority), the CI run of commit a6f2461 (10:22 to 10:38, at reduced priority), and the trials of the last round on clean-5's database below.

Changes
-------

- ``rtl/jitter_sequencer.v`` (commit b51f84e): the offset's UI scale follows ``rate_setting`` through four registers, the slot register and the three read stages of the lane FIFO, so that each word is shifted by the rate of the slot in which it was read. Run slip64 makes the case (commit a6f2461) and fails on the RTL before the mend with ``BENCH FAIL slip64: word 479 in a 64 GT/s slot: lane 0 is 49 bits back in its stream, the profile's 49 UI + 62/64 puts it 98 bits back``.
- ``flow/clock_leaves.tcl`` (commit 8a9b7a1): a slow clock leaf keeps the sinks within 20 um of its buffer, and each group of the others gets a twin buffer at its centre. The first round split leaves into halves by position before, which left the far half on the buffer where it stood at one end (three sinks 50 to 66 um away, 131 ps at SS on clean-5-eco1). Both ECO rounds now split with it.
- ``flow/eco_final.tcl`` and ``flow/eco_final_route.tcl`` (commits e083f39 to 48fc9cf): the last round writes its repaired database, and a session of its own takes out every signal wire except those of the clock nets whose pins, cells and places are those of the extracted route, routes the design from a new global route and fills it. Its hold margin is 15 ps (5 before).

Trials on clean-5's database
----------------------------

Each trial ran the last round on clean-5's first-round database (``6_0_eco_route.odb``) in clean-5's clone, on eight threads beside clean-6.

.. list-table::
   :header-rows: 1

   * - Script
     - What it showed
   * - destroy every signal wire after the incremental global route (3e47138)
     - its count found no wire to take out there; stopped in its first detailed-route pass
   * - new global route in the repair's session (e083f39)
     - EST-0350 on each moved net and about three minutes for each congestion pass; stopped after nine passes
   * - route session, wires kept (bc6b82c)
     - the repaired database held the wires of 94,329 of 95,531 nets, and the global route routed only the 1,167 others: a detailed route among kept wires, as in clean-5's stalled round; stopped
   * - route session, every signal wire taken out (db812f0)
     - global route 10 minutes, no overflow, 1,095,036 um; detailed route converged in eight passes (35,650, 7,318, 5,608, 173, 35, 19, 19, 0), 76 minutes in all on eight shared threads. On its extraction (both corners in one session, without OCV derates): setup -172.0 ps at SS, hold -9.3 ps at FF, no register clock pin over 60 ps
   * - the same, with the clock nets that the repair left alone kept (f8b9fbb)
     - not tried on clean-5's database; clean-6 runs it

In the fourth trial the repair's own view had read setup +10.1 ps and hold +15.0 ps. The worst paths end at ``u_flit_source.beat_data`` D pins behind chains of up to six hold buffers, which answer the FF hold misses that the first round's full route had made at the same pins (up to -73.6 ps from the script macro's read-data registers on clean-5-eco1), and the first round routes the clock nets again with the signal nets. The route of clean-6 therefore keeps the clock nets' wires where the repair left them alone.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
     - What it left
   * - synthesis
     - 09:44
     - 2
     - 70,851 cells
   * - floorplan
     - 09:46
     - 2
     - as clean-5
   * - global placement
     - 09:53
     - 7.7
     - 32 scan chains of 11,033 flops (core 6,579, AXI 834, tx 3,282, rx 338)
   * - placement
     - 09:56
     - 3
     -
   * - clock tree
     - 10:00
     - 4.4
     - two tx leaves of 33 and 34 sinks split; setup +6.3 ps, hold +12.5 ps on the placement estimate
   * - global route and its repair
     - 11:29
     - 88.4
     - no overflow, 1,066,607 um; setup -67.3 to +0.3 ps; hold at 2,534 endpoints from -68.4 ps to +14.4 ps against the 15 ps margin (RSZ-0064), 56 minutes
   * - detailed route and fill
     - 12:10
     - 41.3
     - no violation after eight passes (33,213, 6,049, 4,514, 168, 6, 1, 1, 0), 917,286 um; 55% utilization (29,034 um2)
   * - ECO, functional repair
     - 12:17
     - 6
     - on the extraction: setup -42.5 ps, hold -1.9 ps before; 425 + 287 buffers for slew and long wires, 5,738 hold buffers; 8 clock leaf buffers on five leaves; setup -182.3 ps and hold -13.3 ps on the placement estimate after it
   * - ECO, shift hold and full route
     - 13:11
     - 54
     - shift hold -133.2 ps, 279 hold buffers, then +20.0 ps; every signal wire taken out (88,739 nets) and routed again in eight passes (33,986, 6,745, 4,861, 160, 5, 1, 1, 0), 930,741 um
   * - ECO, last round's repair (func and shift)
     - 13:21
     - 10
     - on the extraction of the first round's route: setup -105.5 ps at SS, hold -30.9 ps at FF in func and -38.3 ps in shift; 294 buffers for slew and long wires, 14 drivers upsized, 188 cells resized for setup; in its own view setup +10.0 ps, hold +8.4 ps at FF in func and -12.5 ps in shift (RSZ-0064 at ``u_reg_file.u_rx_reset_sync.first_stage``)
   * - ECO, last round's route
     - 13:45
     - 24
     - 93,445 wires taken out, 705 clock nets kept; global route 6.4 minutes; the detailed route stopped at the end of its first pass with DRT-0206 (checkConnectivity broken on 68 nets, 66 of them clock nets such as ``clknet_leaf_95_clk_trunk_tx_0``)
   * - final report and GDS of the first round's database
     - 13:55
     - 5.5
     - ``6_0_eco_route.odb`` copied to ``6_1_fill.odb``, with ``5_route.sdc`` as ``6_1_fill.sdc``

How the ECO ended
-----------------

The last round's route kept the wires of the clock nets that the repair had left alone and took out all others, then ran a new global route over every net. At the end of its first detailed-route pass the router's connectivity check found breaks on 66 clock nets and two signal nets (``net20688`` and ``net20690``) and stopped with DRT-0206. A likely cause is that the new guides of the kept nets no longer cover their wires, so that the router cut the parts outside them; this was not checked. The variant that took out every wire converged on clean-5's database (trials above) but moved setup by 182 ps after its repair, and there was no time left in the session for another trial.

The ECO stage was therefore cut back to its first round (commit 9232361): ``flow/eco_repair.tcl`` and ``flow/eco_finish.tcl`` followed by a copy of ``6_0_eco_route.odb`` to ``6_1_fill.odb``, which is what the final report, the GDS and the sign-off below read. The first round's two steps had run at commit db812f0, whose scripts for them are those of 9232361; ``flow/eco.mk`` differs only by the last round's input setting. The ECO stamp was written with the hash that the Makefile of 9232361 computes, so that ``make signoff`` in this clone does not run the stage again. A build of 9232361 from a clean checkout runs the same steps.

Sign-off
--------

``signoff run --record`` on the final database (13:56 to 14:19, beside ``make views``) gave SIGNOFF FAIL: 24 passed; failed: clocks; open: slack, electrical. The clocks check failed only on its pending item, because ``signoff/pending`` still held clean-5-eco1's row for clock slew while every clock item passed. With the pending rows of this run's figures and that row taken out (the committed ``signoff/pending``), ``signoff run --record`` ran again (14:19 to 14:43, beside the own checks below) and gave SIGNOFF OPEN: 25 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record. Its 15 figures are those in ``runs/signoff.csv``, and every figure below is the same in both runs. 70,851 synthesized cells, 12,374 um2 of cells, 930,741 um of wire, 164.9 mW, IR drop 0.93% on VSS.

.. list-table::
   :header-rows: 1

   * - Check
     - clean-6
     - clean-5-eco1
   * - slack
     - setup SS -70.2 ps at 55 of 24,503 endpoints in func and capture (worst ``u_flit_source.table_rdata[376]`` to ``u_reg_file.access_rdata[24]``); hold FF -24.3 ps at 150 endpoints in func and capture (worst ``u_reg_file.staging[344]`` to a flit macro's ``wd_in[88]``), met at TT and SS; shift hold -38.3 ps at FF at 31 endpoints, -23.1 ps at TT, -3.4 ps at SS (worst ``u_clock_reset.u_rx_reset_sync.q`` to ``u_reg_file.u_rx_reset_sync.first_stage``), and -16.0 ps at FF at 27 AXI outputs, -3.2 ps at TT at 6 (``s_axi_rdata[22]``)
     - setup SS -76.1 ps at 81; hold FF -78.2 ps at 27 (func, capture) and 10 (shift), TT -57.8 ps, SS -27.2 ps
   * - electrical
     - 264 pins over 250 ps at SS (480.7 ps at ``_076845_/B``), 116 at TT, 98 at FF; capacitance and fanout met
     - 235 pins at SS (597.6 ps), 94 at TT, 68 at FF
   * - clocks
     - pass, no register clock pin over 60 ps at TT (failed in the first run on the stale pending row)
     - 11 clock pins over 60 ps at TT (128.5 ps)
   * - size, placement, structure, design, bench, grid, equiv, coverage, mutants, crossings, gatesim, rtl, lvs, parasitics, corners, power, macros, drc, ir, routing, constrained, exceptions, sdc, goals
     - pass (gate-level 24 of 24; mutants 29 of 30 and 19 of 20; the DRC deck on 113 of 561 windows)
     - pass

The setup misses are the AXI read path from the flit source's table read data to ``u_reg_file.access_rdata`` and paths into the flit macros' write data, which the flow's route had left at -42.5 ps and the first round's full route moved. The hold misses at FF in func are paths from ``u_reg_file.staging`` to the flit macros' write data, and in shift the path between the two rx reset synchronizers and the AXI outputs, which the last round's repair would have taken to +8.4 ps in func and left at -12.5 ps in shift in its own view.

Own checks on the final database
--------------------------------

``make views`` (13:56 to 14:19) wrote the hand-off views, one corner a session, and its 19 checks passed. They are not committed, since the database is not signed off.

``scripts/check_physical`` (``make check-physical``): 3 checks passed (chains, cells with an SLVT share of 11.1%, floorplan), 6 failed on the clock-tree targets. At SS in func, core_clk 425.3 to 512.4 ps (mean 457.1, skew 87.1), axi_clk 309.4 to 401.6 (mean 365.2, skew 92.2), tx_clk 270.2 to 323.6 (mean 293.6, skew 53.4), rx_clk 158.1 to 171.8 (mean 163.3, skew 13.6); in shift the core and tx domains reach 495.7 and 494.8 ps; at FF the core tree reaches 383.9 ps and the AXI skew is 88.2 ps. The latest AXI sink, ``u_reg_file.u_rx_reset_sync.first_stage``, is the worst shift-hold endpoint of the sign-off.

``make occ-sim`` with the final netlist passed 922 of 922 pulse checks on the RTL and on the netlist, ``make occ-timing`` passed 926 of 926 at SS and at FF with the routed delays, and ``make scan-shift`` passed all 32 chains. ``runs/clean-6-final.png`` is the final database.
