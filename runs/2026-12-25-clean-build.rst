Run clean-1: the second flow from a clean checkout
==================================================

Run clean-1 is ``make signoff`` in a fresh clone of commit b05546f, with an empty build folder and the flow's pinned twelve threads, started at 11:52. It is the first build of the second flow: the clock structure of the design plan built at the clock-tree stage, the project's wire estimate in every stage that times the design, global routing without overflow, and one ECO stage. The machine ran other work beside it at reduced priority (the CI run of 548b800 and two-thread sessions).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
     - What it left
   * - synthesis
     - 11:55
     - 3.5
     - 70,585 cells
   * - floorplan
     - 11:58
     - 2.4
     - die 326.16 x 164.16 um, core 324.0 x 162.0 um
   * - placement
     - 12:10
     - 12.6
     - 53.0% utilization (73,857 cells); 54.2% after the tree
   * - clock tree
     - 12:17
     - 7.2
     - setup +3.3 ps, hold +15.0 ps (the repair margin), placement estimate; trees as in the clock-structure record
   * - global route and its repair
     - 14:27
     - 129
     - no overflow; setup +0.6 ps and hold -55.5 ps on the global route's parasitics; 87,066 cells
   * - detailed route and fill
     - 15:22
     - 55
     - 0 violations after 8 iterations (34,055 after the first)
   * - ECO, functional repair
     - 15:27
     - 5
     - setup +9.6 ps, hold +10.0 ps in its view; 168 buffers for slew, 154 for hold
   * - ECO, shift hold and route of the changed nets
     - stopped at 15:51
     - 24
     - the detailed route of the changed nets at 2.5 million violations, 60% into its first pass

Global routing
--------------

The repair ahead of global routing (``flow/route_pre.tcl``: ``scan_en`` and the other nets that the constraints after the tree leave free) took 21 minutes and put 1,227 buffers on 31 nets. Global routing then ran 13 of its 30 congestion rounds in 13 minutes and ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              968598        364941           37.68%             0 /  0 /  0
    M4             1065717        341682           32.06%             0 /  0 /  0
    M6              850959        228518           26.85%             0 /  0 /  0
    Total          5897469       1549303           26.27%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1054570 um

After ten rounds the congestion report still named 15 gcells, all horizontal, in the centre-east (x 202 to 216 um, y 53 to 65 um), where the script-table macros' read data meets the flit buffer's and the encoder. The first flow's route, at a placement density of 0.62 and 75% of every layer's tracks, had left 72 gcells over capacity there for the detailed router.

On the global route's parasitics setup read -115.5 ps at 104 endpoints and hold -117.9 ps at 2,752, against +3.3 and +15.0 ps after the tree. The worst hold path shows why: ``u_flit_source.beat_data[281]`` into ``u_flit_encoder.stage1_data[281]`` had +24.3 ps on the placement estimate, with the capture clock 53 ps after the launch clock on two leaves of the core tree, and -98.2 ps on the global route's parasitics. The clock nets' estimate on M5 does not hold once the router assigns the leaves their layers and detours, so latencies between leaves move by up to about 120 ps. The setup repair reached +0.6 ps in 167 iterations. The hold repair ran for 81 minutes (4,882 s) over 2,770 endpoints and stopped at -55.5 ps (TNS -164.0 ps)::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

with 87,066 cells after it. The incremental global routes after the repairs kept the route free of overflow.

The routed database before the ECO
----------------------------------

The ECO's first report, on the route's own extraction at both corners::

    eco: routed design on its extraction
    worst slack max -33.2
    worst slack min -49.3
    tns max -706.8

Setup is 33 ps and hold 49 ps from closure, against -287 and -117 ps on the first flow's route (route-7): the scaled wire estimate and the repair after global routing carried the placed timing through the route, though not within the 30 ps aimed at for hold. The same report listed the slew misses that the ECO then failed to repair (see below).

The ECO
-------

``flow/eco_repair.tcl`` took 5 minutes. Its ``repair_design`` found 254 slew violations and put 168 buffers on them, the setup repair took 57 endpoints to +9.6 ps, and the hold repair put 154 buffers on 92 endpoints, +10.0 ps in its view. Its report after the repair still listed the clock muxes' select net at 1,052 ps of slew at SS and seven ``scan_out`` ports at 300 to 428 ps. A probe on the same route showed why: with the extraction read, ``repair_design`` reports EST-0027 and sees no wire at all, and it leaves the nets that case analysis holds constant, such as ``u_clock_reset.shift_select``, which runs 350 um from its AND gate by the east test pins to the west and south muxes. The fix (commit f32c86b) is in the flow for the next build, and clean-1 keeps these misses.

``flow/eco_finish.tcl`` read the shift mode at -367.8 ps of hold at 627 endpoints, the paths between trees and at the scan ports that only the shift mode times, and put 2,565 hold buffers on them (+10.0 ps). It took out the wires of 1,776 nets whose pins had changed, kept 87,559, and routed the changed nets: 63,354 um of global route in 57 seconds without overflow. The detailed route of those nets among the kept wires then went wrong in its first pass::

    Completing 20% with 0 violations.
    Completing 30% with 1588479 violations.
    Completing 60% with 2509442 violations.

