Run clean-5: the framing mend laid out, with shift hold in the ECO's last round
===============================================================================

Run clean-5 builds the RTL that mends the sixth port fault (commit 6b56408: a RATE change while the last flit still waits for lane FIFO credit) from a clean checkout, with the flow's pinned twelve threads, on a machine with 15 cores and 48 GB. The stages up to the route are ``make route`` of commit 6b56408 in a fresh clone, started at 02:31. The ECO stage is ``make eco`` in the same clone at commit 62473e7, started at 04:49 when the route ended; a stage is redone only when the content of its inputs changes, and the stages before the ECO kept theirs. Beside it ran the bench, coverage and mutants of the new test (02:33 to 03:20, three jobs) and the CI run of commit 62473e7 (03:33 to 03:49, at reduced priority), both while the global route's repair ran on one core.

Changes
-------

- ``rtl/flit_source.v`` (commit 6b56408): every stop of the stream ends the flit range, each new unit takes the framing of the RATE in force and a unit keeps its own, and a unit whose framing differs from the last beat's waits until that beat has passed the gearboxes (seven ``core_clk`` cycles after its issue). Run rate32 makes the case (commit f0f020b) and fails on the RTL before the mend.
- ``flow/eco_final.tcl`` (commit 62473e7) times the shift mode as a second OpenSTA mode, with a scene at each corner, so that the last round's one hold repair covers func and shift ahead of its single incremental route. On the ECO route of run clean-4 (a probe without route) fast_shift hold went from -39.4 ps at 74 endpoints to +5.1 ps, with func as before.
- ``flow/eco_finish.tcl`` and ``flow/eco_final.tcl`` read the shift constraints with ``::clock_tree_built`` set, so that the port budgets count from the registers' mean clock arrival, as at sign-off. Read without it, the AXI outputs were timed against an ideal ``scan_clk`` (``s_axi_bresp[1]`` +268 ps of hold at FF on clean-4's ECO route, -15.6 ps with it).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
     - What it left
   * - synthesis
     - 02:33
     - 2.5
     -
   * - floorplan
     - 02:34
     - 1.5
     - as clean-4
   * - global placement
     - 02:42
     - 6.9
     - 32 scan chains of 11,025 flops
   * - placement
     - 02:45
     - 2.5
     -
   * - clock tree
     - 02:50
     - 4.8
     - two tx leaves of 33 sinks split; setup +22.0 ps, hold +15.0 ps (the repair margin; 5,915 hold buffers) on the placement estimate
   * - global route and its repair
     - 04:11
     - 81.4
     - no overflow, 1,061,224 um; setup -52.6 to +0.4 ps at 75 endpoints, hold at 2,148 endpoints from -75.4 ps to +15.0 ps with 727 buffers (48 minutes)
   * - detailed route and fill
     - 04:49
     - 37.8
     - no violation after eight passes (35,715, 6,705, 4,969, 136, 4, 1, 1, 0), 915,156 um; 55% utilization (29,049 um2)
   * - ECO, functional repair
     - 04:55
     - 6
     - on the extraction: setup -64.1 ps, hold -7.8 ps, TNS -799.8 ps before; 394 + 298 buffers for slew and long wires, 6,052 hold buffers; five clock leaves split
   * - ECO, shift hold and full route
     - 05:42
     - 47
     - shift hold -143.8 ps at 85 endpoints, 289 hold buffers, then +20.0 ps; every signal wire taken out (87,863 nets) and routed again, 920,831 um, no violation
   * - ECO, last round (func and shift)
     - see below
     -
     - on the extraction of the ECO's route: setup -102.4 ps, hold -78.2 ps at FF in func and shift, -27.2 ps at SS; 258 buffers on 348 nets, 11 drivers upsized, 122 cells resized for setup, 171 hold buffers; in its own view setup +10.1 ps, hold +5.0 ps (func) and +6.2 ps (shift) at FF; 971 nets to route again

How the last round ended
------------------------

