# tamarillo-spg

tamarillo-spg is the x8 PCIe stressed-pattern generator of a protocol-aware BERT ASIC. It streams 256-byte flits from a flit buffer, or ordered sets from a script table, adds CRC and interleaved FEC, stripes the bytes over eight lanes, scrambles each lane and frames it in 128b/130b blocks below 64 GT/s. A two-clock FIFO carries the lanes into the PHY clock, where a slip unit delays each lane by whole UI along a jitter profile and hands the sub-UI rest to the PHY interpolator. A training sequencer plays link partner over a TS link, walking the device under test through equalization presets into loopback. Control is AXI4-Lite. It is one flat ASAP7 block at 1.0625 GHz with 20 SRAM macros, closed in three modes (func, shift, capture).

![Routed layout of run eco-19](runs/final.png)

The picture shows the routed database of run eco-19 (standard cells in blue, macros in green): the flit buffer's four mirrored macro pairs along the north edge, the two script-table macros stacked against the upper east edge with their pins facing west, the lane FIFO macros in PHY lane order along the south edge, with the jitter profile macro between lanes 3 and 4, and the preset macro in the west strip. The picture after the clock tree of run clock-tree-3 is runs/clock-tree.png.

## Status

The flow has been rebuilt so that the clock-tree stage builds the trees to their targets, the route keeps the placed timing and one ECO stage finishes the routed database (`make eco`); the RTL now keeps one `phy_tx_phase` register set per lane. The eight ECO rounds of the first flow are gone from this commit (their records stay in runs/). The first build of the new flow from a clean checkout is under way, and until it is recorded here the figures below are those of the first flow.

The sign-off command's verdict on the final database of run eco-19 (commit 816c0c7, RTL aaadb48) is **SIGNOFF PASS** (28 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults, record). Setup is met in every mode and corner (+6.9 ps at SS, at the output `phy_tx_phase[44]`), hold is met at +8.8 ps at FF in every mode, and no pin is over its slew limit. Two of the project's own targets, which the command does not measure, are missed and stay open in signoff/pending: the clock trees' insertion and skew at SS (core_clk 664 ps of insertion and 520 ps of skew against 350 and 80 ps; axi_clk, tx_clk and `scan_clk` in shift miss too), so `scripts/check_physical` fails, and the cell count (70,464 synthesized cells against the planned 50,000, with SLIP_WINDOW at its smallest).

