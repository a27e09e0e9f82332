Probe swap-1: threshold-voltage swaps after the ECO's route, tried and dropped
==============================================================================

The ECO stage repairs the routed database on its extraction, then routes every signal net again, so what sign-off reads is a route that no repair has seen (runs clean-1-eco2 and clean-2). A last step was written that would extract that final route and repair what misses there by swapping cells between the library's threshold voltages (``_R``, ``_L`` and ``_SL``), which have the same outline and pins in the kit's LEF files (a ``diff`` of ``BUFx2`` in the R and SL files differs only in the implant layers), so that no wire changes. ``repair_timing -sequence vt_swap`` ran no move in this OpenROAD version (its move list printed empty, and with ``unbuffer,sizeup,swap,vt_swap`` it listed only the first three), so the step walked each missing path itself: from the endpoint back to the launching register, the cell with the most slack of the other kind at its output was made one flavour faster (setup) or slower (hold), and the swap was kept only if its endpoint improved and the other slack stayed above a floor. The script was not committed; it is described here because its probe decided against it.

What was run
------------

- On the flow's gcd example for asap7 (routed by ORFS in /tmp, with the L and SL cell LEFs read into its database): setup went from -242.1 to -173.9 ps with 100 swaps, hold at a 40 ps margin from 35.4 to 40.0 ps with 19 swaps on a copy made all-SL, and the step's own check stopped, as it should, on a cell changed from ``BUFx2`` to ``BUFx4``.
- On clean-3's clock-tree database (``4_cts.odb``, the flow's settings, both corners in one session, the placement estimate in place of an extraction, margins of 60 ps for setup and 30 ps for hold to make it work): 57 setup swaps and 1,068 hold swaps on 880 cells in 3.5 minutes. Its own report afterwards read::

      worst slack max -19513.7
      worst slack min -58.2

  against +8.2 and +11.3 ps before. The same swaps applied to a fresh session of the same database read +47.4 ps of setup and -58.2 ps of hold. The hold path (``u_training_sequencer.table_rdata[18]`` to ``u_reg_file.access_rdata[18]``, core_clk to axi_clk, corner fast) shows its capture clock at the core OCC's mux output with a 106.2 ps slew and the ``core_clk`` port at 30.3 ps, where the launch clock of the same path reads 14.7 ps and 13.4 ps there.

What it showed
--------------

With both corners loaded in one session, the generated ``axi_clk`` carries slow-corner slews up to its source at the fast corner, which makes hold at FF on paths into AXI registers look worse than a one-corner timing would (the ASAP7 notes of the sign-off command's closing help warn of the same), and after many single-cell swaps the session's incremental timing read a setup figure of -19.5 ns that a fresh session did not. A step that decides each swap on these figures cannot be trusted to move sign-off's figures, so it was dropped before the clean build's ECO began, and clean-3 runs the ECO of commit be64508 unchanged.

The same mixing applies to the flow's own hold repairs, which also run with both corners loaded: some of the hold buffers that the route's repair and the ECO put on paths into AXI registers may answer misses that sign-off, one corner at a time, does not see. That was not measured.
