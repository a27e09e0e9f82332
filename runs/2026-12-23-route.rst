First routing
=============

Two runs of the route stage started from the database of run clock-tree-2 (commit 3a86903, RTL 35e15de) on eight threads.

route-1 (commit 3a86903) ran the stock global route, 30 rounds of congestion repair, and stopped after 57 minutes with 37 gcells over capacity, by at most four tracks, scattered over the middle of the die (``congestion-25.rpt`` lists 17 of them, each one track over):

.. code-block:: none

    Total          5692526       1606491           28.22%             4 /  1 / 37
    [ERROR GRT-0116] Global routing finished with congestion.

The net ``scan_en`` still had its 10,940 loads on one net, because placement repaired the design with ``scan_en`` held low by case analysis. The constraints read after the clock tree leave it free, so repair would only have buffered it after global routing.

route-2 (commit e7e3bc2) runs ``repair_design`` before global routing (``flow/route_pre.tcl``), which put 1,183 buffers on 29 nets, ``scan_en`` among them, in 12 minutes, and leaves the last overflow to the detailed router (``flow/route.mk``). Global routing took 20 rounds in 27 minutes and ended with 39 gcells over capacity (3 horizontal, none vertical at most), 28% of the routing resources used and 1,091,206 um of wire.

.. code-block:: none

    Total          5692526       1596600           28.05%             3 /  0 / 39
    [INFO GRT-0018] Total wirelength: 1091206 um

route-2 was then stopped. Its repair on global-route parasitics fixed slew and fanout on 467 nets and took 38 minutes, and the incremental global route after it had run its congestion rounds for another 20 minutes with timing repair and a second incremental route still ahead. Setup and hold had been repaired after the clock tree (-5.7 ps and +15.0 ps), so the repair after global routing was left out (``SKIP_INCREMENTAL_REPAIR``), and the congestion rounds were cut to 10.

route-3 (commit da3123a) ran these settings on the database of run clock-tree-3, which carries RTL aaadb48, in the build folder ``build/flow2``. Repair before global routing took 14 minutes and global routing 11 minutes, ending with 79 gcells over capacity by at most three tracks (28.6% of the resources used, 1,104,035 um of wire). The flow's incremental global route after power recovery then stopped on that overflow (GRT-0116), because the flow calls ``global_route -end_incremental`` without the first call's arguments, so without ``-allow_congestion`` and with 50 congestion rounds.

.. code-block:: none

    Total          5692514       1626208           28.57%             7 /  4 / 79
    [ERROR GRT-0116] Global routing finished with congestion.

route-4 wraps ``global_route`` in ``flow/route_pre.tcl`` so that each incremental call allows the overflow and runs 5 rounds, and starts again from the database of clock-tree-3.

route-4 (commit a68b48d, RTL aaadb48) got through both incremental routes, with the overflow allowed, and then stopped after the flow's antenna repair, which found nothing to repair and left no global route for the parasitics after it (EST-0005). The kit has no antenna rules, so route-5 skips antenna repair.

.. code-block:: none

    [INFO ANT-0002] Found 0 net violations.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

route-5 (commit 7d82b2e, RTL aaadb48) completed global routing (79 gcells over, as in route-3) and the incremental routes, and reached detailed routing, which stopped after 13 minutes on pins of the second script macro: the maze router found no path to its clock, address and data pins on its west edge, at x = 287.3 um, in the channel between the two script macros in the north-east corner.

.. code-block:: none

    Failed to find a path between pin u_flit_source.g_script_mem\[1\].u_script_mem.u_macro/addr_in[5] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_macro_10 in worker of routeBox ( 287280 159600 ) ( 291270 163590 ).

The next step is to give that macro's pin edge a channel the router can use (turn it to face the core, or widen the channel in ``flow/macros.tcl``), judged at global routing, then route again. No routed database, GDS or full sign-off run exists yet.

route-6 (commit 1a4a54a, RTL aaadb48) ran from the floorplan with the script macros stacked against the east edge (run clock-tree-4). Global routing ended with 119 gcells over capacity (at most six horizontal tracks, one vertical), 70 of 71 listed ones horizontal, in the middle of the die between x = 140 and 220 um and y = 20 and 80 um, around the jitter macro and the gap between lanes 3 and 4, with 1,070,909 um of wire.

.. code-block:: none

    Total          5693983       1574804           27.66%             6 /  1 / 119

Detailed routing then reported DRT-0255 (no path) on 44 pins of five macros in its first pass, the flit buffer's ``g_bank[0].g_flit_mem[0]``, ``[0][2]``, ``[0][3]`` and ``[1][3]`` and the upper script macro, and was stopped:

.. code-block:: none

    [ERROR DRT-0255] Maze Route cannot find path of net u_flit_source.g_bank\[1\].g_flit_mem\[3\].u_flit_mem.macro_data\[44\] in worker of routeBox ( 199500 87780 ) ( 203490 91770 ).

The macros' M4 pins lie at 48 nm steps from 60 nm above the macro's origin, and the M4 tracks at 48 nm steps from 12 nm above the die's origin. ``flow/macros.tcl`` snapped the origins to the row grid only (y = 76.68 um for the flit buffer, 113.94 and 62.91 um for the script table), which puts every pin of those macros half a track off; the lane FIFO and jitter macros at 12.96 um, a multiple of 48 nm, reported nothing. This also explains, at least in part, the failure of route-5 on the script macro at y = 113.94 um. From commit ea09f07 every macro origin lies on a multiple of 2.16 um, where the rows and the M4 tracks meet, and the floorplan check counts macro pins off their tracks (3,243 of 5,046 on the database of route-6, none on the new floorplan).
