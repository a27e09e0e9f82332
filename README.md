# tamarillo-spg

tamarillo-spg is the x8 PCIe stressed-pattern generator of a protocol-aware BERT ASIC. It streams 256-byte flits from a flit buffer, or ordered sets from a script table, adds CRC and interleaved FEC, stripes the bytes over eight lanes, scrambles each lane and frames it in 128b/130b blocks below 64 GT/s. A two-clock FIFO carries the lanes into the PHY clock, where a slip unit delays each lane by whole UI along a jitter profile and hands the sub-UI rest to the PHY interpolator. A training sequencer plays link partner over a TS link, walking the device under test through equalization presets into loopback. Control is AXI4-Lite. It is one flat ASAP7 block at 1.0625 GHz with 20 SRAM macros, closed in three modes (func, shift, capture).

![Layout of run clean-6](runs/clean-6-final.png)

The picture shows the final database of run clean-6 (standard cells in blue, macros in green): the flit buffer's four mirrored macro pairs along the north edge, the two script-table macros stacked against the upper east edge with their pins facing west, the lane FIFO macros in PHY lane order along the south edge, with the jitter profile macro between lanes 3 and 4, and the preset macro in the west strip.

## Status

Release 1.0 has not been made, and the design is not signed off. Run clean-6 lays out the current RTL, with the mends of the sixth and seventh port faults (RTL freeze, below), from a clean checkout to a final database (runs/2026-12-27-clean-6.rst). Its ECO ends at the first round's route: the last round repaired func and shift in its own view, but its route stopped with DRT-0206, so that round is not part of the flow's ECO stage (Known weaknesses).

The sign-off run of clean-6 gives **SIGNOFF OPEN**: 25 checks passed; open: slack, electrical. Setup at SS misses by 70.2 ps at 55 endpoints in func and capture, hold at FF by 24.3 ps at 150 endpoints in func and capture, shift hold by 38.3 ps at FF (31 endpoints, a reset synchronizer's first stage) and by 16.0 ps at 27 AXI outputs, and 264 pins are over the slew limit at SS (480.7 ps). Every clock check passes, with no clock pin over 60 ps. The bench (12 runs, with the seventh fault's case in slip64), gate-level simulation (24 of 24), equivalence, LVS, crossings, coverage (99.8% of lines and branches), mutants (29 of 30, 19 of 20 in control logic), routing, the DRC deck's sample, power and IR drop pass on it. Its figures are recorded in runs/signoff.csv. A first sign-off run of the same database, made before the stale clocks row was taken out of signoff/pending, failed the clocks check on that row alone.

Targets and measured figures. The clean-6 column is the sign-off run of its final database (RTL of commit b51f84e, flow of commit 9232361); clean-5-eco1's is the sign-off run of clean-5's first-round database, with the RTL before the seventh fault's mend.

