Clock trees
===========

Two runs of the clock-tree stage (``make cts``) decided how the trees are built. Both start from the placement of the same flow scripts, read the functional constraints again once the tree is built (``flow/cts.sdc``), and repair setup and hold at the SS and FF corners together. Latencies are from ``scripts/check_physical`` on the stage's database, with parasitics estimated from placement, at each corner one session at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Setup WNS after repair (ps)
     - Hold WNS after repair (ps)
     - Hold buffers
     - ``core_clk`` latency at SS (ps)
     - ``axi_clk`` latency at SS (ps)
   * - clock-tree-1
     - 14fabe1
     - -350.0
     - -630.8
     - 5,977
     - 607 to 729
     - 1,267 to 1,374
   * - clock-tree-2
     - 3a86903 (RTL 35e15de)
     - -5.7
     - +15.0 (the repair margin)
     - 6,104
     - 437 to 584
     - 481 to 595

Cause
-----

In clock-tree-1 the AXI divider was a leaf of the core tree and clocked the AXI clock gate, so ``axi_clk`` started one core tree late. The tree builder also moved every clock mux to the middle of its sinks, which left the gate ahead of it driving a 160 um wire through five repair buffers, and hold repair put four buffers on the divider's output, which was both data and clock. The worst setup path ran from an AXI register (clock arrival 1,372 ps) to a script macro (core arrival 608 ps)::

    u_reg_file.script_last[1]$_SDFFE_PP1P_/CLK   1371.5  (axi_clk)
    u_flit_source.g_script_mem[1].u_script_mem.u_macro/addr_in[1]   -438.1 slack (VIOLATED)

The worst hold paths were the same pairs the other way round (-725 ps from the training sequencer to the register file's state).

Fix
---

- The AXI clock gate is clocked by the core OCC output and enabled in every second cycle (RTL change in ``clock_reset``, which also mends a stuck-high ``axi_clk`` in test mode, see the design review).
- The OCC, tx, rx and AXI clock gates stay on their nets while the tree is built and then move to the root nets, ahead of the trees.
- The clock gates and muxes are placed beside their pins after global placement and held there through the tree (``flow/clock_cells.tcl``).
- Leaf clusters of 30 registers within 50 um took the core tree from 6 to 7 levels down to 5 to 6.
- Macro clock pins are taken off for the tree builder and hung on the nearest register leaf, or on a leaf buffer of their own when that leaf is more than 20 um away.

An attempt in between disconnected the root gates for the tree builder, which then saw no core, tx or rx tree at all and stopped, so they now stay connected.

What is still missed
--------------------

The latencies at SS in clock-tree-2, against the specification's targets:

.. list-table::
   :header-rows: 1

   * - Clock
     - Latency (ps)
     - Skew (ps)
     - Registers alone, skew (ps)
     - Target insertion / skew (ps)
   * - ``core_clk``
     - 437 to 584
     - 147
     - 77
     - 350 / 80
   * - ``axi_clk``
     - 481 to 595
     - 115
     - 115
     - 420 / 80
   * - ``tx_clk``
     - 317 to 388
     - 70
     - 66
     - 350 / 80
   * - ``rx_clk``
     - 185 to 191
     - 6
     - 6
     - 350 / 80
   * - ``scan_clk`` (shift)
     - 359 to 760
     - 401
     - 331
     - 350 / 80

At FF the core registers lie between 266 and 332 ps and the tx tree meets both targets. The core and AXI insertion at SS include about 160 ps from the west pin to the middle of the die. The skew of ``core_clk`` comes from the flit macros, whose own leaf buffers hang on nets up to 90 um away. ``scan_clk`` in shift reaches each domain through that domain's tree, so its skew is the spread between the trees; every scan chain stays within one domain. These misses are listed as open items.

clock-tree-3
------------

The same flow on RTL aaadb48, in which the AXI clock runs at the core rate while the divider is cleared (a separate build folder, ``make cts FLOW_DIR=build/flow2``), gave setup WNS -10.3 ps and hold +15.0 ps after repair, 54.0% utilization and 20.5% SLVT cells. Its latencies at SS are within a few picoseconds of clock-tree-2: ``core_clk`` 434 to 575 ps (registers alone 434 to 514, skew 81), ``axi_clk`` 501 to 626 ps, ``tx_clk`` 317 to 391 ps, ``rx_clk`` 188 to 196 ps, and ``scan_clk`` in shift 361 to 750 ps. At FF ``axi_clk`` reaches 405 ps and ``core_clk`` 386 ps (the flit macros).

clock-tree-4
------------

Commit 1a4a54a (RTL aaadb48), twelve threads, with the two script-table macros stacked against the east edge, pins facing west. After repair, setup WNS was -19.7 ps and hold +15.0 ps, with 6,609 hold buffers, 78,968 cells and 20.7% SLVT (``scripts/check_physical`` on the clock-tree database). At SS, ``core_clk`` reached its registers and macros at 440.6 to 551.4 ps (registers alone 440.6 to 510.9, skew 70.3), ``axi_clk`` 488.2 to 641.9 ps, ``tx_clk`` 314.6 to 384.5 ps, ``rx_clk`` 186.6 to 193.0 ps, and ``scan_clk`` in shift 359.0 to 726.4 ps. Its macro origins were still off the M4 track grid (see run route-6).

clock-tree-5
------------

Commit ea09f07 (RTL aaadb48), twelve threads, with every macro origin on a multiple of 2.16 um, so that each macro's M4 pins lie on M4 tracks. After repair, setup WNS was +0.8 ps and hold +15.0 ps, with 7,013 hold buffers, 79,296 cells, 53.8% utilization and 20.6% SLVT.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS latency (ps)
     - SS skew (ps)
     - SS registers alone, skew (ps)
     - FF latency (ps)
     - FF skew (ps)
     - Target insertion / skew (ps)
   * - ``core_clk``
     - 432.9 to 594.6
     - 161.7
     - 89.5
     - 264.1 to 403.2
     - 139.1
     - 350 / 80
   * - ``axi_clk``
     - 458.9 to 626.9
     - 168.0
     - 168.0
     - 271.5 to 410.6
     - 139.0
     - 420 / 80
   * - ``tx_clk``
     - 311.4 to 399.7
     - 88.3
     - 88.3
     - 179.0 to 262.9
     - 83.9
     - 350 / 80
   * - ``rx_clk``
     - 185.2 to 190.0
     - 4.8
     - 4.8
     - 98.0 to 103.3
     - 5.2
     - 350 / 80
   * - ``scan_clk`` (shift)
     - 357.9 to 769.6
     - 411.7
     - 344.7
     - 227.9 to 534.2
     - 306.3
     - 350 / 80

The latest ``core_clk`` sink is a flit macro, whose clock buffer hangs 60 to 95 um from the nearest register leaf. The targets stay open.
