Clock structure built by the clock-tree stage
=============================================

The first flow built its trees with the tree builder's defaults on LVT ``BUFx12`` cells and left the OCC and gate cells of the RTL at the roots. Its trees missed the specification's insertion and skew targets at SS, and the ECO rounds later balanced them with delay chains and clock moves. These runs build the trees at the clock-tree stage instead, each attempt judged with ``scripts/check_physical`` on the stage's database with placement parasitics, one corner a session, OCV removed. The structure is given under Clock distribution in the design plan.

The attempts are runs clock-tree-a1 to clock-tree-a5 in the runs table, and the sixth is the clock-tree stage of the build from a clean checkout, clean-1. Attempts 1 and 2 ran the clock-tree stage alone on the first flow's placement (RTL aaadb48, the database of run clock-tree-5), in scratch folders. Attempts 3 to 5 ran ``make cts FLOW_DIR=build/new`` on the new placement (RTL 60ad3e5, placement density 0.55). Attempts 1 to 4 ran before the project's wire estimates reached the placement and the repair after the tree (``flow/set_rc.tcl``), so their repair figures are on the platform's estimate.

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
   * - 5
     - Leaf clusters of 30 within 50 um again; the project's wire estimate read by placement and the repair after the tree.
     - Core registers 328.2 to 380.6 ps with skew 52.4 ps. On the tx tree, which is two levels shallower, the net two levels above a leaf clocked the lane FIFO macros at 212.9 ps, 27 ps before the first tx register, and tx skew rose to 99.3 ps.
   * - clean-1
     - Far macros driven from two levels up on the core tree only (commit b05546f, the build from a clean checkout).
     - Every skew within 80 ps at SS and FF, and every tree within its targets at FF. At SS the core tree and, in shift, the core and tx domains still miss 350 ps of insertion.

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
   * - 5
     - 323.7 to 380.6
     - 312.5 to 382.2
     - 212.9 to 312.2
     - 153.1 to 158.0
     - 229.3 to 248.5
     - +3.3 / +15.0
     - not read
   * - clean-1
     - 323.7 to 380.6
     - 312.5 to 382.2
     - 235.0 to 299.1
     - 153.1 to 158.0
     - 229.3 to 248.5
     - +3.3 / +15.0
     - not read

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
   * - 5
     - 307.6 to 364.5
     - 248.5 to 318.3
     - 329.9 to 429.2
     - 270.3 to 275.3
   * - clean-1
     - 307.6 to 364.5
     - 248.5 to 318.3
     - 351.9 to 416.0
     - 270.3 to 275.3

At FF every tree met both targets in attempts 3 and 4 and in clean-1, in func and in shift (clean-1: ``core_clk`` 221.6 to 267.0 ps, ``axi_clk`` 207.4 to 266.9, ``tx_clk`` 151.4 to 210.6, ``scan_clk`` to the tx domain 236.7 to 295.9). The AXI tree arrives with the core tree without a delay chain: at SS their mean latencies are 355.0 and 347.2 ps, at FF 242.4 and 236.5 ps.

The floor
---------

The clock path of clean-1's core tree at SS, from the stage delays of the probes above: the pin, the OCC gate and the mux take about 60 ps (16, 15 and 30 ps), the trunk's four ``BUFx16f`` over 174 um about 95 ps, and the tree builder's root, four H-tree levels and the leaf about 150 ps (six stages of 21 to 27 ps with their wires), which puts the nearest registers at about 325 ps. The tree balances every sink to its farthest, which lies about 160 um east of the root and 80 um north or south of it, and the registers end at 380.6 ps. Meeting 350 ps at every sink would take one stage less below the trunk; the attempt that removed one with larger clusters (4) took the skew of two trees over 80 ps, and the trunk's steps are already at the ``BUFx16f``'s best spacing (a ``BUFx24`` was slower). The core tree therefore stays about 30 ps over its target at SS, and meets it at FF with 83 ps to spare.

In shift the tx and rx muxes stand beside the ``tx_clk`` pin, 243 um from the ``scan_clk`` pin on the west edge, which the trunk crosses in five steps, about 125 ps. Below its mux the tx tree takes up to 290 ps at SS, so the tx domain's shift insertion cannot come under about 400 ps with ``scan_clk`` entering on the west. A ``scan_clk`` pin in the south middle would bring the core and AXI muxes the same distance away instead. The shift targets of the core and tx domains therefore stay open at SS; they are met at FF.

The route, ECO and sign-off of clean-1 are in the record of that build (2026-12-25-clean-build).
