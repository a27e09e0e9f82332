Design plan
===========

tamarillo-spg is one flat ASAP7 block, top module ``tamarillo_spg``, that runs its data path on ``core_clk`` at 1.0625 GHz and its output on the PHY's ``tx_clk`` at 1.0 GHz. Flits leave a bank of eight 256x128 macros at the north edge, pass the encoder in the middle, and are split into eight lane slices along the south edge, each with its scrambler, gearbox, lane FIFO macro and slip unit next to its PHY pins. The AXI4-Lite slave, the register file and the training sequencer sit in a strip on the west edge, where ``core_clk`` and the AXI bus enter. What you see at the ports and registers is given in the Interface specification.

Units
-----

Each unit is one module. Cell counts are the plan's shares of about 50,000 cells, and the first synthesis replaces them.

.. list-table::
   :header-rows: 1
   :widths: 22 18 8 12 40

   * - Unit
     - Clock
     - Copies
     - Planned cells
     - Job
   * - ``axi_slave``
     - ``axi_clk``
     - 1
     - 2,500 with ``reg_file``
     - AXI4-Lite slave, one access at a time
   * - ``reg_file``
     - ``axi_clk``
     - 1
     -
     - registers, table row staging, handshakes to the core and tx sides
   * - ``flit_source``
     - ``core_clk``
     - 1
     - 3,000
     - beat sequencing from the flit buffer or script table, credit check, TS1 field insertion
   * - ``flit_encoder``
     - ``core_clk``
     - 1
     - 20,000
     - CRC and interleaved FEC of each flit, pipelined
   * - ``lane_scrambler``
     - ``core_clk``
     - 8
     - 5,500
     - 64 bits a cycle per lane
   * - ``lane_gearbox``
     - ``core_clk``
     - 8
     - 5,000
     - 128b/130b framing below 64 GT/s
   * - ``lane_fifo``
     - ``core_clk`` to ``tx_clk``
     - 1
     - 2,000
     - one control for the eight FIFO macros, one Gray pointer pair
   * - ``slip_unit``
     - ``tx_clk``
     - 8
     - 12,000
     - whole-UI offset, read-ahead queue, shifter, output register
   * - ``jitter_sequencer``
     - ``tx_clk``
     - 1
     - with ``slip_unit``
     - steps through the jitter profile and broadcasts offset and phase
   * - ``ts_link_rx``
     - ``rx_clk`` to ``core_clk``
     - 1
     - 2,500 with training
     - TS FIFO of flip-flops, 64 bits wide
   * - ``training_sequencer``
     - ``core_clk``
     - 1
     -
     - link-partner state machine, presets then loopback
   * - ``clock_reset``
     - all
     - 1
     - 500
     - ``axi_clk`` divider, two OCCs, clock muxes and gates, reset synchronizers

The shares add up to 53,000, about 6% above the target, which a smaller slip window can take up (see Sizing parameter). The RTL instantiates kit cells only inside the wrappers ``sram_*``, ``clock_gate``, ``clock_mux`` and ``sync_2ff``.

Memories
--------

Macro sizes are those of the kit's LEF files. Powers are the specification's figures for static IR drop.

.. list-table::
   :header-rows: 1
   :widths: 20 18 7 15 12 12 16

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Power (mW)
     - Clock
   * - ``u_flit_mem[0..7]``
     - fakeram_256x128
     - 8
     - 16.72 x 84
     - 11,235.8
     - 24.0
     - ``core_clk``
   * - ``u_script_mem[0..1]``
     - fakeram7_64x256
     - 2
     - 33.25 x 46.8
     - 3,112.2
     - 6.0
     - ``core_clk``
   * - ``u_lane_fifo_mem[0..7]``
     - fakeregfile_64x64
     - 8
     - 8.36 x 28
     - 1,872.6
     - 12.0
     - write ``core_clk``, read ``tx_clk``
   * - ``u_jitter_mem``
     - fakeram_256x64
     - 1
     - 16.72 x 42
     - 702.2
     - 1.5
     - ``tx_clk``
   * - ``u_preset_mem``
     - fakeram7_64x28
     - 1
     - 14.63 x 6
     - 87.8
     - 1.5
     - ``core_clk``
   * - Total
     -
     - 20
     -
     - 17,010.7
     - 45.0
     -

