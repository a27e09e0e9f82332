Integration notes
=================

tamarillo-spg is a flat ASAP7 hard block with 20 SRAM macros that sends a stressed PCIe pattern on eight lanes to the PHY. It runs its data path on ``core_clk``, its AXI4-Lite slave on ``axi_clk`` (``core_clk`` divided by two inside the block), its output on the PHY's ``tx_clk`` and its TS link on the error detector's ``rx_clk``. The BERT ASIC carries two copies for a x16 receiver. The ports and registers are given in the Interface specification.

Outline and pins
----------------

The die is 326.16 by 164.16 um. The core is 324.0 by 162.0 um and is placed 1.08 um (four rows) inside every die edge. These are the figures of the new flow's floorplan, which the Size section of the design plan derives.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 24 50

   * - Edge
     - Layer
     - Pins
     - Span (um from the die origin)
     - Ports
   * - south
     - M5
     - 631
     - x 1.356 to 324.828
     - ``phy_tx_data``, ``phy_tx_phase``, ``phy_tx_valid``, the TS link, ``tx_clk``, ``tx_rst_n``, ``rx_clk``, ``rx_rst_n``
   * - west
     - M4
     - 126
     - y 5.340 to 74.796
     - ``core_clk`` and ``scan_clk`` at the north end, then ``core_rst_n``, ``s_axi_aresetn``, the AXI4-Lite bus, and ``axi_phase`` and ``irq`` at the south end
   * - east
     - M4
     - 69
     - y 5.436 to 54.732
     - ``test_mode``, ``scan_en``, ``occ_domain``, ``occ_pulses``, ``scan_in``, ``scan_out``

The north edge has no pins. Every pin is 24 by 240 nm and centred on a 48 nm track grid that starts 12 nm from the die origin. The south pins follow the PHY's lane order from west to east: lanes 0 to 3, then the middle group (the TS link, ``rx_clk``, ``rx_rst_n``, ``tx_clk``, ``tx_rst_n`` and ``phy_tx_valid``), then lanes 4 to 7. Within a lane, data bit 0 is westmost and the six phase bits follow bit 63. Every pin's position is given on the South edge pin order page, which ``flow/pins.tcl`` writes, and in the pin table of the hand-off views.

The block routes on M1 to M7 (signals from M2, clocks from M4). Its abstract obstructs M1 to M7 over the whole die, so chip wires can cross it on M8 and above only.

The supply pins are 60 ``VDD`` and 60 ``VSS`` straps on M7, which run north to south over the core (y 1.07 to 163.09 um). They are 0.544 um wide and stand in pairs at a 5.4 um pitch, 0.64 um apart within a pair. The chip grid connects to them from M8.

IR drop
-------

The specification's limit of 3% static drop per rail covers the chip grid and the block's grid together, because their drops add. The block's grid is designed for at most 1% (7 mV at the typical 0.7 V) measured from its M7 pins (see Power grid in the design plan). The chip grid must therefore keep its drop to those pins within the other 2%.

The last measured figure is from the sign-off of run clean-6, the final database of the build of commit 9232361: 0.93% (6.52 mV) on the worse rail, with 164.9 mW drawn on the bench workload at TT. The macros' Liberty is typical only, so the power is an estimate. That database fails sign-off on setup, hold and slew (see the README's status), and a signed-off database may move these figures.

Clocks
------

The clock frequencies are given under Clocks in the Interface specification. A latency counts from the clock edge at the block's port, through the OCC or gate and the clock mux at the root, the trunk and the tree, to the clock pins of the registers and macros behind the mux. ``axi_clk`` counts from the ``core_clk`` port through the core OCC, the AXI gate and the AXI mux, and in shift ``scan_clk`` counts from its port through each domain's mux. The OCC control and gate-enable registers ahead of the muxes are left out.

The figures come from the final database of run clean-6 (the build of commit 9232361), read by ``scripts/check_physical`` with the flow's final extraction, without OCV derates. That database is not signed off. The core tree (512.4 ps at SS, 383.9 ps at FF), the core and tx domains in shift and the core and AXI skews (87.1 and 92.2 ps at SS) are over the specification's targets.

