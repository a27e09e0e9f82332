# Clock domain crossings

# Each crossing below is a Gray pointer, a synchronized request or acknowledge with its data
# held stable, or a reset synchronizer. Its data path is bounded by the shorter period of the
# two clocks, and it has no hold requirement because the receiving side synchronizes it.

# Core clock and PHY clock
if {$constraint_mode eq "capture"} {
  # In capture only the OCC that occ_domain selects gives pulses, so core_clk and tx_clk never
  # pulse together, and the lane FIFO and tx handshakes keep the bound they have in func.
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk] $core_period
  # core_clk and tx_clk never pulse together in capture.
  set_max_delay -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk] $core_period
  # core_clk and tx_clk never pulse together in capture, so there is no hold relation.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
  # core_clk and tx_clk never pulse together in capture, so there is no hold relation.
  set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
} else {
  # tx_clk comes from the PHY, asynchronous to core_clk: lane FIFO pointers and reset handshake.
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk] $core_period
  # tx_clk comes from the PHY: lane FIFO pointers and reset handshake back to the core.
  set_max_delay -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk] $core_period
  # Synchronized on the tx side, so there is no hold relation.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
  # Synchronized on the core side, so there is no hold relation.
  set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
}

# AXI clock and PHY clock
# Register requests to the tx side, with their held data.
set_max_delay -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks tx_clk] $tx_period
# Acknowledges, read data and status back from the tx side.
set_max_delay -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks axi_clk] $tx_period
# Synchronized on the tx side, so there is no hold relation.
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks tx_clk]
# Synchronized on the AXI side, so there is no hold relation.
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks axi_clk]

# Core clock and error detector clock
# TS FIFO pointers, its reset handshake and its words, qualified by the synchronized pointer.
set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk] $core_period
# TS FIFO read pointer and reset handshake back to the rx side.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk] $core_period
# Synchronized on the core side, so there is no hold relation.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Synchronized on the rx side, so there is no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# AXI clock and error detector clock
# The rx reset state, synchronized into the AXI domain for STATUS.
set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks axi_clk] $rx_period
# Synchronized on the AXI side, so there is no hold relation.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks axi_clk]
