# tamarillo-spg

tamarillo-spg is the x8 PCIe stressed-pattern generator of a protocol-aware BERT ASIC. It streams 256-byte flits from a flit buffer, or ordered sets from a script table, adds CRC and interleaved FEC, stripes the bytes over eight lanes, scrambles each lane and frames it in 128b/130b blocks below 64 GT/s. A two-clock FIFO carries the lanes into the PHY clock, where a slip unit delays each lane by whole UI along a jitter profile and hands the sub-UI rest to the PHY interpolator. A training sequencer plays link partner over a TS link, walking the device under test through equalization presets into loopback. Control is AXI4-Lite. It is one flat ASAP7 block at 1.0625 GHz with 20 SRAM macros, closed in three modes (func, shift, capture).

![Layout after the clock tree](runs/clock-tree.png)

The picture shows the database of run clock-tree-3 after the clock tree and repair (standard cells in blue, macros in green, clock cells in orange): the flit buffer's four mirrored macro pairs and the script pair along the north edge, the lane FIFO macros in PHY lane order along the south edge, with the jitter profile macro between lanes 3 and 4, and the preset macro in the west strip. The placed picture of run placement-grid is runs/placed.png.

## Status

The design is **not signed off**. The RTL, testbench, constraints and the flow through the clock tree exist and run, and the RTL is frozen. No run has reached detailed routing yet: runs route-1 to route-4 stopped in global routing (congestion, the flow's incremental routes, its antenna repair), and route-5 reached detailed routing and stopped on unreachable pins of the second script macro in the north-east corner, so there is no GDS and no full sign-off run yet. The figures below come from the runs named in the last column.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 (ceiling 100,000) | 70,574 synthesized, 78,641 after the clock tree and repair | first-synthesis, clock-tree-2, sign-off size check |
| SLIP_WINDOW | 64 to 256 UI, nearest 50,000 cells | 64 UI | first-synthesis |
| Throughput | tx_rate_pct 100 | 100.00 | bench run workload |
| Bench | every run passes | 12 of 12 (signoff bench: 18 of 18 items) | bench |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 18 of 20 | signoff mutants, in CI |
| Coverage | 90% of lines and branches | 99.8% and 99.8% | signoff coverage, in CI |
| Gate-level simulation | every run, from random starts | 12 of 12 on the synthesized netlist of aaadb48 | signoff gatesim |
| Four-state: control outputs known after reset | all | 12 of 12 outputs | tests/xprop/run.sh |
| OCC pulses, no runt | exact pulse counts | 922 checks pass on the RTL and the synthesized netlist | scripts/occ_pulse_sim |
| Setup / hold after the clock tree, SS and FF | no violation | -5.7 ps / +15.0 ps (the repair margin) | clock-tree-2 |
| Clock insertion at SS (core, axi, tx, rx) | 350 ps (420 ps axi_clk) | 584, 595, 388, 191 ps | clock-tree-2 |
| Clock skew at SS (core, axi, tx, rx) | 80 ps | 147 (77 among registers), 115, 70, 6 ps | clock-tree-2 |
| scan_clk in shift at SS | 350 ps / 80 ps | 760 ps / 401 ps | clock-tree-2 |
| SLVT share | at most 25% of cells | 11.4% | clock-tree-2 |
| Utilization | 54%, 2:1 rectangle | 53.7% after the clock tree, core 324.0 x 162.0 um | clock-tree-2 |
| Scan chains | at most 600 flops, one domain each | 32 chains, longest 355, every scan flop on one chain | clock-tree-2 |
| Global route overflow | none | 79 gcells over by at most three tracks after 10 rounds, left to the detailed router | route-3 |
| Static IR drop | 3% per rail (the block's own grid: 1%) | not measured: no routed design yet | |
| Setup and hold after routing, SS and FF, three modes | no violation | not measured: no routed design yet | |

Run names refer to the records in runs/. What is open, and why, is listed in signoff/pending and in runs/. `.ci/run` passed in a fresh clone of commit da3123a with an empty HOME in 17 minutes (model, function checks with coverage and mutants, four-state run, flow through global placement with its checks, OCC pulse simulation on the RTL and the synthesized netlist, early sign-off). Three mutants survive: a flit bank read enable stuck on (equivalent), a reset guard on the core busy flag, and the TS FIFO's full check, which no input reaches because the reader is faster than the writer.

## Known weaknesses

- The clock insertion and skew targets are missed at SS (see the table), and `scan_clk` in shift reaches each domain through that domain's own tree, so its skew is the spread between the trees. Every scan chain stays within one domain.
- The flow repairs hold with both corners in one session, where the generated `axi_clk` takes the slow corner's latency up to its gate at the fast corner too. Core to AXI paths are therefore over-repaired (6,104 hold buffers in run clock-tree-2); sign-off times one corner a session.
- While both resets are asserted, `axi_clk` runs at the core rate. Paths between AXI registers are not timed at that rate, and every AXI register then loads its reset value whatever they carry.
- The OCC pulse simulation has no delays, so a runt from unequal path delays through a clock mux would not show.
- Three mutants survive (see Status), and the restart of the lanes together after an underrun has no bench run of its own.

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
| flow/ | flow settings and Tcl scripts by stage: synthesis, floorplan, pins, macros, power grid, scan, clock cells, clock tree, routing |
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
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `final` | the flow's stages into build/flow/, each redone only when the content of its inputs changed; `final` writes the GDS |
| `make signoff` | the level from the sources to GDS, then `signoff run signoff/tamarillo_spg.toml` and the project's own checks on the final database and netlist |
| `make check-physical`, `make check-physical-bad` | clock trees, SLVT share, chains and floorplan on a database (`PHYSICAL_ODB=`), and the same checks on the spoiled databases, which must fail |
| `make occ-sim`, `make scan-shift` | the OCC pulse simulation (`NETLIST=`) and the scan shift simulation |
| `make check-placed`, `make check-floorplan` | the checks of the placed design |
| `make bench`, `make model`, `make xprop` | the bench, the model's self-test and the four-state run |

The build folder is build/. Point it at a disk with room, for example `ln -s /var/cache/tamarillo-spg/build build`.
