Design plan
===========

tamarillo-spg is one flat ASAP7 block, top module ``tamarillo_spg``, that runs its data path on ``core_clk`` at 1.0625 GHz and its output on the PHY's ``tx_clk`` at 1.0 GHz. Flits leave a bank of eight 256x128 macros at the north edge, pass the encoder in the middle, and are split into eight lane slices along the south edge, each with its scrambler, gearbox, lane FIFO macro and slip unit next to its PHY pins. The AXI4-Lite slave, the register file and the training sequencer sit in a strip on the west edge, where ``core_clk`` and the AXI bus enter. What you see at the ports and registers is given in the Interface specification.

Units
-----

Each unit is one module. Cell counts are the plan's first shares of about 50,000 cells. Synthesis at ``SLIP_WINDOW`` 64 gives 70,500 cells (see Sizing parameter), which is the plan's figure from then on.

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

The shares add up to 53,000, about 6% above the first target. The RTL instantiates kit cells only inside the wrappers ``sram_*``, ``clock_gate``, ``clock_mux`` and ``sync_2ff``.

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

and a 2:1 rectangle of that area is sqrt(2 x 48,170) = 310 um wide and 155 um high. The floorplan script sizes the core from the synthesized netlist instead, with the cell area grown by a fifth for taps, scan, the clock trees and repair. At 70,500 cells (12,200 um2) that gives a core of 324.0 by 162.0 um and a die of 326.2 by 164.2 um (53,542 um2), which the specification's outline goal bounds between 50,000 and 54,000 um2. Utilization, macros included, is about 54% after the clock tree and 56% on the final database.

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

The south edge carries 631 pins: 70 per lane (64 data and 6 phase bits) and 71 in the middle group (the TS link, ``rx_clk``, ``rx_rst_n``, ``tx_clk``, ``tx_rst_n`` and ``phy_tx_valid``). On 310 um that is 0.49 um a pin, about ten M5 tracks, and nine groups of about 70 pins give each lane slice about 34 um of edge, wide enough for its 8.36 um FIFO macro and its output registers. The west edge carries 126 pins (the clocks and resets, AXI4-Lite, ``axi_phase`` and ``irq``) and the east edge the 69 test pins (the OCC and scan controls and 32 pairs of scan ports), below the script-table macros. The south order is the PHY's and is given on the pin order page (``doc/pin_order.rst``), which the pin script writes.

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

``phy_tx_valid`` and ``ts_ready`` are the exceptions. Each is the AND of its port register and the enable register of its domain's clock gate, so that neither is high while test mode holds the domain. The enable registers run on the free ``tx_clk`` and ``rx_clk`` ahead of the gates, about one tree latency earlier than the port registers, and are listed as offsets in the sign-off configuration. At SS an AND2x2 driving 11.5 fF takes about 70 ps, and a register that drives only the gate's input is about 35 ps faster than one that drives the pin, so ``phy_tx_valid`` uses about 35 ps of the 100 ps left for the wire. The TS link budget leaves ``ts_ready`` more room.

The AXI ready and valid outputs are built the same way from ``occ_axi_enable``, the AXI gate's enable register on the free ``core_clk``. That register changes only on the ``core_clk`` edges that start an ``axi_clk`` cycle, so its paths to the outputs are given the whole ``axi_clk`` period as a two-cycle path on ``core_clk``. It launches about one tree latency ahead of the mean ``axi_clk`` arrival (242 ps at FF in clean-3), so the hold check against the 0 ps minimum needs up to about 150 ps of delay on these paths, which the hold repair adds from the setup room.

``axi_phase`` is an ordinary single-cycle ``core_clk`` output with the default 40% budget. It carries no multicycle exception, and the chip carries it to the AXI master through its own ``core_clk`` registers.

Clocks
------

``core_clk`` enters on the west and passes the core OCC. The AXI clock gate is clocked from the OCC output ahead of the core tree. Its enable is the divider register on the core tree, which allows every second cycle, and ``occ_axi_enable``, which is synchronized from ``test_mode`` on the free ``core_clk`` outside the scan chains and closes the gate through shift and capture. The gate thus passes every second ``core_clk`` pulse to the AXI clock mux in func. Because the gate closes on its own clock, ``axi_clk`` is low whenever the core clock stops. ``tx_clk`` enters between lanes 3 and 4 and passes the tx OCC beside its pin. ``rx_clk`` enters beside it and passes a gate, enabled from ``test_mode`` synchronized on ``rx_clk``, and then its clock mux. ``scan_clk`` enters on the west beside ``core_clk`` and reaches the core OCC and the AXI mux there, and the tx OCC and the ``rx_clk`` mux through a trunk of about 240 um.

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

