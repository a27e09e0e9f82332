# ECO repair on the ECO's own route
#
# The first ECO round repairs on the flow's route and then routes every signal net again,
# which moves slew and setup by up to 150 ps. This round extracts that last route, repairs
# what it shows in one mode (ECO_FINAL_MODE, func or shift) and routes the design again.
# The functional round also repairs hold in the shift mode.

set mode $::env(ECO_FINAL_MODE)
set input $::env(ECO_FINAL_INPUT)

# Load the design in the mode's constraints
# The functional round times the shift mode as well, in scenes of its own at each corner, so
# that one hold repair covers both. The scenes must exist before the database is read: the
# wire estimate sizes its tables by the scenes there, and set_layer_rc after a later
# define_scene stopped on an assertion in EstimateParasitics::setLayerRC. load_design is
# therefore written out here.
if {$mode eq "func"} {
  set sdc_file 5_route.sdc
} else {
  set sdc_file 6_0_eco_shift.sdc
}
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set_mode $mode
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set shift_scenes {}
if {$mode eq "func"} {
  set_mode shift
  foreach corner $::env(CORNERS) {
    define_scene ${corner}_shift -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
    lappend shift_scenes ${corner}_shift
  }
}
log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/$input

# Read the constraints into the mode's own scenes
# SDC commands go to the mode of the command scene. set_mode leaves that scene where it is,
# and set_scene stops on a missing set_scene_cmd in this build, so the scene is chosen with
# sta::set_cmd_scene.
set func_scene [lindex $::env(CORNERS) 0]
sta::set_cmd_scene [sta::find_scene $func_scene]
log_cmd read_sdc $::env(RESULTS_DIR)/$sdc_file
log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] set_rc.tcl]

# Extract the route, one set of rules for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_final_$mode.spef
set scenes [concat $::env(CORNERS) $shift_scenes]
foreach scene $scenes {
  read_spef -corner $scene $::env(RESULTS_DIR)/eco_final_$mode.spef
}

# Read the shift mode with the tree built
# Its port budgets then count from the registers' mean clock arrival on the extraction, as at
# sign-off. Read without the tree, as flow/eco_finish.tcl reads it, the AXI outputs are timed
# against an ideal scan_clk: on the ECO's route of run clean-4, s_axi_bresp[1] read +268 ps of
# hold slack at FF that way and -15.6 ps this way.
if {$mode eq "func"} {
  sta::set_cmd_scene [sta::find_scene [lindex $shift_scenes 0]]
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(RESULTS_DIR)/6_0_eco_shift.sdc
  set_propagated_clock [all_clocks]
  sta::set_cmd_scene [sta::find_scene $func_scene]
}

