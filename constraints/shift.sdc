# Scan shift mode

set constraint_mode shift
source constraints/clocks.tcl

# Hold test_mode high, the test mode of every clock mux and OCC
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so every clock mux passes scan_clk and every scan flop shifts
set_case_analysis 1 [get_ports scan_en]

# Disable the fast clock input of every clock mux
# The select is held by case analysis, but the timer's clock network ignores constants
# and would see both clocks on every register behind the mux.
set clock_muxes [get_cells {u_clock_reset.u_core_occ.u_mux.u_cell u_clock_reset.u_tx_occ.u_mux.u_cell
                            u_clock_reset.u_axi_mux.u_cell u_clock_reset.u_rx_mux.u_cell}]
# In shift the muxes pass scan_clk on B1, so the unselected A1 input carries no clock.
set_disable_timing -from A1 -to Y $clock_muxes

# The AXI clock gate's enable from the free-running core clock is bounded, not timed
# The gate's output drives only the A1 input of the AXI clock mux, which is disabled above,
# so in shift the gate passes no clock edge to any register, and its enable, which the
# core_clk register occ_axi_enable makes, guards nothing. Its path from core_clk is bounded
# by the core clock's period, as a crossing is. The check from scan_clk, on which the
# divider runs in shift, stays.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_clock_reset.u_axi_gate.u_cell/ENA] \
  $core_period
# No register takes the gate's output in shift, so its enable has no hold requirement from core_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_clock_reset.u_axi_gate.u_cell/ENA]

source constraints/electrical.tcl
source constraints/interfaces.tcl

# The tx and rx gate enables reach phy_tx_valid and ts_ready, bounded rather than timed
# Both ports are the AND of a port register and the enable register of the domain's clock gate,
# which runs on the free tx_clk or rx_clk. In shift both enable registers hold 0, so the two ports
# stay low. Their paths from tx_clk and rx_clk, which this mode times against scan_clk, are
# bounded by one scan_clk period, as the scan outputs are in func.
set gate_enable_ports [get_ports {phy_tx_valid ts_ready}]
set_max_delay -ignore_clock_latency -from [get_clocks {tx_clk rx_clk}] -to $gate_enable_ports $scan_period
# The enable registers hold 0 in shift, so these ports have no hold requirement from tx_clk or rx_clk.
set_false_path -hold -from [get_clocks {tx_clk rx_clk}] -to $gate_enable_ports

# The AXI enable reaches the AXI ready and valid outputs, bounded rather than timed
# Each is the AND of a slave register and occ_axi_enable, which runs on the free core_clk and
# holds 0 in shift, so the outputs stay low. Their paths from core_clk are bounded by one
# scan_clk period, as the tx and rx ones above are.
set axi_enable_ports [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $axi_enable_ports $scan_period
# occ_axi_enable holds 0 in shift, so these ports have no hold requirement from core_clk.
set_false_path -hold -from [get_clocks core_clk] -to $axi_enable_ports

# The divider's paths into occ_axi_enable are bounded, not timed
# occ_axi_enable takes a new value only where an axi_clk cycle starts, which it finds from the
# divider and the reset synchronizers. These run on scan_clk in shift, while the enable runs on
# core_clk and only loads the synchronized test mode, which is 0. The paths are bounded by the
# core clock's period, as a crossing is.
set axi_enable_register [get_cells u_clock_reset.occ_axi_enable*]
set_max_delay -ignore_clock_latency -from [get_clocks scan_clk] -to $axi_enable_register $core_period
# The enable stays 0 whatever it loads in shift, so these paths have no hold requirement.
set_false_path -hold -from [get_clocks scan_clk] -to $axi_enable_register

# The functional data input of every scan flop is not sampled in shift
# The scan flops' next state is (SE * SI) + (!SE * D) (the library's next_state, written for
# QN), and scan_en, held at 1 above, drives every SE pin through buffers only, so D has no
# effect on any flop in this mode. The library's own D checks are conditioned on !SE, but
# it also gives D an unconditioned setup and hold check, which would time every functional
# path, the crossings between domains among them, as a path on scan_clk. The proof is the
# cell function; the scan shift simulation (scripts/scan_shift_sim) shifts every chain with
# the functional logic behind the D pins running.
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops] > 0} {
  set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}

# The data, address and enable inputs of every memory macro are not timed in shift
# Shift moves the scan chains only. No macro is in a chain, and a macro's outputs reach
# registers only through their D pins, which are false above, so no bit that a chain shifts
# depends on what a macro holds or reads in this mode. The write inputs come from registers
# that shift pattern bits, so what a macro stores during shift is undefined for the test
# whatever its timing; the capture mode times these inputs on the functional clocks. In
# shift every domain's registers run on scan_clk through their own trees, so the paths into
# a macro from another domain's registers, crossings in the functional mode, become paths on
# one clock here, and their hold checks would put delay on functional paths. The clock pins
# (clk, wclk, rclk) stay timed.
set memory_macros [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"]
set memory_inputs {}
foreach pin [get_pins -quiet -of_objects $memory_macros -filter "direction == input"] {
  if {![regexp {clk$} [get_property $pin lib_pin_name]]} {
    lappend memory_inputs $pin
  }
}
if {[llength $memory_inputs] > 0} {
  set_false_path -to $memory_inputs
}
