# ECO on the routed database, first step: clock edits and repair in the functional mode
#
# Reads 5_route.odb, extracts its parasitics with the kit's rules, makes the clock edits of
# flow/eco_clock.tcl, buffers the scan inputs, and repairs electrical rules, setup and hold
# with the routed nets on their extraction and the changed nets on the placement estimate.
# It legalizes the new, moved and resized cells only and writes 6_0_eco.odb, with the
# extraction of the nets that it left alone (eco_kept.spef). flow/eco_shift.tcl repairs the
# scan inputs in the shift mode next, and flow/eco_route.tcl routes the design again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Keep the flow's cell choice
# A run script gets no dont-use list of its own. Without it, the repair took delay cells
# (HB1xp67) as repeaters on long nets, which then had slews of up to 2 ns.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [file normalize [info script]]] eco_clock.tcl]
source [file join [file dirname [file normalize [info script]]] eco_spef.tcl]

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

# Pins of each net, to find the nets that the ECO changes
set pins_before [::spg_net_pins $block]

# Clock edits
set moved {}
::spg_remove_delay_chains
lappend moved {*}[::spg_divider_on_root]
::spg_split_slow_clock_nets $::env(ECO_CLOCK_SLEW_SPLIT)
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

# Estimate every net from the placement, then read the extraction over the estimate for the
# nets that the edits left alone
# Without a source of estimates the resizer times a new net as a bare pin (EST-0027). The
# repair then inserted 2 hold buffers for 2,040 failing endpoints, and chose repeaters for
# wires that it did not see. Made before the edits above, the estimate stopped them on an
# inconsistent parasitics state (EST-0104). A net that the edits changed, or whose cells they
# moved, keeps the estimate: read with its old extraction, the enable of the AXI clock gate,
# which the divider edit moved 250 um from its driver, was timed as its old short wire and
# left with 707 ps of slew (run eco-5).
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set edited [::spg_changed_nets $block $pins_before $moved]
set dropped [::spg_filter_spef $::env(RESULTS_DIR)/eco_before.spef $::env(RESULTS_DIR)/eco_edits.spef $edited]
puts "eco: [dict size $edited] nets changed by the edits, $dropped left to the estimate"
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_edits.spef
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

# Write the repaired, legalized database with the constraints of the functional mode
# Its old wires stay until flow/eco_route.tcl routes every net again.
set changed [::spg_changed_nets $block $pins_before $moved]
set dropped [::spg_filter_spef $::env(RESULTS_DIR)/eco_before.spef $::env(RESULTS_DIR)/eco_kept.spef $changed]
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, [dict size $changed] nets changed, $dropped left out of eco_kept.spef"
::spg_eco_report "after the repair, on the extraction and the placement estimate"
orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_0_eco.sdc