# Report the worst slacks of each scene
proc ::spg_report_scenes {} {
  foreach scene [sta::scenes] {
    puts [format "eco_final: %-11s setup %7s tns %9s  hold %7s tns %9s" $scene \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  }
}

puts "eco_final: $mode mode on the extraction of $input"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
::spg_report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Record every cell's width
set widths [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  dict set widths [$inst getName] [$master getWidth]
}

# Start the incremental global route ahead of the repairs
# Without it, the resizer's first move on this routed database crashed in the global
# router's callback (GlobalRouter::addDirtyNet). The setup repair's buffering moves build
# their trees from the kept routes and stopped on one that missed a pin (RSZ-0074), so setup
# is repaired by resizing alone.
remove_fillers
global_route -start_incremental

# Give the far sinks of the slow clock leaves buffers of their own
# The first round's full route moves the leaves' wires, so some sinks are slow again. The
# split comes ahead of the placement estimate, so that the repairs below time the new
# leaves on it. The old leaves' extracted wires, read again below, still reach the sinks
# that left them (STA-1651), which makes their delays pessimistic until the route.
if {$mode eq "func"} {
  source [file join [file dirname [file normalize [info script]]] clock_leaves.tcl]
  puts "eco_final: [::spg_split_slow_leaves 55 20 _final] clock leaf buffers added"
}

# Time the changed nets on the placement estimate and the others on the extraction
# The estimate comes after the incremental global route has started and the extraction is
# read again over it. Made ahead of the global route, on the ECO's route of run clean-4, it
# left a state in which repair_design stopped with EST-0104 (inconsistent parasitics state).
estimate_parasitics -placement
foreach scene $scenes {
  read_spef -corner $scene $::env(RESULTS_DIR)/eco_final_$mode.spef
}

# Upsize the drivers of the pins over the slew limit
# repair_design sees the pins' loads but not the extracted wires of the nets that it leaves
# alone (EST-0027), so a driver whose routed wire is slow is given a size that scales with
# the slew it has to cut.
proc ::spg_upsize_slow_drivers {} {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {![string match *VIOLATED* $line]} continue
    lassign $line pin limit slew
    if {![string is double -strict $limit] || ![string is double -strict $slew]} {
      error "eco_final: unparsed slew line '$line'"
    }
    set pin_object [get_pins -quiet $pin]
    if {$pin_object eq ""} continue
    set net [get_nets -quiet -of_objects $pin_object]
    if {$net eq "" || [[ord::get_db_block] findNet [get_full_name $net]] eq "NULL"
        || [[[ord::get_db_block] findNet [get_full_name $net]] getSigType] eq "CLOCK"} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_full_name [get_cells -of_objects $driver]]
      set ratio [expr {$slew / (0.9 * $limit)}]
      if {![dict exists $drivers $inst] || [dict get $drivers $inst] < $ratio} {
        dict set drivers $inst $ratio
      }
    }
  }
  set resized 0
  dict for {inst ratio} $drivers {
    set cell [get_cells $inst]
    set master [get_property $cell ref_name]
    if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> function drive fast vt]} {
      continue
    }
    set sizes {}
    foreach lib_cell [get_lib_cells */${function}x*_ASAP7_75t_$vt] {
      set name [get_property $lib_cell name]
      if {![regexp "^${function}x(\\d+)(f?)_ASAP7_75t_$vt\$" $name -> other_drive]} continue
      if {$other_drive <= $drive} continue
      set allowed 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set allowed 0
        }
      }
      if {$allowed} {
        lappend sizes [list $other_drive $name]
      }
    }
    set best ""
    foreach size [lsort -unique -integer -index 0 $sizes] {
      set best [lindex $size 1]
      if {[lindex $size 0] >= $drive * $ratio} break
    }
    if {$best ne ""} {
      replace_cell $cell $best
      incr resized
    }
  }
  return $resized
}

# Repair the functional mode: slew and long wires, setup, then hold
# repair_design buffers the long wires on the placement estimate of the nets that it
# changes, and the upsizing then takes the drivers whose extracted wires are still slow.
# The hold repair also covers the shift scenes, and its buffers keep every scene's setup.
if {$mode eq "func"} {
  repair_design -max_wire_length $::env(ECO_MAX_WIRE_UM) -slew_margin $::env(ECO_SLEW_MARGIN) \
    -cap_margin $::env(ECO_CAP_MARGIN)
  for {set round 1} {$round <= 2} {incr round} {
    puts "eco_final: slew round $round, [::spg_upsize_slow_drivers] drivers upsized"
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -sequence sizeup
}
repair_timing -hold -hold_margin $::env(ECO_FINAL_HOLD_MARGIN)

# Repair the nets that case analysis holds in the functional mode
# repair_design skips them, the clock mux selects and the scan outputs among them (842 ps at
# the AXI mux select on the flow route of the current commit), so the test controls are freed.
# The command scene is a functional one, so the shift mode keeps its case analysis.
if {$mode eq "func"} {
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  repair_design -max_wire_length $::env(ECO_MAX_WIRE_UM) -slew_margin $::env(ECO_SLEW_MARGIN) \
    -cap_margin $::env(ECO_CAP_MARGIN)
}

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

puts "eco_final: $mode mode after the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
::spg_report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Write the repaired database for the route
# flow/eco_final_route.tcl routes it in a session of its own, because in this one, after the
# incremental global route and the placement estimate, a new global route updates the
# parasitics of every net that it moves and takes minutes for each pass.
global_route -end_incremental -allow_congestion
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_final_$mode.odb
