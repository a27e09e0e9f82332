# ECO on the routed database, fourth step: a second repair on the routed design's extraction
#
# Reads 6_0_eco_routed.odb, the first ECO route, with its extraction (eco_routed.spef). The
# first repair worked on the placement estimate for every net that its edits changed, and
# the reroute made them slower: run eco-7 read -15.6 ps of setup in its repair and -151.5 ps
# on the routed wires. This step makes the edits of flow/eco_edits.tcl and repairs again,
# with every net that it leaves alone on its routed extraction and the changed nets on the
# placement estimate. It legalizes the new, moved and resized cells only and writes
# 6_0_eco_post.odb, with the wires of the nets that it left alone and none on the nets that
# it changed, the extraction of the nets that it left alone (eco_post_kept.spef) and the
# setup slack of every timing endpoint (eco_post_setup.txt). flow/eco_post_shift.tcl mends
# the shift mode's hold next, and flow/eco_route.tcl routes the changed nets.

# Round 1 reads the first ECO route; round 2 (ECO_ROUND 2) reads the route after round 1,
# whose file names carry the round's number.
set round $::env(ECO_ROUND)
set tag [expr {$round == 1 ? "" : $round}]
set routed_spef $::env(RESULTS_DIR)/eco_routed$tag.spef

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_routed$tag.odb 6_0_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [file normalize [info script]]] eco_clock.tcl]
source [file join [file dirname [file normalize [info script]]] eco_spef.tcl]
source [file join [file dirname [file normalize [info script]]] eco_edits.tcl]

source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $routed_spef
}
::spg_eco_report "routed, before the repair of round $round"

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
set pins_before [::spg_net_pins $block]

# Edits
# Round 1 moves the phase registers; round 2 gives them a clock buffer of their own. The
# scan outputs that round 1 buffered are skipped, and slow leaves are split in each round.
if {$round == 1} {
  set moved [::spg_phase_registers_early $::env(ECO_PHASE_REGISTER)]
} else {
  set moved {}
  ::spg_phase_clock_stage
}
::spg_buffer_scan_outputs $::env(ECO_SCAN_OUTPUT_DISTANCE) BUFx4f_ASAP7_75t_R
::spg_split_clock_leaves $::env(ECO_LEAF_SLEW) $::env(ECO_LEAF_SINKS) [expr {$round == 1 ? "clock_leaf" : "clock_leaf$round"}]

# The changed nets on the placement estimate, every other net on its extraction
estimate_parasitics -placement
set edited [::spg_changed_nets $block $pins_before $moved]
set dropped [::spg_filter_spef $routed_spef $::env(RESULTS_DIR)/eco_post${tag}_edits.spef $edited]
puts "eco: [dict size $edited] nets changed by the edits, $dropped left to the estimate"
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_post${tag}_edits.spef
}
::spg_eco_report "after the edits"

# Repair, as in the first step
# test_mode is left free for the electrical repair, so that the clock muxes' select net is
# repaired too.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin $::env(ECO_POST_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
::spg_isolate_macro_hold_pins $::env(ECO_HOLD_MARGIN) macro_hold_post$tag
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Legalize the changed cells around the held ones
# From round 2 on, a cell that only changed its threshold voltage keeps its place and its
# wires. Round 1, as run eco-9 made it, legalized such cells with the new ones and routed
# their nets again; in run eco-9, 177 of the 237 cells that its setup repair resized were
# such swaps.
set keep_swaps [expr {$round > 1}]
set locked {}
foreach name $placed_before {
  set inst [$block findInst $name]
  set before [dict get $masters_before $name]
  if {$inst ne "NULL" && $name ni $moved && ([[$inst getMaster] getName] eq $before || \
      ($keep_swaps && [::spg_footprint [[$inst getMaster] getName]] eq [::spg_footprint $before]))} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement

set changed [::spg_changed_nets $block $pins_before $moved]
set dropped [::spg_filter_spef $routed_spef $::env(RESULTS_DIR)/eco_post${tag}_kept.spef $changed]
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, [dict size $changed] nets changed, $dropped left out of eco_post${tag}_kept.spef"
::spg_eco_report "after the repair of round $round, on the extraction and the placement estimate"

# Setup slack of every register and macro input in the functional mode, for the shift step
# (flow/eco_post_shift.tcl), which may delay an input by no more than its slack here allows
::spg_write_endpoint_slacks $::env(RESULTS_DIR)/eco_post${tag}_setup.txt

# The last route keeps the wires of the nets that this step left alone
::spg_unroute_changed $block $pins_before $masters_before $moved $keep_swaps
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_post$tag.odb