The AXI mux is selected by ``test_mode`` and ``scan_en`` together. In capture it passes the gated clock taken after the core OCC, which the gate holds. ``rx_clk`` stays defined in capture and is held by its gate. ``scan_clk`` clocks no register in capture. The pulse sequence of each OCC and the tester's part are given under Modes in the Interface specification.

At-speed capture
~~~~~~~~~~~~~~~~

Every mode is constrained with every clock defined, from the same files (``constraints/clocks.tcl``, ``electrical.tcl``, ``interfaces.tcl`` and ``crossings.tcl``), so capture is timed and closed like func. Paths inside each domain, between core and AXI registers, and at the ports are timed in capture exactly as in func.

Among the exceptions, capture differs from func only in the reason for one pair. Every crossing between two clocks is bounded by ``set_max_delay -ignore_clock_latency`` at the shorter period and has a hold-only false path, with its reason written beside it in ``constraints/crossings.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Clocks
     - Reason in func
     - Reason in capture
   * - ``core_clk`` and ``tx_clk``
     - asynchronous, synchronized on the receiving side
     - only the OCC that ``occ_domain`` selects gives pulses, so the two never pulse together
   * - ``axi_clk`` and ``tx_clk``
     - asynchronous, synchronized on the receiving side
     - the same as in func, and ``axi_clk`` is held
   * - ``core_clk`` and ``rx_clk``
     - asynchronous, synchronized on the receiving side
     - the same as in func, and ``rx_clk`` is held
   * - ``rx_clk`` to ``axi_clk``
     - asynchronous, synchronized on the AXI side
     - the same as in func, and both are held

The paths between the two fast domains (``core_clk`` and ``tx_clk``) are therefore the only ones that capture excludes for a reason of its own, and they keep the func bound. The sign-off command checks that every exception matches its paths and carries a reason, and times capture at SS and FF beside func.

In shift, ``scan_en`` is held at 1 and reaches every scan flop's ``SE`` pin through buffers only, so each scan flop takes ``SI``: its next state is ``(SE * SI) + (!SE * D)`` by the library's function. The library's checks on ``D`` are conditioned on ``!SE``, but it also carries an unconditioned setup and hold check on ``D``, which would time every functional path, the crossings among them, as a path on ``scan_clk``. ``constraints/shift.sdc`` therefore makes the scan flops' ``D`` pins a false path in shift, with that reason beside it. Timed with the exception on the route of run clean-1, the shift mode missed hold at 102 endpoints (the scan chains' heads behind the ``scan_in`` ports, the OCC control registers, which run on the free ``core_clk``, and the macros' write inputs), where clean-1's ECO had read 627 without it on its repaired netlist, and every one of the 11,020 ``SE`` pins read a constant 1 in the timer. The paths that the exception removes are functional paths that func and capture time.

The memory macros' data, address and enable inputs are a second false path in shift. No macro is in a chain, and a macro's outputs reach registers only through the ``D`` pins made false above, so no shifted bit depends on what a macro holds; the write inputs come from registers that shift pattern bits, so what a macro stores during shift is undefined for the test whatever its timing, and the capture mode times the same inputs on the functional clocks. In shift every domain's registers run on ``scan_clk`` through their own trees, so paths into a macro from another domain's registers, crossings in the functional mode, become paths on one clock: on run clean-2's repaired netlist the ECO's shift step counted 751 macro inputs among its 800 hold endpoints (worst -177.0 ps), and the 2,397 hold buffers it placed for them and the rest sit on functional paths too. The clock pins stay timed. The exception is in ``constraints/shift.sdc`` with this reason.

Clock distribution
~~~~~~~~~~~~~~~~~~

