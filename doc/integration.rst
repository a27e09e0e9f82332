Integration notes
=================

tamarillo-spg is a flat hard block, planned at about 310 by 155 um, that sends a stressed PCIe pattern on eight lanes. The BERT ASIC carries two of them for a x16 receiver. The long south edge faces the PHY and carries the TX bus, the TS link and their clocks. The west edge takes ``core_clk``, ``scan_clk``, the AXI4-Lite bus and its sideband, and the east edge the test controls and scan chains. The ports and registers are given in the Interface specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 18 10 32

   * - Clock
     - Source
     - Frequency
     - Edge
     - Note
   * - ``core_clk``
     - chip PLL
     - 1.0625 GHz
     - west
     - must run whenever any reset is used, including the AXI reset
   * - ``axi_clk``
     - ``core_clk`` divided by two in the block
     - 531.25 MHz
     - inside
     - its phase is reported on ``axi_phase``
   * - ``tx_clk``
     - PHY
     - 1.0 GHz
     - south
     - asynchronous to the rest
   * - ``rx_clk``
     - error detector
     - 1.0 GHz ±300 ppm
     - south
     - asynchronous to the rest, timed at 999.7 ps
   * - ``scan_clk``
     - tester
     - 125 MHz at most
     - west
     - used only when ``test_mode`` is set

The block's own insertion delays are at most 350 ps per tree and 420 ps for ``axi_clk``. The measured figures will be filled in from the first clock-tree run, and the Liberty view carries them.

AXI master on core_clk
----------------------

The AXI master sits across the die on ``core_clk``, while the block's AXI ports are on ``axi_clk``. The master must drive and sample the AXI ports only on ``core_clk`` edges that are also rising edges of ``axi_clk``, and it finds those edges from ``axi_phase``.

``axi_phase`` is an ordinary ``core_clk`` output. Register it through as many ``core_clk`` stages as the distance needs, k stages in all, so that the master's copy is k cycles late. Because the value repeats every two cycles, the copy equals ``axi_phase`` when k is even and is its inverse when k is odd. In a cycle in which the corrected copy is high, the closing ``core_clk`` edge is a rising edge of ``axi_clk``. On that edge the master updates its AXI outputs and samples the block's AXI outputs.

The AXI ports have 1000 ps each way outside the block, counted from the mean arrival of ``axi_clk`` at the block's port registers. ``axi_phase`` has the default 40% of a ``core_clk`` period. A reset of the core or the AXI domain alone leaves ``axi_clk`` and ``axi_phase`` running. While both resets are asserted ``axi_phase`` stays high and ``axi_clk`` runs at the ``core_clk`` rate. After ``s_axi_aresetn`` rises, the master must therefore wait k ``core_clk`` cycles, until its copy has followed the restarted divider, before it asserts a valid.

Whether the Liberty view carries the divided clock will be stated here once the views are built. Until then, time the AXI ports with the block's netlist, SPEF and func SDC, in which ``axi_clk`` is a clock generated from ``core_clk``.

Resets
------

The four resets may be asserted and released in any order, and each one alone has the effects given under Resets of one domain in the Interface specification. Each is synchronized inside the block and clears its domain synchronously, and the listed clocks must run for the whole pulse.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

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

The lane FIFO and the TS FIFO are each reset as a unit. A reset on one side also resets the other side, and a pulse of any length above the minimum reaches both. Neither FIFO passes a word until both its sides are out of reset. If the other side's clock is stopped, the FIFO stays in reset until that clock runs again.

At power-up, assert all four resets with every clock running. The ``axi_clk`` divider is cleared only while ``core_rst_n`` and ``s_axi_aresetn`` are both asserted. Assert them together for at least four ``core_clk`` cycles when ``axi_clk`` must start from a known phase, as it must in simulation. On silicon the divider runs from any first state, and ``axi_phase`` follows it.

Test modes
----------

The modes and the OCC behaviour are given under Modes in the Interface specification. In shift every domain runs on ``scan_clk``. In capture the OCC chosen by ``occ_domain`` gives ``occ_pulses`` pulses of its fast clock, and every other domain is held. ``core_clk`` and ``tx_clk`` must run at full rate whenever ``test_mode`` is set, because each OCC synchronizes ``scan_en`` and counts its pulses on its fast clock. Hold the four reset ports deasserted during test. The first stages of the reset synchronizers are not on the chains, so they follow the ports.

