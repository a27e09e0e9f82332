# ECO on the routed database: repair on extracted parasitics, then route the changes
#
# Reads 5_route.odb, extracts its parasitics with the kit's rules, repairs electrical
# rules, setup and hold at both corners, legalizes the new and resized cells only,
# routes the touched nets again and writes 6_1_fill.odb, from which the flow's final
# report and GDS steps run as usual.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics of the routed wires, one extraction read at both corners
proc ::spg_eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$name.spef
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}
::spg_eco_extract before
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Every cell that is placed now stays where it is; only new and resized cells move.
# Cells are kept by name, since repair may remove some of them.
remove_fillers
set cells_before [llength [$block getInsts]]
set masters_before [dict create]
set placed_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed_before [$inst getName]
  }
}

# Pins of each routed signal net, to find the nets that repair changes
proc ::spg_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [::spg_net_pins $block]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Legalize the changed cells around the held ones
set locked {}
foreach name $placed_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq [dict get $masters_before $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed or moved lose their wires and are routed again
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set reroute [expr {![dict exists $pins_before [$net getName]]}]
  set names {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    lappend names "$name/[[$iterm getMTerm] getName]"
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      set reroute 1
    }
  }
  if {!$reroute && [lsort $names] ne [dict get $pins_before [$net getName]]} {
    set reroute 1
  }
  if {$reroute} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $touched nets to route again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

::spg_eco_extract after
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
