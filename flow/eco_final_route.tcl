# ECO route of the last round

set mode $::env(ECO_FINAL_MODE)
set output $::env(ECO_FINAL_OUTPUT)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_final_$mode.odb 5_route.sdc

# Take out every signal wire but the clock nets' that the repair left alone
# Routed among the kept wires, the nets that the repair changed converge far more slowly
# than a route of the whole design. A clock net keeps its wire where it has the same pins
# on cells of the same master and place as in the extracted route, because a clock net
# routed again moves its sinks' latency and with it hold. The extracted route's database is
# read beside this one to compare.
set block [ord::get_db_block]
set extracted [odb::dbDatabase_create]
odb::read_db $extracted $::env(RESULTS_DIR)/$::env(ECO_FINAL_INPUT)
set extracted_block [[$extracted getChip] getBlock]
proc ::spg_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}
set taken 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK"} {
    set before [$extracted_block findNet [$net getName]]
    if {$before ne "NULL" && [::spg_net_pins $before] eq [::spg_net_pins $net]} {
      incr kept
      continue
    }
  }
  odb::dbWire_destroy [$net getWire]
  incr taken
}
odb::dbDatabase_destroy $extracted
puts "eco_final: wires of $taken nets taken out, $kept clock nets kept"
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