.. list-table::
   :header-rows: 1
   :widths: 24 16 10 10 10 10 10 10

   * - Clock
     - Port
     - SS min (ps)
     - SS mean
     - SS max
     - FF min (ps)
     - FF mean
     - FF max
   * - ``core_clk``
     - ``core_clk``
     - 425.3
     - 457.1
     - 512.4
     - 310.4
     - 335.9
     - 383.9
   * - ``axi_clk``
     - ``core_clk``
     - 309.4
     - 365.2
     - 401.6
     - 208.8
     - 257.7
     - 297.0
   * - ``tx_clk``
     - ``tx_clk``
     - 270.2
     - 293.6
     - 323.6
     - 176.4
     - 198.2
     - 231.5
   * - ``rx_clk``
     - ``rx_clk``
     - 158.1
     - 163.3
     - 171.8
     - 96.8
     - 101.4
     - 110.0
   * - ``scan_clk``, core (shift)
     - ``scan_clk``
     - 408.6
     - 440.3
     - 495.7
     - 300.1
     - 325.6
     - 373.6
   * - ``scan_clk``, AXI (shift)
     - ``scan_clk``
     - 249.3
     - 305.1
     - 341.4
     - 172.2
     - 221.0
     - 260.3
   * - ``scan_clk``, tx (shift)
     - ``scan_clk``
     - 441.3
     - 464.8
     - 494.8
     - 310.4
     - 332.1
     - 365.5
   * - ``scan_clk``, rx (shift)
     - ``scan_clk``
     - 323.6
     - 328.8
     - 337.2
     - 228.6
     - 233.2
     - 241.7

In capture the clocks take the same paths as in func. Balance the clock of every chip register that talks to the block against the mean latency of that clock in the block, because the port budgets below count from it. The PHY outputs are the exception, since their budget counts from the ``tx_clk`` pin.

Port budgets
------------

In func and capture the ports have the budgets below outside the block, with a minimum of 0 ps (``constraints/interfaces.tcl``). A mean arrival is that of the clock over the block's registers, and each flattened SDC of the hand-off views names the register nearest it as the reference pin. The Timing budgets section of the design plan shares out the rest of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 36 12 16 36

   * - Ports
     - Clock
     - Outside (ps)
     - Counted from
   * - ``phy_tx_data``, ``phy_tx_phase``, ``phy_tx_valid``
     - ``tx_clk``
     - 400
     - the ``tx_clk`` edge at the block's pin
   * - ``ts_data``, ``ts_valid`` in, ``ts_ready`` out
     - ``rx_clk``
     - 450 each way
     - mean arrival
   * - AXI4-Lite inputs and outputs
     - ``axi_clk``
     - 1,000 each way
     - mean arrival
   * - ``axi_phase``
     - ``core_clk``
     - 376 (40%)
     - mean arrival
   * - ``irq``
     - ``axi_clk``
     - 753 (40%)
     - mean arrival
   * - ``occ_domain``, ``occ_pulses``
     - ``core_clk``
     - 376 (40%)
     - the clock's source, bounded by 941 ps, no hold check
   * - ``core_rst_n``, ``tx_rst_n``, ``rx_rst_n``
     - own clock
     - 40% of the period
     - the clock's source, bounded by one period, no hold check
   * - ``s_axi_aresetn``
     - ``core_clk``
     - 1,000
     - the clock's source, bounded by 1,882 ps, no hold check
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 3,200 (40%)
     - mean arrival in shift, bounded by 8,000 ps in func and capture

The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives every input and that every output drives 10 fF (``constraints/electrical.tcl``). If the chip drives a port more weakly or loads it more heavily, time that port again with the chip's own drive and load.

The PHY has 400 ps of the cycle for its wire and setup, with its clock taken at the block's ``tx_clk`` pin, and the outputs never change before that edge. It takes ``phy_tx_data`` and ``phy_tx_phase`` only in cycles with ``phy_tx_valid`` high, and it must add ``phy_tx_phase`` as a delay (see PHY slots and Slip and jitter in the Interface specification). The error detector holds ``ts_valid`` and ``ts_data`` until ``ts_ready`` takes the word, or drops the word by its own rule. Both rules hold in test mode as well, because ``phy_tx_valid`` and ``ts_ready`` are high only in cycles that end on an edge at which their domain moves (see Modes in the Interface specification). The AXI ready and valid outputs follow the same rule on ``axi_clk``. Each is the AND of a slave register and an enable register on the free ``core_clk``, which changes only on the ``core_clk`` edges that start an ``axi_clk`` cycle, so the master keeps its 1,000 ps in test mode too.

Resets
------

The four resets can be asserted and released in any order. Each passes a two-flop synchronizer into its domain and clears the domain synchronously, and the listed clocks must run for the whole pulse.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Reset
     - Minimum width
     - Clocks that must run
   * - ``core_rst_n``
     - 2 ``core_clk`` cycles
     - ``core_clk``, and ``tx_clk`` and ``rx_clk`` for the other sides of the lane FIFO and the TS FIFO
   * - ``s_axi_aresetn``
     - 4 ``core_clk`` cycles
     - ``core_clk``
   * - ``tx_rst_n``
     - 2 ``tx_clk`` cycles
     - ``tx_clk``, and ``core_clk`` for the core side of the lane FIFO
   * - ``rx_rst_n``
     - 2 ``rx_clk`` cycles
     - ``rx_clk``, and ``core_clk`` for the core side of the TS FIFO