The flit buffer is two banks of four macros, selected by bit 0 of the beat address, so a streaming read visits each bank every other cycle and an AXI row write uses the free cycle. The register file and fakeram7 models are the project's own, and their Liberty is typical only. They carry a 10% derate, and every timing figure that rests on them is an estimate.

Size
----

The macros cover 17,011 um2. The cells are planned at 9,000 um2 after clock tree and repair, which is 50,000 cells at an average of 0.18 um2 (an estimate until the first synthesis). At 54% utilization the core is

  (17,011 + 9,000) / 0.54 = 48,170 um2,

and a 2:1 rectangle of that area is sqrt(2 x 48,170) = 310 um wide and 155 um high. This outline is the plan's. The exact outline follows from the first synthesis, will be filled in here from that run, and joins the limits at RTL freeze.

Floorplan
---------

The long south edge faces the PHY. The bands follow the data flow from north to south.

- North band, about 85 um deep (84 um macros and their halo). The flit buffer stands as four mirrored pairs of 256x128 macros, pins on the long edges facing a shared routing channel in each pair. The four pairs take 4 x 33.4 = 134 um of width, and the channels and halos about 45 um more. The flit source's first read register stands at the mouth of each channel.
- East edge, upper 104 um. The two script-table macros stand one above the other against the east edge, their pin edges facing west into the placement area, so that each macro's 520 pins at the M4 pitch leave on M4. Run route-5 had them as a mirrored pair at the east end of the north band, facing one 17 um channel, whose 1,040 pins would need more vertical tracks than the channel has on M3, M5 and M7.
- Every macro's origin lies on a multiple of 2.16 um in y, where the 0.27 um rows and the 48 nm M4 tracks meet, so that each M4 pin lies on a track. Off that grid every pin was half a track away, and detailed routing found no path to pins of five macros (run route-6).
- Middle band, about 25 um deep. It holds the flit source's bank and table select, the encoder and the lane striper, fed from the channel mouths above. At about 60% local density it is the densest region of the block.
- South band, about 45 um deep (the 42 um jitter macro sets it). Eight lane slices stand in PHY lane order, each with its scrambler, gearbox, FIFO macro, slip unit and output register next to its pins. The TS link receiver, the jitter profile macro, the tx OCC and the ``rx_clk`` mux and gate sit in the gap between lanes 3 and 4.
- West strip, about 30 um wide, from the south band to the north edge. It holds the AXI slave, the register file, the training sequencer, the preset macro, and the core OCC and divider at the ``core_clk`` pin.

Macros are placed in R0 or MY, or MX and R180 where a pair needs it, and are not turned by 90 degrees, which keeps their M4 pins on the layer's preferred direction. Every macro has a halo, and soft blockages keep logic out of the channel mouths.

The south edge carries 631 pins: 70 per lane (64 data and 6 phase bits) and 71 in the middle group (the TS link, ``rx_clk``, ``rx_rst_n``, ``tx_clk``, ``tx_rst_n`` and ``phy_tx_valid``). On 310 um that is 0.49 um a pin, about ten M5 tracks, and nine groups of about 70 pins give each lane slice about 34 um of edge, wide enough for its 8.36 um FIFO macro and its output registers. The west edge carries 126 pins (the clocks and resets, AXI4-Lite, ``axi_phase`` and ``irq``) and the east edge the 53 test pins, below the script-table macros. The south order is the PHY's and is given on the pin order page (``doc/pin_order.rst``), which the pin script writes.

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) with 5% OCV, early and late, on cells and nets.

