Run clean-3: the second flow from a clean checkout, with the memory inputs false in shift
=========================================================================================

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

Sign-off
--------

``signoff run signoff/tamarillo_spg.toml --record`` ran from 03:47 to 04:18 (30.5 minutes) on the final database and gave::

    SIGNOFF FAIL tamarillo_spg (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The failed items, in the command's words::

    fail setup/func/SS: -0.12452 ns (at least 0), u_flit_source.unit_index[0]$_SDFFE_PP0P_/QN to u_flit_source.g_script_mem[1].u_script_mem.u_macro/addr_in[3]; 82 of 24476 endpoints miss, by 3.451 ns in all
    fail output_hold/shift/FF: -0.001163 ns (at least 0), u_axi_slave.s_axi_rdata[6]$_SDFFE_PP0P_/QN to s_axi_rdata[6]; 1 of 635 endpoints miss, by 0.001163 ns in all
    fail setup/capture/SS: (as func)
    fail slew/func/SS: 334 pins over; worst place14433/A 0.5061 ns (at most 0.25), place14436/A 0.4467 ns (at most 0.25)
    fail slew/func/TT: 158 pins over; fail slew/func/FF: 116 pins over (and the same in shift and capture)
    fail fanout/func/SS: 4 pins over; worst clkbuf_leaf_124_clk_trunk_tx_0/Y 35 (at most 32), clkbuf_leaf_74_clk_trunk_tx_0/Y 34 (at most 32)
    fail slew/func/TT: 133.16 ps (at most 60), u_reg_file.u_rx_reset_sync.q$_DFF_P_/CLK; 15 of 11092 pins over (clocks; the same in shift and capture)

Everything else passed: hold in func and capture at every corner (+1.3 ps at FF, +37.9 ps at SS), setup at TT and FF (+123.3 and +267.1 ps) and in shift (+143.1 ps at SS), every port register's skew, pulse width and period, LVS, equivalence with the synthesized netlist (11,094 registers, 2,906 macro inputs), gate-level simulation of all twelve runs on the synthesized and final netlists, the bench (12 of 12, 100% transmit rate), coverage (99.8% of lines and branches), mutants (29 of 30, 19 of 20 in control logic), crossings, routing (0 violations, 927,905 um), the DRC deck on its sample of windows, power (164.0 mW on the workload at TT) and IR drop (0.93% on VSS, 0.85% on VDD). Mean clock arrivals at SS: core_clk 398.7 ps, axi_clk 345.5 ps, tx_clk 266.6 ps, rx_clk 149.1 ps; at FF 285.9, 242.3, 177.4 and 94.6 ps. The run wrote its figures to ``runs/signoff.csv``.

Against clean-1-eco2, the last sign-off of this flow's ECO: clock slew went from 136 pins (worst 207 ps) to 15 (133 ps), signal slew from 215 pins to 334, setup at SS from -338.7 ps to -124.5 ps, hold at FF from -68.2 ps to +1.3 ps, and the parasitics check, which failed on the trunk nets, passed.

What the failures show
----------------------

A probe of the final database (an OpenROAD session at SS with the func constraints and the flow's final extraction, not committed) counted 304 input pins over 250 ps, 105 of them driven by the ``wire*`` buffers that the ECO's ``repair_design -max_wire_length`` placed on the placement estimate. On the worst AXI read path (``u_flit_source.table_rdata[377]`` to ``u_reg_file.access_rdata[25]``, -113.8 ps in the probe), ``wire32254`` (``BUFx2``) drives 42.7 fF at a 285.7 ps slew and the ``BUFx3`` after it takes 210 ps. The ECO repairs slew, long wires, setup and hold on the flow route's extraction and on the placement estimate, and then routes every signal net again; that final route is timed by nothing until sign-off, and its nets come out heavier than the estimate that sized the buffers. Setup at SS fails on the same paths. Hold, which the ECO repairs to 20 ps, kept its margin through the route (+1.3 ps at FF is the least).

The next ECO must repair on the extraction of its own final route: the drivers of the slow nets sized up in place and the changed nets routed again, or the long-wire buffers sized for the routed wire. Two clock causes were read on the final database with an odb script (not committed). ``clknet_leaf_124_clk_trunk_tx_0`` and ``clknet_leaf_74_clk_trunk_tx_0`` carry 35 and 34 scan flops and nothing else, the lane slices' output registers in rows 1 to 3.5 um above the south edge (x 69 to 80 um and 289 to 311 um): the leaf clusters that the tree builder chooses (commit 9d84826) are not held to the fanout limit of 32, and no macro is on them. The slowest clock pin, ``u_reg_file.u_rx_reset_sync.q`` (133.2 ps at TT), is one of 14 sinks of the AXI leaf ``clknet_leaf_34_clk_trunk_axi_3``, which spans 47.5 um (x 141.8 to 189.3 um) from a driver at (153.4, 50.2) um and carries a clock inverter (``CKINVDCx5p33``) among its sinks; the other 14 slow pins were not read.

The project's checks on the final database
------------------------------------------

``scripts/check_physical`` on ``6_final.odb`` with the flow's final extraction (04:18 to 04:20): chains, cells and floorplan pass (32 chains hold all 11,020 scan flops; SLVT 10.2% of 93,749 cells; utilization 56.4%; 15 of 15 floorplan items), and the six clock-tree items fail:

.. list-table::
   :header-rows: 1

   * - Tree
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - core_clk (6,592 registers, 19 macros)
     - 375.0 to 465.6
     - 90.6
     - 263.4 to 347.0
     - 83.6
   * - axi_clk (840 registers)
     - 282.3 to 406.8
     - 124.5
     - 189.0 to 292.6
     - 103.6
   * - tx_clk (3,285 registers, 9 macros)
     - 256.0 to 308.7
     - 52.7
     - 163.5 to 213.0
     - 49.5
   * - rx_clk (345 registers)
     - 150.1 to 160.4
     - 10.2
     - 92.8 to 103.6
     - 10.8
   * - scan_clk in shift: core, axi, tx, rx
     - up to 448.8, 346.4, 470.4, 322.2
     - 90.6, 124.5, 52.7, 10.2
     - up to 336.7, 255.7, 337.7, 228.4
     - 83.6, 103.6, 49.5, 10.8

The routed core tree is about 80 ps later at SS than clean-2's clock-tree stage read on the placement estimate (384.3 ps).

The scan shift simulation passed on all 32 chains of the final netlist. The OCC pulse simulation on the final netlist stopped at its start (``occ_pulse_sim: no model for ICGx2_ASAP7_75t_SL``): the clock-cell stage puts SLVT x2 clock gates at the roots, and the bench's latch model had only the synthesized ``ICGx1_ASAP7_75t_R``. With the same model added for ``ICGx2_ASAP7_75t_SL`` (``tests/occ/icg_cell.v``), the simulation on clean-3's final netlist passed 922 of 922 checks.

A probe of the repair the ECO lacks
-----------------------------------

To see whether a repair on the final route's own extraction could close it, an OpenROAD session (the flow's settings, both corners loaded, the flow's SDC, ``6_final.spef`` at both corners, four threads; not committed, nothing written back) ran on clean-3's final database from 04:40 to 04:44. It read setup at -149.2 ps (TNS -3,972.5 ps) and 334 pins over the slew limit at SS, the sign-off's count. ``repair_design`` found 164 nets over the slew limit, put 88 buffers on them and resized 5 cells, after which 151 pins still read over the limit (the new nets on the placement estimate, the rest on the extraction) and setup -90.3 ps; ``repair_timing -setup`` then resized 97 cells (68 of them by threshold voltage) and swapped pins on 6, and read +0.4 ps of setup and -1.9 ps of hold. The changes were not routed. A repair of this size on the final route, with only its changed nets routed again, is the next ECO step to try; whether such a route converges, where the route of clean-1's thousands of changed nets did not, was not tried.
