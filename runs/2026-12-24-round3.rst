A third repair round on the routed design
=========================================

Runs eco-11 and eco-12 add a third round to the ECO (``flow/eco_post.tcl`` with ``ECO_ROUND`` 3, then ``flow/eco_post_shift.tcl`` and the route of the changed nets), on the route of eco-10's second round. Both ran ``make eco`` on twelve threads. eco-10's last route is the third round's start: its database and extraction were copied to the names that the new step ``eco_route3`` writes (``6_0_eco_routed3.odb``, ``eco_routed3.spef``), and the stamps of the steps from ``eco_post`` to ``eco_route3`` were written again by hand (see the README's known weaknesses): the new code runs in round 3 only, so the first two rounds are unchanged.

What eco-10 showed
------------------

eco-10's sign-off had 454 pins over the 250 ps slew limit at SS. On its extraction (``make wire-ratio``, which runs ``flow/wire_ratio.tcl`` and ``flow/wire_ratio.py`` on ``6_0_eco_routed3.odb``), they lie on 208 nets, most of them long nets of one load after a repair buffer: ``net33485``, from a ``BUFx16f`` over 130 um, routed at 43.8 fF and 7.2 kohm, against 22.5 fF and 4.2 kohm in the platform's estimate, with 407 ps of slew at its load. Three are clock nets between tree levels (``clknet_2_3_0_axi_clock``, a ``BUFx12`` to 16 leaf buffers over 155 um, 418 ps). Against the estimate, the routed wire of all signal nets over 10 um:

.. code-block:: none

    class                     nets  C median  C p75  C p90  R median  R p75  R p90
    10-30 um, 2 pins          3340      1.20   1.39   1.87      1.22   1.56   1.99
    10-30 um, 3+ pins         5367      1.15   1.28   1.42      1.84   2.30   2.71
    30-60 um, 2 pins          1249      1.37   1.79   2.37      1.06   1.42   1.89
    30-60 um, 3+ pins         1737      1.28   1.56   2.12      1.30   1.77   2.17
    60-100 um, 2 pins          941      1.69   1.97   2.18      1.07   1.35   1.63
    60-100 um, 3+ pins         652      1.25   1.60   1.99      1.01   1.37   1.77
    over 100 um, 2 pins        206      1.57   1.82   2.03      0.96   1.24   1.50
    over 100 um, 3+ pins       145      1.13   1.38   2.05      0.86   1.13   1.46

The third round therefore times the nets that it changes on the platform's signal wire estimate scaled by 1.3 in resistance and 1.7 in capacitance (``ECO_WIRE_R_SCALE``, ``ECO_WIRE_C_SCALE`` in ``flow/eco_post.mk``), splits clock nets between tree levels with a load over 200 ps at SS as the leaves are split, and gives each signal net that the electrical repair leaves over 220 ps a buffer halfway from its driver to its loads. Its hold repair runs on the unscaled estimate, which routing exceeds for most nets.

eco-11: the round on every net
------------------------------