A ``core_clk`` stage has 941 ps less 30 ps of uncertainty, 911 ps. The late derate on data takes 911 − 911 / 1.05 = 43 ps of that. The derates on the launch and capture branches below their common point take about 15 ps more, for about 150 ps of unshared branch on each side. That leaves 853 ps, and a stage is planned at 850 ps for clock to output, logic, wire and setup. The CRC of the last beat is therefore registered before its FEC, which covers the CRC bytes. A fakeram read takes 218 ps typical, 240 ps with its derate, and each macro output is therefore registered next to the macro before any mux. A ``tx_clk`` stage has 970 ps, and the same derates leave about 910 ps. The slip decision (the new offset and the queue pop it sets) closes within that one cycle, and the offset register is copied per slice of the shifter so that no select bit drives more than about 32 loads.

Port budgets count from the mean clock arrival at the port registers, except those of the PHY outputs, which count from the ``tx_clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 14 14 24

   * - Interface
     - Clock
     - Period (ps)
     - Outside (ps)
     - Uncertainty (ps)
     - Left in the block (ps)
   * - PHY outputs
     - ``tx_clk``
     - 1000
     - 400
     - 30
     - 570, tree insertion included
   * - TS link
     - ``rx_clk``
     - 999.7
     - 450
     - 30
     - 520
   * - AXI4-Lite
     - ``axi_clk``
     - 1882.4
     - 1000
     - 50
     - 832
   * - ``axi_phase``
     - ``core_clk``
     - 941.2
     - 376 (40%)
     - 30
     - 535
   * - ``irq``
     - ``axi_clk``
     - 1882.4
     - 753 (40%)
     - 50
     - 1079

The PHY outputs are the tight case. Of their 570 ps the tx tree with its OCC is planned at 300 ps, 315 ps with the late derate. The kit's SS Liberty gives about 145 ps from clock to output for a DFFHQNx2 driving 11.5 fF from a 40 ps clock slew, 152 ps derated. About 100 ps remains for the wire to the pin. Each output register therefore stands within 15 um of its pin, with no logic after it. The registers of one port bus are also balanced to one arrival, because sign-off holds the registers on port paths to a narrow window around their mean clock arrival.

``axi_phase`` is an ordinary single-cycle ``core_clk`` output with the default 40% budget. It carries no multicycle exception, and the chip carries it to the AXI master through its own ``core_clk`` registers.

Clocks
------

``core_clk`` enters on the west and passes the core OCC. The AXI clock gate is clocked from the OCC output ahead of the core tree. A divider register on the core tree enables it in every second cycle, so it passes every second ``core_clk`` pulse to the AXI clock mux. Because the gate closes on its own clock, ``axi_clk`` is low whenever the core clock stops. ``tx_clk`` enters between lanes 3 and 4 and passes the tx OCC beside its pin. ``rx_clk`` enters beside it and passes a clock mux and gate. ``scan_clk`` enters on the west beside ``core_clk`` and reaches the core OCC, the AXI mux and the ``rx_clk`` mux there, and the tx OCC through an M7 trunk of about 160 um, and crosses the die only once.

The domains see these clocks in each mode:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode
     - Core
     - AXI
     - tx
     - rx
   * - func
     - ``core_clk``
     - ``core_clk`` divided by two
     - ``tx_clk``
     - ``rx_clk``
   * - shift
     - ``scan_clk`` through the core OCC
     - ``scan_clk`` through the AXI mux
     - ``scan_clk`` through the tx OCC
     - ``scan_clk`` through the rx mux
   * - capture, ``occ_domain`` = 0
     - ``occ_pulses`` pulses of ``core_clk``
     - held by its gate
     - held by the tx OCC
     - held by its gate
   * - capture, ``occ_domain`` = 1
     - held by the core OCC
     - held by its gate
     - ``occ_pulses`` pulses of ``tx_clk``
     - held by its gate

The AXI mux is selected by ``test_mode`` and ``scan_en`` together. In capture it passes the divided clock taken after the core OCC, and paths between core and AXI registers are timed in capture as in func. ``rx_clk`` stays defined in capture. ``scan_clk`` clocks no register in capture. The pulse sequence of each OCC and the tester's part are given under Modes in the Interface specification.

Every mode is constrained with every clock defined. In func and capture the crossings between ``core_clk`` and ``tx_clk`` keep the same ``set_max_delay`` bounds, and the one reason written for not timing them as synchronous paths in capture is that ``occ_domain`` lets only one OCC pulse.