A pattern runs as follows:

1. Set ``test_mode``, ``occ_domain`` and ``occ_pulses``, and keep them static for the pattern.
2. With ``scan_en`` high, shift the 24 chains through ``scan_in[23:0]`` and ``scan_out[23:0]`` at up to 125 MHz.
3. Stop ``scan_clk`` low and drop ``scan_en``.
4. The chosen OCC waits two cycles of its fast clock and gives its pulses. The tester gives no clock in this step.
5. At least 40 ns after ``scan_en`` fell, with ``scan_clk`` still low, raise ``scan_en`` and shift out the result.

Step 5 allows about ten cycles of a 1 ns clock for the OCC to synchronize ``scan_en``, wait and give three pulses, and the 20 ns that must pass after the last pulse. ``scan_en`` must change only while ``scan_clk`` is low. The length of each chain and its domain will be filled in here from the first scan insertion.

PHY interface
-------------

``tx_clk`` runs at 1.0 GHz at every rate, and the rate sets how often a word slot comes (see PHY slots in the Interface specification). The PHY must take ``phy_tx_data`` and ``phy_tx_phase`` only in cycles in which ``phy_tx_valid`` is high. A slot in which ``phy_tx_valid`` stays low is an underrun, and the block reports it in ``STATUS.UNDERRUN``. Lane n is in ``phy_tx_data`` bits 64n+63:64n, sent bit 0 first, and one UI is two bits at 64 GT/s (PAM4) and one bit below.

``phy_tx_phase`` gives each lane's sub-UI delay in 1/64 UI and belongs to the word of the same cycle. A larger value delays the word further, in the same direction as the block's whole-UI offset. The PHY interpolator must therefore add the phase as a delay. When slip is disabled every phase is 0.

The outputs meet a 400 ps output delay against ``tx_clk`` at the block's ``tx_clk`` pin, with a minimum of 0 ps. The PHY therefore has 400 ps of the cycle for the wire and its setup, measured with its clock at the block's pin, and the outputs never change before that clock edge.

TS link
-------

The error detector sends the fields of each TS1 or TS2 it sees as one 64-bit word on ``ts_data`` with ``ts_valid``, on ``rx_clk``, and the block takes it in a cycle in which ``ts_ready`` is also high. The word layout is given under Training sequencer in the Interface specification. ``ts_ready`` is low while the TS FIFO is in reset, which a core or an rx reset starts. The error detector must hold ``ts_valid`` and ``ts_data`` until the word is taken or drop it by its own rule.

The inputs have 450 ps outside the block and ``ts_ready`` has 450 ps, each counted from the mean arrival of ``rx_clk`` at the block's port registers. The chip therefore balances the error detector's clock against the block's ``rx_clk`` insertion.

Power
-----

The supply pins are the block's M7 straps of ``VDD`` and ``VSS``, which the chip grid reaches from above. The specification's limit of 3% static drop is shared between the levels, because their drops add. The block's own grid takes at most 1% (7 mV at the typical 0.7 V supply) from its M7 pins, and the chip grid must keep its drop to those pins within the other 2%. The macros draw 45 mW, and the power of the cells comes from the workload run on the final netlist. The block's total power and drop will be filled in from the first routed run.

Hand-off views
--------------

``make views`` builds every view from the routed database. None exists yet, because the block has not yet been routed. Timing figures in the views rest on the typical-only Liberty of the register file and fakeram7 macros, with a 10% derate, and are therefore estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - the routed layout
   * - LEF
     - the abstract, with the signal pins on their edges, the M7 supply straps and the obstructions
   * - Liberty
     - the block's timing model for chip timing
   * - Netlist
     - the final Verilog netlist, scan chains stitched
   * - SPEF
     - the extracted parasitics of the routed block
   * - SDC
     - one constraint file for each mode: func, shift and capture

Pin order
---------

On the south edge the pins follow the PHY's lane order from west to east: lanes 0 to 3, then the TS link with ``rx_clk`` and ``rx_rst_n``, ``tx_clk``, ``tx_rst_n`` and ``phy_tx_valid``, then lanes 4 to 7. The pin script writes the complete hand-off order to the pin order page (``doc/pin_order.rst``), and that page is the one to use.