The last round's detailed route counted 42,833 violations after its first pass, then 11,890, 9,274, 2,011, 945, 677, 472, 382, 281, 163, 71, 53, 43, 37 and 36 after the fifteenth. From the twelfth pass on, each pass finished 80% of its work within about a minute and then ran on one thread for 17 to 20 minutes on a single region; the twelfth pass's 43 violations were on M2 to M4 (18 metal spacing on M3, 10 shorts, 7 end-of-line keep-outs on M4). The route was stopped at 08:28, after 2 hours 46 minutes in the round, without time left to let it finish. The region was not identified. clean-4's last round had needed 22 passes with the same script and four times as many changed nets (4,401 against 971).

No final database of clean-5 exists, and neither the views, the OCC simulations nor the scan shift simulation were run on it.

Sign-off of the first round's database (clean-5-eco1)
-----------------------------------------------------

The database of the first round (``6_0_eco_route.odb``, copied to ``6_1_fill.odb`` with ``5_route.sdc`` as ``6_1_fill.sdc``, in a fresh clone of commit 11ef8a5 with clean-5's synthesized netlist) was taken through the flow's final report and GDS on four threads (07:52 to 07:59) and through ``signoff run`` without ``--record`` (07:59 to 08:25). The verdict is SIGNOFF FAIL: 24 passed; open: slack, clocks, electrical; failed: record, since its figures were compared with clean-4's recorded ones; not applicable: lock, frozen, antenna, rebuilt, levels, faults. 70,817 synthesized cells, 12,384 um2 of cells, 920,830 um of wire, 164.95 mW.

.. list-table::
   :header-rows: 1

   * - Check
     - clean-5-eco1
     - clean-4 (final database)
   * - slack
     - setup SS -76.1 ps at 81 endpoints (func, capture; worst ``u_reg_file.staging[41]`` to a flit macro's ``wd_in[41]``); hold FF -78.2 ps at 27 (func, capture) and 10 (shift), TT -57.8 ps, SS -27.2 ps
     - setup SS -46.7 ps at 5; hold FF -4.7 ps at 2; shift hold FF -35.3 ps at 14 registers, -19.4 ps at 39 outputs
   * - electrical
     - 235 pins over 250 ps at SS (597.6 ps at ``place16173/A``), 94 at TT, 68 at FF; fanout met
     - 8 pins at SS (258.9 ps), 3 at FF
   * - clocks
     - 11 clock pins over 60 ps at TT (128.5 ps at ``u_clock_reset.occ_axi_enable``)
     - 8 pins (94.8 ps)
   * - size, placement, structure, design, bench, grid, equiv, coverage, mutants, crossings, gatesim, rtl, lvs, parasitics, corners, power, macros, drc, ir, constrained, exceptions, sdc
     - pass (gate-level 24 of 24; mutants 29 of 30 and 19 of 20)
     - pass

The worst hold path is from ``u_flit_source.g_bank[1].g_flit_mem[2].u_flit_mem.read_data[39]`` to the scan input of ``u_flit_source.g_script_mem[0].u_script_mem.read_data[248]``, a scan-chain neighbour whose wires the full route changed. The last round's own view had all four scenes repaired (func setup +10.1 ps, hold +5.0 ps at FF; shift hold +6.2 ps at FF) with 971 nets to route again, against clean-4's 4,401, so the slew and hold misses above are those that it was routing.

``scripts/check_physical`` on this database (``make check-physical``): 3 checks passed, 6 failed on the clock-tree targets. At SS in func, core_clk 378.5 to 532.5 ps (mean 419.1, skew 154.0), axi_clk 338.6 to 433.0 (mean 380.1, skew 94.4), tx_clk 275.3 to 312.6 (mean 295.4, skew 37.3), rx_clk 163.6 to 185.7 (mean 172.2, skew 22.1); at FF 267.2 to 404.9, 228.8 to 313.3, 176.9 to 212.0 and 101.8 to 122.4 ps. ``runs/clean-5-eco1.png`` is this database.

On the same database, after the sign-off run: ``make occ-sim`` with its final netlist passed 922 of 922 pulse checks on the RTL and on the netlist, ``make occ-timing`` passed 926 of 926 at SS and at FF with the routed delays, and ``make scan-shift`` passed all 32 chains. The hand-off views were not written for it. ``runs/signoff.csv`` still holds clean-4's recorded figures, since neither this run nor clean-5 was recorded.
