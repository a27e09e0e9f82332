# ECO on the routed database: clock edits, repair on extracted parasitics, route again
#
# Reads 5_route.odb, extracts its parasitics with the kit's rules and reads them at both
# corners, makes the clock edits of flow/eco_clock.tcl, buffers the scan inputs, repairs
# electrical rules, setup and hold, legalizes the new, moved and resized cells only, routes
# the design again from its global route and writes 6_1_fill.odb, from which the flow's
# final report and GDS steps run as usual.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Keep the flow's cell choice
# A run script gets no dont-use list of its own. Without it, the repair took delay cells
# (HB1xp67) as repeaters on long nets, which then had slews of up to 2 ns.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [file normalize [info script]]] eco_clock.tcl]

# Parasitics of the routed wires, one extraction read at both corners
proc ::spg_eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc ::spg_eco_report {title} {
  puts "eco: $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  ::spg_clock_slew_report 75
}

::spg_eco_extract before

::spg_eco_report "before the ECO"

# Every cell that is placed now stays where it is; only new, moved and resized cells move.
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

# Pins of each routed signal net, to find the nets that the ECO changes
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

# Clock edits
set moved {}
::spg_remove_delay_chains
lappend moved {*}[::spg_divider_on_root]
::spg_split_slow_clock_nets 70
::spg_balance_trees

# A buffer between each scan input and its first scan flop
# The chains were stitched after the flow buffered the ports.
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads [::spg_sta_pin $iterm]
  }
  insert_buffer -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
    -buffer_name scan_input_[regsub -all {[^A-Za-z0-9]} [$bterm getName] {}] -net_name scan_input_net
  puts "eco: [$bterm getName] buffered"
}

# Estimate the nets made so far, then read the extraction again over the estimate
# Without a source of estimates the resizer times a new net as a bare pin (EST-0027). The
# repair then inserted 2 hold buffers for 2,040 failing endpoints, and chose repeaters for
# wires that it did not see. Made before the edits above, the estimate stopped them on an
# inconsistent parasitics state (EST-0104). Nets that the edits changed keep the
# extraction of their old wires.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_before.spef
}

# Electrical repair with test_mode free, so that the clock muxes' select net is repaired too
# Case analysis holds it at 0 in the functional mode, and the timer then gives its net no
# slew to repair, though the net runs from the test logic to every clock mux.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# A pin of its own for each macro input that still misses hold
# The repair leaves the data into the macros, whose nets each drive several macros, and
# whose hold buffer would break the slew limit. Each such pin gets its own buffer, and the
# repair then delays that single load.
set isolated 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [::spg_sta_pin $iterm]
    if {[sta::is_clock $pin]} {
      continue
    }
    if {[get_property $pin slack_min] >= $::env(ECO_HOLD_MARGIN)} {
      continue
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    incr isolated
    insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name macro_hold_$isolated -net_name macro_hold_net_$isolated
  }
}
puts "eco: $isolated macro inputs given a buffer of their own"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Legalize the changed cells around the held ones
set locked {}
foreach name $placed_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $name ni $moved && [[$inst getMaster] getName] eq [dict get $masters_before $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement

# Route every signal net again
# A detailed route of the changed nets among the kept wires ended its first pass with
# 3.7 million violations, and the repair on placement estimates stopped in an incremental
# global route (GRT-0703). The whole design is routed again with the flow's settings.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $pins_before [$net getName]]} {
    incr changed
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $changed new nets"
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

::spg_eco_extract after
::spg_eco_report "after the ECO"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
