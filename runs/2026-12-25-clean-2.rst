Run clean-2: the second flow from a clean checkout, with the builder's own leaf clusters
======================================================================================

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
     -
     -
     -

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
