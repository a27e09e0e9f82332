# ECO hold repair in the shift mode, then the route of the changed nets

# Write the shift mode's constraints for the flow
set sdc [open $::env(RESULTS_DIR)/6_0_eco_shift.sdc w]
puts $sdc "# Written by flow/eco_finish.tcl: the shift mode for the ECO's hold repair"
puts $sdc "set flow_axi_clock ideal"
puts $sdc "source constraints/shift.sdc"
close $sdc

# Read the constraints with the tree built
# The port budgets then count from the registers' mean clock arrival, as at sign-off. Without
# it the AXI outputs are timed against an ideal scan_clk and get no hold repair here (on the
# ECO's route of run clean-4, s_axi_bresp[1] read +268 ps of hold at FF so, -15.6 ps with it).
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_repair.odb 6_0_eco_shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] set_rc.tcl]

# Time the shift mode on the routed extraction
# Nets that the functional repair changed are left out of the extraction and estimated.
read_spef -corner slow $::env(RESULTS_DIR)/eco_routed.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_routed.spef
puts "eco: shift mode before its hold repair"
report_worst_slack -min -digits 1

# Repair hold in the shift mode
# In shift every domain runs on scan_clk through its own tree, so the paths inside a domain
# hold as in the functional mode, and what is left are the scan ports' paths.
set widths [dict create]
foreach inst [$block getInsts] {
  dict set widths [$inst getName] [[$inst getMaster] getWidth]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $widths $name]
      && [dict get $widths $name] == [[$inst getMaster] getWidth]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts "eco: shift mode after its hold repair"
report_worst_slack -min -digits 1

# Take out the wires of the nets whose pins changed in the stage, or of every signal net
set changed_only $::env(ECO_ROUTE_CHANGED_ONLY)
set record [open $::env(RESULTS_DIR)/eco_record.txt r]
set pins_before [dict create]
set places_before [dict create]
while {[gets $record line] >= 0} {
  if {[lindex $line 0] eq "net"} {
    dict set pins_before [lindex $line 1] [lindex $line 2]
  } else {
    dict set places_before [lindex $line 1] [lrange $line 2 3]
  }
}
close $record
set changed 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    set before {}
    if {[dict exists $places_before [$inst getName]]} {
      set before [dict get $places_before [$inst getName]]
    }
    if {$before ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      set moved 1
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  if {!$changed_only || $moved || ![dict exists $pins_before [$net getName]]
      || [dict get $pins_before [$net getName]] ne [lsort $pins]} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  } else {
    incr kept
  }
}
puts "eco: wires of $changed nets taken out, $kept kept"

# Route the nets without wires
# The global route covers every net, and the detailed router keeps the wires that are there.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database before any extraction
# An extraction reorders each net's wire, and a database written after it held violations
# that the router had not made (run eco-5).
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_route.odb
