# ECO repair in the functional mode

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] set_rc.tcl]

# Extract the routed wires, one set of rules for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_routed.spef
}

# Report the routed design
puts "eco: routed design on its extraction"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Record every net's pins and every cell's master and place
# The last step of the stage routes again only the nets whose pins change.
set record [open $::env(RESULTS_DIR)/eco_record.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  puts $record [list net [$net getName] [lsort $pins]]
}
set widths [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  dict set widths [$inst getName] [$master getWidth]
  puts $record [list inst [$inst getName] [$master getName] [$inst getLocation]]
}
close $record

# Repair setup and hold on the extraction
# New and changed nets are timed on the scaled estimate of flow/set_rc.tcl, the others on
# their routed wires. Buffer removal stays off: on clean-1's route its move crashed the
# setup repair (a segmentation fault in UnbufferMove). The first repair_design sees the
# pins' loads only, but without it the setup repair crashed in the global router's
# callback (GlobalRouter::addDirtyNet) on its first swap.
remove_fillers
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Split the clock leaves whose sinks are over 55 ps of slew
# The clocks check holds register clock pins to 60 ps at TT. On the routed leaves the wire
# makes the slew, so SS and TT read alike (111.2 and 107.5 ps at u_reg_file.u_rx_reset_sync.q
# on the flow route of the current trees), and the slow pins sit on leaves that span 60 to
# 110 um. Twins of the leaf buffer take the sinks over 20 um from it (flow/clock_leaves.tcl).
# The split reads the slews of the extraction, so it comes ahead of the placement estimate
# below, which gives the resizer a consistent view again: after the split on the mixed view
# its next repair stopped with EST-0104. The ECO's last round repairs what the new leaves
# change.
source [file join [file dirname [file normalize [info script]]] clock_leaves.tcl]
puts "eco: [::spg_split_slow_leaves 55 20 _eco] clock leaf buffers added"

# Repair slew, capacitance and long wires on the placement estimate
# With the extraction read, repair_design finds no parasitics of its own and sees no wire
# (EST-0027), so on run clean-1 it left the mux selects at 1,052 ps and scan_out ports at
# 428 ps. A 148 um routed wire gave 428 ps, so wires over ECO_MAX_WIRE_UM are buffered.
# The test controls are freed first, because repair_design skips the nets that case
# analysis holds constant, the mux selects among them.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -max_wire_length $::env(ECO_MAX_WIRE_UM) -slew_margin $::env(ECO_SLEW_MARGIN) \
  -cap_margin $::env(ECO_CAP_MARGIN)

# Legalize the new and resized cells around the others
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

puts "eco: after the functional repair, on the placement estimate"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_repair.odb
