Route-7 and the first full sign-off run
=======================================

route-7 (commit ea09f07, RTL aaadb48, twelve threads) ran the flow from the floorplan to GDS (``make final``) on the database of run clock-tree-5, with every macro origin on the M4 track grid.

- Repair before global routing took 13 minutes. Global routing ended with 72 gcells over capacity, by at most six horizontal and two vertical tracks, left to the detailed router:

  .. code-block:: none

      Total          5689782       1566069           27.52%             6 /  2 / 72

- Detailed routing took 55 minutes (18.1 GB) and ended with no violation after eight passes (33,096, 5,857, 4,111, 101, 12, 2, 2, 0), with 905,463 um of wire and 970,525 vias; M7 carries 12,318 um.
- The final report and GDS took another 8 minutes.

The full sign-off run (``signoff run signoff/tamarillo_spg.toml -j 10 --record``) on that database took about 33 minutes and wrote ``runs/signoff.csv``. Its verdict was SIGNOFF FAIL, and every failure but three was a row of ``signoff/pending`` written before any routed database existed, under which nothing failed any more (gatesim, equiv, rtl, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, record). Those rows are removed. What fails, and stays open:

.. code-block:: none

    fail setup/func/SS: -0.28711 ns (at least 0), u_clock_reset.divider_q$_SDFF_PP0_/QN to u_clock_reset.u_axi_gate.u_cell/ENA; 536 of 24308 endpoints miss, by 20.92 ns in all
    fail output_setup/func/SS: -0.040461 ns (at least 0), g_lane[4].u_slip.out_data[0]$_DFF_P_/QN to phy_tx_data[256]; 40 of 635 endpoints miss
    fail hold/func/FF: -0.11669 ns (at least 0), u_reg_file.preset_word[6]$_SDFFE_PP0P_/QN to u_flit_source.g_bank[0].g_flit_mem[0].u_flit_mem.u_macro/wd_in[6]; 1716 of 24194 endpoints miss
    fail setup/shift/SS: -0.34421 ns (at least 0), u_clock_reset.occ_axi_enable$_DFF_P_/QN to u_clock_reset.u_axi_gate.u_cell/ENA; 2 of 24308 endpoints miss
    fail hold/shift/SS: -0.39566 ns (at least 0), u_ts_link_rx.write_gray[1]$_SDFF_PP0_/QN to u_ts_link_rx.u_write_pointer_sync.first_stage[1]$_SDFF_PP0_/D; 1438 of 24304 endpoints miss
    fail slew/func/TT (clocks): 131.8 ps (at most 60), u_jitter_sequencer.slot_count[4]$_SDFFE_PP0P_/CLK; 116 of 11008 pins over
    fail slew/func/SS (electrical): 1607 pins over; worst u_clock_reset.u_axi_mux.u_cell/B2 0.8007 ns (at most 0.25)
    fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...

Figures of the run (``report.json``): 80,477 placed cells, 54.0% utilization, 158.3 mW on the bench workload (126.4 mW of it the macros, whose power is only what their Liberty states), static IR drop 0.93% (6.5 mV) over the block's M7 pins, 0 DRC violations with the deck run on 113 of the die's 561 windows (the command's sample), setup WNS func SS -287 ps, hold WNS func FF -117 ps, shift hold SS -396 ps. The passing checks: lock, design, size, structure, bench, crossings, coverage, mutants, exceptions, constrained, sdc, goals, and, once their stale pending rows go, the layout, decks, logic and gate-level checks listed above.

Reading of the misses, not yet acted on:

- The AXI clock gate's clock pin is moved to the root net of the core tree after the tree is built (``flow/cts_post.tcl``), while ``divider_q`` and ``occ_axi_enable``, which drive its enable, sit on leaves about 450 ps later. The enable's clock-gating setup therefore loses that latency. Hanging those two registers on the root net as well, or the gate on a leaf, is the fix to try.
- The hold misses at FF into the flit macro write pins were repaired in the flow against placement parasitics with a 15 ps margin; the routed parasitics take that and more.
- In shift, synchronizer first stages (kept out of the chains) capture from the other domain, and ``scan_clk`` reaches the domains through their own trees, 431 ps apart at SS.

The project's own checks on the final database (``scripts/check_physical``, with the flow's extracted parasitics): SLVT 20.3%, chains and floorplan pass (15 of 15, no macro pin off its track), the clock trees miss as listed in ``signoff/pending``. The scan shift simulation passes on all 32 chains. The OCC pulse simulation on the final netlist passes 919 of 922 checks and fails 3: the AXI gate, mux and register are unknown for two core cycles after the return to func mode with the resets asserted; on the synthesized netlist all 922 pass. That difference has not been traced yet.
