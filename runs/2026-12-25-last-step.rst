The ECO's last step: the last violations on the route's own extraction
======================================================================

Run eco-19 adds a last step to the ECO on the route of eco-18, at commit 816c0c7 (RTL aaadb48). eco-18's last route is the step's start, copied to the names that the new step ``eco_route9`` writes (``6_0_eco_routed9.odb`` with its ``.sdc``; its extraction copied to ``eco_routed9.spef``). The stamps of the steps from ``eco_budget4`` to ``eco_route9`` were written again after ``flow/eco_hold_budget.tcl`` gained code that runs from round 9 on (see the README's known weaknesses). The run made ``make eco`` on the flow's thread count (12), the project's checks on the final database, and two full sign-off runs, ``signoff run signoff/tamarillo_spg.toml -j 12 --record`` into ``build/signoff/full-16`` and, after the pending list was updated, into ``build/signoff/full-17``.

What eco-18 showed
------------------

- The ECO's own report on eco-18's last route read exactly what sign-off read: -62.4 ps of setup, -197.4 ps of TNS and one pin over the slew limit (``script_stage2``'s D, 251.47 ps). On a database whose nets all carry their routed extraction, the ECO's view and sign-off agree on these paths; they part only on the nets that a step changes and times on an estimate.
- The two worst endpoints, the read-pointer synchronizer's first stages 1 and 0 of the lane FIFO, are each driven by a ``NOR2`` that joins the reset handshake's tree (the setup path) and the read pointer through a chain of hold buffers (the shift mode's hold path, 44.7 ps of hold at FF in shift). Round 8's shift step put a 111 ps delay cell (``HB4xp67``) between the gate and each first stage, on both paths.
- The slow pin's net, ``net13155``, has one load and an LVT ``BUFx2`` as driver.

What the step does
------------------

``flow/eco_fix.tcl`` (``eco_fix9``), on eco-18's route and its extraction, with the shift mode's hold slack that ``eco_budget9`` wrote for every cell output and every pin of the hold buffers (``flow/eco_hold_budget.tcl``):

- ``::spg_trim_hold_buffers``, as in rounds 4 to 8, on the failing setup paths of the ECO's view, with 10 ps of hold margin in both modes: it moved both delay cells onto the read pointer's input of their ``NOR2`` (the hold that the shift mode needs there is kept, and the reset path loses the cell), and took two hold buffers off AXI read-data paths (``access_rdata[27]`` and ``[13]``, which the ECO's view reads 82 ps worse than sign-off; their hold at FF was 55.8 and 59.2 ps at sign-off on eco-18).
- ``::spg_fix_swap_paths``: for each endpoint under 10 ps of setup slack, worst first, the cells of its worst path take the SLVT cell of their own footprint, slowest first, while the hold slack through the cell keeps 10 ps in the functional mode (the timer, after the swap) and in the shift mode (the budget, less the swap's loss of hold at FF and the losses of the swaps before it on the path). Cells of a clock network keep their cells: a first form of the step, stopped, swapped a core tree buffer and the tx OCC's clock mux on paths that start at a clock, and its view went to -606 ps. The step swapped 16 cells: ``next_script``'s path into script macro 0's address went from -25.5 to +13.5 ps in its view (an ``AND2x2`` and two hold buffers), ``block_mode`` into lane 2's gearbox from -2.8 to +16.1 ps (the register itself), and AXI read-data paths that pass at sign-off; three cells were left for hold (the ``table_select[2]`` register and two hold buffers on the path into script macro 0).
- ``::spg_fix_swap_slew``: the drivers of signal loads over 240 ps of slew at SS take the SLVT cell on the same hold condition: five drivers, ``net13155``'s among them (251.5 to 231.2 ps in the view).
- It legalized the two moved cells around the held ones, took out the wires of the 6 nets whose pins changed and wrote ``6_0_eco_fix9.odb``; 12 nets changed, 2 cells fewer. Run a second time on the same inputs, at the same thread count (12), the step wrote a byte-identical ``6_0_eco_fix9.odb``.

The step's own view after its first swap pass read -823.9 ps of setup (TNS -119,663 ps), although every swap it printed had improved its endpoint and the failing-path query of the next pass found only one endpoint under 10 ps (``phy_tx_phase[44]``, +6.9 ps). A fresh session on the written database, with the same extraction and estimate, read +6.9 ps of setup and +2.8 ps of hold. A probe that repeats the step (``probe38``, not committed) printed the timer's worst setup slack after each swap: it read -1,200.4 ps right after the first swap (``_085913_``), while a path report in the same state showed nothing worse than -19.2 ps (an AXI read-data path). This points to the timer's summary of the worst slack going stale after the swap; the timer's code was not read. The step decides on path queries and pin slacks, which agree with the fresh session.

The route
---------

The last ECO route kept every wire and routed the 6 nets (37 um of global route, no overflow); detailed routing took 12.6 minutes (10 violations after the first pass, 0 after the last). The ECO's report on the new extraction read -8.5 ps of setup at one endpoint (``access_rdata[27]``, an AXI read-data path that sign-off times 82 ps better), +2.8 ps of hold, and no pin over 250 ps of slew.

Sign-off
--------

The first full sign-off (``full-16``, 12 jobs, about 33 minutes) gave **SIGNOFF FAIL** (26 passed; failed: slack, electrical) only because the pending list still held rows for slack and electrical under which nothing failed any more ("nothing fails under the pending row: remove the row"). Every item of both checks passed. Against eco-18:

.. list-table::
   :header-rows: 1

   * - Check
     - eco-18
     - eco-19 (full-16)
   * - setup, func and capture, SS
     - -62.4 ps, 6 endpoints, 0.14 ns
     - met: +6.9 ps at the output ``phy_tx_phase[44]``, +12.5 ps at registers (the TS link's reset handshake into its write-pointer synchronizer's first stage 3)
   * - setup, TT and FF; shift at SS
     - met (+154.1, +235.9 ps); met (+230.8 ps)
     - the same
   * - hold, FF (func, capture, shift)
     - +8.8, +8.8, +8.8 ps
     - +8.8, +8.8, +8.8 ps (SS +14.6, TT +13.2)
   * - signal slew, SS, TT, FF
     - 1 pin at SS (251.5 ps)
     - none; worst 239.9 ps at SS (``hold25852/Y``), 229.7 ps at TT
   * - clocks, routing, DRC on the command's sample, LVS, equivalence, gate-level simulation, crossings
     - pass
     - pass
   * - cells, power, IR drop
     - 92,061, 159.1 mW, 0.93%
     - 92,059, 159.1 mW, 0.93% (VSS; VDD 0.85%)

The two rows were taken off ``signoff/pending``, and the second full sign-off (``full-17``) gave **SIGNOFF PASS** (28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record), with the same figures; it took 46 minutes, since a second sign-off run, started by mistake into another folder, shared the machine for its first half hour and was stopped.

The project's checks on the final database: SLVT 18.5% (17,021 of 92,059 cells), utilization 56.1%, chains and floorplan pass; the clock trees miss as before (core 143.4 to 663.8 ps at SS, 520.4 ps of skew; axi 430.0 to 566.2 ps; tx 347.8 to 475.0 ps; ``scan_clk`` in shift 265.6 to 786.0 ps), so ``scripts/check_physical`` fails, as in every run since route-7. The scan shift simulation passes on all 32 chains and the OCC pulse simulation on the final netlist passes (922 of 922). ``runs/final.png`` is eco-19's final database.

What the step showed
--------------------

- Decided on the extraction and changing almost no wire, the step's view and sign-off agree: it closed setup and slew where eight repair rounds, which change many nets and time them on estimates, had not.
- The ECO's view of the AXI read-data paths stays 82 ps worse than sign-off's, so the step swapped cells and took hold buffers off paths that sign-off already passed.
