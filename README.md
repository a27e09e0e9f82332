# tamarillo-spg

tamarillo-spg is the x8 PCIe stressed-pattern generator of a protocol-aware BERT ASIC. It streams 256-byte flits from a flit buffer, or ordered sets from a script table, adds CRC and interleaved FEC, stripes the bytes over eight lanes, scrambles each lane and frames it in 128b/130b blocks below 64 GT/s. A two-clock FIFO carries the lanes into the PHY clock, where a slip unit delays each lane by whole UI along a jitter profile and hands the sub-UI rest to the PHY interpolator. A training sequencer plays link partner over a TS link, walking the device under test through equalization presets into loopback. Control is AXI4-Lite. It is one flat ASAP7 block at 1.0625 GHz with 20 SRAM macros, closed in three modes (func, shift, capture).

![Final layout of run clean-3](runs/clean-3-final.png)

The picture shows the final database of run clean-3 (standard cells in blue, macros in green): the flit buffer's four mirrored macro pairs along the north edge, the two script-table macros stacked against the upper east edge with their pins facing west, the lane FIFO macros in PHY lane order along the south edge, with the jitter profile macro between lanes 3 and 4, and the preset macro in the west strip.

## Status

The RTL changed after clean-3 for five faults at the ports (RTL freeze, below), so clean-3's figures below are those of the RTL before the mends. The mended RTL is being laid out in run clean-4 (runs/2026-12-26-clean-4.rst): its stages to the route, and the ECO's first round, have run, and no sign-off run of it has finished yet. On the RTL, the bench, coverage (99.8% of lines and branches), mutants (29 of 30, 19 of 20 in control logic, the same two survivors), the four-state run (12 of 12) and the early sign-off of clean-4's placed database pass.

Release 1.0 has not been made: the clean build of this flow, run clean-3 (`make signoff` in a fresh clone of commit be64508, runs/2026-12-25-clean-3.rst), gives **SIGNOFF FAIL** (24 checks passed; failed: slack, clocks, electrical). Those three checks, and the clock-tree targets of the project's own check, are now listed as open in signoff/pending with their figures and causes, so a sign-off run of this commit's build would read SIGNOFF OPEN rather than PASS (no such run was made after the list was written). `signoff run --release` was not run, since its bars need nothing open.

What clean-3 closed: the build runs from sources to GDS in 3 hours 56 minutes on twelve threads and to the end of sign-off in 4 hours 41 minutes; global routing ends without overflow and both detailed routes without violations; hold passes in every mode at every corner but one port (func and capture +1.3 ps at FF); setup passes at TT and FF and in shift; the port registers' skew, LVS, equivalence with the synthesized netlist, gate-level simulation of all twelve runs on both netlists, the bench, coverage, mutants, crossings, routing, the DRC deck, power and IR drop pass.

What stays open, each with its cause in the run record:

- setup at SS, -124.5 ps at 82 endpoints in func and capture, and signal slew over 250 ps at 334 pins at SS: the ECO repairs on the flow route's extraction and on the placement estimate, then routes every signal net again, and nothing repairs that final route, whose nets come out slower than the estimate that sized the ECO's long-wire buffers;
- output hold in shift at FF, -1.2 ps at `s_axi_rdata[6]`;
- fanout 35 and 34 against 32 at two `tx_clk` leaf buffers, and clock slew over 60 ps at TT at 15 clock pins (worst 133.2 ps);
- the clock trees' insertion and skew targets (`scripts/check_physical` on the final database, below).

The first flow's last database, run eco-19 (commit 816c0c7, RTL aaadb48), passed the sign-off command, but it is not the design of this commit, whose RTL differs in the phase registers, and its flow of nine ECO rounds is gone.

Targets and measured figures. The clean-3 column is the sign-off run of that build unless the source says otherwise; eco-19's are the first flow's.

