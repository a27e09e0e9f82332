# tamarillo-spg

tamarillo-spg is the x8 PCIe stressed-pattern generator of a protocol-aware BERT ASIC. It streams 256-byte flits from a flit buffer, or ordered sets from a script table, adds CRC and interleaved FEC, stripes the bytes over eight lanes, scrambles each lane and frames it in 128b/130b blocks below 64 GT/s. A two-clock FIFO carries the lanes into the PHY clock, where a slip unit delays each lane by whole UI along a jitter profile and hands the sub-UI rest to the PHY interpolator. A training sequencer plays link partner over a TS link, walking the device under test through equalization presets into loopback. Control is AXI4-Lite. It is one flat ASAP7 block at 1.0625 GHz with 20 SRAM macros, closed in three modes (func, shift, capture).

![Routed layout of run eco-5](runs/final.png)

The picture shows the routed database of run eco-5 (standard cells in blue, macros in green): the flit buffer's four mirrored macro pairs along the north edge, the two script-table macros stacked against the upper east edge with their pins facing west, the lane FIFO macros in PHY lane order along the south edge, with the jitter profile macro between lanes 3 and 4, and the preset macro in the west strip. The picture after the clock tree of run clock-tree-3 is runs/clock-tree.png.

## Status

The design is **not signed off**. The ECO stage (run eco-5, commit 0088a55, RTL aaadb48) reworked the clock network of the routed database of run route-7, repaired it on extracted parasitics and routed it again. Its full sign-off run gave SIGNOFF FAIL (failed: routing, drc, lvs; open: slack, clocks, electrical; 22 checks passed). Timing improved in every mode (setup at SS from -287 to -158 ps, hold at FF from -117 to -40 ps, hold in shift from -396 to -153 ps, and the scan inputs are buffered), but the routing of eco-5 breaks corner-spacing rules on M2 to M6 in the command's own check (12,227 in all) where the ECO's router reported none, its GDS fails the kit's deck (about 37,000 markers in six rules in the command's sample of windows, mostly V1 enclosure by M2) and 15 of its database wires are missing from it. The route and GDS of route-7 before the ECO passed all three checks. What stays open, and why, is in signoff/pending and in the run record runs/2026-12-23-eco.rst. The figures below come from the runs named in the last column.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 (ceiling 100,000) | 70,464 synthesized, 86,179 after the ECO | eco-5, scripts/check_physical |
| SLIP_WINDOW | 64 to 256 UI, nearest 50,000 cells | 64 UI | first-synthesis |
| Throughput | tx_rate_pct 100 | 100.00 | bench run workload |
| Bench | every run passes | 12 of 12 (signoff bench: 18 of 18 items) | bench |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 | eco-5 sign-off, and in CI |
| Coverage | 90% of lines and branches | 99.8% and 99.8% | signoff coverage, in CI |
| Gate-level simulation | every run, from random starts | passes on the synthesized and final netlists | route-7 and eco-5, signoff gatesim |
| Four-state: control outputs known after reset | all | 12 of 12 outputs | tests/xprop/run.sh |
| OCC pulses, no runt | exact pulse counts | 922 of 922 on the RTL, the synthesized netlist and the final netlists of route-7 and eco-5 | scripts/occ_pulse_sim |
| Setup / hold after the clock tree, SS and FF | no violation | +0.8 ps / +15.0 ps (the repair margin) | clock-tree-5 |
| Setup after routing, SS (func, capture, shift) | no violation | -158, -158, -219 ps (464 endpoints in func); route-7 before the ECO: -287, -287, -344 | eco-5, signoff slack |
| Hold after routing, FF (func, capture), SS (shift) | no violation | -40, -40, -153 ps; route-7: -117, -117, -396 | eco-5, signoff slack |
| Clock insertion at SS (core, axi, tx, rx) | 350 ps (420 ps axi_clk) | 697, 603, 483, 219 ps | eco-5, scripts/check_physical |
| Clock skew at SS (core, axi, tx, rx) | 80 ps | 554 (the divider register on the root net; registers of the tree alone as in route-7), 161, 107, 11 ps | eco-5, scripts/check_physical |
| scan_clk in shift at SS | 350 ps / 80 ps | 811 ps / 554 ps | eco-5, scripts/check_physical |
| SLVT share | at most 25% of cells | 19.0% | eco-5, scripts/check_physical |
| Utilization | 54%, 2:1 rectangle | 55.0%, core 324.0 x 162.0 um | eco-5, scripts/check_physical |
| Scan chains | at most 600 flops, one domain each | 32 chains, longest 355, all 32 shift in simulation on the final netlist | eco-5, scripts/scan_shift_sim |
| Global route overflow | none | 106 gcells over by at most eight tracks, left to the detailed router (route-7: 72) | eco-5 |
| Detailed routing and DRC | no violation | 0 router violations, but 12,230 in the command's routing check; the kit's deck finds 36,975 markers in six rules on the command's sample of 113 of 561 windows (route-7: 0) | eco-5, signoff routing and drc |
| LVS, equivalence, gate-level simulation | pass | equivalence and gate-level simulation pass; LVS fails on 15 database wires missing from the GDS (LVS traces metal to pins: the kit has no LVS deck) | eco-5, signoff lvs, equiv, gatesim |
| Power on the bench workload | | 158.3 mW (126.4 mW of it the macros' Liberty figures) | route-7, signoff power |
| Static IR drop | 3% per rail (the block's own grid: 1%) | 0.93% (6.5 mV), fed at the block's M7 pins | route-7, signoff ir |

Run names refer to the records in runs/. What is open, and why, is listed in signoff/pending and in runs/. `.ci/run` passed in a fresh clone of commit 314a8d9 with an empty HOME in about 23 minutes, over the 20 minutes aimed at (17 minutes at da3123a, with the flow on eight threads as now) (model, function checks with coverage and mutants, four-state run, flow through global placement with its checks, OCC pulse simulation on the RTL and the synthesized netlist, early sign-off). Two mutants survive (see Known weaknesses).

## Known weaknesses

- The clock insertion and skew targets are missed at SS (see the table). The core tree is about 590 ps deep on average, and the ECO balances the AXI tree and each domain's `scan_clk` branch against it rather than shortening it.
- The ECO's repair works on the extracted parasitics of route-7, with placement estimates for the nets that it makes. A net that its clock edits changed keeps the extraction of its old wires until the reroute, so the repair missed the long wire from `occ_axi_enable` to the AXI gate's enable logic, which the clock edit moved to the west edge (707 ps of slew after routing). Reading the extraction without the changed nets is the fix to make.
- The ECO routes the whole design again (about an hour), because a detailed route of the changed nets among the kept wires did not converge (run eco-1).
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
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `final`, `eco` | the flow's stages into build/flow/, each redone only when the content of its inputs changed; `final` writes the GDS; `eco` edits the clock network of the routed database, repairs it on extracted parasitics, routes it again and writes the GDS again |
| `make signoff` | the level from the sources to GDS, then `signoff run signoff/tamarillo_spg.toml` and the project's own checks on the final database and netlist |
| `make check-physical`, `make check-physical-bad` | clock trees, SLVT share, chains and floorplan on a database (`PHYSICAL_ODB=`), and the same checks on the spoiled databases, which must fail |
| `make occ-sim`, `make scan-shift` | the OCC pulse simulation (`NETLIST=`) and the scan shift simulation |
| `make check-placed`, `make check-floorplan` | the checks of the placed design |
| `make bench`, `make model`, `make xprop` | the bench, the model's self-test and the four-state run |

The build folder is build/. Point it at a disk with room, for example `ln -s /var/cache/tamarillo-spg/build build`.