| Target | Specification | clean-6 (commit 9232361) | clean-5-eco1 (commit 62473e7) | Source |
|---|---|---|---|---|
| Cells | about 50,000 first planned; 70,500 after synthesis (ceiling 100,000) | 70,851 synthesized (size check passes) | 70,817 synthesized | sign-off size |
| Throughput | tx_rate_pct 100 | 100.00 | 100.00 | sign-off bench |
| Bench | every run passes | 12 of 12, with the seventh fault's case in slip64 (bench: 18 of 18 items) | 12 of 12 | sign-off bench |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 (the same two survivors) | 29 of 30, 19 of 20 | sign-off mutants |
| Coverage | 90% of lines and branches | 99.8% and 99.8% | 99.8% and 99.8% | sign-off coverage |
| Four-state: control outputs known after reset | all | 12 of 12 (CI at 999da51) | 12 of 12 | tests/xprop/run.sh |
| OCC pulses without delays | exact pulse counts, no runt | 922 of 922 on the RTL and on clean-6's netlist; pass on the synthesized netlist (CI at 999da51) | 922 of 922 on the RTL and on the netlist | scripts/occ_pulse_sim |
| OCC pulses with routed delays, SS and FF | exact pulse counts, no runt | 926 of 926 at SS and at FF | 926 of 926 at SS and at FF | scripts/occ_timing_sim |
| Scan shift through every chain | every chain passes | 32 of 32 on clean-6's netlist | 32 of 32 | scripts/scan_shift_sim |
| Setup / hold after the clock tree (placement estimate) | no violation | +6.3 ps / +12.5 ps | +22.0 ps / +15.0 ps | clock-tree stage |
| Global route overflow | none | none (1,066,607 um) | none (1,061,224 um) | route stage |
| Setup / hold on the routed extraction before the ECO | within about 30 ps of closure | -42.5 ps / -1.9 ps | -64.1 ps / -7.8 ps | the ECO's first report |
| Setup, SS (func, capture, shift) | no violation | -70.2 ps (55 endpoints), -70.2 ps, met | -76.1 ps (81 endpoints), -76.1 ps, met | sign-off |
| Setup, TT and FF | no violation | met | met | sign-off |
| Hold, FF (func, capture, shift) | no violation | -24.3 ps (150 endpoints), -24.3 ps, -38.3 ps (31) and -16.0 ps at 27 AXI outputs | -78.2 ps (27), -78.2 ps, -78.2 ps (10) | sign-off |
| Hold, TT and SS | no violation | met in func and capture; shift -23.1 ps at TT (1 endpoint, and -3.2 ps at 6 outputs), -3.4 ps at SS (1) | TT -57.8 ps, SS -27.2 ps and -20.6 ps | sign-off |
| Clock slew at TT; signal slew at SS; fanout | 60 ps; 250 ps; 32 | met; 264 pins over (480.7 ps), 116 at TT, 98 at FF; met | 11 clock pins over (128.5 ps); 235 pins over (597.6 ps); met | sign-off |
| Clock insertion and skew at SS (core, axi, tx, rx) | 350 ps (420 ps axi_clk) / 80 ps | 512.4 / 87.1, 401.6 / 92.2, 323.6 / 53.4, 171.8 / 13.6 ps | 532.5 / 154.0, 433.0 / 94.4, 312.6 / 37.3, 185.7 / 22.1 ps | scripts/check_physical on the database and its extraction |
| Die area | 50,000 to 54,000 um2 (goal) | 53,542 um2 (326.16 x 164.16 um) | 53,542 um2 | floorplan |
| Utilization | 54%, 2:1 rectangle | 55% after the flow's route (29,034 um2) | 55% after the flow's route (29,049 um2) | route stage |
| Scan chains | at most 600 flops, one domain each | 32 chains of 11,033 flops, at most 365 | 32 chains of 11,025 flops, at most 364 | scan stitching |
| Detailed routing and DRC | no violation | 0 router violations; the DRC deck's sample passes | 0; the sample passes | sign-off |
| LVS, equivalence, gate-level simulation, crossings | pass | pass (gate-level 24 of 24) | pass | sign-off |
| Power and static IR drop | 3% per rail | 164.9 mW at TT; IR check passes | 164.95 mW at TT; IR check passes | sign-off |
| Hand-off views | checks pass | 19 of 19 view checks pass (`make views`); not committed, since the database is not signed off | not written | flow/views_check.tcl |
| Build time from a clean checkout | well inside one session (about five hours) | 4 h 13 min to the final report and GDS (09:42 to 13:55), 32 minutes of it in the last round, which the stage no longer runs | not reached | run records |

Run names refer to the records in runs/. What is open, and why, is listed in signoff/pending and in runs/. `.ci/run` passed in a fresh clone of commit 999da51 with an empty HOME in 593 s (9.9 minutes, with the machine otherwise idle): model, function checks with coverage and mutants, four-state run, flow through global placement with its checks, OCC pulse simulation on the RTL and the synthesized netlist, early sign-off.

## Known weaknesses

