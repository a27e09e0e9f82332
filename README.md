# tamarillo-spg

tamarillo-spg is the x8 PCIe stressed-pattern generator of a protocol-aware BERT ASIC. It streams 256-byte flits from a flit buffer, or ordered sets from a script table, adds CRC and interleaved FEC, stripes the bytes over eight lanes, scrambles each lane and frames it in 128b/130b blocks below 64 GT/s. A two-clock FIFO carries the lanes into the PHY clock, where a slip unit delays each lane by whole UI along a jitter profile and hands the sub-UI rest to the PHY interpolator. A training sequencer plays link partner over a TS link, walking the device under test through equalization presets into loopback. Control is AXI4-Lite. It is one flat ASAP7 block at 1.0625 GHz with 20 SRAM macros, closed in three modes (func, shift, capture).

![Routed layout of run clean-1](runs/clean-1-route.png)

The picture shows the routed database of run clean-1 before the ECO (standard cells in blue, macros in green): the flit buffer's four mirrored macro pairs along the north edge, the two script-table macros stacked against the upper east edge with their pins facing west, the lane FIFO macros in PHY lane order along the south edge, with the jitter profile macro between lanes 3 and 4, and the preset macro in the west strip. runs/final.png is the final database of run eco-19, the first flow's.

## Status

The block is built by the second form of its flow from this commit on: the clock-tree stage builds the trees to the plan's structure (SLVT trunks from each root to the middle of its domain, SLVT trees below them), placement, the tree's repair and the route's repair time the design on a wire estimate scaled to routed wires, global routing ends without overflow, and one ECO stage repairs the routed database on its own extraction in the functional and shift modes (`make eco`). The RTL keeps one `phy_tx_phase` register set per lane beside its pins. The eight ECO rounds of the first flow are gone (their records stay in runs/).

