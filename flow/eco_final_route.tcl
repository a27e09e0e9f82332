# ECO route of the last round

set mode $::env(ECO_FINAL_MODE)
set output $::env(ECO_FINAL_OUTPUT)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_final_$mode.odb 5_route.sdc

# Take out every signal wire and route the design again from a new global route
# Routed among the kept wires, the nets that the repair changed converge far more slowly
# than a route of the whole design.
set block [ord::get_db_block]
set taken 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr taken
}
puts "eco_final: wires of $taken nets taken out"
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_final_${mode}_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_final_${mode}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_final_${mode}_maze.log -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco_final: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database before any extraction
orfs_write_db $::env(RESULTS_DIR)/$output
if {[string match 6_1_fill* $output]} {
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
