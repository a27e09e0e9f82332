# ECO on the routed database, fifth step: hold in the shift mode, within functional slack
#
# Reads 6_0_eco_post.odb with the shift mode's constraints, the kept extraction of the
# second repair over the placement estimate, and the functional setup slack of each endpoint
# that the second repair wrote (eco_post_setup.txt). In shift every domain runs on scan_clk
# through its own tree, and in run eco-7 the paths between domains (the TS FIFO's write
# pointer into its synchronizer, AXI registers into the jitter macro) missed hold by up to
# 116 ps at FF, at 219 endpoints. No repair of the functional mode sees them.
#
# Each endpoint below the margin gets delay cells ahead of its pin alone, one at a time
# (from round 6 on a buffer where a delay cell does not fit),
# while its hold slack is below the margin and the delay added at the slow corner, read as
# the fall of its setup slack in this mode, stays within its functional setup slack less a
# guard. The scan inputs were mended in the shift step before the first route. Writes
# 6_0_eco_post_shift.odb, without the wires of the nets that it changed.

# Round 1 follows the first repair on the routed design, round 2 (ECO_ROUND 2) the second.
set round $::env(ECO_ROUND)
set tag [expr {$round == 1 ? "" : $round}]

set sdc [open $::env(RESULTS_DIR)/6_0_eco_post_shift.sdc w]
puts $sdc "# Written by flow/eco_post_shift.tcl: the shift mode's constraints for the ECO's repair"
puts $sdc "set flow_axi_clock ideal"
puts $sdc "source constraints/shift.sdc"
close $sdc

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_post$tag.odb 6_0_eco_post_shift.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [file normalize [info script]]] eco_clock.tcl]
source [file join [file dirname [file normalize [info script]]] eco_spef.tcl]
source [file join [file dirname [file normalize [info script]]] eco_edits.tcl]

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_post${tag}_kept.spef
}

# Functional setup slack of each endpoint
set functional [dict create]
set f [open $::env(RESULTS_DIR)/eco_post${tag}_setup.txt r]
while {[gets $f line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  # Split at the last space: pin names are not Tcl lists
  set space [string last " " $line]
  set slack [string range $line [expr {$space + 1}] end]
  if {$space < 1 || ![string is double -strict $slack]} {
    error "eco: unreadable line in eco_post_setup.txt: $line"
  }
  dict set functional [string range $line 0 [expr {$space - 1}]] $slack
}
close $f
puts "eco: functional setup slack of [dict size $functional] endpoints read"

puts "eco: shift mode before the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set cells_before [llength [$block getInsts]]
set pins_before [::spg_net_pins $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set placed_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed_before $inst
  }
}

# Hold from the registers and macros only
# The scan inputs were mended before the first route, the resets and OCC controls have no
# hold requirement (constraints/interfaces.tcl), and the specification times the TS link and
# AXI ports in the functional and capture modes only. Their input delays are given against
# their own clocks, so in shift, with every register on scan_clk, the TS link's inputs would
# read as hold misses of over 600 ps that sign-off does not time.
set_false_path -hold -from [all_inputs]
puts "eco: hold timed from registers and macros"
report_worst_slack -min -digits 1

set margin $::env(ECO_SHIFT_HOLD_MARGIN)
set guard $::env(ECO_SHIFT_SETUP_GUARD)
set max_stages 8
set candidates {}
foreach pin [::spg_endpoint_pins] {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && $slack < $margin} {
    lappend candidates [list $pin $slack]
  }
}
puts "eco: [llength $candidates] endpoints below $margin ps of hold in shift"

# Delay of one cell at the slow corner: the mean of the cells inserted so far, and a bound
# until the first
# From round 6 on, an endpoint whose functional setup slack has no room for the delay cell
# takes a buffer (small_cell) instead: in round 5 (run eco-14) the delay cell added 90 to
# 150 ps at the slow corner, so the read-pointer synchronizer first_stage[5], at 0.1 ps of
# shift hold with 87.2 ps of functional setup slack, was left as it was and missed hold by
# 0.2 ps at sign-off.
set stage_delay 60.0
set added_all 0.0
set large_count 0
set small_cell BUFx2_ASAP7_75t_R
set small_delay 40.0
set small_all 0.0
set small_count 0
set inserted 0
set mended 0
set short {}
foreach candidate [lsort -real -index 1 $candidates] {
  lassign $candidate pin before
  set name [get_full_name $pin]
  if {![dict exists $functional $name]} {
    lappend short "$name: no functional setup slack"
    continue
  }
  set budget [expr {[dict get $functional $name] - $guard}]
  set setup_before [get_property $pin slack_max]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set stages 0
  set added 0.0
  set slack [get_property $pin slack_min]
  while {$slack < $margin && $stages < $max_stages} {
    if {$added + $stage_delay <= $budget} {
      set cell HB4xp67_ASAP7_75t_R
    } elseif {$round >= 6 && $added + $small_delay <= $budget} {
      set cell $small_cell
    } else {
      break
    }
    incr stages
    incr inserted
    insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell $cell \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name shift_hold${tag}_$inserted \
      -net_name shift_hold${tag}_net_$inserted
    set slack [get_property $pin slack_min]
    set now [expr {$setup_before - [get_property $pin slack_max]}]
    # The delay of each kind of cell at the slow corner: the mean of those inserted so far
    if {$cell eq $small_cell} {
      set small_all [expr {$small_all + $now - $added}]
      incr small_count
      set small_delay [expr {$small_all / $small_count}]
    } else {
      set added_all [expr {$added_all + $now - $added}]
      incr large_count
      if {$round >= 6} {
        set stage_delay [expr {$added_all / $large_count}]
      }
    }
    set added $now
  }
  # Before round 6 the bound moved after each endpoint only
  if {$round < 6 && $large_count > 0} {
    set stage_delay [expr {$added_all / $large_count}]
  }
  if {$slack >= $margin} {
    incr mended
  } else {
    lappend short [format "%s: hold %.1f ps after %d cells, functional setup slack %.1f ps" $name $slack $stages \
      [dict get $functional $name]]
  }
  puts [format "eco: %s hold %.1f -> %.1f ps with %d delay cells, %.1f ps added at the slow corner" $name $before \
    $slack $stages $added]
}
puts "eco: $inserted delay cells, $mended of [llength $candidates] endpoints mended"
foreach line $short {
  puts "eco: not mended: $line"
}

# Legalize the new cells around the held ones
foreach inst $placed_before {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed_before {
  $inst setPlacementStatus PLACED
}
check_placement

puts "eco: shift mode after the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# The last route keeps the wires of the nets that no ECO step after the first route changed
::spg_unroute_changed $block $pins_before $masters_before {} [expr {$round > 1}]
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_post_shift$tag.odb