Each tree is built and measured as follows:

.. list-table::
   :header-rows: 1
   :widths: 14 46 10 12 18

   * - Tree
     - Root and plan
     - Skew (ps)
     - Insertion (ps)
     - Measured in
   * - ``core_clk``
     - core OCC at the west pin, OCC included
     - 80
     - 350
     - func, capture
   * - ``axi_clk``
     - AXI gate and mux on the core OCC output, ahead of the core tree, then a tree of its own
     - 80
     - 420
     - func, capture
   * - ``tx_clk``
     - tx OCC between lanes 3 and 4, planned at 300 ps for the PHY outputs
     - 80
     - 350
     - func, capture
   * - ``rx_clk``
     - rx mux and gate between lanes 3 and 4, TS FIFO only
     - 80
     - 350
     - func, capture
   * - ``scan_clk``
     - west pin, M7 trunk to the tx OCC, every domain's mux
     - 80
     - 350
     - shift

The ``axi_clk`` tree below its mux is held to 250 ps, which leaves 170 ps of the 420 ps for the pin, the OCC and the gate and mux of each clock. Skew and insertion are measured by the project's clock-tree script (``scripts/check_physical``) at each corner. In run clock-tree-2 the trees meet these figures at FF except for the core macros, and miss them at SS for ``core_clk`` (437 to 584 ps), ``axi_clk`` (481 to 595 ps) and ``tx_clk`` (up to 388 ps), mostly for the 160 um from the west pin to the middle of the die. The run record gives every figure.

The routed database is finished by an ECO stage (``make eco``), which edits the clock network before it repairs the design on extracted parasitics. The tree builder balances the OCC and gate-enable registers on each free port clock against the domain's tree, with a chain of delay cells ahead of them, and the ECO takes those chains out, because the registers only drive the gates at the roots of the trees. It moves the divider register onto the core clock's root net, beside the AXI clock gate that it enables, and gives ``axi_clk`` a chain of buffers after its mux, so that the mean clock arrival of the AXI registers equals that of the core registers. In shift, ``scan_clk`` reaches each domain through that domain's own tree, and a chain ahead of each mux's scan input brings the domains' mean arrivals within about 30 ps of the core domain's. Leaves whose registers see more than 60 ps of clock slew at SS get a second buffer for those registers. The chains are sized at SS from the measured latencies, at 24.5 ps a stage.

