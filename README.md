# tamarillo-spg

tamarillo-spg is the x8 PCIe stressed-pattern generator of a protocol-aware BERT ASIC. It streams 256-byte flits from a flit buffer, or ordered sets from a script table, adds CRC and interleaved FEC, stripes the bytes over eight lanes, scrambles each lane and frames it in 128b/130b blocks below 64 GT/s. A two-clock FIFO carries the lanes into the PHY clock, where a slip unit delays each lane by whole UI along a jitter profile and hands the sub-UI rest to the PHY interpolator. A training sequencer plays link partner over a TS link, walking the device under test through equalization presets into loopback. Control is AXI4-Lite. It is one flat ASAP7 block at 1.0625 GHz with 20 SRAM macros, closed in three modes (func, shift, capture).

![Routed layout of run eco-7](runs/final.png)

The picture shows the routed database of run eco-7 (standard cells in blue, macros in green): the flit buffer's four mirrored macro pairs along the north edge, the two script-table macros stacked against the upper east edge with their pins facing west, the lane FIFO macros in PHY lane order along the south edge, with the jitter profile macro between lanes 3 and 4, and the preset macro in the west strip. The picture after the clock tree of run clock-tree-3 is runs/clock-tree.png.

## Status

The design is **not signed off**. The ECO stage (run eco-7, commit b508b9d, RTL aaadb48) reworks the clock network of the routed database (run route-8, which rebuilt route-7 exactly from the committed files), repairs it on extracted parasitics in the functional mode, mends hold from the scan inputs in the shift mode, and routes it again. Its full sign-off run gave SIGNOFF FAIL (failed: routing, drc, lvs; open: slack, clocks, electrical; 22 checks passed), where routing, DRC and LVS failed only because their rows in signoff/pending had nothing left under them: the command's routing check, the kit's deck on the command's sample of windows and the GDS's wires all pass now. With those rows removed, a second full sign-off run on the same database gave **SIGNOFF OPEN** (25 passed; open: slack, clocks, electrical), every failure on the pending list, with the same figures. eco-5's routing, DRC and LVS failures came from writing the database after the ECO's own extraction. Against eco-5, setup at SS went from -158 to -131 ps (314 endpoints), shift setup from -219 to -137 ps (one endpoint), and no hold miss in shift comes from a scan input any more; hold at FF stays at -41 ps, the PHY phase outputs at -64 ps, and shift hold misses at -116 ps on crossings. What stays open, and why, is in signoff/pending and in the run record runs/2026-12-24-eco-steps.rst. The figures below come from the runs named in the last column.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 (ceiling 100,000) | 70,464 synthesized, 88,198 after the ECO | eco-7, scripts/check_physical |
| SLIP_WINDOW | 64 to 256 UI, nearest 50,000 cells | 64 UI | first-synthesis |
| Throughput | tx_rate_pct 100 | 100.00 | bench run workload |
| Bench | every run passes | 12 of 12 (signoff bench: 18 of 18 items) | bench |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 | eco-7 sign-off, and in CI |
| Coverage | 90% of lines and branches | 99.8% and 99.8% | signoff coverage, in CI |
| Gate-level simulation | every run, from random starts | passes on the synthesized and final netlists | route-7, eco-5 and eco-7, signoff gatesim |
| Four-state: control outputs known after reset | all | 12 of 12 outputs | tests/xprop/run.sh |
| OCC pulses, no runt | exact pulse counts | 922 of 922 on the RTL, the synthesized netlist and the final netlists of route-7, eco-5 and eco-7 | scripts/occ_pulse_sim |
| Setup / hold after the clock tree, SS and FF | no violation | +0.8 ps / +15.0 ps (the repair margin) | clock-tree-5 |
| Setup after routing, SS (func, capture, shift) | no violation | -131, -131, -137 ps (314 endpoints in func, one in shift); output setup -64 ps (48 ports); eco-5: -158, -158, -219; route-7 before the ECO: -287, -287, -344 | eco-7, signoff slack |
| Hold after routing, FF (func, capture), SS (shift) | no violation | -41, -41, -109 ps (-116 ps in shift at FF); eco-5: -40, -40, -153; route-7: -117, -117, -396 | eco-7, signoff slack |
| Clock insertion at SS (core, axi, tx, rx) | 350 ps (420 ps axi_clk) | 690, 600, 478, 217 ps | eco-7, scripts/check_physical |
| Clock skew at SS (core, axi, tx, rx) | 80 ps | 547 (the divider register on the root net), 171, 106, 7.5 ps | eco-7, scripts/check_physical |
| scan_clk in shift at SS | 350 ps / 80 ps | 815 ps / 547 ps | eco-7, scripts/check_physical |
| SLVT share | at most 25% of cells | 18.6% | eco-7, scripts/check_physical |
| Utilization | 54%, 2:1 rectangle | 55.3%, core 324.0 x 162.0 um | eco-7, scripts/check_physical |
| Scan chains | at most 600 flops, one domain each | 32 chains, longest 355, all 32 shift in simulation on the final netlist | eco-7, scripts/scan_shift_sim |
| Global route overflow | none | 142 gcells over by at most six tracks, left to the detailed router (route-7 and route-8: 72) | eco-7 |
| Detailed routing and DRC | no violation | 0 router violations and none in the command's routing check; the kit's deck finds nothing in the rules that it judges on the command's sample of 113 of 561 windows | eco-7, signoff routing and drc |
| LVS, equivalence, gate-level simulation | pass | pass (LVS traces the GDS's metal to the pins: the kit has no LVS deck) | eco-7, signoff lvs, equiv, gatesim |
| Power on the bench workload | | 158.4 mW (126.4 mW of it the macros' Liberty figures) | eco-7, signoff power |
| Static IR drop | 3% per rail (the block's own grid: 1%) | 0.93% (6.5 mV), fed at the block's M7 pins | eco-7, signoff ir |

Run names refer to the records in runs/. What is open, and why, is listed in signoff/pending and in runs/. `.ci/run` passed in a fresh clone of commit 314a8d9 with an empty HOME in about 23 minutes, over the 20 minutes aimed at (17 minutes at da3123a, with the flow on eight threads as now) (model, function checks with coverage and mutants, four-state run, flow through global placement with its checks, OCC pulse simulation on the RTL and the synthesized netlist, early sign-off). Two mutants survive (see Known weaknesses).

## Known weaknesses

- The clock insertion and skew targets are missed at SS (see the table). The core tree is about 590 ps deep on average, and the ECO balances the AXI tree and each domain's `scan_clk` branch against it rather than shortening it.
- The ECO's repair works on the extraction of the routed wires for the nets that it leaves alone and on placement estimates for the nets that it makes or changes. The reroute then lengthens many of them: setup lost 116 ps and clock slew came back on 83 clock pins at TT between the repair's view and sign-off (eco-7). The wire from `occ_axi_enable` to the AXI gate's enable logic, which the clock edit moved to the west edge, still misses shift setup by 137 ps.
- The ECO routes the whole design again (48 minutes of detailed routing), because a detailed route of the changed nets among the kept wires did not converge (run eco-1).
- The ECO mends hold in the shift mode only from the scan inputs. Crossings and other paths that the functional mode bounds rather than times miss hold in shift by up to 116 ps at FF, with every domain on `scan_clk` through trees balanced on their mean arrival only.
- Synthesis merged the eight lanes' equal `phy_tx_phase` registers into lane 3's, so each of six registers drives eight ports along the south edge and misses the output budget by 64 ps. The tx tree has only a root and leaves below its mux, so an earlier clock for those registers needs a branch of their own at the clock-tree stage (a trial on the clock-tree database that fed them from the root slowed the whole tree by 65 ps).
- The divider register, moved onto the core root net, launches into its scan-chain neighbour about 300 ps before that register's clock, which takes a chain of about 30 hold buffers.
- The delay chains of the ECO are sized at 24.5 ps a stage at SS, from the tree builder's own chain in route-7, and their effect at FF follows from the cells alone.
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
| tests/ | the model's vectors and the bad databases' generators (tests/cases/), the four-state run (tests/xprop/) and the OCC pulse bench (tests/occ/) |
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
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `final`, `eco_repair`, `eco_shift`, `eco` | the flow's stages into build/flow/, each redone only when the content of its inputs changed; `final` writes the GDS; the ECO steps edit the clock network of the routed database and repair it on extracted parasitics in the functional mode (`eco_repair`), mend hold from the scan inputs in the shift mode (`eco_shift`), then route it again and write the GDS again (`eco`) |
| `make signoff` | the level from the sources to GDS, then `signoff run signoff/tamarillo_spg.toml` and the project's own checks on the final database and netlist |
| `make check-physical`, `make check-physical-bad` | clock trees, SLVT share, chains and floorplan on a database (`PHYSICAL_ODB=`), and the same checks on the spoiled databases, which must fail |
| `make occ-sim`, `make scan-shift` | the OCC pulse simulation (`NETLIST=`) and the scan shift simulation |
| `make check-placed`, `make check-floorplan` | the checks of the placed design |
| `make bench`, `make model`, `make xprop` | the bench, the model's self-test and the four-state run |

The build folder is build/. Point it at a disk with room, for example `ln -s /var/cache/tamarillo-spg/build build`.