- The ECO ends at its first round, whose full route of every signal net, the clock nets among them, moves timing after the repair: on clean-6 setup read -42.5 ps on the flow route's extraction, -182.3 ps on the repair's placement estimate, -105.5 ps on the extraction of the first round's route and -70.2 ps at sign-off, and hold at FF went from the repair's 20 ps margin to -30.9 ps on that extraction and -24.3 ps at sign-off.
- The last round's scripts, flow/eco_final.tcl (repair on the first round's extraction, with func and shift in one hold repair) and flow/eco_final_route.tcl (the route of the repaired database in a session of its own), stay in the tree outside the ECO stage. They run as the stage's last two steps at commit 48fc9cf. On clean-6 the repair reached setup +10.0 ps and hold +8.4 ps at FF in its own view (shift -12.5 ps), and the route, which keeps the wires of the 705 clock nets that the repair left alone, stopped with DRT-0206 after its first pass, with connectivity broken on kept clock nets. A likely cause, not checked, is that the new global route's guides no longer cover the kept wires. The variant that takes out every wire (commit db812f0) converged in eight passes on clean-5's database but read setup -172.0 ps on its extraction where its repair had read +10.1 ps. A detailed route of the changed nets among every other net's kept wires (clean-5) had not converged after 15 passes.
- The last round repairs setup by resizing alone, because the resizer's buffering moves build their trees from the kept routes and stopped with RSZ-0074 on a test design. Its slew repair upsizes drivers by the ratio of the extracted slew to the limit, since `repair_design` does not see the extracted wires of the nets that it leaves alone.
- The ECO and the route's repairs time both corners in one session. There the generated `axi_clk` carries slow-corner slews up to its source at the fast corner (probe swap-1), so some hold buffers on paths into AXI registers may answer misses that sign-off, one corner at a time, does not see. The ECO put 5,821 hold buffers on 6,241 endpoints under its 20 ps margin on clean-3, where 484.7 ps of negative slack in all was all that missed zero.
- On clean-6, the clock trees miss the specification's insertion at SS on the core tree (512.4 ps against 350 ps; 383.9 ps at FF), in shift on the core and tx domains (495.7 and 494.8 ps), and the skew target on the core and AXI trees (87.1 and 92.2 ps at SS). The latest AXI sink is `u_reg_file.u_rx_reset_sync.first_stage` (401.6 ps against a mean of 365.2 ps), which is also the worst shift-hold endpoint. The floor and six attempts are in the clock structure's run record, and `scripts/check_physical` fails on these figures (3 checks passed, 6 failed).
- Clock pins over 60 ps of slew at TT sat on leaves whose buffer was far from some of its sinks. The ECO's first round gives the sinks over 20 um from a slow leaf's buffer twin buffers of their own (8 on clean-6), which left no clock pin over 60 ps at sign-off. The routed core tree still misses its insertion target (Clock insertion in the table).
- Timing drifts between the stages: on clean-6 setup read +6.3 ps after the clock tree, +0.3 ps after the route's repair on the global route, -42.5 ps on the routed extraction before the ECO and -70.2 ps at sign-off.
- While both resets are asserted, `axi_clk` runs at the core rate. Paths between AXI registers are not timed at that rate, and every AXI register then loads its reset value whatever they carry.
- Icarus, which runs the OCC pulse simulation with routed delays, checks no setup, hold or width, drops pulses shorter than their path delay, and leaves the macros' delays out (runs/2026-12-25-occ-timing.rst).
- views/ holds no committed views, and signoff/tamarillo_spg.toml lists no [[rebuilt]] entry: `make views` ran on clean-6's final database and its 19 checks passed, but that database is not signed off, so its views were not committed as hand-off views.
- The hand-off views' Liberty models are nominal (no OCV derates), and their AXI arcs count from `core_clk` edges, since a timing model takes only clocks on ports.
- The sign-off DRC runs the kit's deck on the command's sample of the die's windows (113 of 561 on clean-6), not on the whole die.
- Two mutants survive and change nothing at the ports: a flit bank's read enable stuck on (the extra reads land after the wanted data has moved on) and a guard on the core busy flag whose case no input sequence reaches (tb/README.rst argues both). No port check can catch them, and the bench may not reach inside the design.
- The bench reaches a RATE change while a flit still waits for credit only where `tx_clk` stops just as a flit starts, about one stop point in eight, so rate32 stops after words 56, 57, 58 and 59. Those points were found with a copy of the bench that printed the flit source's state, which is not kept. If earlier parts of rate32 or the credit timing change, the rounds can pass without reaching the case, since the ports do not show whether a flit was under way. For the same reason the check takes the count of framed flits that fits the credit rule, and would accept one framed flit too many if every bit of it were right.
- In test mode the AXI outputs are offered only in cycles that the AXI domain takes, but `axi_phase` holds its value while the core domain is held. A master that follows a delayed copy of `axi_phase` must therefore have no access under way across a test-mode hold (Integration notes, AXI master on core_clk).
- The bench's minimum tx reset lasts 1,998 ps rather than 2,000 ps: in a simulation without delays a release exactly on the second edge is never taken at that edge, which is the case that the run must reach.
- The lanes' restart after an underrun has a bench run at 64 GT/s only, made by stopping `core_clk`, because nothing over AXI empties the FIFO in mid-stream.

