Runs clock-tree-a6 to a8: the clock slew of the leaves, and the shift mode's D checks
====================================================================================

Two failures of clean-1-eco2 (see the clean-build record) were traced here on clean-1's databases before the next clean build: the clock pins over the clocks check's slew limit, and the hold buffers that the ECO's shift step put on functional paths. Each probe below is an OpenROAD session with the flow's settings on a database of clean-1 (commit b05546f), not a flow stage; the scripts were not committed.

Clock slew
----------

The clocks check of clean-1-eco2 failed on 136 clock pins over 60 ps at TT, worst 207 ps, and its electrical check on the inputs of the AXI tree's leaf buffers (558 ps at SS). A probe on clean-1's own routed database, before its ECO, with the route's extraction at SS, found the same at the sinks::

    worst 182.4 u_flit_source.g_bank[0].g_flit_mem[3].u_flit_mem.read_data[21]$_DFF_P_/CLK net clknet_leaf_70_clk_trunk_core_3 fanout 31
    worst 179.6 u_jitter_sequencer.table_rdata[54]$_DFFE_PP_/CLK net clknet_leaf_33_clk_trunk_tx_0 fanout 31
    mean sink slew 29.2 over 11096

176 clock pins were over 60 ps at SS. Walking the worst path up its tree showed that the slew is made on the leaf net itself: the leaf buffer's output read 33.6 ps and its 31 sinks 182 ps. The leaf nets' pins, read from clean-1's clock-tree database, explained it: ``clknet_leaf_33_clk_trunk_tx_0`` joined three groups of registers at x 150 to 155 um (the jitter table's read registers), 196 to 199 um (lane 4) and 306 to 312 um (lane 7), 168 um from end to end, and ``clknet_leaf_70_clk_trunk_core_3`` two flit banks' read registers 64 um apart. Of the 445 clock nets, 45 spanned more than 60 um and 11 more than 100 um. The tree builder had been given leaf clusters of 30 registers within 50 um, reported finding them::

    [INFO CTS-0204] A clustering solution was found from clustering size of 30 and clustering diameter of 50.
    [INFO CTS-0205] Better solution may be possible if either -sink_clustering_size, -sink_clustering_max_diameter, or both options are omitted to enable automatic clustering.

and yet left these leaves, which no later step moved. The slow pins of clean-1-eco2 are the same leaves after the ECO's second route: its AXI net ``net21331`` carried 27.4 fF of wire on the flow's route and 49.5 fF after the ECO routed it again.

The clock-tree stage was then run three times on clean-1's placed database with the working copy's scripts (four threads each), and the leaf nets measured by the half perimeter of their pins:

.. list-table::
   :header-rows: 1

   * - Run
     - Leaf clusters
     - Leaf nets
     - Over 60 um
     - Over 100 um
     - Hold buffers of the stage's repair
   * - clock-tree-a6
     - chosen by the tree builder (it chose 30 within 50 um for tx, 20 for core, 10 for AXI and rx)
     - 511
     - 10
     - 1 (the eight OCC control registers of ``core_clk``, 110 um)
     - 5,556
   * - clock-tree-a7
     - 20 within 30 um
     - 562
     - 19
     - 2 (a tx leaf of 112 um)
     - 5,830
   * - clock-tree-a8
     - 30 within 50 um, two clustering levels
     - 373
     - not counted by leaf
     - the tx leaf of clean-1 again (166 um)
     - 5,900

``scripts/check_clock_tree.tcl`` on the placement estimate at SS (latency min to max, skew, in ps):

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk
     - axi_clk
     - tx_clk
     - rx_clk
     - shift core / axi / tx / rx (max)
   * - clock-tree-a6
     - 336.1 to 384.3, 48.3
     - 301.6 to 415.2, 113.6
     - 247.1 to 288.7, 41.6
     - 155.2 to 161.3, 6.1
     - 367.5 / 351.1 / 405.5 / 278.1
   * - clock-tree-a8
     - 322.3 to 376.6, 54.2
     - 314.3 to 386.9, 72.6
     - 236.8 to 307.0, 70.3
     - 152.9 to 157.5, 4.6
     - 359.8 / 322.8 / 423.9 / 274.3

clock-tree-a6's database was then routed globally (the route stage's layer settings, without its repair ahead of the route) and timed on the global route's parasitics::

    grtprobe: sinks 11096 over 60 15 over 80 6 mean 24.2
    grtprobe: 135.2 {u_clock_reset.occ_axi_enable$_DFF_P_/CLK}

The 15 pins are the OCC control registers on the 110 um net, a reset synchronizer and the jitter sequencer's synchronizers. The same probe on clock-tree-a8 was stopped to free the cores for the clean build. The flow now lets the tree builder choose its clusters (``flow/cts.mk``, commit 9d84826). Its cost is the AXI tree: 113.6 ps of skew on the estimate against 80, where the imposed clusters gave 72.6, and the core tree's insertion rises from 376.6 to 384.3 ps. Both stay open against the targets of the design plan. A ninth try (clock-tree-a9) built the AXI tree alone first, with 30 registers within 50 um imposed, and left the other trees to the builder's own clusters, in a second call of the tree builder in the same session; the second call stopped::

    [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

so the tree builder takes one set of clustering options for all trees in a session, and the flow keeps the builder's choice for all of them.

The shift mode's D checks
-------------------------

The ECO's shift step of clean-1-eco2 read -362.5 ps of hold at 601 endpoints and put 2,502 hold buffers on them, 17 of them on the paths from ``ts_valid``. In shift every domain runs on ``scan_clk``, and the scan flops' functional ``D`` inputs were timed although ``scan_en`` selects ``SI``. The library's ``SDFHx1`` (RVT, SS) gives ``D`` two hold checks conditioned on ``SE`` low::

    timing_type : hold_rising;
    when : "(!SE * SI)";

and a third, and a setup check likewise, with no ``when`` at all, so the timer checks ``D`` in shift. The flop's function leaves ``D`` out when ``SE`` is high::

    next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)"; ``constraints/shift.sdc`` now makes the scan flops' ``D`` pins a false path in shift, with the next state as its reason. Timed with it on clean-1's route and extraction::

    probe: scan flops 11020
    probe: SE pins not at 1: 0
    probe: hold violators 102
    probe: SDFH/SI                           42 worst   -367.8
    probe: DFFHQN/D                          15 worst   -192.0

and 45 macro write inputs between -94.6 and -0.1 ps. The 42 ``SI`` pins are chain heads behind the ``scan_in`` ports: the port's hold budget starts at the clock edge at the pin, and the head flop's clock arrives 366 ps later (``scan_in[1]`` to ``g_lane[6].u_gearbox.out_data[47]``, -367.8 ps at SS). The 15 ``D`` pins are the OCC control registers, which run on the free ``core_clk`` in shift. These are the shift step's work; the functional paths are no longer among them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Clock pins over 60 ps (SS)
     - 176 on clean-1's route (extraction)
     - 15 on clock-tree-a6's global route (estimate)
   * - Leaf nets over 100 um
     - 11 (clean-1)
     - 1 (clock-tree-a6)
   * - Shift hold endpoints missed
     - 601 in clean-1-eco2's shift step (its repaired netlist)
     - 102 on clean-1's route with the exception
   * - AXI tree skew at SS, estimate
     - 72.6 ps (clock-tree-a8)
     - 113.6 ps (clock-tree-a6)