Each clock passes its OCC or gate and its scan mux beside its pin, and a trunk then carries it to the middle of its domain, where the tree builder starts an H-tree down to the registers. The trees are built by the flow's clock-tree stage (``flow/cts_pre.tcl``, ``flow/cts.mk`` and ``flow/cts_post.tcl``) and are not repaired afterwards.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Tree
     - Root
     - Trunk
     - Sinks
   * - ``core_clk``
     - core OCC gate and mux at the west pin
     - about 170 um east to the middle of the die
     - 6,600 registers, 19 macro clock pins
   * - ``axi_clk``
     - AXI gate on the core mux output, then the AXI mux, at the west pin
     - about 150 um east, beside the core trunk
     - 840 registers
   * - ``tx_clk``
     - tx OCC at its pin between lanes 3 and 4
     - about 40 um to the middle of the south band
     - 3,200 registers, 9 macro clock pins
   * - ``rx_clk``
     - rx gate and mux at its pin beside ``tx_clk``
     - about 20 um into the TS link
     - 345 registers
   * - ``scan_clk``
     - west pin, beside ``core_clk``
     - none to the core and AXI muxes beside the pin, about 240 um to the tx and rx muxes
     - every register, through its domain's mux

The cells and their sizes:

- The OCC and root gates and the clock muxes are the SLVT twins of the RTL's cells, the gates one size up (``ICGx2``). In the first tree the RVT ``AO22x2`` mux took 65 ps at SS to drive the unbuffered wire to the tree's root.
- Each trunk is a chain of SLVT ``BUFx24`` at most 80 um apart, from the mux to the middle of the span of its loads. A step costs about 30 ps at SS. The tree builder skips a net with one sink, so it starts its H-tree below the last trunk buffer and leaves the trunk alone.
- The tree is SLVT ``BUFx16f`` throughout. The tree builder chooses the leaf clusters of each tree (10 to 30 registers within 50 um): with 30 within 50 um imposed, it left leaf nets spanning up to 168 um, whose sinks had up to 182 ps of slew on the route of run clean-1. An SLVT ``BUFx16f`` stage takes about 21 ps at SS where the LVT ``BUFx12`` of the first tree took 30. Clock wires are estimated on M5 (19 ohm/um, 0.17 fF/um) and routed from M4 up.
- The tree builder's balancing between the small trees of one clock (the OCC control registers on the port net against the domain's tree) is turned off, because those registers only enable the gates at the roots.

The macros' clock pins are taken off before the tree is built, since the tree builder would give them a tree of their own and clock them 150 ps away from the registers around them. Each is then hung on the nearest register leaf, or on a leaf buffer of its own beside its pin, driven from the net above that leaf, where the nearest leaf is more than 20 um away.

``axi_clk`` is taken off the core mux output, ahead of the core trunk, so that both trees start from one point and cross the die side by side. The AXI gate and mux add about 40 ps at SS, about what the core path spends before its own trunk starts, and the two trees arrive together within their skew without a delay chain. The gate stays off the core mux while the tree is built, because the tree builder would otherwise put two buffers (45 ps) between the mux and the core trunk. The divider register is an ordinary core register on a core leaf, and its enable path to the AXI gate at the root has most of a cycle.

``scan_clk`` enters on the west beside ``core_clk`` and reaches the core OCC mux and the AXI mux there directly. A trunk of its own carries it along the middle of the die to the tx and rx muxes between lanes 3 and 4. Each domain then sees ``scan_clk`` through its own tree, so a shift path never crosses between trees, and each domain's shift insertion is its scan path plus its tree below the mux.

Targets and floor
~~~~~~~~~~~~~~~~~

The specification's targets hold at SS and FF on the routed extraction, OCC, gates and muxes included, over every sink of a tree, registers and macros. Registers ahead of a mux (OCC control and gate enables) count for insertion only.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Tree
     - Insertion (ps)
     - Skew (ps)
     - Modes
   * - ``core_clk``, ``tx_clk``, ``rx_clk``
     - 350
     - 80
     - func, capture
   * - ``axi_clk``
     - 420
     - 80
     - func, capture
   * - ``scan_clk``, per domain
     - 350
     - 80
     - shift

The core tree is the hard one. From the west pin its farthest sinks lie about 320 um east and 80 um north or south. At SS the root cells take about 60 ps (pin 16 ps, gate 15 ps, mux 30 ps), the trunk to the middle of the die about 65 ps, an H-tree of five ``BUFx16f`` levels about 120 ps with its wires, and the leaf about 27 ps, about 270 ps to the nearest leaf. A balanced tree brings every sink to the latency of the farthest, whose longer branches add about 50 ps of wire at 0.45 ps/um (a repeated M5 wire at SS), so the plan's core insertion is about 320 ps at SS against 350. The flit macros, whose clock pins lie up to 80 um from the nearest register leaf, are the latest sinks. The ``tx_clk`` tree spans the south band from a pin in its middle and is planned at about 280 ps. ``scan_clk`` reaches the tx and rx muxes about 240 um from its pin, about 100 ps at SS, which puts the tx domain's shift insertion near 350 ps.

