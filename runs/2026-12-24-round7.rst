A seventh repair round: the skew may leave inputs to the hold repair
===================================================================

Run eco-16 adds a seventh round to the ECO on the route of eco-15's sixth round, at commit 6aaffa5 (RTL aaadb48). eco-15's last route is the round's start, linked to the names that the new step ``eco_route7`` writes (``6_0_eco_routed7.odb``, ``eco_routed7.spef``); that a new run of that step repeats it byte for byte was not checked. The stamps of the steps from ``eco_post`` to ``eco_route7`` were written again (see the README's known weaknesses). The round ran ``make eco`` on the flow's thread count (12), beside the end of eco-15's sign-off, and the sign-off ``signoff run signoff/tamarillo_spg.toml -j 12 --record --out build/signoff/full-13``.

What the round changed
----------------------

The round runs the sixth round's edits again on eco-15's route, with one change from round 7 on: the useful skew (``::spg_delay_capture_clocks``) may delay a clock further than the hold of every data input allows, where each input whose hold would fall under 10 ps has setup slack of at least three times the hold that it would lack plus the shift step's 40 ps guard (``ECO_SKEW_PAD_RATIO``), for at most 16 inputs (``ECO_SKEW_MAX_PADS``); the hold repair that follows delays those inputs alone. eco-15's worst endpoint, script macro 0's address, had got no clock buffer in round 6 because a few write-data inputs had 15.8 ps of hold slack.

The round's own log:

- The budget step wrote 58,786 pins of the 16,773 hold buffers, and 1,206 data inputs of the 97 registers and macros that round 6 left under 30 ps of setup slack.
- The trim took out one hold buffer (on the path into the encoder's ``stage1_crc_head[43]``, 35.2 ps), and the chain edit moved one load (lane 3 gearbox ``out_data[1]``, 92.3 ps off its path).
- The skew edit delayed the clocks of seven registers and macros with eight buffers: script macro 0 by one ``BUFx12`` with six inputs left to the hold repair (three would have covered its slack; the rule refused three and two, with which more than 16 inputs, or an input without the setup slack, would have fallen short), script macro 1 by one more with one input left, lane 2's gearbox ``rotate_pairs[4]`` by two ``BUFx2``, and four registers by one. The hold repair then found three endpoints and inserted three buffers; 26 cells were added and 51 nets changed.
- The views read: routed (eco-15), before the round, -46.8 ps of setup and +7.7 ps of hold; after the edits -30.6 ps; after the repair, on the extraction and the estimate, -30.6 ps and +6.1 ps.
- The shift step found seven endpoints under 10 ps and mended five with four cells. The read-pointer synchronizer first stages 0 and 1 read 1.9 and 1.0 ps of shift hold in its view (5.8 and 6.7 ps in round 6's), with 13.1 and 13.2 ps of functional setup slack (26.7 and 26.8 ps in round 6's), and stay; which change of the round moved them was not looked into.

- The route kept every wire and routed 57 nets: global routing ended without overflow, and detailed routing took seven passes (788 violations after the first, 0 after the last, 22 minutes). The ECO's report on the new extraction read -26.4 ps of setup, +3.1 ps of hold and -87.7 ps of TNS (eco-15's route: -46.8, +7.7 and -138.7).

Sign-off
--------

Full sign-off (12 jobs, 39 minutes): SIGNOFF OPEN, 26 passed; open: slack, electrical. Against eco-15:

.. list-table::
   :header-rows: 1

   * - Check
     - eco-15
     - eco-16
   * - setup, func and capture, SS
     - -32.4 ps, 9 endpoints, 0.10 ns
     - -16.5 ps, 4 endpoints, 0.05 ns; met at TT (+195.7 ps) and FF (+279.0 ps)
   * - setup, shift
     - met (+229.1 ps at SS)
     - met (+229.4 ps at SS)
   * - hold, func and capture
     - met, +7.7 ps at FF
     - met, +10.1 ps at FF (SS +14.9, TT +13.3)
   * - hold, shift
     - met, +1.0 ps at FF
     - met, +0.3 ps at FF (SS +14.9, TT +11.0)
   * - signal slew, SS, TT, FF
     - 48, 30, 28 pins, worst 457 ps at ``_093916_/A``
     - 41, 25, 24 pins, worst 457 ps at ``_093916_/A``
   * - clock trees at SS (scripts/check_physical)
     - core 143.4-663.5, axi 429.9-562.6, tx 347.1-473.9, rx 201.8-209.1 ps; scan_clk in shift 265.6-785.7
     - core 143.4-663.5, axi 429.9-566.2, tx 346.4-472.9, rx 201.8-209.0 ps; scan_clk in shift 265.6-785.7
   * - cells, wire, power, IR drop
     - 92,004, 949,380 um, 159.1 mW, 0.93%
     - 92,034, 949,079 um, 159.1 mW, 0.93% (VSS; VDD 0.85%)

The other checks passed, among them routing, DRC on the command's sample, LVS, equivalence, gate-level simulation, crossings, constraints and clocks. The project's checks on the final database: SLVT 18.5%, utilization 56.0%, chains and floorplan pass, the clock trees miss as listed; the scan shift simulation passes on all 32 chains and the OCC pulse simulation on the final netlist passes (922 of 922).

The failing setup endpoints at SS in func (the same in capture):

.. code-block:: none

    slack (ps)  endpoint                                        from
       -16.5    u_flit_source.script_stage2                     u_lane_fifo.u_reset_handshake.a_side_reset
       -16.5    u_lane_fifo.u_read_pointer_sync.first_stage[6]  u_lane_fifo.u_reset_handshake.a_side_reset
       -12.2    script macro 0 addr_in[3]                       u_flit_source.next_script
        -1.6    script macro 1 addr_in[3]                       u_flit_source.next_script

The script macros' address paths went from -32.4 and -22.9 ps to -12.2 and -1.6 ps, and the lane gearbox and encoder paths of eco-15 pass. The lane FIFO's reset handshake now fails at two endpoints by 16.5 ps: into the script stage (-1.9 ps in eco-15), whose outputs had too little setup slack for a clock delay, and into the read-pointer synchronizer's first stage 6, which passed in eco-15 and carries the sixth round's shift delay cell (104.7 ps at SS); what moved it was not looked into.

What the round showed
---------------------

- Leaving short inputs to the hold repair let the skew reach script macro 0, but one ``BUFx12`` only: with two or three the rule found more than 16 inputs, or inputs without the setup slack, short of hold.
- The remaining misses all start at the lane FIFO's reset handshake register or at ``next_script``; the first drives the read-pointer synchronizers, whose shift-mode hold took delay cells on the same inputs, so setup and shift hold there pull against each other.
- The rounds' gains fall with each round (setup at SS -59.5, -32.4, -16.5 ps in eco-14 to eco-16), while the slew misses on kept critical nets fall slowly (50, 48, 41 pins at SS).
