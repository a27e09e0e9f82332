# Clocks

# Core clock from the chip PLL
set core_period 941.176
create_clock -name core_clk -period $core_period [get_ports core_clk]

# AXI clock, every second core_clk pulse after the core OCC
# The AXI clock gate passes one core_clk pulse in two, so axi_clk is high for the first half
# of every second core_clk period. It is defined on the gate's output.
set axi_period [expr {2 * $core_period}]
if {[info exists flow_axi_clock] && $flow_axi_clock eq "ideal"} {
  # In the flow only, before the clock tree, axi_clk is a clock of its own at the gate,
  # in phase with core_clk, because the resizer stops on an assertion in its required
  # times with the generated clock.
  create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$core_period / 2}]] \
    [get_pins u_clock_reset.u_axi_gate.u_cell/GCLK]
} else {
  create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_clock_reset.u_axi_gate.u_cell/GCLK]
}

# PHY clock
set tx_period 1000.0
create_clock -name tx_clk -period $tx_period [get_ports tx_clk]

# Error detector clock, at its fastest edge of 1.0 GHz plus 300 ppm
set rx_period 999.7
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]

# Tester clock
set scan_period 8000.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks {core_clk tx_clk rx_clk scan_clk}]
set_clock_uncertainty -setup 50 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [all_clocks]
