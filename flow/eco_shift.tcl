# ECO on the routed database, second step: hold from the scan inputs in the shift mode
#
# Reads 6_0_eco.odb with the shift mode's constraints, the kept extraction over the
# placement estimate, and mends hold on the paths from the scan_in ports to the chain
# heads with delay cells, which only the shift mode times. The flow and the first step time the functional
# mode, where those paths have no hold requirement. Writes 6_0_eco_shift.odb.
#
# Only the scan input paths are mended here. A hold buffer on any other path would be
# timed for setup in this mode alone, whose 8 ns period hides what it costs in the
# functional mode. The other hold misses of the shift mode are reported for the record.

# The shift mode's constraints, with axi_clk defined as the flow defines it
# In shift the AXI mux passes scan_clk, so the flow's ideal axi_clk at the gate reaches
# no register, as the generated clock of sign-off would not either.
set sdc [open $::env(RESULTS_DIR)/6_0_eco_shift.sdc w]
puts $sdc "# Written by flow/eco_shift.tcl: the shift mode's constraints for the ECO's repair"
puts $sdc "set flow_axi_clock ideal"
puts $sdc "source constraints/shift.sdc"
close $sdc

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco_shift.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [file normalize [info script]]] eco_clock.tcl]
source [file join [file dirname [file normalize [info script]]] eco_spef.tcl]

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_kept.spef
}

# Hold slack of each scan input's chain head, in ps
proc ::spg_scan_input_report {} {
  set block [ord::get_db_block]
  set worst ""
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  foreach name [lsort -dictionary $names] {
    set slack [expr {[get_property [sta::find_pin $name] slack_min] * 1.0}]
    puts [format "eco: %-12s hold slack %7.1f ps" $name $slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

puts "eco: shift mode before the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
::spg_scan_input_report

# Hold of the scan input paths only
set others {}
foreach port [all_inputs] {
  if {![string match scan_in* [get_full_name $port]]} {
    lappend others $port
  }
}
set macro_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend macro_outputs [::spg_sta_pin $iterm]
    }
  }
}
set_false_path -hold -from $others
set_false_path -hold -from [all_registers]
set_false_path -hold -through $macro_outputs
puts "eco: hold timed from the scan inputs only"
report_worst_slack -min -digits 1

set cells_before [llength [$block getInsts]]
set placed_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed_before $inst
  }
}

# A delay line at each chain head until its scan input meets the margin
# repair_timing -hold inserted 4 cells for the 32 failing heads and gave up (RSZ-0064) in a
# trial on the clock-tree database. Each head gets delay cells ahead of its scan input
# instead, one at a time, until the slack of its port meets the margin. HB4xp67 is the
# kit's delay cell, barred from the flow's repair (which took delay cells as repeaters) but
# meant for this. The head is the first register pin that the port reaches through buffers.
proc ::spg_scan_head {bterm} {
  set net [$bterm getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} {
        return $iterm
      }
      if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      error "eco: no register found behind [$bterm getName]"
    }
    set net $next
  }
}

set delay_cells 0
set max_stages 24
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name]} {
    continue
  }
  set head [::spg_scan_head $bterm]
  set port [sta::find_pin $name]
  lassign [lrange [$head getAvgXY] 1 2] x y
  set stages 0
  set slack [expr {[get_property $port slack_min] * 1.0}]
  while {$slack < $::env(ECO_SCAN_HOLD_MARGIN) && $stages < $max_stages} {
    incr stages
    set pin [::spg_sta_pin $head]
    set tag [regsub -all {[^A-Za-z0-9]} $name {}]
    insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell HB4xp67_ASAP7_75t_R \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name scan_delay_${tag}_$stages \
      -net_name scan_delay_net_${tag}_$stages
    set slack [expr {[get_property $port slack_min] * 1.0}]
  }
  incr delay_cells $stages
  puts [format "eco: %-12s %2d delay cells ahead of %s, hold slack now %.1f ps" $name $stages \
    "[[$head getInst] getName]/[[$head getMTerm] getName]" $slack]
}
puts "eco: $delay_cells delay cells on the scan inputs, [expr {[llength [$block getInsts]] - $cells_before}] cells added"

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
report_worst_slack -min -digits 1
::spg_scan_input_report

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_shift.odb
