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

The last round's detailed route counted 42,833 violations after its first pass, then 11,890, 9,274, 2,011, 945, 677, 472, 382, 281, 163 and 71 after the eleventh (07:23). The final report, the GDS and sign-off follow from the stage's output.