with its markers naming a few nets on M2 again and again (``net28222`` at x 314 um, ``net27482``). The first flow's first ECO (run eco-1) stopped the same way at 3.7 million violations, and that flow then routed every net again. The route was stopped after 24 minutes, since it was not converging and a full detailed route of the design takes 55 minutes, which with the sign-off would not have ended within the session. The cause was not found: the markers' nets, the cells that the two repairs placed beside kept wires and the fill that the ECO took out before its repair are the leads.

What was not run
----------------

clean-1 has no final database, so it has no sign-off verdict, no ``scripts/check_physical`` on a routed database, no OCC or scan shift simulation of its final netlist and no hand-off views. The ECO's slew repair and the trunk buffers' names were changed after the run (commit f32c86b) and have not been built. The next build must settle the ECO's route of the changed nets first.

The ECO again, on clean-1's route
---------------------------------

The flow's ECO now routes every signal net again after its repairs (``ECO_ROUTE_CHANGED_ONLY = 0`` in ``flow/eco.mk``), as the first flow did after eco-1, and repairs slew on the placement estimate. To see what the sign-off command makes of the second flow's route, this ECO was run on clean-1's routed database from 15:52, with the ORFS ``run`` target and the working copy's ``flow/eco.mk``, ``flow/eco_repair.tcl`` and ``flow/eco_finish.tcl`` (``/var/cache`` chain script, not committed), then the final report, the GDS and ``signoff run --record`` in clean-1's clone. This is not a build from a clean checkout, and its figures are named clean-1-eco2.

Its first two tries stopped in the setup repair with a segmentation fault, first in the buffer-removal move (``UnbufferMove``) and then, with buffer removal off, in the global router's callback on the first cell swap (``GlobalRouter::addDirtyNet``), both times when the stage's first ``repair_design``, which clean-1 had run, had been left out. With it back ahead of the timing repair and buffer removal off (commit bd60251), the third try's repair put 369 buffers on 443 nets for slew on the extraction, repaired setup and 102 hold endpoints (180 buffers), and then, on the placement estimate with the test controls free, 336 buffers on 270 long or slow nets. On that estimate the functional setup read -117.6 ps, a figure of the estimate and not of the route, which the ECO's own route and the final report replace.

Its shift step put 2,502 hold buffers on 601 endpoints (-362.5 to +10.0 ps). It then took out every signal wire (89,335 nets) and routed the design again: global routing without overflow in 10 minutes, and a detailed route that ended with no violation after 34,488 in its first pass, from 16:35 to 17:30. The final report then stopped on the supply check::

    [WARNING PSM-0039] Unconnected instance u_clock_reset.u_core_occ.u_mux.u_cell/VDD at location (4.644um, 74.790um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

for the ten root clock cells that the clock-tree stage places again after detailed placement and holds: two stood in rows of the other orientation, and none was legalized, so the GDS was not written. The clock-tree stage now legalizes them before it holds them (commit 15b1ab4). A partial sign-off of its 6_final.odb (``signoff run --only slack,electrical,clocks,parasitics,corners``, 15 jobs, 17:35 to 17:51; no GDS, so no layout check) gave::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 26 of 93371 loaded nets have no or partial parasitics (unrouted or open?): clk_trunk_core_0, clk_trunk_core_2, clk_trunk_axi_0, ...
    FAIL  electrical   19 of 28 items passed
            fail slew/func/SS: 215 pins over; worst clkbuf_leaf_17_clk_trunk_axi_3/A 0.5581 ns (at most 0.25)
    PASS  corners      14 of 14 items passed
    FAIL  slack        42 of 54 items passed
            fail setup/func/SS: -0.33871 ns (at least 0), ts_valid to u_ts_link_rx.storage[6][24]$_DFFE_PP_/D; 496 of 24476 endpoints miss
            fail output_setup/func/SS: -0.12898 ns (at least 0), u_ts_link_rx.u_reset_handshake.a_side_reset$_DFF_P_/QN to ts_ready
            fail hold/func/FF: -0.068212 ns (at least 0), u_axi_slave.access_wdata[13]$_DFFE_PP_/QN to u_reg_file.staging[141]$_DFFE_PP_/D; 146 of 24362 endpoints miss

The 26 nets without parasitics are the trunk nets, whose internal nodes the extraction names like the trunk buffers' pins; the rename of commit f32c86b came after clean-1. The capture mode fails like func, and shift only on hold (-68.2 ps at FF). The slow pins start at the AXI tree's leaf buffers behind those trunk nets. The worst setup path shows what the ECO's shift step did: from ``ts_valid`` it runs through 17 hold buffers (``hold35068`` to ``hold36025``, about 600 ps at SS) that the shift step put on the port's paths, which the shift mode times against ``scan_clk`` and the functional mode against ``rx_clk``. The shift step's repair weighs hold in the shift mode alone and does not see the functional setup that it takes away, as the README's weaknesses warned; the next ECO must weigh both modes in one repair. The clocks check reported last::

    FAIL  clocks       30 of 33 items passed
            fail slew/func/TT: 207.45 ps (at most 60), u_flit_source.g_bank[1].g_flit_mem[3].u_flit_mem.read_data[51]$_DFF_P_/CLK; 136 of 11092 pins over
    SIGNOFF FAIL tamarillo_spg (not signed off): 1 passed; failed: parasitics, slack, clocks, electrical

Its other 30 items, the port registers' skew among them, passed in all three modes; the clock slew misses come from the clock nets that the ECO routed again as signals. The second flow has therefore not reached sign-off: its next build needs the fixes made since (trunk names, slew repair, clock cells legalized) and a look at the TS input paths.


