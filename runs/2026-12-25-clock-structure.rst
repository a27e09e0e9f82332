Clock structure built by the clock-tree stage
=============================================

The first flow built its trees with the tree builder's defaults on LVT ``BUFx12`` cells and left the OCC and gate cells of the RTL at the roots. Its trees missed the specification's insertion and skew targets at SS, and the ECO rounds later balanced them with delay chains and clock moves. These runs build the trees at the clock-tree stage instead, each attempt judged with ``scripts/check_physical`` on the stage's database with placement parasitics, one corner a session, OCV removed. The structure is given under Clock distribution in the design plan.

Attempts 1 and 2 ran the clock-tree stage alone on the first flow's placement (RTL aaadb48, the database of run clock-tree-5), in scratch folders. Attempts 3 to 5 ran ``make cts FLOW_DIR=build/new`` on the new placement (RTL 60ad3e5, placement density 0.55). Attempts 1 to 4 ran before the project's wire estimates reached the placement and the repair after the tree (``flow/set_rc.tcl``), so their repair figures are on the platform's estimate.

What the first tree showed
--------------------------

The clock path of the earliest core register in run clock-tree-5, at SS::

    core_clk (in)                                   11.7
    u_core_occ.u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)   35.7
    u_core_occ.u_mux.u_cell/Y (AO22x2_ASAP7_75t_R)     100.7   slew 105.5
    wire15837/Y (BUFx6f_ASAP7_75t_SL)              137.7
    wire15836/Y (BUFx6f_ASAP7_75t_SL)              175.8
    clkbuf_regs_1_core_clk/Y (BUFx12_ASAP7_75t_L)  223.3
    ... five H-tree levels of BUFx12_ASAP7_75t_L ...
    clkbuf_leaf_24_core_clock_regs/Y               432.4

The RVT mux drove the unbuffered wire to the tree's root, which repair had buffered with two small cells, 90 ps in all, and each LVT tree level cost about 30 ps.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Attempt
     - Change
     - What it showed
   * - 1
     - Gates and muxes at the roots swapped to their SLVT twins (gates ``ICGx2``); trunks of SLVT ``BUFx16f`` every 50 um from each mux to the middle of its loads; tree of SLVT ``BUFx16f``.
     - An SLVT tree level costs about 21 ps and a trunk step of 50 um about 25 ps. The tree builder put a two-buffer tree on the core mux's net, which also carried the AXI gate (45 ps), and its latency balancing delayed the OCC control registers on the port nets to the core tree's latency (380 ps). ``scan_clk`` was one balanced tree to all four muxes.
   * - 2
     - Trunks of SLVT ``BUFx24`` every 80 um; the AXI gate taken off the core mux while the tree is built; a trunk of its own for ``scan_clk`` to the tx and rx muxes; ``-delay_buffer_derate 0``.
     - A ``BUFx24`` step of 60 um took 34 ps, worse than ``BUFx16f``. The tree builder still built two-buffer trees on every net with two or three sinks (``scan_clk``'s net at its pin and the scan trunk's end, 90 ps), and the latency balancing still inserted 26 delay buffers.
   * - 3
     - ``BUFx16f`` trunks again; trees built only on the trunks' last nets (``-clk_nets``); trunks of their own for the OCC control registers on each port net.
     - Core registers within 38 ps of each other, but the flit macros, hung on leaf buffers of their own, arrived last (394.5 ps).
   * - 4
     - The last trunk buffer one step short of the tree's root; leaf clusters of 60 registers within 60 um; each far macro's buffer driven from two levels above its leaf.
     - Mean core latency 12 ps lower, but the larger clusters spread the leaves: skew rose to 81 ps on ``axi_clk`` and ``tx_clk``. The macros now arrive early.

Figures at SS, func, in ps (registers and macros behind the mux; the OCC control registers ahead of the muxes count for insertion only):

.. list-table::
   :header-rows: 1

   * - Attempt
     - ``core_clk``
     - ``axi_clk``
     - ``tx_clk``
     - ``rx_clk``
     - Ahead of the core mux
     - Setup / hold after repair
     - Hold buffers
   * - clock-tree-5
     - 432.9 to 594.6
     - 458.9 to 626.9
     - 311.4 to 399.7
     - 185.2 to 190.0
     - not read
     - +0.8 / +15.0
     - 7,013
   * - 1
     - 371.8 to 459.5
     - 335.7 to 438.9
     - 245.8 to 300.8
     - 166.7 to 171.0
     - 380.8 to 387.9
     - +5.6 / +15.0
     - 6,904
   * - 2
     - 346.7 to 434.4
     - 329.0 to 432.2
     - 260.4 to 315.8
     - 185.4 to 189.4
     - 406.6 to 413.1
     - +4.5 / +15.0
     - 8,285
   * - 2, new placement
     - 358.5 to 409.7
     - 337.6 to 404.0
     - 270.3 to 326.0
     - 188.4 to 194.1
     - 413.3 to 433.5
     - +3.6 / +15.0
     - 6,863
   * - 3
     - 343.2 to 394.5
     - 337.3 to 403.9
     - 244.9 to 299.9
     - 162.7 to 168.1
     - 238.9 to 259.5
     - +3.9 / +15.0
     - 6,439
   * - 4
     - 322.3 to 388.2
     - 324.7 to 405.7
     - 222.5 to 304.1
     - 154.7 to 161.5
     - 229.3 to 249.9
     - +6.9 / +15.0
     - 5,739

``scan_clk`` in shift at SS, per domain, in ps:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Core
     - AXI
     - tx
     - rx
   * - 1
     - 269.1 to 563.0 over all domains
     -
     -
     -
   * - 2, new placement
     - 378.9 to 430.1
     - 310.1 to 376.4
     - 487.5 to 543.2
     - 408.2 to 413.9
   * - 3
     - 327.1 to 378.4
     - 273.4 to 339.9
     - 380.9 to 435.9
     - 298.5 to 303.9
   * - 4
     - 306.2 to 372.1
     - 260.7 to 341.8
     - 339.8 to 421.4
     - 271.8 to 278.7

At FF every tree met both targets in attempts 3 and 4 (``core_clk`` 221.6 to 276.7 ps in attempt 4).