The first build of this flow from a clean checkout, run clean-1 (commit b05546f), reached the ECO and stopped there in a detailed route of the changed nets that did not converge; its ECO, run again with a full route on its database (clean-1-eco2, not a clean build), failed sign-off on clock slew, signal slew, setup (-338.7 ps at SS, from 17 hold buffers that the ECO's shift step had put on the `ts_valid` paths) and hold (-68.2 ps at FF) (runs/2026-12-25-clean-build.rst). Two causes were found on its databases (runs/2026-12-25-clock-leaves.rst): the tree builder, given leaf clusters of 30 within 50 um, had left leaf nets spanning up to 168 um, and the library's unconditioned check on the scan flops' `D` pins timed every functional path in shift. Commit 9d84826 lets the tree builder choose its clusters, makes `D` false in shift with the cell function as its reason, and repairs hold in the ECO to 20 ps.

Run clean-2 is `make signoff` in a fresh clone of commit 9d84826 (runs/2026-12-25-clean-2.rst). Its global route ended without overflow, the repair there closed setup and hold on the global route's parasitics in 80 minutes, and the flow's detailed route ended with no violation. Its routed extraction read -65.8 ps of setup and -15.3 ps of hold before the ECO. The ECO's repairs and its second full route followed; the sign-off verdict of clean-2 is given in its run record once it is known, and until then the second flow has not reached sign-off.

The last database that the sign-off command passed is that of the first flow, run eco-19 (commit 816c0c7, RTL aaadb48): **SIGNOFF PASS** (28 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults, record), with setup +6.9 ps at SS and hold +8.8 ps at FF in every mode. Its figures stay in the runs table and the run records. It is not the design of this commit, whose RTL differs in the phase registers, and a database built from this commit has not yet been signed off.

Targets and measured figures. The column of run clean-1 gives the figures that its build has reached; eco-19's are the first flow's.

| Target | Specification | clean-1 (commit b05546f) | eco-19 (first flow) | Source |
|---|---|---|---|---|
| Cells | about 50,000 first planned; 70,500 after synthesis (ceiling 100,000) | 70,585 synthesized; 87,066 after the route's repair | 70,464 synthesized, 92,059 after the ECO | clean-1 synthesis and route stage |
| SLIP_WINDOW | 64 to 256 UI | 64 UI | 64 UI | design plan, Sizing parameter |
| Throughput | tx_rate_pct 100 | 100.00 | 100.00 | bench run workload (CI at 548b800) |
| Bench | every run passes | 12 of 12 (signoff bench: 18 of 18 items) | 12 of 12 | CI at 548b800 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 (the same two survivors) | 29 of 30, 19 of 20 | CI at 548b800 |
| Coverage | 90% of lines and branches | 99.8% and 99.8% | 99.8% and 99.8% | CI at 548b800 |
| Four-state: control outputs known after reset | all | 12 of 12 | 12 of 12 | tests/xprop/run.sh (CI) |
| OCC pulses without delays | exact pulse counts, no runt | 922 of 922 on the RTL and the synthesized netlist (CI at 548b800) | 922 of 922 on the RTL and every netlist | scripts/occ_pulse_sim |
| OCC pulses with routed delays, SS and FF | exact pulse counts, no runt | not run on clean-1 (it has no final database) | 926 of 926 at SS and at FF | scripts/occ_timing_sim |
| Setup / hold after the clock tree (placement estimate) | no violation | +3.3 ps / +15.0 ps (the repair margin) | +0.8 ps / +15.0 ps (clock-tree-5) | clean-1 clock-tree stage |
| Global route overflow | none | none (13 congestion rounds) | 72 gcells left to the detailed router (route-7) | clean-1 route stage |
| Setup / hold on the global route's parasitics |  | -115.5 / -117.9 ps before the route's repair, +0.6 / -55.5 ps after it | not read | clean-1 route stage |
| Setup / hold on the routed extraction before the ECO | within about 30 ps of closure | -33.2 ps / -49.3 ps (TNS -706.8 ps), both corners on the route's extraction | -287 / -117 ps (route-7) | clean-1, the ECO's first report |
| Setup after the ECO, SS (func, capture, shift) | no violation | not reached: the ECO's route of its changed nets was stopped (2.5 million violations at 60% of the first pass); the ECO's view before that route: +9.6 ps | +6.9, +6.9, +230.8 ps | clean-1 |
| Hold after the ECO, FF (func, capture, shift) | no violation | not reached (the ECO's view before its route: +10.0 ps in func and in shift) | +8.8, +8.8, +8.8 ps | clean-1 |
| Clock slew at TT; signal slew | 60 ps; 250 ps | missed on the routed extraction: 1,052 ps at the clock muxes' select pins, up to 428 ps at seven scan_out ports | met; worst 239.9 ps at SS | clean-1 |
| Clock insertion at SS (core, axi, tx, rx) | 350 ps (420 ps axi_clk) | 380.6, 382.2, 299.1, 158.0 ps | 664, 566, 475, 209 ps | clean-1 clock-tree stage, placement estimate, scripts/check_physical |
| Clock skew at SS (core, axi, tx, rx) | 80 ps | 56.9, 69.8, 64.1, 5.0 ps | 520, 136, 127, 7.4 ps | clean-1 clock-tree stage, placement estimate, scripts/check_physical |
| Clock trees at FF | 350 ps (420) / 80 ps | met by every tree (core 221.6 to 267.0 ps) | not read | clean-1 clock-tree stage, placement estimate, scripts/check_physical |
| scan_clk in shift at SS, per domain (core, axi, tx, rx) | 350 ps / 80 ps | 364.5, 318.3, 416.0, 275.3 ps; skew 56.9, 69.8, 64.1, 5.0 ps | 786 ps / 520 ps over all domains | clean-1 clock-tree stage, placement estimate, scripts/check_physical |
| SLVT share | at most 25% of cells | 11.2% | 18.5% | clean-1 clock-tree stage, placement estimate, scripts/check_physical |
| Utilization | 54%, 2:1 rectangle | 53.0% at placement, 54.2% after the tree; core 324.0 x 162.0 um | 56.1%, core 324.0 x 162.0 um | clean-1 clock-tree stage, placement estimate, scripts/check_physical |
| Die area | 50,000 to 54,000 um2 (goal) | 53,542 um2 (326.16 x 164.16 um) | 53,542 um2 | floorplan |
| Scan chains | at most 600 flops, one domain each | 32 chains, longest 364 | 32 chains, longest 355, all 32 shift | clean-1 scan stitch |
| Detailed routing and DRC | no violation | 0 router violations in the flow's route (8 iterations) | 0; none in the deck's sample | clean-1 |
| LVS, equivalence, gate-level simulation | pass | not reached | pass | clean-1 |
| Power on the bench workload |  | not reached | 159.1 mW | clean-1 |
| Static IR drop | 3% per rail (the block's own grid: 1%) | not reached | 0.93% | clean-1 |

Run names refer to the records in runs/. What is open, and why, is listed in signoff/pending and in runs/. `.ci/run` passed in a fresh clone of commit 548b800 with an empty HOME in 1,377 s (23 minutes, at reduced priority beside the clean build's route): model, function checks with coverage and mutants, four-state run, flow through global placement with its checks, OCC pulse simulation on the RTL and the synthesized netlist, early sign-off. Two mutants survive (see Known weaknesses).

## Known weaknesses

- The clock trees miss the specification's insertion at SS on the core tree and, in shift, on the core, AXI and tx domains. On run clean-2's trees (clock-tree stage, placement estimate) the core registers and macros reach 384.3 ps against 350 ps, and in shift the core, AXI and tx domains 367.5, 351.1 and 405.5 ps. The AXI tree's skew is 113.6 ps at SS and 92.7 ps at FF against 80 ps: with the leaf clusters that the tree builder chooses, which removed the 168 um leaves behind clean-1's clock slew, the AXI tree lost the 72.6 ps that imposed clusters gave it (runs/2026-12-25-clock-leaves.rst), and the tree builder takes one set of clustering options for all trees in a session. The run record of the clock structure derives the floor of the core tree from the stage delays and gives six attempts. `scripts/check_physical` therefore fails on these figures.
- Timing drifts between the stages. On clean-2, setup read +5.6 ps after the clock tree, -93.8 ps on the global route's parasitics before the repair there (+0.6 ps after it), and -65.8 ps on the routed extraction before the ECO; hold read +15.0, -79.7, +15.0 and -15.3 ps. The routed database is thus 66 ps from setup closure, against the aim of about 30 ps, and the repair after global routing closes on parasitics that the route does not keep.
- The repair after global routing closed hold on clean-2 in 43 minutes with 1,312 buffers, most of them on the flit buffer macros' write inputs, whose clock pins stand 66 to 91 um from the nearest register leaf.
- The ECO repairs hold to a 20 ps margin: on clean-2 that put 5,821 hold buffers on 6,241 endpoints in the functional mode, where 484.7 ps of negative slack in all (worst -50.0 ps) was all that missed zero, and its shift step 2,397 more on 800 endpoints, of which about 750 are macro inputs. The shift step's buffers are still not weighed against functional setup: the scan flops' functional inputs are now false in shift (commit 9d84826), but the macros' inputs, which func also times, are repaired in shift alone. In shift the macros are outside the chains and their contents are not observed, and whether their inputs need a hold check in that mode was not decided.
- The ECO's detailed route of the nets whose pins changed, among the kept wires of the flow's route, does not converge (run clean-1: 2.5 million violations at 60% of its first pass), so the ECO takes out every signal wire and routes the design again, a second full detailed route. The cause was not found.
- While both resets are asserted, `axi_clk` runs at the core rate. Paths between AXI registers are not timed at that rate, and every AXI register then loads its reset value whatever they carry.
- The OCC pulse simulation with routed delays (`make occ-timing`) ran on eco-19's database only. Icarus checks no setup, hold or width, drops pulses shorter than their path delay, and leaves the macros' delays out (runs/2026-12-25-occ-timing.rst).
- views/ holds no committed views yet, and signoff/tamarillo_spg.toml lists no [[rebuilt]] entry: `make views` and its checks have run on eco-19's final database only (19 of 19 checks passed; the sign-off command's rebuilt check passed 4 of 4 on those views).
- The hand-off views' Liberty models are nominal (no OCV derates), and their AXI arcs count from `core_clk` edges, since a timing model takes only clocks on ports.
- The sign-off DRC runs the kit's deck on the command's sample of the die's windows, not on the whole die.
- Two mutants survive and change nothing at the ports: a flit bank's read enable stuck on (the extra reads land after the wanted data has moved on) and a guard on the core busy flag whose case no input sequence reaches (tb/README.rst argues both). No port check can catch them, and the bench may not reach inside the design.
- The lanes' restart after an underrun has a bench run at 64 GT/s only, made by stopping `core_clk`, because nothing over AXI empties the FIFO in mid-stream.

## RTL freeze

The RTL was frozen at commit aaadb48 ("Let the AXI clock run at the core rate while the divider is cleared"). One change followed, at commit 60ad3e5, for the reason that run eco-19's sign-off report gave: synthesis had merged the eight slip units' equal phase registers into lane 3's, so six registers drove all 48 `phy_tx_phase` pins along the south edge, and the worst endpoint of that report was `phy_tx_phase[44]`. Both phase registers of each slip unit now carry keep. A later RTL change needs a reason from a report, a review or a failing test, named in its commit message. Coverage (90% of lines and branches) and mutants run in CI.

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
| views/ | the committed hand-off views: LEF abstract, Liberty models at SS and FF, pin table |

## Tools

The project needs the installed OpenROAD flow scripts with the ASAP7 kit, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff` command. `signoff` is the project's sign-off: only its verdict SIGNOFF PASS signs the design off, and the project writes no copy or test of its checks.

## Use

The test command, which CI runs:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` on four cores beside the rest, the four-state run, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, floorplan and scan targets), the OCC pulse simulation on the RTL and the synthesized netlist, and `signoff run --early` on the placed database. Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco` | the flow's stages into build/flow/, each redone only when the content of its inputs changed; `eco` repairs the routed database on its extraction in the functional and shift modes, routes the nets that it changed and writes the final report and GDS |
| `make signoff` | the level from the sources to GDS, the hand-off views, then `signoff run signoff/tamarillo_spg.toml --record` and the project's own checks on the final database and netlist |
| `make views`, `make views-update`, `make views-bad` | the hand-off views from the final database into build/views/ (GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, the three modes' SDC, the pin table) with their checks; `views-update` copies the abstract, the models and the pin table into views/; `views-bad` shows the checks failing on spoiled copies |
| `make check-physical`, `make check-physical-bad` | clock trees, SLVT share, chains and floorplan on a database (`PHYSICAL_ODB=`), and the same checks on the spoiled databases, which must fail |
| `make occ-sim`, `make occ-timing`, `make scan-shift` | the OCC pulse simulation without delays (`NETLIST=`), with the final database's routed delays at SS and FF (`make occ-timing-bad` shows it failing on a runt), and the scan shift simulation |
| `make check-placed`, `make check-floorplan` | the checks of the placed design |
| `make bench`, `make model`, `make xprop` | the bench, the model's self-test and the four-state run |

The build folder is build/. Point it at a disk with room, for example `ln -s /var/cache/tamarillo-spg/build build`.
