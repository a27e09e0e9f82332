# Functional mode

set constraint_mode func
source constraints/clocks.tcl

# Hold test_mode and scan_en low, so every domain runs on its own clock through its OCC
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside shift, which keeps every scan flop on its functional input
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
