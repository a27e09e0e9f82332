ECO in three steps
==================

route-8 rebuilt the flow from the committed files of commit dae95d2 (RTL aaadb48) on twelve threads (``make final``) in an empty build folder. It repeated route-7 exactly: global routing ended with 72 gcells over capacity, by at most six horizontal and two vertical tracks, and detailed routing with 905,463 um of wire, as in route-7. Synthesis to the clock tree took about 21 minutes, global routing with the repair ahead of it 26, and the detailed-route stage 47, 41 of them in the router.

eco-6 and eco-7 are the ECO on route-8, with the stage split into three steps that each write a database (``make eco``): ``flow/eco.tcl`` (clock edits and repair in the functional mode, ``6_0_eco.odb``), ``flow/eco_shift.tcl`` (hold from the scan inputs in the shift mode, ``6_0_eco_shift.odb``) and ``flow/eco_route.tcl`` (every signal net routed again, ``6_1_fill.odb``).

Routing, DRC and LVS of eco-5
-----------------------------

eco-5 wrote its routed database after its own extraction for the ECO's timing report, while the flow's final report writes its database before it extracts. To see whether that matters, the flow's example design was taken to GDS and its routed database checked with the router's own checker (``drt::check_drc``):

.. code-block:: none

    5_2_route.odb as the flow wrote it                                5 violations
    every signal wire taken out, routed again, written before extraction   2
    the same database, written again after extract_parasitics       6,024

Written after the extraction, the database held shorts, rectangle-only, minimum-area, spacing, end-of-line and corner-spacing violations that the router had not made. ``flow/eco_route.tcl`` writes ``6_1_fill.odb`` first and extracts afterwards, for its own report only. Whether this was the whole of eco-5's routing, DRC and LVS failures is shown by the sign-off run of eco-7 below.

Parasitics of the changed nets
------------------------------

eco-5 read the extraction of the routed wires over the placement estimate for every net, so a net that the clock edits changed kept its old wire in the repair. ``flow/eco_spef.tcl`` now copies the extraction without the nets whose pins changed, that are gone, or that connect a moved cell, so those are estimated. In eco-7, 159 nets were changed by the edits, 87 of which had a section in the extraction. The enable of the AXI clock gate is one of them: with its wire estimated, the shift mode's setup slack before the delay lines read +56.4 ps, where eco-5's sign-off had -219 ps on that path.

Scan inputs in the shift mode
-----------------------------

The flow and the first ECO step time the functional mode, where the paths from ``scan_in`` to the chain heads have no hold requirement, so nothing repaired them: eco-5's sign-off had shift hold at -153 ps at SS from those ports. The second step loads the shift mode's constraints (with ``axi_clk`` defined as the flow defines it), false-paths hold from every other start point, and mends the scan input paths.

A trial of ``repair_timing -hold`` in that step, on the clock-tree database of route-8, inserted 4 cells for 32 failing heads and stopped (RSZ-0064). The step instead puts the kit's delay cell (HB4xp67, which the flow's dont-use list bars from repair) ahead of each head's scan input, one at a time, until the port's hold slack meets the margin of 50 ps. In eco-7 (as in eco-6) the scan inputs had -341 to -763 ps of hold before, and took 7 to 14 cells each, 337 in all, for +55.0 ps or more after:

.. code-block:: none

    eco: scan_in[10]  13 delay cells ahead of u_flit_encoder.stage1_data\[326\]$_DFF_P_/SI, hold slack now 76.6 ps
    eco: 337 delay cells on the scan inputs, 337 cells added
    eco: shift mode after the repair
    worst slack min 55.0

The setup slack of these paths has the 8 ns ``scan_clk`` period, 56.4 ps or more before the delay lines.

eco-6, stopped
--------------

eco-6 raised the hold margin of the functional repair from 5 to 20 ps, since eco-5's sign-off read hold 45 ps worse at FF than its repair's view. The repair found 7,618 endpoints below the margin, the worst at -318.8 ps, and added 13,989 cells in all (eco-5: 5,702). The worst path runs from the divider register, which the clock edit moves onto the core clock's root net at about 50 ps, along its scan chain into ``g_lane[0].u_gearbox.residue[53]``, clocked at about 348 ps, and took 30 hold buffers. The run was stopped before routing, since the setup paths and the router would have carried the extra buffers, and the margin went back to 5 ps.

A trial on the clock-tree database also fed the clocks of the PHY output registers with less than 60 ps of slack from the tx tree's root net, 120 ps ahead of their leaves. The tx tree has only the root and the leaves there, and 27 more loads on the root net slowed the whole tree by about 65 ps (mean 361.6 to 427.1 ps), so that ``phy_tx_data[10]`` lost 20 ps. That edit was not kept.

eco-7
-----

eco-7 (commit b508b9d) is eco-6 with the hold margin at 5 ps. The first step's figures, in its own view:

.. code-block:: none

    eco: before the ECO
    worst slack max -289.1
    worst slack min -135.5
    eco: 114 register clock pins over 75 ps of slew at the slow corner, worst 146.5
    eco: 159 nets changed by the edits, 87 left to the estimate
    [INFO RSZ-0094] Found 572 endpoints with setup violations.
    [INFO RSZ-0046] Found 2060 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1094 hold buffers.
    eco: 7384 cells added, 11935 nets changed, 4502 left out of eco_kept.spef
    eco: after the repair, on the extraction and the placement estimate
    worst slack max -15.6
    worst slack min 5.0
    tns max -220.4
    eco: 0 register clock pins over 75 ps of slew at the slow corner, worst 59.6