Each idea is judged at the clock-tree stage with ``scripts/check_physical`` on the placement estimate and again on the routed extraction. The runs of the clock tree record each attempt.

Crossings and resets
--------------------

``tx_clk`` and ``rx_clk`` are asynchronous to each other and to the rest. Every crossing to or from them is a Gray pointer, a synchronized handshake of quasi-static control, or a reset synchronizer, and each is bounded by ``set_max_delay``. ``core_clk`` and ``axi_clk`` are timed together.

The lane FIFO and the TS FIFO follow "Simulation and Synthesis Techniques for Asynchronous FIFO Design" (Clifford E. Cummings), as summarized in "Asynchronous FIFO Design". Each pointer is a binary counter that addresses the memory and a Gray copy that alone crosses the clock boundary (section 2.3). Empty and the start threshold are decided on the read side and the credit on the write side, each against the other side's pointer after its synchronizer. That view is late, which can cost throughput but cannot overflow or underflow the FIFO (section 2.1). A Gray pointer changes one bit a step and crosses safely even when the sender steps twice between two samples (section 2.2). The same section notes that a reset on one side must be made known to the other, and here each FIFO is reset as a unit by a reset handshake. Each side's reset is held until the other side shows that it is in reset, and neither side passes words until both are out of reset. What each reset does at the ports is given under Resets of one domain in the Interface specification.

The lane FIFO has one write pointer, one read pointer and one synchronizer pair for all eight macros, and its empty and threshold decision is registered out to each lane with equal delay, which keeps the lanes word-aligned. Each reset port passes a ``sync_2ff`` into its domain, and every flip-flop resets synchronously. The ``axi_clk`` divider is cleared only while both the core and AXI resets are asserted, and a reset of one domain alone leaves the phase of ``axi_clk`` unchanged.

Scan
----

Every flip-flop is on a scan chain except the first stages of the synchronizers and the OCC control and gate-enable registers, which run on the free port clocks. A chain holds at most 600 flip-flops, all in one domain (core, AXI, tx or rx). Because every chain stays within one tree, no shift path crosses between trees and no lock-up latch is needed. The flow stitches 32 chains by location after global placement, one ``scan_in`` and ``scan_out`` port each: 19 core chains of 346 or 347 flip-flops, 3 AXI chains of 278, 9 tx chains of 364 or 365 and one rx chain of 338, 11,033 flip-flops in all on run clean-6.

Power grid
----------

The grid has M1 rails along the cell rows, with M2, M5 and M6 straps above them, and M7 straps that are the block's supply pins. M3 and M4 carry no supply, and the M5 straps run over the macros, whose obstructions stop at M4, to reach their M4 supply pins.

The macros alone draw 45 mW, about 64 mA at 0.7 V, which is about 0.9 W/mm2 over the 0.048 mm2 core. The specification's limit of 3% static drop per rail covers the chip grid above the block as well, and the two drops add. The block's own grid is therefore designed for at most 1%, 7 mV at the typical 0.7 V supply, measured from its M7 pins, and the chip grid takes the rest. The cell power comes from the workload run on the final netlist, and the block's drop will be filled in from the first routed run.

Cells and routing
-----------------

Signals and supply are routed on M1 to M7. Synthesis maps to RVT cells, and timing repair may use SLVT cells where a path needs them, up to 25% of the cells. The share is measured after each placed run by a project script, which is planned with the flow.

Sizing parameter
----------------

``SLIP_WINDOW`` is 64 UI. Each lane holds 2 x SLIP_WINDOW + 64 bits of its stream (192 bits), and its shifter selects among 2 x SLIP_WINDOW + 1 bit offsets (8 select bits). The slip units' share of the cells grows with the window. At 128 UI the first placed netlist held 79,700 cells and at 64 UI 71,600, both above the first estimate of 50,000, so the window is the smallest that the specification allows. The largest peak-to-peak jitter amplitude is SLIP_WINDOW UI at every rate. The synthesized netlist of the current RTL has 70,585 cells.
