# At-speed capture mode

set constraint_mode capture
source constraints/clocks.tcl

# Hold test_mode high, the test mode of every clock mux and OCC
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en low, so the clock muxes pass the OCC outputs and the flops capture
set_case_analysis 0 [get_ports scan_en]

# Disable the scan clock input of every clock mux
# The select is held by case analysis, but the timer's clock network ignores constants
# and would see both clocks on every register behind the mux.
set clock_muxes [get_cells {u_clock_reset.u_core_occ.u_mux.u_cell u_clock_reset.u_tx_occ.u_mux.u_cell
                            u_clock_reset.u_axi_mux.u_cell u_clock_reset.u_rx_mux.u_cell}]
# Outside shift the muxes pass the OCC outputs on A1, so the unselected B1 input carries no clock.
set_disable_timing -from B1 -to Y $clock_muxes

source constraints/electrical.tcl
source constraints/interfaces.tcl
source constraints/crossings.tcl
