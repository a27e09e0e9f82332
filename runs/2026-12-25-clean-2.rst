Run clean-2: the second flow from a clean checkout, with the builder's own leaf clusters
========================================================================================

Run clean-2 is ``make signoff`` in a fresh clone of commit 9d84826, with an empty build folder and the flow's pinned twelve threads, started at 19:11. Beside it ran only one-to-four-thread probes and checks at reduced priority. Against clean-1 it builds the clock trees with the leaf clusters that the tree builder chooses (runs clock-tree-a6 to a9), times the shift mode without the scan flops' ``D`` checks, and repairs hold in its ECO to 20 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
     - What it left
   * - synthesis
     - 19:14
     - 3.3
     - 70,585 cells and 20 macros
   * - floorplan
     - 19:16
     - 2.2
     - die 326.16 x 164.16 um, core 324.0 x 162.0 um
   * - global placement
     - 19:24
     - 7.4
     - scan chains stitched (32)
   * - placement
     - 19:27
     - 3.2
     - 446 buffers on 194 nets for slew
   * - clock tree
     - 19:32
     - 5.1
     - setup +5.6 ps, hold +15.0 ps (the repair margin; 5,556 hold buffers) on the placement estimate; 80,545 cells, 54.3% utilization
   * - global route and its repair
     - 20:52
     - 79.5
     - no overflow; setup +0.6 ps and hold +15.0 ps on the global route's parasitics
   * - detailed route and fill
     - 21:36
     - 44.8
     - no violation after four optimization passes; 129,739 fill cells
   * - ECO, functional repair
     - 21:45
     - 8
     - setup +11.4 ps and hold +20.0 ps in its view on the extraction; 343 + 342 buffers for slew and long wires, 5,821 for hold
   * - ECO, shift hold and full route
     - 23:12
     - 87
     - 2,397 hold buffers in shift; every signal wire taken out (87,674 nets) and routed again, no violation; final report and GDS

Global routing
--------------

The repair ahead of global routing put 1,227 buffers on 31 nets (``scan_en`` among them) in 12.5 minutes. Global routing ran 15 of its 30 congestion rounds in 12.8 minutes and ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              968598        365439           37.73%             0 /  0 /  0
    M4             1065717        343339           32.22%             0 /  0 /  0
    M6              850959        228134           26.81%             0 /  0 /  0
    Total          5897469       1559572           26.44%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1061810 um

The repair that follows put 481 buffers on 299 nets for slew, took setup from -93.8 ps at 38 endpoints to +0.6 ps in a minute, and hold from -79.7 ps at 1,764 endpoints (TNS -27.5 ns) to its margin of +15.0 ps with 1,312 buffers in 43 minutes. On clean-1 the same repair had started from -115.5 ps at 104 endpoints and -117.9 ps at 2,752, and stopped after 81 minutes at -55.5 ps. The worst hold endpoints at the start were the flit buffer macros' write data (``wd_in``), whose clock pins stand 66 to 91 um from the nearest register leaf (the clock-tree stage's report); the cause was not examined further.

The routed database before the ECO
----------------------------------

The ECO's first report, on the route's own extraction at both corners::

    eco: routed design on its extraction
    worst slack max -65.8
    worst slack min -15.3
    tns max -1069.1

Hold is 15 ps from closure, against -49.3 ps on clean-1's route, and setup 66 ps, against -33.2 ps: the route kept the hold that the repair after global routing made, and lost setup that it had closed on the global route's parasitics. The report's slew list still opened with the clock muxes' select net (1,065 ps at SS) and nine ``scan_out`` ports at 320 to 481 ps, as on clean-1.

The ECO
-------

``flow/eco_repair.tcl`` took 8 minutes. Its first ``repair_design``, on the extraction, put 343 buffers on 422 nets; the setup repair took 57 endpoints from -78.0 ps to +11.4 ps by resizing 45 cells; the hold repair found 6,241 endpoints under its 20 ps margin, where the misses below zero came to -484.7 ps (worst -50.0 ps), and put 5,821 hold buffers on them (area +1.6%). With the test controls free, ``repair_design`` on the placement estimate then buffered 284 nets (99 slew violations and 273 wires over 100 um) with 342 buffers.

``flow/eco_finish.tcl`` read the shift mode at -468.5 ps of hold and put 2,397 hold buffers on 800 endpoints. A probe of the same database and extraction (an OpenROAD session with the flow's settings, not committed) sorted those endpoints: 32 chain heads behind the ``scan_in`` ports (worst -468.5 ps), 17 OCC control registers on the free ``core_clk`` (worst -210.7 ps) and 751 macro inputs, most of them within the margin and the worst at -177.0 ps on a write input of a 256-word macro; which paths those are was not read. No scan flop's functional input was among them. The stage then took out the wires of all 87,674 signal nets and routed the design again: global routing without overflow in 21 minutes (1,104,395 um), and a detailed route that counted 36,544 violations after its first pass (22:33), 7,229 after the second and 5,708 after the third.
The detailed route reached no violation at 23:05, the final report ended at 23:06 (the flow's own drop estimate 2.26%; 232,151 instances, of them 129,865 fill cells and 7,082 taps) and the GDS was written at 23:12. ``runs/clean-2-final.png`` is that final database.

No verdict
----------

The machine that ran clean-2 was replaced at about 23:20, while ``make signoff`` was writing the hand-off views, and its build folder went with it. clean-2 therefore has no sign-off verdict, no ``scripts/check_physical`` on the routed database, no OCC or scan shift simulation of its final netlist, and no views. Only the figures above, read from the run's log while it ran, remain.

What clean-2 decided
--------------------

- The builder's own leaf clusters and the shift mode's ``D`` exception held through the route: global routing without overflow, a detailed route without violations, and hold 15.3 ps from closure on the routed extraction before the ECO.
- The ECO's shift step spent 751 of its 800 hold endpoints on memory macro inputs, which the shift mode timed against ``scan_clk`` from registers of every domain. The next build (clean-3, commit be64508) makes those inputs false in shift, with the reason in ``constraints/shift.sdc`` and the design plan's constraints section.
