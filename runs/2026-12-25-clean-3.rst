Run clean-3: the second flow from a clean checkout, with the memory inputs false in shift
======================================================================================

Run clean-3 is ``make signoff`` in a fresh clone of commit be64508, with an empty build folder and the flow's pinned twelve threads, on a new machine (15 cores, 48 GB), started at 23:37. Against clean-2 (commit 9d84826) it changes only the shift mode's constraints: the memory macros' data, address and enable inputs are false in shift (``constraints/shift.sdc``, reason beside it). Every stage before the ECO has the same inputs as clean-2, and read the same figures. Beside it ran, at reduced priority, the CI run of commit 033d5a8 (00:12 to 00:29) and the two-thread probe swap-1 (23:58 to 00:11).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
     - What it left
   * - synthesis
     - 23:40
     - 3.0
     - 70,585 cells and 20 macros
   * - floorplan
     - 23:42
     - 2.1
     - die 326.16 x 164.16 um, core 324.0 x 162.0 um
   * - global placement
     - 23:49
     - 6.5
     - scan chains stitched (32)
   * - placement
     - 23:51
     - 2.5
     -
   * - clock tree
     - 23:55
     - 4.0
     - setup +8.1 ps, hold +15.0 ps (the repair margin; 5,556 hold buffers) on the placement estimate
   * - repair before global routing
     - 00:07
     - 11.8
     - 1,227 buffers on 31 nets
   * - global route
     - 00:24
     - 17.0
     - no overflow, 1,061,810 um (clean-2: the same)
   * - repair after global routing
     - 01:10
     - 45.6
     - 481 buffers on 299 nets for slew; setup -93.8 ps to +0.6 ps (as clean-2); 1,764 hold endpoints, 1,312 hold buffers
   * - detailed route and fill
     - 02:00
     - 50.0
     - no violation; 129,739 fill cells; 55% utilization (28,980 um2)
   * - ECO, functional repair
     - 02:09
     - 8.2
     - on the extraction: setup -65.8 ps, hold -15.3 ps, TNS -1,069.1 ps before (as clean-2); 343 + 342 buffers for slew and long wires, 45 cells resized, 5,821 hold buffers
   * - ECO, shift hold
     - 02:12
     - 3
     - shift hold -468.5 ps at 49 endpoints (clean-2: 800), 962 hold buffers (clean-2: 2,397), then +20.0 ps
   * - ECO, full route
     - 03:25
     - 73
     - every signal wire taken out (87,674 nets); global route without overflow, 1,095,426 um (02:33); detailed route 34,496 violations after the first pass (02:54), 6,885 after the second (03:08), none at 03:25
   * - final report and GDS
     - 03:33
     - 8
     - 231,103 instances, of them 130,252 fill cells and 7,082 taps; the flow's own drop estimate 2.10% (VDD) and 2.34% (VSS)
   * - views
     - 03:47
     - 14
     - GDS, abstract, Liberty at SS and FF, netlist, SPEF, SDC of three modes, pin table

The whole build to GDS took 3 hours 56 minutes, and to the start of the sign-off run 4 hours 10 minutes. ``runs/clean-3-final.png`` is the final database.