## RTL freeze

The RTL was frozen at commit aaadb48 ("Let the AXI clock run at the core rate while the divider is cleared"). A later change needs a reason from a report, a review or a failing test, named in its commit message. These changes followed, each bench case failing on the RTL before its mend:

| Commits | Reason | Bench runs |
|---|---|---|
| 60ad3e5 | run eco-19's sign-off report: synthesis had merged the eight slip units' phase registers, so six registers drove all 48 `phy_tx_phase` pins | none (a structure change) |
| 49f0f4c, e8bbfb4 | five faults at the ports against the Interface specification (commit 27c6fd3 lists the bench messages) | rate32, rate64, reset_tx, reset_axi |
| 6b56408 | a restart at a new RATE while the last flit still waits for lane FIFO credit | rate32 |
| b51f84e | the slip shift of the words that leave in slots of the old rate after a RATE change | slip64 |

Coverage (90% of lines and branches) and mutants run in CI.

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
| runs/ | the runs table, run records, the sign-off command's recorded figures and the layout picture |
| views/ | the hand-off views to be committed from a signed-off database (LEF abstract, Liberty models at SS and FF, pin table); not yet present |

## Tools

The project needs the installed OpenROAD flow scripts with the ASAP7 kit, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff` command. `signoff` is the project's sign-off: only its verdict SIGNOFF PASS signs the design off, and the project writes no copy or test of its checks.

## Use

The test command, which CI runs:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` on four cores beside the rest, the four-state run, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, floorplan and scan targets), the OCC pulse simulation on the RTL and the synthesized netlist, and `signoff run --early` on the placed database. Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco` | the flow's stages into build/flow/, each redone only when the content of its inputs changed; `eco` repairs the routed database on its extraction in the functional and shift modes, routes every signal net again and writes the final report and GDS of that database |
| `make signoff` | the level from the sources to GDS, the hand-off views, then `signoff run signoff/tamarillo_spg.toml --record` and the project's own checks on the final database and netlist |
| `make views`, `make views-update`, `make views-bad` | the hand-off views from the final database into build/views/ (GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, the three modes' SDC, the pin table) with their checks; `views-update` copies the abstract, the models and the pin table into views/; `views-bad` shows the checks failing on spoiled copies |
| `make check-physical`, `make check-physical-bad` | clock trees, SLVT share, chains and floorplan on a database (`PHYSICAL_ODB=`), and the same checks on the spoiled databases, which must fail |
| `make occ-sim`, `make occ-timing`, `make scan-shift` | the OCC pulse simulation without delays (`NETLIST=`), with the final database's routed delays at SS and FF (`make occ-timing-bad` shows it failing on a runt), and the scan shift simulation |
| `make check-placed`, `make check-floorplan` | the checks of the placed design |
| `make bench`, `make model`, `make xprop` | the bench, the model's self-test and the four-state run |

The build folder is build/. Point it at a disk with room, for example `ln -s /var/cache/tamarillo-spg/build build`.