The ECO runs in steps, each of which writes a database, so that a change to one step reruns it and those after it only. The first (``flow/eco.tcl``) makes the clock edits above and repairs electrical rules, setup and hold in the functional mode. It reads the extraction of the routed wires for every net that the edits leave alone, and estimates the nets that they change or whose cells they move from the placement. The second (``flow/eco_shift.tcl``) loads the shift mode's constraints and mends hold on the paths from the ``scan_in`` ports to the chain heads, which only the shift mode times: each head gets delay cells ahead of its scan input, one at a time, until its port's hold slack meets the margin. The third (``flow/eco_route.tcl``) takes out every signal wire, routes the design again with the flow's settings, places the fill and writes the database before any extraction, since an extraction before the write leaves violations in the written wires. Seven rounds of repair on the routed design follow, because the first repair times the nets that it changes on the placement estimate, which the route then makes slower. In each round, ``flow/eco_post.tcl`` reads the last route's extraction and makes its edits: in the first round it gives the registers that drive ``phy_tx_phase`` the kit's strongest scan flop and the clock net above their leaf, and buffers each ``scan_out`` port at the port; in the second it gives those registers a clock buffer of their own, which keeps them within the port registers' skew; in each round it splits the clock leaves whose registers see more than 50 ps of slew at SS into clusters of at most ten registers, each on a copy of the leaf's buffer driven from the same net. It then repairs electrical rules, setup and hold, and writes the functional setup slack of every register and macro input. The third round adds three things that the routes of the first two called for. Its slew and setup repairs time the changed nets on the platform's signal wire estimate scaled by 1.3 in resistance and 1.7 in capacitance, near what routing made of such nets (``make wire-ratio`` compares the estimate with the routed extraction by net length and pin count), and its hold repair on the unscaled estimate, which is the safe side for hold. It splits the clock nets between tree levels whose loads see more than 200 ps of slew at SS, as it splits the leaves. And it gives every signal net that the electrical repair leaves over 220 ps at SS a buffer halfway from its driver to its loads, since the repair plans its buffers on its own estimate of the net, on which a net whose routed wire came out long looks short. It keeps the wires of every net on a path under 80 ps of setup slack in its view: the slew repairs leave those nets, and its setup repair only swaps threshold voltages, each cell that it upsizes taking its old size back in the threshold voltage chosen, because a first form of the round that reworked those paths too lost 200 ps of setup when their nets were routed again (run eco-11). ``flow/eco_post_shift.tcl`` mends hold in the shift mode, where every domain runs on ``scan_clk`` through its own tree: each endpoint below 10 ps gets delay cells ahead of its pin alone, while the delay that they add at SS stays 40 ps inside its functional setup slack. Both take out the wires of the nets that they change, and the round's route (``flow/eco_route.tcl`` with ``ECO_ROUTE_KEEP``) keeps every other wire and routes those nets alone; from the second round on, a cell that only changes its threshold voltage keeps its place and wires, since the kit's L, R and SL cells differ in their implant layers only. A fourth round starts with the shift mode's hold slack (``flow/eco_hold_budget.tcl``, run on the last route with the shift mode's constraints), since ``flow/eco_post.tcl`` times the functional mode alone. On each failing setup path, worst first, it takes out hold buffers that earlier rounds inserted while the hold slack of both modes, less the buffer's delay at FF, stays at least 10 ps, and it moves a delay cell that must stay onto the other inputs of the gate before it, where the setup path's input does not need the delay and the other inputs have it in setup slack to spare, until the delay taken off covers the path's negative slack and 20 ps: on run eco-12's route the lane FIFO's read-pointer synchronizers carried the shift round's 110 ps delay cell after the gate that joins the FIFO reset, the setup path, to the read pointer, the shift mode's hold path. Its new trunk copies start beside the buffer that they copy, and critical nets over the 250 ps slew limit are open to the halfway split. A fifth round moves the third round's trunk copies whose output the clock reaches over 30 ps after the nearest buffer of their level beside that buffer, if it lies within 40 um; runs the threshold-voltage repair three times, reading the kept nets' extraction again before each pass; keeps a hold buffer whose removal would join pins over 20 um apart (on eco-13's route such a removal left a ``BUFx2`` driving a 52.5 fF wire); and closes the critical nets to the slew repairs again, since the one that the fourth round split lost 61 ps of setup at sign-off. A sixth round works on the two kinds of path that eco-14's sign-off left. Its budget step also writes the shift mode's hold slack at the loads of the hold buffers, and, for every register and macro whose setup slack the fifth round's repair left under 30 ps, the hold slack of each data input (``eco_skew6.txt``). After the trim, a failing setup path that runs through a chain of hold buffers, which other branches of the chain's nets still need, has the chain's load on the path moved to an earlier net of the chain, as early as that load's own hold slack in both modes allows less 10 ps, and only where the net's pins with it span at most 30 um (``::spg_retap_hold_chains``). Then a register or macro whose setup still fails gets its clock delayed by up to four buffers next to its clock pin (useful skew, ``::spg_delay_capture_clocks``), as many as its negative slack and 20 ps call for, while the hold slack of its data inputs keeps 10 ps in both modes (meant to leave out the register's own paths, which a clock delay does not change, but as written it takes every path: the safe side), its outputs keep 20 ps of setup, and no path joins it to a port (sign-off holds such registers' clock to the tree's mean arrival); a register takes a ``BUFx2`` and a macro the tree's ``BUFx12``, with their delays measured on the design's own instances of the cell. Each of the two edits decides on the timing after the edit before it, with the changed nets estimated and the others on their extraction. The sixth round's shift step puts a buffer where the delay cell is larger than an endpoint's functional setup slack allows. A seventh round repeats the sixth on its route and lets the useful skew go further than the hold of every data input allows: an input whose hold the clock delay would take under 10 ps is left to the hold repair that follows, which delays that input alone, if its setup slack is at least three times the hold that it would lack plus the shift step's 40 ps guard, for at most 16 inputs of a register or macro. The flow's final report and GDS follow the last round's route.

