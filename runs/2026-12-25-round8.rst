An eighth repair round: earlier launch clocks and buffers on the old route
========================================================================

Run eco-17 adds an eighth round to the ECO on the route of eco-16's seventh round, at commit c38a97d (RTL aaadb48). eco-16's last route is the round's start, linked to the names that the new step ``eco_route8`` writes (``6_0_eco_routed8.odb``; its extraction copied to ``eco_routed8.spef``). The seventh round's start extraction ``eco_routed7.spef`` had been a hard link to ``eco_after.spef``, which the seventh round's last route wrote in place, so it held eco-16's extraction; it was restored from a copy of eco-15's. The stamps of the steps from ``eco_post`` to ``eco_budget8`` were written again after each change of the round's code (see the README's known weaknesses). The round ran ``make eco`` on the flow's thread count (12) and then the sign-off ``signoff run signoff/tamarillo_spg.toml -j 12 --record --out build/signoff/full-14``.

What eco-16 showed
------------------

Read on eco-16's sign-off database and parasitics at SS in func, with the project's constraints (an OpenROAD session that repeats the command's own timing set-up):

- Its four failing endpoints start at two registers, the lane FIFO's reset handshake register ``a_side_reset`` (-16.5 ps into the flit source's ``script_stage2`` and into the read-pointer synchronizer's first stage 6) and the flit source's ``next_script`` (-12.2 and -1.6 ps into the script macros' address); the ten worst paths into script macro 0's ``addr_in[3]`` add ``in_unit`` (-10.7 ps). The clock reaches ``a_side_reset`` 44 ps after its leaf buffer's input (it sits on a split leaf) and ``next_script`` 59 ps after, while their own inputs have 541 and 492 ps of setup slack.
- The 41 slew misses lie on 23 nets of 28 to 52 fF whose pins span 53 to 131 um; their setup slack at sign-off is 18 to 130 ps, except the two nets of the reset handshake's failing path (-16.5 ps). Their global-route guides run much longer than the span: the guide path of ``net11004`` from driver to load is 472 guide cells (about 269 um) for a span of 96 um, and the guides of several nets around the wide macro of the south row (x 156 to 177 um, up to y 55 um) run down to the bottom edge (y 0 to 12 um) and back. The wire's resistance, not the driver, makes the slew: a ``BUFx16f`` drives ``net24248`` (43 fF, 8 loads) at 338 ps.

What the round changed
----------------------

Two edits, from round 8 on (``flow/eco_edits.tcl``, called from ``flow/eco_post.tcl``):

- ``::spg_split_critical_slew``: each net kept out of the slew repairs (paths under 80 ps of setup slack) with a load over 250 ps at SS, whose worst path has setup slack of at least 0 ps (``ECO_CRIT_SPLIT_SLACK``), gets one ``BUFx4f`` at the centre of its own global-route guides: the guide cell from which the farthest pin, counted along the guide cells, is nearest. The buffer drives the loads that lie nearer to it than to the driver along the guides. ``::spg_keep_critical_splits`` undoes a split if the scaled estimate then puts its worst path under both 20 ps (``ECO_CRIT_SPLIT_KEEP``) and its slack before. The split comes after the other slew repairs and before the threshold-voltage passes.
- ``::spg_advance_launch_clocks``: after the hold repair, a register that launches a failing path (the ECO's own view, ``ECO_ADVANCE_SLACK`` 0, same clock at both ends) or a start listed in ``flow/eco_signoff_starts8.txt`` (eco-16's sign-off, taken on sign-off's slack) moves its clock pin onto the input net of its leaf's buffer, at most two levels up and eight registers, while its inputs keep 20 ps of setup slack after the gain at SS and every path that it launches to another instance keeps 10 ps of hold after the gain at FF, scan inputs aside (the shift step mends those).

First forms, stopped before their route
---------------------------------------

Four forms of ``eco_post8`` were stopped after reading their log, and the code changed each time (commits 56ff3bd, 339271b, 7a57e4d and c38a97d):

- The move ran before the repairs, for paths under 20 ps in the ECO's view, and moved four registers (the reset handshake register, the TS link's ``b_side_reset``, the encoder's ``stage2_ordered_set`` and the flit source's ``block_mode``). With their leaf and parent nets on the placement estimate the view went from -26.4 to -50.3 ps of setup and from +3.1 to -4.7 ps of hold on paths that the moves do not touch: the estimate of the three clock trunk nets that they joined. It missed ``next_script`` too, since it took only the worst path of each endpoint, and the ECO's view puts an AXI-launched path first into script macro 0. The move now follows the repairs and takes failing paths only.
- The critical split read the slews just after ``test_mode``'s case analysis was set again, found none over the limit and split nothing; the timing is now brought up to date first. Its next form stopped on the buffers' names, to which ``insert_buffer`` appends a number.
- The list of sign-off's starts first shifted every path into a listed endpoint by the difference between sign-off and the ECO's view for the listed start. After the round's repairs that view reads ``next_script``'s path into script macro 0 at +49.2 ps against sign-off's -12.2; the shift put seven ``unit_index`` registers at -36 to -23 ps, which took all eight moves, though their paths pass at sign-off. Listed starts now keep sign-off's slack, and nothing else is shifted.

The round's own log
-------------------

- The trim moved the sixth round's delay cell ``shift_hold6_135683`` off the path into the read-pointer synchronizer's first stage 6 onto the gate's other input; the skew edit gave script macro 1 one more ``BUFx12`` (nine inputs left to the hold repair) and script macro 0 none (3.1 ps of hold room).
- 23 signal nets had a load over 250 ps; 20 critical ones were split (setup slack 4.0 to 77.9 ps before), and all 20 kept: the scaled estimate put their worst paths at 58 to 260 ps. The two nets of the reset handshake's failing path were left, at -16.5 ps.
- The move took two registers: ``a_side_reset`` onto ``clknet_leaf_6_core_clock_regs`` (46.2 ps earlier at SS, 26.1 at FF) and ``next_script`` onto ``clknet_4_1_0_core_clock_regs`` (53.2 and 29.6 ps). ``in_unit`` kept its clock: a flit macro's ``ce_in`` has 37.1 ps of hold against its 28.8 ps of gain and the 10 ps margin.
- The views read: routed (eco-16), before the round, -26.4 ps of setup and +3.1 ps of hold; after the setup repair on the platform's estimate -12.5 ps (an AXI read-data path, which sign-off passes); before the move -12.5 and +5.1 ps; after it -12.5 and -8.7 ps of hold, with the two moved clock nets on the estimate. 23 cells were added and 54 nets changed; the ECO's view then had two signal nets over 250 ps.
- The shift step found 11 endpoints under 10 ps of hold in shift and mended all 11 with one delay cell each (among them the reset handshake's ``a_pending`` scan input, read-pointer synchronizer first stages 0 and 1, and lane 0 scrambler scan inputs).

- The route kept every wire and routed 75 nets: global routing ended without overflow, and detailed routing took 13.5 minutes (1,601 violations after the first pass, 0 after the last). The ECO's report on the new extraction read -25.3 ps of setup, -26.9 ps of hold, -297.3 ps of TNS and three pins over 250 ps of slew, and one register clock pin over 75 ps at SS (``next_script``, 113.8 ps).

Sign-off
--------

Full sign-off (12 jobs, about 23 minutes to its last check): **SIGNOFF FAIL** (25 passed; failed: clocks; open: slack, electrical). Against eco-16:

.. list-table::
   :header-rows: 1

   * - Check
     - eco-16
     - eco-17
   * - setup, func and capture, SS
     - -16.5 ps, 4 endpoints, 0.05 ns
     - -25.3 ps, 26 endpoints, 0.28 ns; the worst five from ``u_flit_source.block_mode`` into lane 2 and 3 gearbox outputs; eco-16's four endpoints are not among the worst paths
   * - hold, func and capture, FF
     - met, +10.1 ps
     - -17.6 ps, 26 endpoints, 0.17 ns: AXI table registers (``table_select``, ``table_row``, ``script_first``) into flit buffer macros' address and enable
   * - hold, shift, FF
     - met, +0.3 ps
     - -8.6 ps, 5 endpoints, 0.02 ns (scan inputs of the encoder and flit source)
   * - clock slew at TT (clocks check)
     - met
     - **fails**: ``next_script``'s clock pin at 99.2 ps (limit 60) in every mode
   * - signal slew, SS, TT, FF
     - 41, 25, 24 pins, worst 457 ps
     - 3, 2, 2 pins: ``_093916_/A`` (456.5 ps, its net left unsplit at -12.5 ps in the ECO's view), ``clkbuf_macro_2/A`` (260.5 ps, a flit macro clock buffer on the level-4 net that ``next_script`` joined) and ``script_stage2``'s D (251 ps at SS)
   * - power, IR drop
     - 159.1 mW, 0.93%
     - 159.2 mW, 0.93% (VSS; VDD 0.85%)

The other checks passed. The project's checks on the final database: SLVT 18.5%, utilization 56.1%, 92,068 cells, chains and floorplan pass, the clock trees miss as in eco-16 (core 143.4 to 663.5 ps at SS); the scan shift simulation passes on all 32 chains and the OCC pulse simulation on the final netlist passes (922 of 922).

What eco-17 showed
------------------

- The buffers on the old route work: the 20 critical nets split went under the slew limit at sign-off, and none of the failing setup paths runs through them.
- Moving a register onto a trunk net does not: ``clknet_4_1_0_core_clock_regs`` (18 loads, a level-4 net of the core tree) was routed again with ``next_script`` on it, at 42.1 fF against 39.9 fF before but 10.2 against 6.5 kohm summed over the extraction's resistors. Its branch was clocked later: the flit buffer macros below it lost hold from the AXI table registers, and ``block_mode`` launched later into the lane gearboxes. ``next_script``'s own clock pin, at the far end of the trunk wire, broke the clock slew limit. Why the new route has more resistance (layers, detours) was not looked into.
- The moves that stay within a leaf-level net are not shown to harm: ``a_side_reset`` moved onto a net of two loads, and its paths are no longer among the worst.

The round's second form: run eco-18
-----------------------------------

Run eco-18 runs the round again on eco-16's route (the same ``eco_route8`` and ``eco_budget8``), at commit 9a5ac8d, with two changes: the move refuses a net above with more than four loads (``ECO_ADVANCE_MAX_PARENT_LOADS``), and the critical split takes nets down to -30 ps of setup slack (``ECO_CRIT_SPLIT_SLACK``). Then ``make eco`` and ``signoff run signoff/tamarillo_spg.toml -j 12 --record --out build/signoff/full-15``.

- The split took 22 critical nets and kept all 22; the reset handshake's path into ``script_stage2`` was left on its last net (-90.7 ps in the view at that point, after the split of the net before it).
- The move took ``a_side_reset`` only (onto the leaf net, 46.2 ps earlier at SS); ``next_script`` and ``in_unit`` kept their clocks, since the net above their leaf is the level-4 net of 18 loads. Before the move the view read -26.4 ps of setup and +5.1 ps of hold, after it -26.4 and -8.7 ps.
- The ECO's view, after the repair, read the reset handshake's path into ``script_stage2`` at +88.3 ps and into first stage 6 at +202.7 ps (sign-off on eco-16: -16.5 ps each): the split of ``net13535``, whose guides run down to the die's south edge and back (258 guide cells, about 147 um, for a span of 64 um), is timed on a placement estimate of its two halves.
- The shift step found three endpoints under 10 ps of hold in shift and mended them with one delay cell each: the reset handshake's ``a_pending`` scan input, and the read-pointer synchronizer's first stages 0 and 1, each with a cell of 104 ps at SS, which that view's setup slack allowed.
- The route kept every wire and routed 59 nets, without overflow; detailed routing took 14.8 minutes (1,862 violations after the first pass, 0 after the last). The ECO's report on the new extraction read -62.4 ps of setup (first stage 1; first stage 0 -60.7, script macro 0's address -10.7, lane 2's gearbox -2.8), +2.8 ps of hold, -197.4 ps of TNS and one pin over 250 ps of slew (``script_stage2``'s D, 251.5 ps).

Sign-off of eco-18
------------------

Full sign-off (12 jobs, 34 minutes): **SIGNOFF OPEN** (26 passed; open: slack, electrical). Against eco-16 and eco-17:

.. list-table::
   :header-rows: 1

   * - Check
     - eco-16
     - eco-17
     - eco-18
   * - setup, func and capture, SS
     - -16.5 ps, 4 endpoints, 0.05 ns
     - -25.3 ps, 26 endpoints, 0.28 ns
     - -62.4 ps, 6 endpoints, 0.14 ns; met at TT (+154.1 ps) and FF (+235.9 ps)
   * - setup, shift, SS
     - met
     - met
     - met (+230.8 ps)
   * - hold, FF (func, capture, shift)
     - +10.1, +10.1, +0.3 ps
     - -17.6, -17.6, -8.6 ps
     - +8.8, +8.8, +8.8 ps (SS +14.6, TT +13.2)
   * - clock slew at TT
     - met
     - fails at one pin (99.2 ps)
     - met
   * - signal slew, SS, TT, FF
     - 41, 25, 24 pins
     - 3, 2, 2 pins
     - 1 pin at SS (``script_stage2``'s D, 251.5 ps), none at TT and FF
   * - cells, power, IR drop
     - 92,034, 159.1 mW, 0.93%
     - 92,068, 159.2 mW, 0.93%
     - 92,061, 159.1 mW, 0.93% (VSS; VDD 0.85%)

The failing setup endpoints at SS in func (the same in capture), from the command's report:

.. code-block:: none

    slack (ps)  endpoint                                        from
       -62.4    u_lane_fifo.u_read_pointer_sync.first_stage[1]  u_lane_fifo.u_reset_handshake.a_side_reset
       -60.7    u_lane_fifo.u_read_pointer_sync.first_stage[0]  u_lane_fifo.u_reset_handshake.a_side_reset
       -10.7    script macro 0 addr_in[3]                       u_flit_source.next_script
        -2.8    g_lane[2].u_gearbox.out_data[55]                u_flit_source.block_mode
        -1.1    g_lane[2].u_gearbox.out_data[38]                u_flit_source.block_mode

(the sixth endpoint is not in the report, which shows the worst paths of each group). The other checks passed, among them clocks, routing, DRC on the command's sample, LVS, equivalence, gate-level simulation and crossings. The project's checks on the final database: SLVT 18.5%, utilization 56.1%, chains and floorplan pass, the clock trees miss as before (core 143.4 to 663.8 ps at SS, 520.4 ps of skew); the scan shift simulation passes on all 32 chains and the OCC pulse simulation on the final netlist passes (922 of 922). The layout picture ``runs/final.png`` is eco-18's final database.

What the round showed
---------------------

- A buffer at the centre of a slow critical net's own route guides fixes its slew at sign-off: 41 pins over the limit at SS in eco-16, 3 in eco-17 and 1 in eco-18, with no failing path through the nets split.
- The ECO's view of a split net is its placement estimate, which for these detouring nets reads far better than the route gives. The steps that follow in the same round spend that slack: the shift step's two 104 ps delay cells on the read-pointer synchronizer's first stages 0 and 1 gave eco-18's worst endpoints. A next round should read the split nets with a wire estimate taken from their guides' length, or keep the shift step to the slack that the endpoint had before the round.
- Moving a launching register's clock one level up works on a leaf-level net (the reset handshake register's paths into ``script_stage2`` and first stage 6 pass in eco-17 and eco-18) and fails on a trunk net (eco-17). ``next_script`` and ``in_unit`` hang from a trunk net, and script macro 0's address still misses by 10.7 ps.
- Which form to keep: eco-18 is the product of the committed flow. It trades eco-16's -16.5 ps at 4 endpoints and 41 slew pins for -62.4 ps at 6 endpoints and one slew pin, with hold met in every mode at +8.8 ps.
