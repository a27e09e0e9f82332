Runs
====

Every flow run that decided something, in order. Timing is at the SS corner with 5% OCV and the specification's uncertainty, read on the database of the stage reached, with ideal clocks before the clock tree and propagated clocks after it. Hold is at FF once the tree is built. Area is the synthesized standard-cell and macro area; cells are those of the stage reached. Overflow and DRC need global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL (commit)
     - Stage reached
     - WNS func (ps)
     - TNS func (ps)
     - Hold func (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - placement-w128
     - SLIP_WINDOW 128 (2b1fda7)
     - global placement
     - -326.2
     - -4,532
     - +32.6
     - not run
     - not run
     - 79,668
     - 27,051
     - 2026-12-22-first-synthesis, 2026-12-22-placement
   * - placement-w64
     - SLIP_WINDOW 64 (129e38d)
     - global placement
     - -297.3
     - -6,889
     - +31.6
     - not run
     - not run
     - 71,574
     - 26,112
     - 2026-12-22-placement
   * - placement-w64-regfix
     - 3ade5bf
     - global placement
     - -31.9
     - -173
     - +31.1
     - not run
     - not run
     - 70,594
     - 26,043
     - 2026-12-22-placement
   * - placement-grid
     - 94e52c5 (flow with the halved strap pitch)
     - global placement
     - +23.0
     - 0
     - +31.4
     - not run
     - not run
     - 70,594
     - 26,043
     - 2026-12-22-placement
   * - clock-tree-1
     - 14fabe1
     - clock tree, after repair
     - -350.0
     - not read
     - -630.8
     - not run
     - not run
     - not read
     - not read
     - 2026-12-23-clock-tree
   * - clock-tree-2
     - 3a86903 (RTL 35e15de)
     - clock tree, after repair
     - -5.7
     - not read
     - +15.0
     - not run
     - not run
     - 78,641
     - not read
     - 2026-12-23-clock-tree
   * - clock-tree-3
     - aaadb48 (build/flow2)
     - clock tree, after repair
     - -10.3
     - not read
     - +15.0
     - not run
     - not run
     - 79,513
     - not read
     - 2026-12-23-clock-tree
   * - route-1
     - 3a86903 (RTL 35e15de)
     - global route, stopped on 37 gcells of overflow
     - not read
     - not read
     - not read
     - see record
     - not run
     - not read
     - not read
     - 2026-12-23-route
   * - route-2
     - e7e3bc2 (RTL 35e15de)
     - global route with 39 gcells of overflow, stopped in the repair after it
     - not read
     - not read
     - not read
     - see record
     - not run
     - not read
     - not read
     - 2026-12-23-route
   * - route-3
     - da3123a (RTL aaadb48)
     - global route with 79 gcells of overflow, stopped in an incremental route
     - not read
     - not read
     - not read
     - see record
     - not run
     - not read
     - not read
     - 2026-12-23-route
   * - route-4
     - a68b48d (RTL aaadb48)
     - global route, stopped after the antenna repair
     - not read
     - not read
     - not read
     - see record
     - not run
     - not read
     - not read
     - 2026-12-23-route
   * - route-5
     - 7d82b2e (RTL aaadb48)
     - detailed routing, stopped on unreachable pins of the second script macro
     - not read
     - not read
     - not read
     - 79 gcells
     - not reached
     - not read
     - not read
     - 2026-12-23-route
   * - clock-tree-4
     - 1a4a54a (RTL aaadb48)
     - clock tree and repair
     - -19.7
     - not read
     - +15.0
     - not run
     - not run
     - 78,968
     - 26,402
     - 2026-12-23-clock-tree
   * - route-6
     - 1a4a54a (RTL aaadb48)
     - detailed routing, stopped on pins of five macros off the M4 track grid
     - not read
     - not read
     - not read
     - 119 gcells
     - not reached
     - not read
     - not read
     - 2026-12-23-route
   * - clock-tree-5
     - ea09f07 (RTL aaadb48)
     - clock tree and repair
     - +0.8
     - not read
     - +15.0
     - not run
     - not run
     - 79,296
     - 26,402
     - 2026-12-23-clock-tree
   * - route-7
     - ea09f07 (RTL aaadb48)
     - GDS and full sign-off run
     - -287.1
     - -20,920
     - -116.7 (FF)
     - 72 gcells
     - 0
     - 80,477
     - 26,402
     - 2026-12-23-signoff
   * - eco-1
     - working copy of flow/eco.tcl (RTL aaadb48)
     - ECO detailed route of the changed nets, stopped at 3.7 million violations
     - not read
     - not read
     - -150.3 (session's view)
     - not read
     - not reached
     - not read
     - not read
     - 2026-12-23-eco
   * - eco-2
     - working copy (RTL aaadb48)
     - ECO clock edits, stopped (EST-0104)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
     - 2026-12-23-eco
   * - eco-3
     - working copy (RTL aaadb48)
     - ECO to GDS, delay cells as repeaters
     - -1,026.6 (ECO report)
     - -151,599
     - -87.7
     - not read
     - 0 (router)
     - not read
     - not read
     - 2026-12-23-eco
   * - eco-4
     - working copy (RTL aaadb48)
     - ECO setup repair, stopped (GRT-0703)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
     - 2026-12-23-eco
   * - eco-5
     - 0088a55 (RTL aaadb48)
     - ECO to GDS and full sign-off
     - -158.4 (sign-off)
     - -27,870
     - -40.1 (sign-off, FF)
     - 106 gcells
     - 0 (router), 36,975 markers (deck, sample)
     - 86,179
     - not read
     - 2026-12-23-eco
   * - route-8
     - dae95d2 (RTL aaadb48)
     - GDS, rebuilt in an empty build folder
     - as route-7 (the same global route and 905,463 um of wire)
     - as route-7
     - as route-7
     - 72 gcells
     - 0 (router)
     - 80,477 (as route-7)
     - not read
     - 2026-12-24-eco-steps
   * - eco-6
     - e0c38d7 (RTL aaadb48)
     - ECO repair and shift steps, stopped before routing
     - -15.6 (ECO view)
     - not read
     - +20.0 (ECO view)
     - not run
     - not run
     - 13,989 added
     - not read
     - 2026-12-24-eco-steps
   * - eco-7
     - b508b9d (RTL aaadb48)
     - ECO to GDS and full sign-off
     - -131.1 (sign-off)
     - -10,540
     - -40.6 (sign-off, FF)
     - 142 gcells
     - 0 (router, routing check and the deck's sample)
     - 88,198
     - 11,794 (cells after the ECO)
     - 2026-12-24-eco-steps
   * - eco-8
     - 1bbc3f4 (RTL aaadb48)
     - second repair on eco-7's first route, whole design routed again, full sign-off
     - -113.3 (sign-off)
     - -10,390
     - -41.2 (sign-off, FF)
     - 193 gcells
     - 0 (router)
     - 89,591
     - 11,930 (cells after the ECO)
     - 2026-12-24-eco-rounds
   * - eco-9
     - 89b1b0b (RTL aaadb48)
     - second repair and shift step on eco-7's first route, changed nets routed
     - -158.2 (ECO view)
     - -4,757 (ECO view)
     - -60.7 (ECO view)
     - 0 gcells (changed nets only)
     - 0 (router)
     - not read
     - not read
     - 2026-12-24-eco-rounds
   * - eco-10
     - 6d27957 (RTL aaadb48)
     - second repair round on eco-9's route, changed nets routed, full sign-off
     - -107.7 (sign-off)
     - -1,921
     - -23.3 (sign-off, FF)
     - 0 gcells (changed nets only)
     - 0 (router, routing check and the deck's sample)
     - 90,656
     - 12,037 (cells after the ECO)
     - 2026-12-24-eco-rounds
   * - eco-11
     - first form of eco-12's commit (RTL aaadb48), not committed
     - third repair round on eco-10's route, every net open to the slew and setup repairs, full sign-off
     - -306.2 (sign-off)
     - -22,800
     - -61.3 (sign-off, FF)
     - 45 gcells (changed nets only)
     - 0 (router, routing check and the deck's sample)
     - 91,717
     - 12,175 (cells after the ECO)
     - 2026-12-24-round3
   * - eco-12
     - the commit that adds 2026-12-24-round3 (RTL aaadb48)
     - third repair round on eco-10's route, nets of critical paths keep their wires, full sign-off
     - -98.5 (sign-off)
     - -1,056
     - -57.4 (sign-off, FF)
     - 28 gcells (changed nets only)
     - 0 (router, routing check and the deck's sample)
     - 91,568
     - 12,149 (cells after the ECO)
     - 2026-12-24-round3
   * - eco-13
     - 2e00f70 (RTL aaadb48)
     - fourth repair round on eco-12's route, spare hold buffers off failing setup paths, full sign-off
     - -89.2 (sign-off)
     - -606
     - +2.2 (sign-off, FF; +0.1 in shift)
     - 18 gcells (changed nets only)
     - 0 (router, routing check and the deck's sample)
     - 91,877
     - 12,183 (cells after the ECO)
     - 2026-12-24-round4
   * - eco-14
     - 776b589 (RTL aaadb48)
     - fifth repair round on eco-13's route, late trunk copy moved, three threshold-voltage passes, long merges kept, full sign-off
     - -59.5 (sign-off)
     - -303
     - +6.8 (sign-off, FF; -0.2 in shift, one endpoint)
     - 1 gcell (changed nets only)
     - 0 (router, routing check and the deck's sample)
     - 91,918
     - 12,188 (cells after the ECO)
     - 2026-12-24-round5
   * - eco-15
     - 51d919e (RTL aaadb48)
     - sixth repair round on eco-14's route, hold-chain loads moved forward, useful skew on 25 registers and macros, full sign-off
     - -32.4 (sign-off)
     - -96
     - +7.7 (sign-off, FF; +1.0 in shift)
     - none (changed nets only)
     - 0 (router, routing check and the deck's sample)
     - 92,004
     - 12,195 (cells after the ECO)
     - 2026-12-24-round6
   * - eco-16
     - 6aaffa5 (RTL aaadb48)
     - seventh repair round on eco-15's route, useful skew that may leave inputs to the hold repair, full sign-off
     - -16.5 (sign-off)
     - -47
     - +10.1 (sign-off, FF; +0.3 in shift)
     - none (changed nets only)
     - 0 (router, routing check and the deck's sample)
     - 92,034
     - 12,200 (cells after the ECO)
     - 2026-12-24-round7
   * - eco-17
     - c38a97d (RTL aaadb48)
     - eighth repair round on eco-16's route, buffers on the old route of slow critical nets, launching registers clocked from the net above their leaf, full sign-off
     - -25.3 (sign-off)
     - -281
     - -17.6 (sign-off, FF; -8.6 in shift)
     - none (changed nets only)
     - 0 (router, routing check and the deck's sample)
     - 92,068
     - 12,203 (cells after the ECO)
     - 2026-12-25-round8
   * - eco-18
     - 9a5ac8d (RTL aaadb48)
     - eighth repair round on eco-16's route, second form: clock moves kept off trunk nets, critical splits down to -30 ps, full sign-off
     - -62.4 (sign-off)
     - -139
     - +8.8 (sign-off, FF; +8.8 in shift)
     - none (changed nets only)
     - 0 (router, routing check and the deck's sample)
     - 92,061
     - 12,203 (cells after the ECO)
     - 2026-12-25-round8
   * - eco-19
     - 816c0c7 (RTL aaadb48)
     - the ECO's last step on eco-18's route: hold buffers off the failing paths, SLVT swaps on the extraction, route of 6 nets, full sign-off
     - +6.9 (sign-off; +12.5 at registers)
     - 0
     - +8.8 (sign-off, FF; +8.8 in shift)
     - none (6 nets routed)
     - 0 (router, routing check and the deck's sample)
     - 92,059
     - 12,203 (cells after the ECO)
     - 2026-12-25-last-step
   * - clock-tree-a1
     - working copy on clock-tree-5's placement (RTL aaadb48)
     - clock tree and repair: SLVT tree and trunks
     - +5.6
     - not read
     - +15.0
     - not run
     - not run
     - not read
     - not read
     - 2026-12-25-clock-structure
   * - clock-tree-a2
     - working copy on clock-tree-5's placement (RTL aaadb48)
     - clock tree and repair: BUFx24 trunks, scan trunk
     - +4.5
     - not read
     - +15.0
     - not run
     - not run
     - not read
     - not read
     - 2026-12-25-clock-structure
   * - clock-tree-a3
     - working copy on a new placement (RTL 60ad3e5, density 0.55)
     - clock tree and repair: trees on the trunks' last nets only
     - +3.9
     - not read
     - +15.0
     - not run
     - not run
     - 79,211
     - not read
     - 2026-12-25-clock-structure
   * - clock-tree-a4
     - working copy on the same placement
     - clock tree and repair: clusters of 60, macros from two levels up
     - +6.9
     - not read
     - +15.0
     - not run
     - not run
     - not read
     - not read
     - 2026-12-25-clock-structure
   * - clock-tree-a5
     - working copy, placement on the scaled wire estimate
     - clock tree and repair: clusters of 30 again
     - +3.3
     - not read
     - +15.0
     - not run
     - not run
     - 80,353
     - not read
     - 2026-12-25-clock-structure
   * - clean-1
     - b05546f (RTL 60ad3e5), clean checkout, 12 threads
     - ECO, stopped in the detailed route of its changed nets (2.5 million violations)
     - -33.2 (the routed extraction before the ECO)
     - -707
     - -49.3 (FF, before the ECO)
     - none
     - 0 (the flow's route)
     - 87,066 (after the route's repair)
     - not read
     - 2026-12-25-clean-build
   * - clock-tree-a6
     - working copy (6cb526a) on clean-1's placement, 4 threads
     - clock tree and repair: leaf clusters chosen by the tree builder
     - +5.6
     - not read
     - +15.0
     - not run
     - not run
     - not read
     - not read
     - 2026-12-25-clock-leaves
   * - clock-tree-a7
     - working copy (6cb526a) on clean-1's placement, 4 threads
     - clock tree and repair: clusters of 20 within 30 um
     - +4.4
     - not read
     - +15.0
     - not run
     - not run
     - not read
     - not read
     - 2026-12-25-clock-leaves
   * - clock-tree-a8
     - working copy (6cb526a) on clean-1's placement, 4 threads
     - clock tree and repair: clusters of 30 within 50 um, two levels
     - +1.7
     - not read
     - +15.0
     - not run
     - not run
     - not read
     - not read
     - 2026-12-25-clock-leaves
   * - clock-tree-a9
     - working copy (9d84826) on clean-1's placement, 3 threads
     - clock tree, stopped: a second call of the tree builder for the AXI tree (CTS-0065)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
     - 2026-12-25-clock-leaves
   * - clean-2
     - 9d84826 (RTL 60ad3e5), clean checkout, 12 threads
     - final database and GDS; no sign-off (the machine was replaced during the views)
     - -65.8 (the routed extraction before the ECO)
     - -1,069
     - -15.3 (before the ECO)
     - none
     - 0
     - 95,204 without fill and taps (final)
     - not read
     - 2026-12-25-clean-2
   * - swap-1
     - probe script (not committed) on clean-3's clock-tree database, 2 threads
     - threshold-voltage swaps on the placement estimate; dropped
     - +8.2 before, -19,513.7 in its own session after
     - not read
     - +11.3 before, -58.2 after
     - not run
     - not run
     - not read
     - not read
     - 2026-12-26-swap-probe
   * - clean-3
     - be64508 (RTL 60ad3e5), clean checkout, 12 threads
     - sign-off: FAIL on slack, clocks and electrical
     - -124.5 (sign-off, SS)
     - -3,451
     - +1.3 (sign-off, FF)
     - none
     - 0
     - 93,769 without fill and taps (final)
     - 12,382 (sign-off cell area)
     - 2026-12-25-clean-3
   * - clean-4-eco1
     - cd42c2c (RTL e8bbfb4), clean checkout, 12 threads; the ECO's first round, its final report and GDS on 4 threads
     - sign-off: FAIL (24 passed; open: slack, clocks, electrical; failed: record, run without --record)
     - -152.0 (sign-off, SS)
     - -2,738
     - -69.1 (sign-off, FF)
     - none
     - 0
     - not read
     - not read
     - 2026-12-26-clean-4
   * - clean-4
     - cd42c2c (RTL e8bbfb4), clean checkout, 12 threads; the ECO's last round run again by hand after a fix
     - sign-off: OPEN (24 passed; open: slack, clocks, electrical)
     - -46.7 (sign-off, SS)
     - -74.8
     - -4.7 (sign-off, FF); shift -35.3
     - none
     - 0 (22 passes in the last round)
     - not read
     - not read
     - 2026-12-26-clean-4
   * - clean-5
     - 62473e7 (RTL 6b56408), clean checkout, 12 threads
     - ECO last round, detailed route stopped after 15 passes (36 violations)
     - +10.1 (last round's own view, SS)
     - 0.0
     - +5.0 (own view, FF); shift +6.2
     - none
     - 36 (stopped)
     - 70,817
     - not read
     - 2026-12-27-clean-5
   * - clean-5-eco1
     - 62473e7 (RTL 6b56408), clean checkout, 12 threads; the ECO's first round, its final report and GDS on 4 threads
     - sign-off: FAIL (24 passed; open: slack, clocks, electrical; failed: record, run without --record)
     - -76.1 (sign-off, SS)
     - -1,386
     - -78.2 (sign-off, FF); shift -78.2
     - none
     - 0
     - 70,817
     - not read
     - 2026-12-27-clean-5
   * - clean-6
     - 9232361 (RTL b51f84e), clean checkout, 12 threads; the ECO ends at its first round after the last round's route stopped with DRT-0206
     - sign-off: OPEN (25 passed; open: slack, electrical); a first run failed clocks on a stale pending row
     - -70.2 (sign-off, SS)
     - -859.6
     - -24.3 (sign-off, FF); shift -38.3
     - none
     - 0
     - 70,851
     - not read
     - 2026-12-27-clean-6