Crossings and resets
--------------------

``tx_clk`` and ``rx_clk`` are asynchronous to each other and to the rest. Every crossing to or from them is a Gray pointer, a synchronized handshake of quasi-static control, or a reset synchronizer, and each is bounded by ``set_max_delay``. ``core_clk`` and ``axi_clk`` are timed together.

The lane FIFO and the TS FIFO follow "Simulation and Synthesis Techniques for Asynchronous FIFO Design" (Clifford E. Cummings), as summarized in "Asynchronous FIFO Design". Each pointer is a binary counter that addresses the memory and a Gray copy that alone crosses the clock boundary (section 2.3). Empty and the start threshold are decided on the read side and the credit on the write side, each against the other side's pointer after its synchronizer. That view is late, which can cost throughput but cannot overflow or underflow the FIFO (section 2.1). A Gray pointer changes one bit a step and crosses safely even when the sender steps twice between two samples (section 2.2). The same section notes that a reset on one side must be made known to the other, and here each FIFO is reset as a unit by a reset handshake. Each side's reset is held until the other side shows that it is in reset, and neither side passes words until both are out of reset. What each reset does at the ports is given under Resets of one domain in the Interface specification.

The lane FIFO has one write pointer, one read pointer and one synchronizer pair for all eight macros, and its empty and threshold decision is registered out to each lane with equal delay, which keeps the lanes word-aligned. Each reset port passes a ``sync_2ff`` into its domain, and every flip-flop resets synchronously. The ``axi_clk`` divider is cleared only while both the core and AXI resets are asserted, and a reset of one domain alone leaves the phase of ``axi_clk`` unchanged.

Scan
----

Every flip-flop is on a scan chain except the first stages of the synchronizers and the OCC control. A chain holds at most 600 flip-flops, all in one domain (core, AXI, tx or rx). Because every chain stays within one tree, no shift path crosses between trees and no lock-up latch is needed. The block has 24 chains, room for 14,400 flip-flops. The split of the chains between the domains and their lengths follow from the first scan insertion and will be filled in here from that run. Until the flow stitches them, ``scan_out`` is tied low in the RTL.

Power grid
----------

The grid has M1 rails along the cell rows, with M2, M5 and M6 straps above them, and M7 straps that are the block's supply pins. M3 and M4 carry no supply, and the M5 straps run over the macros, whose obstructions stop at M4, to reach their M4 supply pins.

The macros alone draw 45 mW, about 64 mA at 0.7 V, which is about 0.9 W/mm2 over the 0.048 mm2 core. The specification's limit of 3% static drop per rail covers the chip grid above the block as well, and the two drops add. The block's own grid is therefore designed for at most 1%, 7 mV at the typical 0.7 V supply, measured from its M7 pins, and the chip grid takes the rest. The cell power comes from the workload run on the final netlist, and the block's drop will be filled in from the first routed run.

Cells and routing
-----------------

Signals and supply are routed on M1 to M7. Synthesis maps to RVT cells, and timing repair may use SLVT cells where a path needs them, up to 25% of the cells. The share is measured after each placed run by a project script, which is planned with the flow.

Sizing parameter
----------------

``SLIP_WINDOW`` is 128 UI now. Each lane holds 2 x SLIP_WINDOW + 64 bits of its stream (320 bits), and its shifter selects among 2 x SLIP_WINDOW + 1 bit offsets (9 select bits). The slip units' share of the cells therefore grows with the window. After the first synthesis the window is set between 64 and 256 UI to the value that brings the cell count nearest 50,000. The largest peak-to-peak jitter amplitude is SLIP_WINDOW UI at every rate. The value chosen and the cell count will be filled in here from that run.
