# Port budgets

source /opt/signoff/sdc.tcl

# Group the ports by interface
set phy_outputs [get_ports {phy_tx_data* phy_tx_phase* phy_tx_valid}]
set ts_inputs [get_ports {ts_data* ts_valid}]
set ts_outputs [get_ports ts_ready]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                           s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                            s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set reset_inputs [get_ports {core_rst_n s_axi_aresetn tx_rst_n rx_rst_n}]
set occ_inputs [get_ports {occ_domain occ_pulses*}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

if {$constraint_mode eq "shift"} {

  # Time every functional port on scan_clk at 40% of its period, since every domain shifts on it
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max [expr {0.4 * $scan_period}] [concat $ts_inputs $axi_inputs]
  set_input_delay {*}$outside -min 0 [concat $ts_inputs $axi_inputs]
  set_output_delay {*}$outside -max [expr {0.4 * $scan_period}] [concat $phy_outputs $ts_outputs $axi_outputs [get_ports {axi_phase irq}]]
  set_output_delay {*}$outside -min 0 [concat $phy_outputs $ts_outputs $axi_outputs [get_ports {axi_phase irq}]]

} else {

  # PHY transmit, 400 ps against tx_clk at the pin
  # The budget counts from the clock at the port, so it is given without at_mean_arrival.
  set_output_delay -clock tx_clk -max 400 $phy_outputs
  set_output_delay -clock tx_clk -min 0 $phy_outputs

  # TS link, 450 ps each way on rx_clk
  set outside [at_mean_arrival rx_clk]
  set_input_delay {*}$outside -max 450 $ts_inputs
  set_input_delay {*}$outside -min 0 $ts_inputs
  set_output_delay {*}$outside -max 450 $ts_outputs
  set_output_delay {*}$outside -min 0 $ts_outputs

  # AXI4-Lite, 1000 ps each way on axi_clk, since the master is across the die
  set outside [at_mean_arrival axi_clk]
  set_input_delay {*}$outside -max 1000 $axi_inputs
  set_input_delay {*}$outside -min 0 $axi_inputs
  set_output_delay {*}$outside -max 1000 $axi_outputs
  set_output_delay {*}$outside -min 0 $axi_outputs

  # The AXI enable reaches the ready and valid outputs in one axi_clk period
  # occ_axi_enable runs on the free core_clk, and the outputs are the AND of it and the slave's
  # registers. It changes only on the core_clk edges that start an axi_clk cycle, so its paths to
  # them have the whole axi_clk period from those edges, and the hold check stays on the same edge.
  set axi_enable_register [get_cells u_clock_reset.occ_axi_enable*]
  set_multicycle_path -setup -start 2 -from $axi_enable_register -to $axi_outputs
  set_multicycle_path -hold -start 1 -from $axi_enable_register -to $axi_outputs

  # AXI sideband, 40% of the period of its clock
  set outside [at_mean_arrival core_clk]
  set_output_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports axi_phase]
  set_output_delay {*}$outside -min 0 [get_ports axi_phase]
  set outside [at_mean_arrival axi_clk]
  set_output_delay {*}$outside -max [expr {0.4 * $axi_period}] [get_ports irq]
  set_output_delay {*}$outside -min 0 [get_ports irq]
}

# Resets
# Each reset is asynchronous and enters its domain through a reset synchronizer. Its input
# delay is the budget of its clock, and its path to the first stage is bounded by that
# clock's period instead of being timed against the capturing edge. The delay is given
# against the clock's edge at its source, because the bound ignores clock latency and a
# reference pin would add the tree's latency to it.
set_input_delay -clock core_clk -max [expr {0.4 * $core_period}] [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
# s_axi_aresetn is given on core_clk, which clocks its synchronizer, because the source
# latency of the generated axi_clk would count against its bound.
set_input_delay -clock core_clk -max 1000 [get_ports s_axi_aresetn]
set_input_delay -clock core_clk -min 0 [get_ports s_axi_aresetn]
set_input_delay -clock tx_clk -max [expr {0.4 * $tx_period}] [get_ports tx_rst_n]
set_input_delay -clock tx_clk -min 0 [get_ports tx_rst_n]
set_input_delay -clock rx_clk -max [expr {0.4 * $rx_period}] [get_ports rx_rst_n]
set_input_delay -clock rx_clk -min 0 [get_ports rx_rst_n]
# core_rst_n is asynchronous, so its path to the synchronizer is bounded, not timed.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# s_axi_aresetn is asynchronous and synchronized on the core clock.
set_max_delay -ignore_clock_latency -from [get_ports s_axi_aresetn] $axi_period
# tx_rst_n is asynchronous, so its path to the synchronizer is bounded, not timed.
set_max_delay -ignore_clock_latency -from [get_ports tx_rst_n] $tx_period
# rx_rst_n is asynchronous, so its path to the synchronizer is bounded, not timed.
set_max_delay -ignore_clock_latency -from [get_ports rx_rst_n] $rx_period
# The synchronizer's first stage may go metastable, so a reset has no hold requirement.
set_false_path -hold -from $reset_inputs

# OCC controls
# occ_domain and occ_pulses are set before scan_en falls and held until the last capture
# pulse has passed, so no clock samples them while they change. They carry the budget of
# core_clk, and their paths to the OCC registers of both fast clocks are bounded by its period.
set_input_delay -clock core_clk -max [expr {0.4 * $core_period}] $occ_inputs
set_input_delay -clock core_clk -min 0 $occ_inputs
# Static during capture, so their paths are bounded rather than timed to either fast clock.
set_max_delay -ignore_clock_latency -from $occ_inputs $core_period
# The OCC registers never sample them while they change, so they have no hold requirement.
set_false_path -hold -from $occ_inputs

# Scan ports on scan_clk, at 40% of its period
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max [expr {0.4 * $scan_period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.4 * $scan_period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

if {$constraint_mode ne "shift"} {
  # scan_en is low in this mode, so scan_in reaches the chain heads of the functional clocks
  # unselected. Its paths are bounded by one scan_clk period rather than timed across clocks.
  set_max_delay -ignore_clock_latency -from $scan_inputs $scan_period
  # No register samples scan_in in this mode, so it has no hold requirement.
  set_false_path -hold -from $scan_inputs
  # The tester reads scan_out only in shift, so the chain tails are bounded the same way.
  set_max_delay -ignore_clock_latency -to $scan_outputs $scan_period
  # The tester reads scan_out only in shift, so it has no hold requirement here.
  set_false_path -hold -to $scan_outputs
}