| Target | Specification | clean-3 (commit be64508) | eco-19 (first flow) | Source |
|---|---|---|---|---|
| Cells | about 50,000 first planned; 70,500 after synthesis (ceiling 100,000) | 70,585 synthesized; 93,749 in the final database without fill, taps and macros | 70,464 synthesized, 92,059 after the ECO | clean-3 synthesis, scripts/check_physical |
| SLIP_WINDOW | 64 to 256 UI | 64 UI | 64 UI | design plan, Sizing parameter |
| Throughput | tx_rate_pct 100 | 100.00 | 100.00 | sign-off bench on clean-3 |
| Bench | every run passes | 12 of 12 (bench: 18 of 18 items) | 12 of 12 | sign-off bench on clean-3 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 (two survivors) | 29 of 30, 19 of 20 | sign-off mutants on clean-3 |
| Coverage | 90% of lines and branches | 99.8% and 99.8% | 99.8% and 99.8% | sign-off coverage on clean-3 |
| Four-state: control outputs known after reset | all | 12 of 12 | 12 of 12 | tests/xprop/run.sh (CI at 033d5a8) |
| OCC pulses without delays | exact pulse counts, no runt | 922 of 922 on the RTL and the synthesized netlist (CI at 033d5a8) and on clean-3's final netlist; the run inside `make signoff` stopped on the missing model of the SLVT clock gate, since added |  922 of 922 on the RTL and every netlist | scripts/occ_pulse_sim |
| OCC pulses with routed delays, SS and FF | exact pulse counts, no runt | 926 of 926 at SS and at FF on clean-3's final database; narrowest pulse at a gate or mux output 460.4 ps against the bench's 440.6 ps |  926 of 926 at SS and at FF | scripts/occ_timing_sim |
| Setup / hold after the clock tree (placement estimate) | no violation | +8.1 ps / +15.0 ps (the repair margin) | +0.8 ps / +15.0 ps (clock-tree-5) | clean-3 clock-tree stage |
| Global route overflow | none | none (1,061,810 um) | 72 gcells left to the detailed router (route-7) | clean-3 route stage |
| Setup / hold on the routed extraction before the ECO | within about 30 ps of closure | -65.8 ps / -15.3 ps (TNS -1,069.1 ps), both corners in one session | -287 / -117 ps (route-7) | clean-3, the ECO's first report |
| Setup, SS (func, capture, shift) | no violation | -124.5 ps (82 endpoints), -124.5 ps, +143.1 ps | +6.9, +6.9, +230.8 ps | clean-3 sign-off |
| Setup, FF (func, capture, shift) | no violation | +267.1, +267.1, +378.5 ps | met | clean-3 sign-off |
| Hold, FF (func, capture, shift) | no violation | +1.3, +1.3 ps; shift -1.2 ps at the output s_axi_rdata[6] (+1.3 ps at registers) | +8.8, +8.8, +8.8 ps | clean-3 sign-off |
| Hold, SS (func, capture, shift) | no violation | +37.9 ps in each mode (in shift, +26.9 ps at the outputs) | met | clean-3 sign-off |
| Clock slew at TT; signal slew; fanout | 60 ps; 250 ps; 32 | 15 clock pins over (133.2 ps); 334 pins over at SS (506 ps), 158 at TT, 116 at FF; 2 tx leaf buffers at 35 and 34 | met; worst 239.9 ps at SS | clean-3 sign-off |
| Clock insertion at SS (core, axi, tx, rx) | 350 ps (420 ps axi_clk) | 465.6, 406.8, 308.7, 160.4 ps | 664, 566, 475, 209 ps | scripts/check_physical on clean-3's final database and extraction |
| Clock skew at SS (core, axi, tx, rx) | 80 ps | 90.6, 124.5, 52.7, 10.2 ps | 520, 136, 127, 7.4 ps | scripts/check_physical, clean-3 final |
| Clock trees at FF, insertion / skew (core, axi, tx, rx) | 350 ps (420) / 80 ps | 347.0 / 83.6, 292.6 / 103.6, 213.0 / 49.5, 103.6 / 10.8 ps | not read | scripts/check_physical, clean-3 final |
| scan_clk in shift at SS, per domain (core, axi, tx, rx) | 350 ps / 80 ps | 448.8, 346.4, 470.4, 322.2 ps; skew 90.6, 124.5, 52.7, 10.2 ps | 786 ps / 520 ps over all domains | scripts/check_physical, clean-3 final |
| Mean clock arrival at the registers, SS / FF (core, axi, tx, rx) | for the chip's balancing | 398.7 / 285.9, 345.5 / 242.3, 266.6 / 177.4, 149.1 / 94.6 ps | not read | clean-3 sign-off clocks check |
| SLVT share | at most 25% of cells | 10.2% | 18.5% | scripts/check_physical, clean-3 final |
| Utilization | 54%, 2:1 rectangle | 56.4% in the final database (55% after the flow's route); core 324.0 x 162.0 um | 56.1%, core 324.0 x 162.0 um | scripts/check_physical, clean-3 final |
| Die area | 50,000 to 54,000 um2 (goal) | 53,542 um2 (326.16 x 164.16 um) | 53,542 um2 | sign-off goals |
| Scan chains | at most 600 flops, one domain each | 32 chains of 11,020 flops, all 32 shift on the final netlist | 32 chains, longest 355, all 32 shift | scripts/check_physical, scan shift simulation |
| Detailed routing and DRC | no violation | 0 router violations; 0 in the deck's sample (113 of 561 windows) | 0; none in the deck's sample | clean-3 sign-off |
| LVS, equivalence, gate-level simulation | pass | pass | pass | clean-3 sign-off |
| Power on the bench workload | | 164.0 mW at TT | 159.1 mW | clean-3 sign-off |
| Static IR drop | 3% per rail (the block's own grid: 1%) | 0.93% (VSS), 0.85% (VDD) | 0.93% | clean-3 sign-off |
| Build time from a clean checkout | well inside one session (about five hours) | 3 h 56 min to GDS, 4 h 41 min to the end of sign-off (12 threads) | not built from a clean checkout | clean-3 |

Run names refer to the records in runs/. What is open, and why, is listed in signoff/pending and in runs/. `.ci/run` passed in a fresh clone of commit cd42c2c with an empty HOME in 976 s (16.3 minutes, at reduced priority beside clean-4's ECO): model, function checks with coverage and mutants, four-state run, flow through global placement with its checks, OCC pulse simulation on the RTL and the synthesized netlist, early sign-off.

## Known weaknesses

- The ECO's last round repairs the functional mode only, on the extraction of the first round's full route, and routes the nets that it changed along the kept guides. The shift mode's hold is repaired in the first round, on the view before that full route, and nothing repairs it on the final route. A shift round was written (`ECO_FINAL_MODE=shift` in flow/eco_final.tcl) but is not in the stage, because each round's detailed route makes a first pass over the whole die and takes about as long as the flow's.
- The last round repairs setup by resizing alone: the resizer's buffering moves build their trees from the kept routes and stopped with RSZ-0074 on a test design. Its slew repair upsizes drivers by the ratio of the extracted slew to the limit, since `repair_design` does not see the extracted wires of the nets that it leaves alone.
- The ECO and the route's repairs time both corners in one session. There the generated `axi_clk` carries slow-corner slews up to its source at the fast corner (probe swap-1), so some hold buffers on paths into AXI registers may answer misses that sign-off, one corner at a time, does not see. The ECO put 5,821 hold buffers on 6,241 endpoints under its 20 ps margin on clean-3, where 484.7 ps of negative slack in all was all that missed zero.
- The clock trees miss the specification's insertion at SS on the core tree (465.6 ps against 350 ps on the final database), in shift on the core and tx domains (448.8 and 470.4 ps), and the skew target on the core and AXI trees at both corners (AXI 124.5 ps at SS). The routed trees are about 80 ps later than the clock-tree stage's estimate (384.3 ps for the core tree on clean-2's clock-tree database, whose stage inputs clean-3 shares). The floor and six attempts are in the clock structure's run record; `scripts/check_physical` therefore fails.
- Two `tx_clk` leaf buffers drive 35 and 34 sinks against the fanout limit of 32, and 15 clock pins are over 60 ps of slew at TT; their nets were not read.
- Timing drifts between the stages: on clean-3 setup read +8.1 ps after the clock tree, -93.8 ps on the global route's parasitics before the repair there, -65.8 ps on the routed extraction before the ECO and -124.5 ps at sign-off.
- While both resets are asserted, `axi_clk` runs at the core rate. Paths between AXI registers are not timed at that rate, and every AXI register then loads its reset value whatever they carry.
- Icarus, which runs the OCC pulse simulation with routed delays, checks no setup, hold or width, drops pulses shorter than their path delay, and leaves the macros' delays out (runs/2026-12-25-occ-timing.rst).
- views/ holds no committed views, and signoff/tamarillo_spg.toml lists no [[rebuilt]] entry: `make views` ran on clean-3's final database (runs/2026-12-25-clean-3.rst), but that database is not signed off, so its views were not committed as hand-off views.
- The hand-off views' Liberty models are nominal (no OCV derates), and their AXI arcs count from `core_clk` edges, since a timing model takes only clocks on ports.
- The sign-off DRC runs the kit's deck on the command's sample of the die's windows (113 of 561 on clean-3), not on the whole die.
- Two mutants survive and change nothing at the ports: a flit bank's read enable stuck on (the extra reads land after the wanted data has moved on) and a guard on the core busy flag whose case no input sequence reaches (tb/README.rst argues both). No port check can catch them, and the bench may not reach inside the design.
- If STREAM_ENABLE is set again at a new RATE while the last flit of the old rate still waits for lane FIFO credit, that flit can come out in the wrong framing: the old framing carries on under the new rate, or up to four of its beats are packed without framing. The Interface specification's order of writes does not forbid it, the bench does not make it (rate32 waits for the stream to drain), and it was found by reading the RTL, not by a run. A counter in the flit source that holds off a change of framing for about seven cycles would close it; it is not in this design.
- In test mode the AXI outputs are offered only in cycles that the AXI domain takes, but `axi_phase` holds its value while the core domain is held. A master that follows a delayed copy of `axi_phase` must therefore have no access under way across a test-mode hold (Integration notes, AXI master on core_clk).
- The bench's minimum tx reset lasts 1,998 ps rather than 2,000 ps: in a simulation without delays a release exactly on the second edge is never taken at that edge, which is the case that the run must reach.
- The lanes' restart after an underrun has a bench run at 64 GT/s only, made by stopping `core_clk`, because nothing over AXI empties the FIFO in mid-stream.

## RTL freeze

The RTL was frozen at commit aaadb48 ("Let the AXI clock run at the core rate while the divider is cleared"). One change followed, at commit 60ad3e5, for the reason that run eco-19's sign-off report gave: synthesis had merged the eight slip units' equal phase registers into lane 3's, so six registers drove all 48 `phy_tx_phase` pins along the south edge, and the worst endpoint of that report was `phy_tx_phase[44]`. Both phase registers of each slip unit now carry keep. A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

Five faults seen at the ports against the Interface specification followed, each with a bench run that fails on the RTL before its mend (commit 27c6fd3 lists the messages): the tail of the last 128b/130b block lost at a change to 64 GT/s, training going on through an AXI reset, `phy_tx_valid`, `ts_ready` and the AXI ready and valid outputs staying high while test mode holds their domain, a tx reset of the minimum width leaving the tx side at its reset configuration, and an AXI reset changing data held for the tx handshakes. The mends are in commits 49f0f4c and e8bbfb4, and the layout was built again for them. Coverage (90% of lines and branches) and mutants run in CI.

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