eco-11 applied the three edits to every net. The trunk split took the three clock nets (4 buffers). The electrical repair, on the scaled estimate, found 204 slew violations and inserted 182 buffers (eco-10's round: 8); the halfway split then buffered 404 nets, 290 of them nets that the repair had just made; the setup repair found 425 endpoints and resized 383 cells (140 up, 243 threshold-voltage swaps); the hold repair inserted 88 buffers. 934 cells were added and the wires of 911 nets taken out. The repair's last view, on the unscaled estimate, read -4.2 ps of setup and +5.2 ps of hold; the shift step mended 155 of 166 endpoints with 127 delay cells, to -3.6 ps. Global routing of the changed nets ended with 45 gcells over capacity (eco-10: none), and detailed routing took twelve passes (21,943 violations after the first, 0 after the last). The ECO's report on the new extraction read -306.2 ps of setup, -61.3 ps of hold and -23,407.6 ps of TNS.

Full sign-off (``--record --out build/signoff/full-8``, 10 jobs, 37 minutes): SIGNOFF OPEN, 26 passed; open: slack, electrical. Against eco-10:

.. list-table::
   :header-rows: 1

   * - Check
     - eco-10
     - eco-11
   * - setup, func and capture, SS
     - -107.7 ps, 84 endpoints, 1.92 ns
     - -306.2 ps, 292 endpoints, 22.8 ns (and -76.9 ps at TT)
   * - output setup, SS
     - -10.8 ps, 4 ports
     - -8.1 ps, 5 ports
   * - hold, func and capture, FF
     - -23.3 ps, 18 endpoints
     - -61.3 ps, 17 endpoints (the flit encoder's stage-1 data into a lane scrambler's scan input)
   * - hold, shift, FF
     - -57.4 ps, 48 endpoints
     - -61.3 ps, 26 endpoints (the same path)
   * - signal slew, SS, TT, FF
     - 454, 229, 216 pins, worst 505 ps
     - 84, 53, 43 pins, worst 512 ps at ``place13150/A``
   * - axi_clk skew at SS (scripts/check_physical)
     - 206.5 ps
     - 130.3 ps
   * - cells, wire, power
     - 90,656, 936,687 um, 159.0 mW
     - 91,717, 951,310 um, 159.1 mW

The worst path, from ``u_flit_source.index_stage2[0]`` to ``beat_data[107]``, read -3.1 ps on eco-10's extraction. Four of its nets were changed and routed again: after ``place14393`` (resized from ``BUFx2`` to ``BUFx3``) 14.6 fF became 27.9 fF, after ``_083357_`` (``INVx3`` to ``INVx6``) 20.9 fF became 41.8 fF with 83 ps of wire delay, after ``place13805`` 33.7 fF became 47.9 fF with 122 ps of wire delay, and the net after ``place11724``, 29.3 fF, was split by a halfway buffer into two nets of 21.6 and 27.0 fF, the buffer adding 81 ps. The nets that the round routes again among the kept wires come out up to twice as long as the same connections did in the route before, more than even the scaled estimate allows, and the round changed most where paths were critical. The slew repairs worked: the pins over the limit fell from 454 to 84.

eco-12: critical nets keep their wires
--------------------------------------

eco-12 (this commit) keeps the wires of every net on a path under 80 ps of setup slack in the ECO's view (``ECO_KEEP_SLACK``; the view read about 45 ps below sign-off on eco-10): the electrical repair runs with those nets set dont-touch and the halfway split leaves them, and the setup repair only swaps threshold voltages (each cell that it resizes takes its old size back in the threshold voltage that the repair chose; such swaps keep their place and wires).

The trunk split was as in eco-11 (three nets, four buffers). 5,851 nets lay on paths under 80 ps; the electrical repair found 164 slew violations and inserted 145 buffers, and the halfway split buffered 340 nets and left 69 critical ones. The setup repair found 236 endpoints and resized 419 cells (161 up, 258 threshold-voltage swaps); 105 of the cells that it upsized took their old size back (the others were cells that the electrical repair had just added). On the scaled estimate the view then read -57.3 ps, and on the unscaled estimate, with which the hold repair runs, -97.5 ps; the two views were not compared further. The hold repair inserted 85 buffers, and 800 cells were added in all. The shift step mended 138 of 157 endpoints with 112 delay cells, to -0.6 ps. The route took out the wires of 626 and 65 nets and kept 92,216: global routing ended with 28 gcells over capacity, and detailed routing took fifteen passes (18,315 violations after the first, 0 after the last). The ECO's report on the new extraction read -98.5 ps of setup, -57.4 ps of hold and -1,765.1 ps of TNS.

Full sign-off (``--record --out build/signoff/full-9``, 10 jobs, 37 minutes): SIGNOFF OPEN, 26 passed; open: slack, electrical (``record`` is not applicable in a recording run). Against eco-10:

.. list-table::
   :header-rows: 1

   * - Check
     - eco-10
     - eco-12
   * - setup, func and capture, SS
     - -107.7 ps, 84 endpoints, 1.92 ns
     - -98.5 ps, 64 endpoints, 1.06 ns (the lane FIFO reset handshake into a read-pointer synchronizer, as before); met at TT
   * - output setup, SS
     - -10.8 ps, 4 ports
     - met
   * - hold, func and capture, FF
     - -23.3 ps, 18 endpoints
     - -57.4 ps, 17 endpoints (``u_flit_encoder.stage1_data[165]`` into lane 3's scrambler ``state[6]`` scan input, as in eco-11); -34.9 ps at SS
   * - hold, shift, FF
     - -57.4 ps, 48 endpoints
     - -57.4 ps, 26 endpoints (the same path)
   * - signal slew, SS, TT, FF
     - 454, 229, 216 pins, worst 505 ps
     - 143, 85, 82 pins, worst 437 ps at ``_093916_/A``
   * - clock trees at SS (scripts/check_physical)
     - core 143.4-688.1, axi 430.0-636.5, tx 356.2-487.0, rx 205.8-213.6 ps
     - core 143.4-671.9, axi 430.2-562.5, tx 347.1-476.9, rx 204.4-211.8 ps; scan_clk in shift 266.0-794.5
   * - cells, wire, power, IR drop
     - 90,656, 936,687 um, 159.0 mW, 0.93%
     - 91,568, 947,498 um, 159.0 mW, 0.93%

The other checks passed, among them routing, DRC on the command's sample, LVS, equivalence, gate-level simulation, crossings, constraints and clocks. The project's checks on the final database: SLVT 18.5%, utilization 55.9%, chains and floorplan pass, the clock trees miss as listed; the scan shift simulation passes on all 32 chains and the OCC pulse simulation on the final netlist passes. eco-12 is the design's current state.

The hold miss at FF is new with the third round, on a path that eco-10 met with +23.6 ps, and eco-11 shows the same path. Read after the sign-off at FF on the ECO's own extraction (the ECO's settings, eco-10's and eco-12's final databases), the cause is the trunk split: the capture register's leaf, ``clkbuf_leaf_189_core_clock_regs``, now hangs on ``clock_trunk3_3``, the copy of ``clkbuf_4_8_0_core_clock_regs`` placed at its cluster's centre, whose input wire from ``clknet_3_4_0_core_clock_regs`` brings the copy's delay to 85.9 ps against the 24.5 ps of the buffer that it copies. The leaf's registers are clocked 92 ps later (451.3 against 359.0 ps), and the launch from the neighbouring leaf still arrives at 370.7 ps. The hold repair saw +5.2 ps because it timed the new clock nets on the estimate. A copy placed beside the buffer that it copies, rather than at the centre of its loads, would keep the level's delay; that was not run.

Where the 143 open slew pins lie (the 69 critical nets that the round left, or nets that its buffers' routes made long again) was not read.