324 pins were still over the slew limit in that view, 13 of them ``scan_out`` ports (up to 598 ps), which the repair left alone.

The last step took the wires of 82,706 signal nets out and routed the design again. Global routing ended with 142 gcells over capacity, by at most six horizontal and two vertical tracks (eco-5: 106, route-8: 72):

.. code-block:: none

    Total          5689785       1613823           28.36%             6 /  2 / 142

Detailed routing took 48 minutes and ended with no violation after six passes (36,098, 6,663, 4,921, 204, 10, 0), with 934,072 um of wire. The whole of ``make eco`` took 93 minutes on twelve threads. The ECO's own report on the new extraction, after the database was written:

.. code-block:: none

    eco: after the ECO
    worst slack max -151.5
    worst slack min -40.6
    tns max -14263.9
    eco: 103 register clock pins over 75 ps of slew at the slow corner, worst 139.2 at u_jitter_sequencer.slot_count[4]$_SDFFE_PP0P_/CLK

Sign-off of eco-7
-----------------

The full sign-off run (``signoff run signoff/tamarillo_spg.toml -j 10 --record --out build/signoff/full-3``, 39 minutes) gave

.. code-block:: none

    SIGNOFF FAIL tamarillo_spg (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical

Routing, DRC and LVS failed only on their rows of ``signoff/pending``, under which nothing failed any more ("nothing fails under the pending row ...: remove the row"): the command's routing check found no violation, the kit's deck found nothing in the rules that it judges in its sample of 113 of 561 windows (115,311 markers lie in 14 rules that stock blocks break too), and every database wire is in the GDS. Writing the database before the extraction was the cause of eco-5's three failures. The rows are removed, and a second full run on the same database with the new ``signoff/pending`` (``--out build/signoff/full-4``, 42 minutes on twelve jobs) gave the same figures and

.. code-block:: none

    SIGNOFF OPEN tamarillo_spg (not signed off): 25 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - eco-5
     - eco-7
   * - setup, func and capture, SS
     - -158 ps, 464 endpoints, 27.9 ns
     - -131 ps, 314 endpoints, 10.5 ns (``reg_file.table_select`` to a script macro's address)
   * - output setup, SS
     - -65 ps, 94 ports
     - -64 ps, 48 ports (``phy_tx_phase`` only)
   * - hold, func and capture, FF
     - -40 ps, 126 endpoints
     - -41 ps, 102 endpoints (flit source beat data into a scan input)
   * - setup, shift, SS
     - -219 ps
     - -137 ps, one endpoint (``occ_axi_enable`` to the AXI gate's enable)
   * - hold, shift
     - -153 ps at SS from the ``scan_in`` ports, 207 endpoints at FF
     - -109 ps at SS (87 endpoints), -116 ps at FF (219), none from a scan input; crossings such as the TS FIFO's write pointer into its synchronizer, and AXI registers into the jitter macro
   * - clock slew at TT
     - 114.4 ps, 47 pins
     - 124.6 ps, 83 pins
   * - signal slew at SS
     - 921 pins, worst 707 ps
     - 850 pins, worst 564 ps
   * - routing, DRC, LVS
     - fail
     - pass
   * - cells (fillers, taps and macros left out)
     - 86,179
     - 88,198

The other checks passed as in eco-5: equivalence, gate-level simulation on the synthesized and final netlists, bench, coverage, mutants, crossings, constraints, power (158.4 mW) and IR drop. The project's own checks on the final database: SLVT 18.6%, utilization 55.3%, chains and floorplan pass, and the clock trees miss at SS as in ``signoff/pending`` (core 143.4 to 690.3 ps, axi 428.7 to 600.1, tx 371.9 to 477.8, scan_clk in shift 267.6 to 814.5; rx 209.8 to 217.3 meets). The scan shift simulation passes on all 32 chains and the OCC pulse simulation on the final netlist passes 922 of 922 checks.

Reading of the misses:

- The shift setup miss is still the AXI gate's enable, now on one endpoint: the repair saw it at +56 ps on the placement estimate, and its routed wire from ``occ_axi_enable`` to the west edge is slower. The register and the gate should stand together.
- The shift hold misses are paths that the functional mode does not time as such (crossings, bounded by ``set_max_delay`` there), with every domain on ``scan_clk`` through trees balanced only on their mean arrival. The shift step mends only the scan inputs; these need a shift-mode repair that is barred from paths whose functional setup it cannot see.
- Clock slew at TT got worse: the leaf splits were made on the estimate, and the reroute lengthened the clock leaves. The new clock nets carry no non-default rule and may route on M2 and M3.
- The output miss is the six merged ``phy_tx_phase`` registers of lane 3. A trial on the clock-tree database showed the tx tree has only a root and leaves below its mux, so an earlier clock for them needs a branch of their own in the tree, not an ECO edit.

Not run: a shift-mode hold repair beyond the scan inputs, any change at the clock-tree stage, and the kit's deck on the whole die rather than the command's sample.
