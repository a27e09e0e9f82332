# tamarillo-spg

tamarillo-spg is the x8 PCIe stressed-pattern generator of a protocol-aware BERT ASIC. It streams 256-byte flits from a flit buffer, or ordered sets from a script table, adds CRC and interleaved FEC, stripes the bytes over eight lanes, scrambles each lane and frames it in 128b/130b blocks below 64 GT/s. A two-clock FIFO carries the lanes into the PHY clock, where a slip unit delays each lane by whole UI along a jitter profile and hands the sub-UI rest to the PHY interpolator. A training sequencer plays link partner over a TS link, walking the device under test through equalization presets into loopback. Control is AXI4-Lite. It is one flat ASAP7 block at 1.0625 GHz with 20 SRAM macros, closed in three modes (func, shift, capture).

![Layout of run clean-5-eco1](runs/clean-5-eco1.png)

The picture shows the database of run clean-5-eco1, the mended RTL after the ECO's first round (standard cells in blue, macros in green): the flit buffer's four mirrored macro pairs along the north edge, the two script-table macros stacked against the upper east edge with their pins facing west, the lane FIFO macros in PHY lane order along the south edge, with the jitter profile macro between lanes 3 and 4, and the preset macro in the west strip.

## Status

Release 1.0 has not been made, and the RTL is not signed off. The RTL changed after run clean-4 for a sixth fault at the ports (RTL freeze, below), and run clean-5 lays out that RTL from a clean checkout (runs/2026-12-27-clean-5.rst). It ran the stages through the route and the ECO's first round. Its last round repaired func and shift in its own view (setup +10.1 ps, hold +5.0 ps) but did not finish: its detailed route still had 36 violations after 15 passes, each of the later passes held for about 20 minutes by one region, and it was stopped at 08:28. No final database of clean-5 exists.