The way there: the ECO stage reworks the clock network of the routed database (run route-8, which rebuilt route-7 exactly from the committed files), repairs it on extracted parasitics, mends hold from the scan inputs in the shift mode and routes it again (run eco-7). Eight repair rounds then repair the routed design on its own extraction, mend hold in the shift mode within each endpoint's functional setup slack, and route only the nets that they changed, keeping every other wire (runs eco-8 to eco-18): among other things they time changed nets on a wire estimate scaled to routed nets, split slow clock nets, take hold buffers that both modes can spare off failing paths, delay or advance register clocks (useful skew), and give slow critical nets a buffer on their own route guides. Each round changes many nets and times them on estimates that their routes do not bear out, and the eighth left -62.4 ps of setup at 6 endpoints and one pin 1.5 ps over the slew limit (eco-18). The last step (run eco-19) works on the route's own extraction, on which the ECO's view and sign-off agreed exactly: it moves two delay cells off the failing reset path onto the read-pointer input that needs them, swaps 21 cells to SLVT within 10 ps of hold in both modes, and routes the 6 nets whose pins changed. The figures below come from the runs named in the last column; the run records in runs/ give the history.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 (ceiling 100,000) | 70,464 synthesized, 92,059 after the ECO | eco-19, scripts/check_physical |
| SLIP_WINDOW | 64 to 256 UI, nearest 50,000 cells | 64 UI | first-synthesis |
| Throughput | tx_rate_pct 100 | 100.00 | bench run workload |
| Bench | every run passes | 12 of 12 (signoff bench: 18 of 18 items) | bench |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 | eco-12 sign-off (eco-13 to eco-19: passes, the same two survivors), and in CI |
| Coverage | 90% of lines and branches | 99.8% and 99.8% | signoff coverage, in CI |
| Gate-level simulation | every run, from random starts | passes on the synthesized and final netlists | route-7, eco-5, eco-7, eco-10, eco-12 and eco-13 to eco-19, signoff gatesim |
| Four-state: control outputs known after reset | all | 12 of 12 outputs | tests/xprop/run.sh |
| OCC pulses, no runt | exact pulse counts | 922 of 922 on the RTL, the synthesized netlist and the final netlists of route-7, eco-5, eco-7, eco-10, eco-12 and eco-13 to eco-19 | scripts/occ_pulse_sim |
| Setup at global placement, SS, ideal clocks (func, capture, shift) | within about 5% of each period | +23.0, +23.0, +234.4 ps; hold +31.4 ps | placement-grid |
| Setup / hold after the clock tree, SS and FF | no violation | +0.8 ps / +15.0 ps (the repair margin) | clock-tree-5 |
| Setup after routing, SS (func, capture, shift) | no violation | met: +6.9, +6.9, +230.8 ps (the output `phy_tx_phase[44]`; +12.5 ps at registers); met at TT and FF; eco-18: -62.4, -62.4 ps, met (6 endpoints); eco-17: -25.3, -25.3, met (26 endpoints); eco-16: -16.5, -16.5, met (4 endpoints); eco-15: -32.4, -32.4, met (9 endpoints); eco-14: -59.5, -59.5, met (26 endpoints); eco-13: -89, -89, met (21 endpoints); eco-12: -98, -98, met (64 endpoints); eco-10: -108, -108, met and -11; eco-7: -131, -131, -137 and -64; route-7 before the ECO: -287, -287, -344 | eco-19, signoff slack |
| Hold after routing, FF (func, capture, shift) | no violation | met: +8.8, +8.8, +8.8 ps (eco-18 the same); eco-17: -17.6, -17.6, -8.6 (26, 26 and 5 endpoints); eco-16: met, +10.1, +10.1, +0.3; eco-15: met, +7.7, +7.7, +1.0; eco-14: +6.8, +6.8, -0.2 (one endpoint in shift); eco-13: met, +2.2, +2.2, +0.1; eco-12: -57, -57, -57 (17, 17 and 26 endpoints); eco-10: -23, -23, -57 (18, 18 and 48); eco-7: -41, -41, -116; route-7: -117, -117, -396 at SS in shift | eco-19, signoff slack |
| Clock slew at TT; signal slew | 60 ps; 250 ps | met at every clock pin (eco-17: one pin at 99 ps); met at every corner, worst 239.9 ps at SS (eco-18: 1 pin over at SS, 251.5 ps; eco-17: 3 and 2; eco-16: 41 and 25; eco-15: 48 and 30; eco-14: 50 and 31; eco-13: 55 and 37; eco-12: 143 and 85; eco-10: 454 and 229) | eco-19, signoff clocks and electrical |
| Clock insertion at SS (core, axi, tx, rx) | 350 ps (420 ps axi_clk) | 664, 566, 475, 209 ps | eco-19, scripts/check_physical |
| Clock skew at SS (core, axi, tx, rx) | 80 ps | 520 (the divider register on the root net), 136, 127, 7.4 ps | eco-19, scripts/check_physical |
| scan_clk in shift at SS | 350 ps / 80 ps | 786 ps / 520 ps | eco-19, scripts/check_physical |
| SLVT share | at most 25% of cells | 18.5% | eco-19, scripts/check_physical |
| Utilization | 54%, 2:1 rectangle | 56.1%, core 324.0 x 162.0 um | eco-19, scripts/check_physical |
| Scan chains | at most 600 flops, one domain each | 32 chains, longest 355, all 32 shift in simulation on the final netlist | eco-19, scripts/scan_shift_sim |
| Global route overflow | none | none in the last step's route of 6 nets (eco-19), in the eighth (both runs), seventh and sixth rounds' routes of the changed nets, 1 gcell in the fifth's, 18 in the fourth's, 28 in the third's (eco-11: 45), none in the first two rounds'; 193 gcells in eco-8's route of the whole design and 142 in eco-7's (route-7 and route-8: 72), left to the detailed router | eco-7 to eco-19 |
| Detailed routing and DRC | no violation | 0 router violations and none in the command's routing check; the kit's deck finds nothing in the rules that it judges on the command's sample of the die's windows | eco-19, signoff routing and drc |
| LVS, equivalence, gate-level simulation | pass | pass (LVS traces the GDS's metal to the pins: the kit has no LVS deck) | eco-19, signoff lvs, equiv, gatesim |
| Power on the bench workload | | 159.1 mW (126.4 mW of it the macros' Liberty figures) | eco-19, signoff power |
| Static IR drop | 3% per rail (the block's own grid: 1%) | 0.93% (6.5 mV), fed at the block's M7 pins | eco-19, signoff ir |

Run names refer to the records in runs/. What is open, and why, is listed in signoff/pending and in runs/. `.ci/run` passed in a fresh clone of commit be61de9 with an empty HOME in 1,174 s (19.6 minutes, within the 20 aimed at, with the machine otherwise idle but for a two-thread probe; 23 minutes at 4dcfc6a beside an ECO route, 24 at 279696e, 23 at 314a8d9, 17 at da3123a, with the flow on eight threads as now) (model, function checks with coverage and mutants, four-state run, flow through global placement with its checks, OCC pulse simulation on the RTL and the synthesized netlist, early sign-off). Two mutants survive (see Known weaknesses).

## Known weaknesses

- The clock insertion and skew targets are missed at SS (see the table). The core tree is about 570 ps deep on average, and the ECO balances the AXI tree and each domain's `scan_clk` branch against it rather than shortening it.
- The nets that the ECO's rounds route again among the kept wires come out longer than the placement estimate, and than the same connections did in the route before: in eco-11, up to twice as long (14.6 to 27.9 fF, 20.9 to 41.8 fF), more than the third round's scaled estimate (1.7 times the platform's capacitance) allows. On eco-12's route the 60 nets over the slew limit were routed at about three times their pins' span, and their global-route guides already detour round the congested centre-east of the core, where the kept wires leave no tracks. The third round therefore leaves the wires of paths under 80 ps of setup slack alone and only swaps threshold voltages on them. The fourth round opened the critical nets over 250 ps of slew to the halfway split, and the one AXI read-data net that it split that way went from -1 to -62 ps of setup at sign-off. A timing-driven route of the changed nets has not been tried.
- The threshold-voltage repair of the third and fourth rounds stops short of what the routed wires need: the fourth round read -53.5 ps after its repair and -85.0 ps once the extraction of the kept nets was read again (the third: -57.3 and -97.5 ps). The likely cause, read from the figures and not checked in the tool's code, is that the timer estimates the nets of each swapped cell again, in place of their routed extraction. The fifth round (eco-14) reads the extraction again between three passes: each pass started from -79.7 ps on the kept nets' extraction and ended at -53.9 ps on the scaled estimate, since the worst path (the table row register into a script macro's address) has no cell whose threshold voltage makes up the difference.
- The fourth round's trim of hold buffers weighs hold slack only. Where it took out `hold27669`, the `BUFx2` in front of it (`hold24752`) was left driving the whole 52.5 fF wire to the flit buffer macro, which gave eco-13's worst setup path; that path now passes, and the pin after it was still over the slew limit in eco-14 (500 ps at SS) and eco-15 (392 ps), since the net is critical and later rounds keep it closed to the slew repairs; in eco-16 it is no longer among the slew misses, and which round's change brought it under was not looked into. From the fifth round on, a hold buffer whose removal would join pins over 20 um apart stays. The fifth round moved the late trunk copy `clock_trunk3_3` beside its level's buffer; two other copies, 51.8 and 56.4 ps late, lie over 40 um from theirs and stay.
- The sixth round's useful skew plans on the ECO's own view, whose AXI clock reads differently from the sign-off's: it delayed the clocks of five AXI read-data registers by eleven buffers, although eco-14's sign-off already passed them (by 3.5 ps and more), and took their hold margin at FF down by the buffers' delay. Its hold figure for each data input was meant to leave out the register's own paths, which a clock delay does not change, but the code compares the path's first pin, the clock's source, so it takes every path (the safe side, and fewer buffers than the inputs would allow). It is limited by hold at inputs that it does not aim at: script macro 0, the worst endpoint of eco-15, got no clock buffer because a few of its write-data inputs have 15.8 ps of hold slack in the ECO's view; the seventh round, which leaves such inputs to the hold repair, gave it one (it misses by 12.2 ps in eco-16). The delayed registers widen the core tree's spread, which the project's clock-tree targets already miss.
- The eighth round's buffers on the old route of slow critical nets are timed on the scaled placement estimate of their two halves, which reads these detouring nets far faster than routed: the split of the reset-tree net `net13535` put the reset handshake's paths at +88 ps and more in the ECO's view. At sign-off the 20 and 22 nets split in eco-17 and eco-18 went under the slew limit; the one pin left over it in eco-18, `script_stage2`'s D (251.5 ps at SS), is on the last net of that path, which the split left at -90.7 ps in its view; the last step (eco-19) gave that net's driver its SLVT cell, and no pin is over the limit (worst 239.9 ps at SS, 10 ps under it).
- The eighth round's clock move plans on the ECO's view, which after the round's repairs reads `next_script`'s path into script macro 0 at +49 ps where sign-off read -12.2 ps, so sign-off's failing starts are listed by hand in flow/eco_signoff_starts8.txt from eco-16's sign-off report and a ten-path report into the macro's address pin. In eco-17 it moved `next_script` onto a level-4 net of the core tree (18 loads), whose new route had more resistance (10.2 against 6.5 kohm summed over the extraction's resistors): the branch was clocked later, the flit macros lost hold from the AXI table registers and the register's clock pin broke the 60 ps clock slew limit. Since eco-18 such moves are refused, and `next_script` and `in_unit`, whose leaf hangs from that net, keep their clocks (script macro 0's address misses by 10.7 ps in eco-18; the last step's SLVT swaps on that path give +15.1 ps in eco-19).
- The first ECO route routes the whole design again (48 minutes of detailed routing), because a detailed route of the changed nets among the kept wires of the flow's route did not converge (run eco-1). The later routes keep every wire that their steps leave.
- The shift step mends hold only within each endpoint's functional setup slack less 40 ps. In eco-15, eco-16 and eco-18 the shift mode's hold is met, by +1.0, +0.3 and +8.8 ps at FF; in eco-14 it missed by 0.2 ps at one read-pointer synchronizer's first stage, which the shift step had left because its delay cell (90 to 150 ps at SS) was larger than the endpoint's functional setup slack (87.2 ps) less the guard allowed, and from the sixth round on the step puts a buffer there instead. Two first stages (1.0 and 1.9 ps in the seventh round's view) have 13 ps of functional setup slack, under the guard, and stay; first stage 6, which took a delay cell in the sixth round, misses setup by 16.5 ps in eco-16, so setup and shift hold pull against each other on these inputs. Before that, crossings and other paths that the functional mode bounds rather than times missed hold in shift at the TS link's output data registers and the lane FIFO's read-pointer synchronizers, with every domain on `scan_clk` through trees balanced on their mean arrival only, and the shift step left 13 of 101 endpoints unmended in eco-13's own view (-2.3 ps). In eco-18 the functional setup slack that the step reads came from the ECO's view after the eighth round's split of a reset-tree net, which times the split's two halves on the placement estimate: it read the reset handshake's paths at +88 to +203 ps (sign-off on eco-16: -16.5), and the step put a 104 ps delay cell on each of first stages 0 and 1, which the route gave -62.4 and -60.7 ps of setup at sign-off. The last step (eco-19) moved both cells onto the read-pointer input of the gate before them, which keeps the shift mode's hold and takes them off the reset path.
- The last step (eco-19) reads the ECO's view, which times the AXI read-data paths 82 ps worse than sign-off: it swapped cells and took two hold buffers off paths that sign-off already passed, and its route's report read -8.5 ps at one of them (`access_rdata[27]`), which sign-off passes. After its first swap pass its report read -823.9 ps of setup in the same session, although each printed swap had sped its endpoint, the next pass's path query found no endpoint under 0 ps and a fresh session on the written database read +6.9 ps. A later probe that repeats the step read the timer's worst slack at -1,200 ps right after the first swap while its path report in the same state showed nothing worse than -19.2 ps, which points to the timer's summary of the worst slack going stale after the swap; the timer's code was not read. The step decides on path queries and pin slacks, not on that figure.
- The margins left at sign-off are small: setup +6.9 ps at SS (the output `phy_tx_phase[44]`; +12.5 ps at registers), hold +8.8 ps at FF, and signal slew 239.9 ps against 250 ps at SS.
- In shift, the AXI clock gate's enable from `core_clk` is bounded by the core period rather than timed, because the gate's only load is the clock mux input that the mode disables.
- Synthesis merged the eight lanes' equal `phy_tx_phase` registers into lane 3's, so each of six registers drives eight ports along the south edge. The ECO gives them the kit's strongest scan flop and a clock buffer of their own one stage below the level above their old leaf, which trades their output slack against the port registers' skew; cloning them per lane has not been tried.
- The divider register, moved onto the core root net, launches into its scan-chain neighbour about 300 ps before that register's clock, which takes a chain of hold buffers; in eco-8, 17 of them lay on the part of the net that also reaches the AXI gate's enable.
- The delay chains of the ECO are sized at 24.5 ps a stage at SS, from the tree builder's own chain in route-7, and their effect at FF follows from the cells alone.
- The ECO's build stamps for the steps that eco-8 to eco-18 took from eco-7, eco-9, eco-10 and eco-12 to eco-16 were written by hand, after changes that leave those steps' products unchanged: for the shift step, whose constraints changed, its database was shown byte for byte equal; for the others the changes are file names, messages, comments and code that their round does not run (the stamps of all three rounds were written again after a comment in flow/eco_edits.tcl changed once eco-12 had run, and the stamps of rounds 1 to 3 again when the fourth round's code was added, which runs from round 4 on, those of rounds 1 to 4 again for the fifth round's code, those of rounds 1 to 5 for the sixth's, and those of rounds 1 to 6 after comments in the sixth round's code were corrected once eco-15 had run and the seventh round's code was added, and those of rounds 1 to 7 and of `eco_budget8` after each of the seven changes of the eighth round's code; eco-17 and eco-18 both start from the same `eco_route8` and `eco_budget8`; the stamps of `eco_budget4` to `eco_route9` after flow/eco_hold_budget.tcl gained code that runs from round 9 on). The third round's start (`eco_route3`) is eco-10's last route, the fourth's (`eco_route4`) eco-12's, the fifth's (`eco_route5`) eco-13's, the sixth's (`eco_route6`) eco-14's, the seventh's (`eco_route7`) eco-15's the eighth's (`eco_route8`) eco-16's, and the last step's (`eco_route9`) eco-18's, copied under the new steps' names: each step runs the same script on the same input, but that a new run repeats it byte for byte was not checked. A build from an empty folder runs every step.
- While both resets are asserted, `axi_clk` runs at the core rate. Paths between AXI registers are not timed at that rate, and every AXI register then loads its reset value whatever they carry.
- The OCC pulse simulation has no delays, so a runt from unequal path delays through a clock mux would not show. It loads the chains in full before it leaves test mode, as a tester would; a run that leaves unread registers unknown in the reset synchronizers' scan path shows an unknown AXI clock for two cycles (see tests/occ/README.rst).
- The sign-off DRC ran the kit's deck on the command's sample of the die's windows, not on the whole die.
- Two mutants survive and change nothing at the ports: a flit bank's read enable stuck on (the extra reads land after the wanted data has moved on) and a guard on the core busy flag whose case the acknowledge flags already block (the next table read is only faster). The restart of the lanes together after an underrun has no bench run of its own.

## RTL freeze

The RTL is frozen at commit aaadb48 ("Let the AXI clock run at the core rate while the divider is cleared"). The clock-tree and gate-level runs called for its last two changes, both in `clock_reset`: the AXI clock gate is clocked by the core OCC output (a stuck-high `axi_clk` in test mode, and an AXI tree one core tree late), and it passes every core pulse while the divider is cleared (AXI registers that missed their reset). A later RTL change needs a reason from a report, a review or a failing test, named in its commit message. Coverage (90% of lines and branches) and mutants run in CI from this commit on.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the Verilog RTL, one module per file; kit cells only inside the `sram_*`, `clock_gate`, `clock_mux` and `sync_2ff` wrappers |
| macros/ | simulation models of the five SRAM macro types |
| tb/ | the self-checking top-level testbench (twelve runs) |
| model/ | the Python reference model of the data path and the generator of the test vectors |
| tests/ | the model's vectors and the bad databases' generators (tests/cases/), the four-state run (tests/xprop/), and the OCC pulse bench (tests/occ/) |
| constraints/ | SDC for the func, shift and capture modes, by clock and interface |
| flow/ | flow settings and Tcl scripts by stage: synthesis, floorplan, pins, macros, power grid, scan, clock cells, clock tree, routing, ECO |
| scripts/ | the project's own checks: floorplan and scan targets, clock trees, SLVT share and chains (`check_physical`), scan shift and OCC pulse simulations |
| signoff/ | the sign-off configuration and the specification's limits |
| doc/ | interface specification, design plan, design review, integration notes, pin order |
| runs/ | the runs table, run records and the layout picture |

## Tools

The project needs the installed OpenROAD flow scripts with the ASAP7 kit, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff` command. `signoff` is the project's sign-off: only its verdict SIGNOFF PASS signs the design off, and the project writes no copy or test of its checks.

## Use

The test command, which CI runs:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` on four cores beside the rest, the four-state run, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, floorplan and scan targets), the OCC pulse simulation on the RTL and the synthesized netlist, and `signoff run --early` on the placed database. Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco` | the flow's stages into build/flow/, each redone only when the content of its inputs changed; `eco` repairs the routed database on its extraction in the functional and shift modes, routes the nets that it changed and writes the final report and GDS |
| `make signoff` | the level from the sources to GDS, then `signoff run signoff/tamarillo_spg.toml` and the project's own checks on the final database and netlist |
| `make check-physical`, `make check-physical-bad` | clock trees, SLVT share, chains and floorplan on a database (`PHYSICAL_ODB=`), and the same checks on the spoiled databases, which must fail |
| `make occ-sim`, `make scan-shift` | the OCC pulse simulation (`NETLIST=`) and the scan shift simulation |
| `make check-placed`, `make check-floorplan` | the checks of the placed design |
| `make bench`, `make model`, `make xprop` | the bench, the model's self-test and the four-state run |

The build folder is build/. Point it at a disk with room, for example `ln -s /var/cache/tamarillo-spg/build build`.
