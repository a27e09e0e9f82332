# tamarillo-spg

tamarillo-spg is the x8 PCIe stressed-pattern generator of a protocol-aware BERT ASIC. It streams 256-byte flits from a flit buffer, or ordered sets from a script table, adds CRC and interleaved FEC, stripes the bytes over eight lanes, scrambles each lane and frames it in 128b/130b blocks below 64 GT/s. A two-clock FIFO carries the lanes into the PHY clock, where a slip unit delays each lane by whole UI along a jitter profile and hands the sub-UI rest to the PHY interpolator. A training sequencer plays link partner over a TS link, walking the device under test through equalization presets into loopback. Control is AXI4-Lite. It is one flat ASAP7 block at 1.0625 GHz with 20 SRAM macros, closed in three modes (func, shift, capture).

![Placed floorplan](runs/placed.png)

The picture shows the globally placed design of run placement-grid (standard cells in blue, macros in green): the flit buffer's four mirrored macro pairs and the script pair along the north edge, the lane FIFO macros in PHY lane order along the south edge, with the jitter profile macro between lanes 3 and 4, and the preset macro in the west strip.

## Status

The design is **not signed off**. The RTL, testbench, constraints and the flow through global placement exist and run; clock trees, routing, GDS and a full sign-off run have not been made yet. The figures below come from the runs named in the last column, all on the commit that carries this README.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 (ceiling 100,000) | 70,594 (79,668 at SLIP_WINDOW 128) | placement-grid, first-synthesis |
| SLIP_WINDOW | 64 to 256 UI, nearest 50,000 cells | 64 UI | first-synthesis |
| Throughput | tx_rate_pct 100 | 100.00 | bench run workload |
| Bench | every run passes | 12 of 12 (signoff bench: 18 of 18 items, 70 s) | bench |
| Four-state: control outputs known after reset | all | 12 of 12 outputs | tests/xprop/run.sh |
| Placed WNS / TNS, func, SS, 5% OCV, ideal clocks | within about 5% of each period | +23.0 ps / 0 (tx_clk); core_clk +37.2 ps, axi_clk +157.6 ps, rx_clk +140.3 ps | placement-grid |
| Placed WNS, shift | within about 5% | +234.4 ps | placement-grid |
| Placed WNS, capture | within about 5% | +23.0 ps (as func) | placement-grid |
| Placed hold, ideal clocks | no violation | +31.4 ps func, +0.3 ps shift | placement-grid |
| Utilization | 54%, 2:1 rectangle | 52.5% (macros, cells and taps over the core), core 324.0 x 162.0 um | placement-grid |
| Scan chains | at most 600 flops, one domain each | 32 chains, longest 355 | placement-grid |
| Clock skew / insertion | 80 ps / 350 ps (420 ps axi_clk) | not measured: no clock tree yet | |
| SLVT share | at most 25% of cells | not measured: no repaired netlist yet | |
| Static IR drop | 3% per rail (the block's own grid: 1%) | not measured: no routed design yet | |
| Setup and hold, SS and FF, three modes | no violation | not measured: no routed design yet | |

Run names refer to the records in runs/. The placement figures come from `make ci-flow` and `make early` in a fresh clone of commit 94e52c5 ("Halve the power strap pitch"), whose RTL and flow this commit carries unchanged; the bench figures come from the same RTL.

What is open, and why, is listed in signoff/pending and in runs/. Mutants are not yet part of CI, because the first mutant run had not finished when this version landed: the mutated design, as Yosys writes it, takes over 20 minutes to compile in Verilator. A run of .ci/run in a fresh clone with an empty HOME passed in about 40 minutes, before the testbench was restructured to build in about a minute instead of 17, so CI now takes about 25 minutes against an aim of 20. No full sign-off run (`signoff run signoff/tamarillo_spg.toml` without `--only`) has been made.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the Verilog RTL, one module per file; kit cells only inside the `sram_*`, `clock_gate`, `clock_mux` and `sync_2ff` wrappers |
| macros/ | simulation models of the five SRAM macro types |
| tb/ | the self-checking top-level testbench (twelve runs) |
| model/ | the Python reference model of the data path and the generator of the test vectors |
| tests/ | the model's vectors (tests/cases/) and the four-state run (tests/xprop/) |
| constraints/ | SDC for the func, shift and capture modes, by clock and interface |
| flow/ | flow settings and Tcl scripts by stage: synthesis, floorplan, pins, macros, power grid, scan |
| scripts/ | the project's own checks: floorplan and scan targets, scan shift simulation |
| signoff/ | the sign-off configuration and the specification's limits |
| doc/ | interface specification, design plan, design review, integration notes, pin order |
| runs/ | the runs table, run records and the layout picture |

## Tools

The project needs the installed OpenROAD flow scripts with the ASAP7 kit, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff` command. `signoff` is the project's sign-off: only its verdict SIGNOFF PASS signs the design off, and the project writes no copy or test of its checks.

## Use

The test command, which CI runs:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench`, the four-state run, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, floorplan and scan targets), and `signoff run --early` on the placed database. Other targets:

| Target | Does |
|---|---|
| `make synth`, `make floorplan`, `make global_place` | the flow's stages into build/flow/, each redone only when the content of its inputs changed |
| `make check-placed`, `make check-floorplan` | the checks of the placed design |
| `make bench` | `signoff run --only design,bench` |
| `make model` | the model's self-test |

`make signoff`, the clock tree, routing and the hand-off views follow with the first routed run.

The build folder is build/. Point it at a disk with room, for example `ln -s /var/cache/tamarillo-spg/build build`.