At power-up, assert all four resets with every clock running. The ``axi_clk`` divider is cleared only while ``core_rst_n`` and ``s_axi_aresetn`` are both asserted, so assert them together for at least four ``core_clk`` cycles when ``axi_clk`` must start from a known phase, as it must in simulation. On silicon the divider runs from any first state, and ``axi_phase`` follows it.

Within 8 cycles of the domain's clock after its reset port asserts (``core_clk`` cycles for the AXI ports), the domain's ``ts_ready``, ``phy_tx_valid`` or AXI ready and valid outputs fall, and they stay low until the reset ends. Resets of one domain in the Interface specification gives the full effect of each reset alone, which at the ports comes to this:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset alone
     - Seen at the ports
   * - core
     - ``phy_tx_valid`` and ``ts_ready`` fall, since both FIFOs are reset. Accesses to the core tables answer SLVERR. ``axi_clk`` and ``axi_phase`` keep running. Streaming restarts from ``FIRST`` with fresh scrambler seeds.
   * - AXI
     - An access under way is dropped without a response. The registers return to their reset values, so streaming stops, and training stops and returns to idle.
   * - tx
     - ``phy_tx_valid`` falls and accesses to the jitter profile answer SLVERR. The flit source restarts from ``FIRST``.
   * - rx
     - ``ts_ready`` falls. Training goes on and times out if no TS word arrives.

A FIFO whose other side's clock is stopped stays in reset until that clock runs again. The first access after any reset is served normally.

AXI master on core_clk
----------------------

The AXI master sits across the die on ``core_clk``, while the block's AXI ports are on ``axi_clk``. The master must drive and sample the AXI ports only on ``core_clk`` edges that are also rising edges of ``axi_clk``, and it finds those edges from ``axi_phase``.

``axi_phase`` is an ordinary ``core_clk`` output, high in the cycle that ends on a rising edge of ``axi_clk``. Carry it to the master through k ``core_clk`` registers, as many as the distance needs. Because the value repeats every two cycles, the master's copy equals ``axi_phase`` when k is even and is its inverse when k is odd. On the edge that closes a cycle in which the corrected copy is high, the master updates its AXI outputs and samples the block's.

A reset of the core or the AXI domain alone leaves ``axi_clk`` and ``axi_phase`` running. While both resets are asserted, ``axi_phase`` stays high and ``axi_clk`` runs at the ``core_clk`` rate. After ``s_axi_aresetn`` rises, the master must wait k ``core_clk`` cycles, until its copy has followed the restarted divider, before it asserts a valid.

While test mode holds the core domain, ``axi_phase`` holds its value, and the divider resumes where it stopped. A copy that lags by k cycles is therefore wrong for up to k cycles after the domain moves again. Such a master must have no access under way from before ``test_mode`` rises until k ``core_clk`` cycles after the core domain moves again.

The Liberty views relate the AXI ports to ``core_clk``, because ``axi_clk`` is generated inside the block and a timing model takes its clocks from ports. Time the AXI paths with the block's netlist, SPEF and func SDC, in which ``axi_clk`` is a clock generated from ``core_clk``.

Test
----

In shift every domain runs on ``scan_clk``. In capture the OCC that ``occ_domain`` selects (0 for core, 1 for tx) gives ``occ_pulses`` pulses of its fast clock at full rate, and every other domain is held (see Modes in the Interface specification). Chain n stays within one domain and runs from ``scan_in[n]`` to ``scan_out[n]``. The lengths are from the scan stitch of run clean-6 (RTL of commit b51f84e).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Chains
     - Domain
     - Flip-flops each
     - Note
   * - 0 to 4
     - core
     - 347
     - inverting
   * - 5 to 18
     - core
     - 346
     -
   * - 19 to 21
     - AXI
     - 278
     -
   * - 22 to 27
     - tx
     - 365
     - inverting
   * - 28 to 30
     - tx
     - 364
     -
   * - 31
     - rx
     - 338
     -

The chains hold 11,033 flip-flops. A chain shifts through the flip-flops' inverted outputs, so a chain of odd length inverts its data. The stitch lists every chain in shift order in ``scan_chains.txt`` beside the flow's databases. The first stages of the synchronizers and the OCC control and gate-enable registers are on no chain.

A pattern runs as follows:

