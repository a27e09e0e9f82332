First placements
================

The flow was run through global placement (``make ci-flow``) three times on the same floorplan scripts, with scan flops and chains in, and each mode's SDC read on the placed database at the slow corner with 5% OCV and ideal clocks (flow/check_placed.tcl). Global placement comes before timing repair, so long nets are still unbuffered in these figures.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Utilization
     - func WNS / TNS (ps)
     - shift WNS (ps)
     - capture WNS (ps)
     - hold, ideal (ps)
   * - placement-w128
     - SLIP_WINDOW 128
     - 79,668
     - 52.4%
     - -326.2 / -4,532
     - +229.5
     - -326.2
     - +32.6
   * - placement-w64
     - SLIP_WINDOW 64
     - 71,574
     - 52.5%
     - -297.3 / -6,889
     - +245.0
     - -297.3
     - +31.6
   * - placement-w64-regfix
     - SLIP_WINDOW 64, core reset and core acknowledges registered in the register file
     - 70,594
     - 52.5%
     - -31.9 / -173
     - +232.8
     - -31.9
     - +31.1

The worst paths of placement-w64, from check_placed_func.log::

    max_delay/setup group axi_clk
    u_reg_file.staging[223]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1800.66 2097.97 -297.31 (VIOLATED)
    max_delay/setup group core_clk
    u_flit_source.beat_data[487]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  875.55  959.66  -84.11 (VIOLATED)
    max_delay/setup group tx_clk
    g_lane[2].u_slip.out_data[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  947.27  850.67   96.60 (MET)

The axi_clk path starts at the core reset synchronizer (core_clk) and ends on the staging register's enables (axi_clk), a one-core-cycle path: 120 ps of clock-to-output into 13 loads and an unbuffered fanout of about 300 enables gave 1,193 ps against 941 ps. The register file now registers the core reset in its own domain. The next run showed the same kind of path from the preset table acknowledge, so the core acknowledges are registered there too, which leaves single flop-to-flop paths across the two clocks. After both changes the axi_clk paths meet with +42.6 ps. The core_clk miss is the flit source's beat select, which drives 512 multiplexers without buffers at this stage. In placement-w128 the tx_clk miss (-144 ps) was the jitter sequencer's configuration synchronizer output, unbuffered into 73 fF (892 ps slew). Neither has been judged after timing repair yet.

Capture mode has the same worst paths as func, because the OCCs select the same clocks and the core to tx crossings keep their func bounds. Shift mode passes with margin.

``signoff run --early`` on the placement-w128 database passed lock, placement (taps), exceptions (3 of 3), constrained (26 of 26) and sdc (32 of 32), with 81,321 timed endpoints and 38 exceptions.

After those changes the worst func path is in the training sequencer's preset index (core_clk, -31.9 ps, within 5% of the period), and tx_clk meets with +120.8 ps::

    u_training_sequencer.preset_index[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  888.08  919.95  -31.87 (VIOLATED)
    g_lane[7].u_slip.window[99]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  941.42  820.63  120.78 (MET)

Run placement-grid repeated ci-flow and the early sign-off run in a fresh clone of commit 94e52c5, on the same RTL with the power straps at half the platform's pitch. The changed grid moved the placement, and every mode met at global placement: func and capture WNS +23.0 ps (tx_clk, the lane 0 slip shifter into its output register), core_clk +37.2 ps (script macro address pins), shift +234.4 ps, TNS 0, hold +31.4 ps (shift +0.3 ps, before any hold repair). The early run passed placement, constrained (26 of 26), exceptions (3 of 3) and sdc (32 of 32).

Not run yet: timing repair after placement, clock trees, global routing (so no overflow figure), detailed routing and DRC.