The database of clean-5's first ECO round (run clean-5-eco1) was taken through the final report, the GDS and `signoff run` without `--record`. It gives **SIGNOFF FAIL** (24 checks passed; open: slack, clocks, electrical; failed: record, because its figures differ from clean-4's recorded ones in runs/signoff.csv). Setup at SS misses by 76.1 ps at 81 endpoints in func and capture, hold at FF by 78.2 ps at 27 endpoints in func and capture and at 10 in shift, 235 pins are over the slew limit at SS (597.6 ps) and 11 clock pins over 60 ps at TT (128.5 ps). These are the misses that the last round was repairing. The bench (12 runs, with the sixth fault's case in rate32), gate-level simulation (24 of 24), equivalence, LVS, crossings, coverage (99.8% of lines and branches), mutants (29 of 30, 19 of 20 in control logic), the DRC deck's sample, power and IR drop pass on it.

The last complete layout, clean-4, is of the RTL before the sixth fault's mend. Its sign-off run gave SIGNOFF OPEN (24 passed; open: slack, clocks, electrical), with setup -46.7 ps at 5 endpoints, hold -4.7 ps and shift hold -35.3 ps, and its figures are still those in runs/signoff.csv.

Targets and measured figures. The clean-5-eco1 column is the sign-off run of the database of clean-5's first ECO round (RTL of commit 6b56408, flow of commit 62473e7); clean-4's is the sign-off run of its final database, with the RTL before the sixth fault's mend.

| Target | Specification | clean-5-eco1 (commit 62473e7) | clean-4 (commit cd42c2c) | Source |
|---|---|---|---|---|
| Cells | about 50,000 first planned; 70,500 after synthesis (ceiling 100,000) | 70,817 synthesized (size check passes) | 70,743 synthesized | sign-off size |
| Throughput | tx_rate_pct 100 | 100.00 | 100.00 | sign-off bench |
| Bench | every run passes | 12 of 12, with the sixth fault's case in rate32 (bench: 18 of 18 items) | 12 of 12 | sign-off bench |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 (the same two survivors) | 29 of 30, 19 of 20 | sign-off mutants |
| Coverage | 90% of lines and branches | 99.8% and 99.8% | 99.8% and 99.8% | sign-off coverage |
| Four-state: control outputs known after reset | all | 12 of 12 (CI at 62473e7) | 12 of 12 | tests/xprop/run.sh |
| OCC pulses without delays | exact pulse counts, no runt | 922 of 922 on the RTL and on clean-5-eco1's netlist; pass on the synthesized netlist (CI at 62473e7) | 922 of 922 on the RTL and the synthesized netlist | scripts/occ_pulse_sim |
| OCC pulses with routed delays, SS and FF | exact pulse counts, no runt | 926 of 926 at SS and at FF | not run | scripts/occ_timing_sim |
| Scan shift through every chain | every chain passes | 32 of 32 on clean-5-eco1's netlist | not run | scripts/scan_shift_sim |
| Setup / hold after the clock tree (placement estimate) | no violation | +22.0 ps / +15.0 ps | +0.9 ps / +15.0 ps | clock-tree stage |
| Global route overflow | none | none (1,061,224 um) | none (1,066,676 um) | route stage |
| Setup / hold on the routed extraction before the ECO | within about 30 ps of closure | -64.1 ps / -7.8 ps | -63.2 ps / -16.9 ps | the ECO's first report |
| Setup, SS (func, capture, shift) | no violation | -76.1 ps (81 endpoints), -76.1 ps, met | -46.7 ps (5 endpoints), -46.7 ps, met | sign-off |
| Setup, TT and FF | no violation | met | met | sign-off |
| Hold, FF (func, capture, shift) | no violation | -78.2 ps (27 endpoints), -78.2 ps, -78.2 ps (10) | -4.7 ps (2), -4.7 ps; shift -35.3 ps at 14 registers and -19.4 ps at 39 outputs | sign-off |
| Hold, TT and SS | no violation | TT -57.8 ps (21 in func, 9 in shift), SS -27.2 ps (12 in func) and -20.6 ps (7 in shift) | met in func and capture; shift at TT -8.7 ps | sign-off |
| Clock slew at TT; signal slew at SS; fanout | 60 ps; 250 ps; 32 | 11 clock pins over (128.5 ps); 235 pins over (597.6 ps), 94 at TT, 68 at FF; met | 8 clock pins over (94.8 ps); 8 pins over (258.9 ps), 3 at FF; met | sign-off |
| Clock insertion and skew at SS (core, axi, tx, rx) | 350 ps (420 ps axi_clk) / 80 ps | 532.5 / 154.0, 433.0 / 94.4, 312.6 / 37.3, 185.7 / 22.1 ps | 534.0 / 116.9, 409.0 / 100.1, 339.1 / 77.7, 178.2 / 22.2 ps | scripts/check_physical on the database and its extraction |
| Die area | 50,000 to 54,000 um2 (goal) | 53,542 um2 (326.16 x 164.16 um) | 53,542 um2 | floorplan |
| Utilization | 54%, 2:1 rectangle | 55% after the flow's route (29,049 um2) | 55% after the flow's route (28,958 um2) | route stage |
| Scan chains | at most 600 flops, one domain each | 32 chains of 11,025 flops, at most 364 | 32 chains of 11,022 flops, at most 364 | scan stitching |
| Detailed routing and DRC | no violation | 0 router violations; the DRC deck's sample passes | 0; the sample passes | sign-off |
| LVS, equivalence, gate-level simulation, crossings | pass | pass (gate-level 24 of 24) | pass | sign-off |
| Power and static IR drop | 3% per rail | 164.95 mW at TT; IR check passes | 164.8 mW at TT; IR check passes | sign-off |
| Build time from a clean checkout | well inside one session (about five hours) | not reached: 3 h 11 min to the end of the ECO's first round, then the last round's route was stopped after 2 h 46 min | not measured (several starts) | run records |

Run names refer to the records in runs/. What is open, and why, is listed in signoff/pending and in runs/. `.ci/run` passed in a fresh clone of commit 62473e7 with an empty HOME in 936 s (15.6 minutes, at reduced priority beside clean-5's global route): model, function checks with coverage and mutants, four-state run, flow through global placement with its checks, OCC pulse simulation on the RTL and the synthesized netlist, early sign-off.

## Known weaknesses

- The ECO's last round repairs on the extraction of the first round's full route and routes the nets that it changed along the kept guides. It times the shift mode as a second OpenSTA mode, with a scene at each corner, so that one hold repair covers func and shift. The wires of the changed nets are repaired on the placement estimate, so the round's own view is not the sign-off's.
- The last round repairs setup by resizing alone: the resizer's buffering moves build their trees from the kept routes and stopped with RSZ-0074 on a test design. Its slew repair upsizes drivers by the ratio of the extracted slew to the limit, since `repair_design` does not see the extracted wires of the nets that it leaves alone.
- The ECO and the route's repairs time both corners in one session. There the generated `axi_clk` carries slow-corner slews up to its source at the fast corner (probe swap-1), so some hold buffers on paths into AXI registers may answer misses that sign-off, one corner at a time, does not see. The ECO put 5,821 hold buffers on 6,241 endpoints under its 20 ps margin on clean-3, where 484.7 ps of negative slack in all was all that missed zero.
- On clean-3, the clock trees missed the specification's insertion at SS on the core tree (465.6 ps against 350 ps on the final database), in shift on the core and tx domains (448.8 and 470.4 ps), and the skew target on the core and AXI trees at both corners (AXI 124.5 ps at SS). The routed trees are about 80 ps later than the clock-tree stage's estimate (384.3 ps for the core tree on clean-2's clock-tree database, whose stage inputs clean-3 shares). The floor and six attempts are in the clock structure's run record; `scripts/check_physical` therefore failed; it was not run on clean-4.
- Clock pins over 60 ps of slew at TT sit on leaves that span 45 to 135 um. The ECO's first round splits such leaves, which left 8 pins over on clean-4 (94.8 ps). The routed core tree reaches 534.0 ps at SS with 116.9 ps of skew on clean-4, later than clean-3's 465.6 ps: the first round routes the clock nets again with every signal net.
- The last round's detailed route converges slowly on the kept wires: clean-4's took 22 passes, and clean-5's still had 36 violations after 15 passes, when one region held each later pass for about 20 minutes on a single thread. Its cause was not found, so a build from a clean checkout cannot be relied on to finish within one session.
- Timing drifts between the stages: on clean-4 setup read +0.9 ps after the clock tree, +1.0 ps after the route's repair on the global route, -63.2 ps on the routed extraction before the ECO, -187.2 ps on the extraction of the ECO's first-round route, +10.2 ps in the last round's own view, and -46.7 ps at sign-off.
- While both resets are asserted, `axi_clk` runs at the core rate. Paths between AXI registers are not timed at that rate, and every AXI register then loads its reset value whatever they carry.
- Icarus, which runs the OCC pulse simulation with routed delays, checks no setup, hold or width, drops pulses shorter than their path delay, and leaves the macros' delays out (runs/2026-12-25-occ-timing.rst).
- views/ holds no committed views, and signoff/tamarillo_spg.toml lists no [[rebuilt]] entry: `make views` ran on clean-3's final database (runs/2026-12-25-clean-3.rst), but that database is not signed off, so its views were not committed as hand-off views.
- The hand-off views' Liberty models are nominal (no OCV derates), and their AXI arcs count from `core_clk` edges, since a timing model takes only clocks on ports.
- The sign-off DRC runs the kit's deck on the command's sample of the die's windows (113 of 561 on clean-3), not on the whole die.
- Two mutants survive and change nothing at the ports: a flit bank's read enable stuck on (the extra reads land after the wanted data has moved on) and a guard on the core busy flag whose case no input sequence reaches (tb/README.rst argues both). No port check can catch them, and the bench may not reach inside the design.
- The bench reaches a RATE change while a flit still waits for credit only where `tx_clk` stops just as a flit starts, about one stop point in eight, so rate32 stops after words 56, 57, 58 and 59. Those points were found with a copy of the bench that printed the flit source's state, which is not kept. If earlier parts of rate32 or the credit timing change, the rounds can pass without reaching the case, since the ports do not show whether a flit was under way. For the same reason the check takes the count of framed flits that fits the credit rule, and would accept one framed flit too many if every bit of it were right.
- In test mode the AXI outputs are offered only in cycles that the AXI domain takes, but `axi_phase` holds its value while the core domain is held. A master that follows a delayed copy of `axi_phase` must therefore have no access under way across a test-mode hold (Integration notes, AXI master on core_clk).
- The bench's minimum tx reset lasts 1,998 ps rather than 2,000 ps: in a simulation without delays a release exactly on the second edge is never taken at that edge, which is the case that the run must reach.
- The lanes' restart after an underrun has a bench run at 64 GT/s only, made by stopping `core_clk`, because nothing over AXI empties the FIFO in mid-stream.

## RTL freeze

The RTL was frozen at commit aaadb48 ("Let the AXI clock run at the core rate while the divider is cleared"). One change followed, at commit 60ad3e5, for the reason that run eco-19's sign-off report gave: synthesis had merged the eight slip units' equal phase registers into lane 3's, so six registers drove all 48 `phy_tx_phase` pins along the south edge, and the worst endpoint of that report was `phy_tx_phase[44]`. Both phase registers of each slip unit now carry keep. A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

Five faults seen at the ports against the Interface specification followed, each with a bench run that fails on the RTL before its mend (commit 27c6fd3 lists the messages): the tail of the last 128b/130b block lost at a change to 64 GT/s, training going on through an AXI reset, `phy_tx_valid`, `ts_ready` and the AXI ready and valid outputs staying high while test mode holds their domain, a tx reset of the minimum width leaving the tx side at its reset configuration, and an AXI reset changing data held for the tx handshakes. The mends are in commits 49f0f4c and e8bbfb4, and the layout was built again for them. Coverage (90% of lines and branches) and mutants run in CI.

A sixth fault followed, with a case in run rate32 that fails on the RTL before its mend: when STREAM_ENABLE was cleared and set again at a new RATE while the last flit still waited for lane FIFO credit, every later flit kept the old framing and the range carried on instead of starting again at FIRST, and a restart a few cycles after a flit had ended packed that flit's last beats in the new framing. The mend is in commit 6b56408, and the layout was built again for it (run clean-5).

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
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco` | the flow's stages into build/flow/, each redone only when the content of its inputs changed; `eco` repairs the routed database on its extraction in the functional and shift modes and routes it again, then repairs the functional mode on the extraction of that route, routes the nets that it changed and writes the final report and GDS |
| `make signoff` | the level from the sources to GDS, the hand-off views, then `signoff run signoff/tamarillo_spg.toml --record` and the project's own checks on the final database and netlist |
| `make views`, `make views-update`, `make views-bad` | the hand-off views from the final database into build/views/ (GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, the three modes' SDC, the pin table) with their checks; `views-update` copies the abstract, the models and the pin table into views/; `views-bad` shows the checks failing on spoiled copies |
| `make check-physical`, `make check-physical-bad` | clock trees, SLVT share, chains and floorplan on a database (`PHYSICAL_ODB=`), and the same checks on the spoiled databases, which must fail |
| `make occ-sim`, `make occ-timing`, `make scan-shift` | the OCC pulse simulation without delays (`NETLIST=`), with the final database's routed delays at SS and FF (`make occ-timing-bad` shows it failing on a runt), and the scan shift simulation |
| `make check-placed`, `make check-floorplan` | the checks of the placed design |
| `make bench`, `make model`, `make xprop` | the bench, the model's self-test and the four-state run |

The build folder is build/. Point it at a disk with room, for example `ln -s /var/cache/tamarillo-spg/build build`.