1. With ``scan_en`` low, set ``test_mode``, ``occ_domain`` and ``occ_pulses``, and keep them static for the pattern.
2. Wait at least 20 ns after ``test_mode`` changes, with ``core_clk``, ``tx_clk`` and ``rx_clk`` running, so that every clock gate has closed.
3. With ``scan_clk`` low, raise ``scan_en`` and shift the chains at up to 125 MHz.
4. Stop ``scan_clk`` low and drop ``scan_en``. The tester gives no clock in this step.
5. Counting the first rising edge of the fast clock after ``scan_en`` falls as edge 1, the selected OCC passes edges 6 to 5 + ``occ_pulses``, and the burst ends within nine fast cycles. An edge that comes too soon after the fall to be sampled does not count, and the burst then comes one cycle later.
6. At least 40 ns after ``scan_en`` fell, with ``scan_clk`` still low, raise ``scan_en`` and shift the result out.

``test_mode`` changes only while ``scan_en`` is low, and ``scan_en`` only while ``scan_clk`` is low. ``core_clk`` and ``tx_clk`` must run at full rate whenever ``test_mode`` is set, because each OCC synchronizes ``scan_en`` and counts its pulses on its fast clock. Hold the reset ports deasserted during test, and reset the block after a shift before normal use (see Resets).

In shift every functional port has 3,200 ps (40% of the ``scan_clk`` period) each way, counted from the mean arrival of ``scan_clk``. ``occ_domain`` and ``occ_pulses`` keep their ``core_clk`` budget. ``test_mode`` and ``scan_en`` are constant in each mode's constraints and follow the rules above.

Two copies for x16
------------------

Place both copies in R0, side by side along the PHY, the copy for lanes 0 to 7 on the west and the copy for lanes 8 to 15 on the east. The PHY edge then reads from west to east lanes 0 to 3, the first middle group, lanes 4 to 11, the second middle group and lanes 12 to 15, with bit 0 of every lane westmost. The pair takes 652.32 um of the edge plus the channel between the copies.

No other orientation keeps the lane order. A copy mirrored about the y axis (MY) would put lane 7 westmost and bit 63 first within each lane, and its AXI and clock pins on the east. MX and R180 would turn the PHY edge to the north.

The east copy's clock and AXI4-Lite pins face the west copy's test pins, and both copies block M1 to M7, so leave a channel between them for those wires. Place each copy with ``place_macro`` without ``-exact``, which snaps it to the chip's track grid so that its pins land on tracks. Each copy has its own clock and reset pins, AXI port and TS link, and no signal passes between the copies.

Hand-off views
--------------

``make views`` builds every view from the final database and its GDS into ``build/views`` and checks them against the database. ``make views-update`` copies the abstract, the two Liberty files and the pin table into ``views/``, where they are committed, and the sign-off run compares those files with the ones that ``make views`` has just written.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - View
     - File
     - Content
   * - GDS
     - ``tamarillo_spg.gds``
     - the routed layout
   * - LEF
     - ``tamarillo_spg.lef``
     - the abstract, with the signal pins on their edges, the M7 supply straps and the obstructions of M1 to M7
   * - Liberty
     - ``tamarillo_spg_ss.lib``, ``tamarillo_spg_ff.lib``
     - the timing model at SS and FF, from the func constraints on the extraction
   * - Netlist
     - ``tamarillo_spg.v``, ``tamarillo_spg_pg.v``
     - the final Verilog netlist with the scan chains stitched, without and with supply pins
   * - SPEF
     - ``tamarillo_spg_ss.spef``, ``tamarillo_spg_ff.spef``
     - the routed extraction, the same at both corners because the kit has one set of rules
   * - SDC
     - ``tamarillo_spg_func.sdc``, ``tamarillo_spg_shift.sdc``, ``tamarillo_spg_capture.sdc``
     - each mode's constraints, flattened, with the port budgets tied to the final database's mean clock arrivals
   * - Pin table
     - ``tamarillo_spg_pins.csv``
     - every signal pin with its direction, edge, layer, centre and width, edge by edge in order along it

The Liberty models are written one corner a session, from a copy of the func constraints without a driving cell on the clock ports, so that no arc carries the port driver's delay. They are nominal: the block's 5% OCV derates are taken off before the write, so a derate that the chip applies to cells does not reach the block's setup and hold arcs. A timing model relates arcs only to clocks defined on ports, so the AXI ports' arcs count from ``core_clk`` edges, and the chip's constraints must keep the AXI transfers to the edges that ``axi_phase`` marks (see AXI master on core_clk). The scan ports are modelled in func only.

Timing figures in the views rest on the typical-only Liberty of the register file and fakeram7 macros, with a 10% derate, and are therefore estimates.
