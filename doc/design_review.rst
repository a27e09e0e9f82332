Design review
=============

The design plan was reviewed against the requirements before design work started, by reviewers who had no part in it and who worked concrete cases through it. Every fault they could show is listed below with the change it led to. The first twelve rows come from the review of the plan, the next five from a second review made after those fixes, the next three from simulation, the first clock tree and the first gate-level simulation, and the last eleven from a review of the clock structure that the clock-tree stage now builds (Clock distribution in the design plan), by two reviewers who got only the requirements and the plan.

Bench runs are ``+test=NAME`` runs of ``tb/tamarillo_spg_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 30 9 33 28

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A reset of one side of the lane FIFO alone, in mid-traffic, clears only that side's pointer, which changes several bits at once. The other side then sees more words than the 64-word depth and reads stale entries. The TS FIFO fails the same way.
     - high
     - Each two-clock FIFO is reset as a unit. Credit, ``ts_ready`` and the tx reads stay low until both sides are out of reset.
     - bench runs ``reset_core``, ``reset_tx`` and ``reset_rx``, each in mid-traffic and with an access in the first cycle after the reset
   * - A core reset also reset the AXI domain, so a write whose B response was still waiting lost it and the master hung. A divider without a reset stays unknown in four-state simulation.
     - high
     - The AXI slave and the registers reset only from ``s_axi_aresetn``, and the core tables answer SLVERR while the core is in reset. The divider is cleared while both resets are asserted (see the ``axi_clk`` phase case below).
     - bench runs ``reset_core`` with a write response pending and ``reset_axi``, four-state run ``tests/xprop/run.sh``
   * - Eight lane FIFOs with their own pointers can start one tx cycle apart (64 UI at 64 GT/s, 8 ns at 8 GT/s), so the common jitter sample lands on different words.
     - high
     - One FIFO control serves all eight macros, with one pointer pair, one synchronizer pair and one empty and threshold decision, registered out to each lane with equal delay.
     - bench runs ``rate64`` and ``rate32``, which check each lane in every slot from the start, and ``reset_core`` and ``reset_tx``, which check the lanes again after the FIFO restarts; ``rate64`` and ``slip64`` also let the FIFO run empty in mid-stream and check that all eight lanes restart together with the right words
   * - In capture, with the AXI and rx domains on ``scan_clk``, paths are timed at 8000 ps against 941 ps clocks, or crossings are left unbounded, or registers unclocked.
     - high
     - In capture the AXI mux passes the divided clock after the core OCC, held by its gate, and ``rx_clk`` stays defined and held by its gate. The ``core_clk`` to ``tx_clk`` crossings keep their func bounds, with the reason that the OCCs never pulse together.
     - sign-off timing in capture mode (constrained, slack, exceptions)
   * - A jitter sample can name up to 1023 UI, more than a lane holds.
     - medium
     - The sequencer saturates the whole-UI part at SLIP_WINDOW and sets ``STATUS.JITTER_SATURATED``.
     - bench runs ``slip64`` and ``slip8`` with an out-of-range profile entry
   * - At 64 GT/s one UI is two bits (PAM4), so an offset step of one bit splits each later symbol.
     - high
     - The window is SLIP_WINDOW UI at every rate. A lane holds 2 x SLIP_WINDOW + 64 bits, and the offset moves in pairs of bits at 64 GT/s.
     - bench runs ``slip64`` and ``slip8`` against the reference model
   * - In 128b/130b mode 99 beats back to back make 100.5 words per lane, but the FIFO takes one word a cycle and nothing after the source may stall.
     - medium
     - The source leaves one idle cycle after every 64 beats in 128b/130b mode, in which the gearbox writes its extra word.
     - bench run ``rate32``, from empty FIFOs with the source at full rate
   * - ``axi_phase`` as a single-cycle output cannot cross the die to the master within 941 ps.
     - medium
     - The first fix, a two-cycle path, failed in the second review (see the ``axi_phase`` case below). The chip now carries ``axi_phase`` through its own ``core_clk`` registers.
     - as for the ``axi_phase`` case below
   * - ``scan_clk`` entered on the east and crossed the die twice in shift mode, for 370 to 445 ps of insertion against 350 ps.
     - medium
     - ``scan_clk`` enters on the west beside ``core_clk``, with an M7 trunk to the tx OCC.
     - ``scripts/check_physical`` at SS and FF on the routed database of run route-7: ``scan_clk`` in shift reaches 767 ps at SS (431 ps of skew); after the ECO of run eco-7, 815 ps (547 ps of skew, the divider register on the core root net), after run eco-10, 811 ps (545 ps), after run eco-12, 795 ps (529 ps), after run eco-13, 794 ps (529 ps), after run eco-14, 786 ps (520 ps), and after runs eco-15 to eco-19 the same; on the second flow's trees (run clean-1, clock-tree stage) ``scan_clk`` enters each domain once, through that domain's mux, and reaches the core, AXI, tx and rx domains at up to 364.5, 318.3, 416.0 and 275.3 ps at SS with at most 69.8 ps of skew in each, and within both targets at FF, so the case stays open at SS for the core and tx domains (``signoff/pending``); on run clean-2's trees (clock-tree stage, the leaf clusters chosen by the tree builder) the four domains reach 367.5, 351.1, 405.5 and 278.1 ps at SS, the AXI domain with 113.6 ps of skew, and at FF the AXI domain's skew, 92.7 ps, is the one figure over its target; on run clean-3's final database and extraction the four domains reach 448.8, 346.4, 470.4 and 322.2 ps at SS (skew 90.6, 124.5, 52.7 and 10.2 ps) and 336.7, 255.7, 337.7 and 228.4 ps at FF, so the case stays open for the core and tx domains at SS and for the skew of the core and AXI domains (``signoff/pending``)
   * - A divider balanced as an ordinary core sink gives ``axi_clk`` 455 to 570 ps of insertion against 420 ps.
     - medium
     - The AXI clock gate is clocked from the core OCC output ahead of the core tree and passes every second core pulse, enabled by a divider on the core tree. Its own tree is built below the AXI mux.
     - ``scripts/check_physical`` on the routed database of run route-7: ``axi_clk`` reaches 628 ps at SS and 387 ps at FF; after the ECO of run eco-7, 600 ps at SS and 379 ps at FF, after run eco-10, 637 ps at SS and 414 ps at FF, after run eco-12, 563 ps at SS and 331 ps at FF, and after runs eco-13 to eco-15 the same (eco-16 to eco-19: 566 ps at SS); on the second flow's trees (run clean-1, clock-tree stage) ``axi_clk`` reaches 312.5 to 382.2 ps at SS and 207.4 to 266.9 ps at FF, within 420 ps, with its mean 7.8 ps after the core tree's at SS; on run clean-2's trees (clock-tree stage) 301.6 to 415.2 ps at SS and 200.2 to 292.9 ps at FF, within 420 ps, with its mean 8.2 ps after the core tree's at SS and 113.6 ps of skew; on run clean-3's final database 282.3 to 406.8 ps at SS and 189.0 to 292.6 ps at FF, within 420 ps, with 124.5 and 103.6 ps of skew against 80
   * - A stage budget of 911 ps left out the 5% OCV, and the FEC of the last beat over the CRC bytes in the CRC stage took about 1,065 ps.
     - low
     - Stages are budgeted at 850 ps, and the CRC is registered before the FEC of the last beat.
     - placed timing at SS with OCV in ``runs/``, encoder paths
   * - The block took the whole 3% IR-drop limit, while the chip grid above it drops 1.3 to 2.7% by itself at this power density.
     - low
     - The block's own grid is designed for at most 1% from its M7 pins.
     - sign-off ir on run route-7: 0.93% (6.5 mV) from the M7 pins on the bench workload (``runs/2026-12-23-signoff.rst``), and the same on runs eco-7, eco-10, eco-12, eco-13, eco-14, eco-15, eco-16, eco-17, eco-18 and eco-19 (``runs/2026-12-24-eco-steps.rst``, ``runs/2026-12-24-eco-rounds.rst``, ``runs/2026-12-24-round3.rst``, ``runs/2026-12-24-round4.rst``, ``runs/2026-12-24-round5.rst``, ``runs/2026-12-24-round6.rst``, ``runs/2026-12-24-round7.rst``, ``runs/2026-12-25-round8.rst``, ``runs/2026-12-25-last-step.rst``); on the second flow, sign-off ir on run clean-3: 0.93% (6.52 mV) on ``VSS`` and 0.85% on ``VDD`` at 164.0 mW (``runs/2026-12-25-clean-3.rst``)
   * - ``axi_phase`` as a two-cycle path gives the master the opposite phase at fast corners, where the value arrives within one cycle and is sampled a cycle early.
     - high
     - ``axi_phase`` is an ordinary single-cycle ``core_clk`` output with the default 40% budget, and the chip carries it through its own ``core_clk`` registers. No multicycle exception is used.
     - the bench assertion that ``axi_phase`` repeats every two cycles (in every run), sign-off timing of the output
   * - A core reset alone shifted the phase of ``axi_clk`` under live AXI traffic.
     - high
     - The divider is cleared only while both the core and AXI resets are asserted.
     - bench run ``reset_core``, at both divider parities
   * - A short reset on one side of a two-clock FIFO let stale words through.
     - high
     - Each side's reset is held until the other side shows that it is in reset, and neither side passes words until both are out of reset. This reset handshake serves the lane FIFO and the TS FIFO.
     - bench run ``short_resets``
   * - The directions of the whole-UI offset and of the PHY phase were not tied to each other.
     - medium
     - Fixed in the Interface specification. A larger sample is a later signal, offset k selects bits k UI older, and a larger phase delays the word further.
     - bench run ``slip64``, combined-delay check across each whole-UI step
   * - No path put the selected preset into the TS1 ordered sets that are sent.
     - high
     - The flit source replaces symbols 6 to 9 (with parity) of each TS1 from the script table and, in loopback, sets symbol 5 bit 2.
     - bench run ``training``, which checks the fields at the PHY port
   * - When test mode stopped the core clock with the divider high, the AXI clock gate, clocked by the divider, closed with ``axi_clk`` high. A capture without a shift then gave the AXI domain one rising edge. Found by a simulation of ``clock_reset`` and ``occ`` after the plan's fixes.
     - medium
     - The AXI gate is clocked by the core OCC output and enabled in every second cycle, so it closes on its own clock and leaves ``axi_clk`` low.
     - OCC pulse simulation (``scripts/occ_pulse_sim``), capture without shift at eight clock phases, on the RTL and the synthesized netlist; it fails on the former gate
   * - The first clock tree clocked the AXI divider from a core leaf, so ``axi_clk`` reached its registers about 800 ps after ``core_clk`` and core to AXI paths missed hold by up to 725 ps.
     - high
     - The AXI gate and the OCC gates are clocked from their tree roots, and the clock gates and muxes are held beside their pins (``flow/clock_cells.tcl``, ``flow/cts_pre.tcl``, ``flow/cts_post.tcl``).
     - run clock-tree-1 against clock-tree-2 (``runs/``), and ``scripts/check_physical`` at each corner
   * - With the divider cleared while both resets were asserted, ``axi_clk`` stopped before the AXI registers had seen their synchronous reset, so from a random power-up state the AXI ready and valid outputs stayed high through the reset. Found by the sign-off gate-level simulation from random starts.
     - high
     - While the divider is cleared, the AXI gate passes every core pulse, so the AXI registers reset with the core ones. The reset registers reach the AXI registers on one-core-cycle paths, which the constraints time anyway. Paths between AXI registers are not timed at the core rate, but while both domains are in reset each AXI register loads its reset value whatever those paths carry.
     - sign-off gatesim on the synthesized netlist from three random starts and from all ones and, in the full sign-off runs of route-7, eco-7, eco-10, eco-12 and eco-13 to eco-19, on the final netlist; on the second flow, in the sign-off of run clean-3, on its synthesized and final netlists (24 of 24)
   * - The core tree misses 350 ps at SS by the plan's own figures once the trunk is counted by stages (three ``BUFx24`` steps, 90 ps) and the flit macros hang on their own buffers 80 um from the nearest leaf (352 to 384 ps).
     - high
     - The trunk, the tree's depth and the macros' hookup were reworked over five attempts at the clock-tree stage, each measured. The core tree still misses 350 ps at SS. The floor and the attempts are recorded, and the target stays open.
     - runs 2026-12-25-clock-structure, ``scripts/check_physical`` at each corner
   * - In shift, ``scan_clk`` reaches the tx mux about 240 um from its west pin (the plan also said 160 um), about 100 ps, so the tx domain's shift insertion is 355 to 393 ps.
     - high
     - The length is corrected to 240 um. The scan trunk is SLVT ``BUFx16f`` with no tree below it. The tx domain's shift insertion still misses 350 ps at SS, and is recorded with the floor.
     - runs 2026-12-25-clock-structure
   * - In capture, the AXI gate's only enable is the scanned divider, so the AXI domain gets one pulse in every two-pulse capture instead of being held.
     - high
     - None needed in the RTL. The gate's enable is the divider and ``occ_axi_enable``, which is synchronized from ``test_mode`` on the free ``core_clk`` outside the chains, so the gate stays closed through shift and capture. The plan now says so.
     - OCC pulse simulation (held domains get no pulse), on the RTL and the netlists
   * - The rx mux ahead of the rx gate lets a change of ``scan_en`` cut a runt from ``rx_clk``.
     - medium
     - None needed in the RTL. The rx gate comes first, enabled from ``test_mode`` synchronized on ``rx_clk``, and the mux follows. The plan now gives that order.
     - OCC pulse simulation
   * - The OCC control registers on the port nets are left out of the skew target, although the specification counts the OCC in.
     - low
     - None. They are not sinks of the domain's tree: they stand ahead of the OCC gate, run on the free port clock and only enable the gates at the roots, so they count for insertion only. The OCC's own delay is in every tree's insertion.
     - ``scripts/check_physical`` (reported as registers ahead of the mux)
   * - ``scan_clk`` is one clock in shift, and across the four domains its sinks spread over more than 80 ps.
     - medium
     - None. In shift each domain is clocked through its own tree and no chain crosses between trees, so the targets are held per domain. Paths from one tree to another in shift (the first synchronizer stages) are timed for hold and repaired by the ECO.
     - ``scripts/check_physical`` in shift, per domain; sign-off hold in shift
   * - The AXI tree starts 10 to 32 ps after the core tree at the core mux output, the premise that the two cost the same ahead of their trunks is wrong, and the AXI tree has no latency target of its own.
     - medium
     - The plan gives the measured AXI and core latencies at SS and FF instead. The offset between the trees is left to the setup and hold repair, without a delay chain.
     - runs 2026-12-25-clock-structure
   * - The 850 ps stage budget assumes 150 ps of unshared clock branch, but core to core branches are about 195 ps and core to AXI about 260 ps, which the 5% derate turns into 20 to 28 ps more.
     - medium
     - None in the plan's budget, which stays a planning figure. Sign-off times every path with OCV on its real common point.
     - sign-off slack in every mode: run clean-3 fails setup at SS by 124.5 ps in func and capture (82 endpoints) (``runs/2026-12-25-clean-3.rst``); run clean-4, on the mended RTL, by 46.7 ps (5 endpoints), with hold misses at FF of 4.7 ps in func and capture and 35.3 ps in shift (``runs/2026-12-26-clean-4.rst``); run clean-5 lays out the RTL after the sixth fault's mend, and the database of its ECO's first round (run clean-5-eco1) misses setup at SS by 76.1 ps (81 endpoints) and hold at FF by 78.2 ps in every mode (``runs/2026-12-27-clean-5.rst``); run clean-6, on the RTL after the seventh fault's mend, ends its ECO at the first round and misses setup at SS by 70.2 ps (55 endpoints), hold at FF by 24.3 ps in func and capture and by 38.3 ps in shift; the case stays open (``runs/2026-12-27-clean-6.rst``)
   * - Macros hooked up after the tree is built are never balanced again.
     - medium
     - Each far macro's buffer is driven from two levels above its leaf, and the repair after the tree times the macros' inputs with their new latency.
     - ``scripts/check_physical`` (macros reported with the registers)
   * - ``axi_clk`` is a 25% duty-cycle clock, not core_clk divided by two, and a ``-divide_by 2`` definition would time its falling edge wrongly.
     - low
     - None needed. ``axi_clk`` is defined with ``-edges {1 2 5}`` at the gate's output.
     - sign-off clocks and sdc checks
   * - ``set_max_delay`` on the crossings leaves their hold checks against coinciding edges in place.
     - low
     - None needed. Every bounded crossing also has a hold-only false path with its written reason.
     - sign-off exceptions and constrained checks

All twelve bench runs pass on the RTL and on the synthesized and final netlists of run clean-3 (its sign-off bench check passed 18 of 18 items, and gate-level simulation 24 of 24). The RTL then changed for five faults at the ports (README, RTL freeze), and the twelve runs, which now also check those faults, pass on the mended RTL, as does the four-state run with 12 of 12 control outputs (CI at commit cd42c2c); their gate-level simulation on run clean-4's netlists is part of its sign-off. After the seventh fault's mend, with its case in slip64, the twelve runs pass on the RTL and on run clean-6's netlists (gate-level simulation 24 of 24 in its sign-off), and the four-state run gives 12 of 12 (CI at commit a6f2461). The early sign-off run on the placed database (clean-4's too) passes the sdc, constrained and exceptions checks in all three modes, which is the constraint side of the capture-mode case; clean-3's full sign-off times capture like func (setup -124.5 ps at SS in both, hold +1.3 ps at FF in both). The clock-structure cases are measured in the run record of the clock structure and on run clean-3's final database, the build of commit be64508 from a clean checkout; the sign-off figures of the first flow are in the records of runs route-7 to eco-19.
