# ECO on the routed database, last step: the last violations, on the route's own extraction
#
# Reads the route of the eighth round (6_0_eco_routed<round>.odb, ECO_ROUND 9) with its
# extraction (eco_routed<round>.spef) and the shift mode's hold slack that
# flow/eco_hold_budget.tcl wrote for it (eco_budget<round>.txt). On eco-18's route the
# ECO's view after the route read exactly what sign-off read (-62.4 ps of setup, one pin
# at 251.5 ps of slew), so this step decides on the extraction and changes as few wires as
# it can:
#   - hold buffers on the failing setup paths of the functional mode come off them, or move
#     onto the other inputs of the gate that drives them, where the hold slack of both modes
#     allows (::spg_trim_hold_buffers, as in rounds 4 to 8): the lane FIFO's reset handshake
#     reaches the read-pointer synchronizer's first stages through a 111 ps delay cell that
#     the shift step of round 8 put after the gate that joins the reset (the setup path) to
#     the read pointer (the shift mode's hold path);
#   - cells on the paths that still fail take the fastest threshold voltage (SLVT) of their
#     own footprint, which keeps their place and wires, while the hold slack through them
#     keeps ECO_FIX_HOLD_MARGIN in both modes (::spg_fix_swap_paths);
#   - the drivers of signal loads over ECO_FIX_SLEW at SS take the fastest threshold voltage
#     too, on the same hold condition (::spg_fix_swap_slew).
# It legalizes the moved and new cells only, takes out the wires of the nets whose pins
# changed and writes 6_0_eco_fix<round>.odb, which the last ECO route (flow/eco_route.tcl,
# ECO_ROUTE_KEEP) routes to 6_1_fill.odb.
set round $::env(ECO_ROUND)
set routed_spef $::env(RESULTS_DIR)/eco_routed$round.spef

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_routed$round.odb 6_0_eco.sdc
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
::spg_eco_report "routed, before the last step"

# The SLVT cell of a standard cell's footprint, or "" if it has none or is SLVT already
proc ::spg_fast_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base vt]} {
    return ""
  }
  set name ${base}_ASAP7_75t_SL
  if {[[ord::get_db] findMaster $name] eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

# The hold slack of a pin in the functional mode, in ps (1e6 where no hold check lies behind it)
proc ::spg_func_hold {pin} {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || $slack > 1e6} {
    return 1e6
  }
  return $slack
}

# The setup slack of a pin, in ps
proc ::spg_setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    return 1e6
  }
  return $slack
}

# Swap one cell to its SLVT twin, through the output pin out_pin, if the hold slack through
# that pin keeps margin_ps in the functional mode (the timer, after the swap) and in the
# shift mode (the budget, less what earlier swaps upstream took, consumed_ps, less the swap's
# own loss of hold at the fast corner, read from the functional mode). Returns the hold that
# the swap took, in ps, or "" if the cell was left as it was.
proc ::spg_try_swap {out_pin budget consumed_ps margin_ps} {
  set iterm [sta::sta_to_db_pin $out_pin]
  set inst [$iterm getInst]
  set before [[$inst getMaster] getName]
  set twin [::spg_fast_twin $before]
  if {$twin eq ""} {
    return ""
  }
  set name [get_full_name $out_pin]
  if {![dict exists $budget $name]} {
    error "eco: $name is not in the shift-mode hold budget"
  }
  set hold_before [::spg_func_hold $out_pin]
  $inst swapMaster [[ord::get_db] findMaster $twin]
  set hold_after [::spg_func_hold $out_pin]
  set loss [expr {$hold_before >= 1e6 || $hold_after >= 1e6 ? 0.0 : max(0.0, $hold_before - $hold_after)}]
  set shift [expr {[dict get $budget $name] - $consumed_ps - $loss}]
  if {$hold_after < $margin_ps || $shift < $margin_ps} {
    $inst swapMaster [[ord::get_db] findMaster $before]
    puts [format "eco: %s left %s: hold after the swap %.1f ps in func, %.1f ps in shift" [$inst getName] $before \
      $hold_after $shift]
    return ""
  }
  return $loss
}

# Threshold-voltage swaps on the failing setup paths of the functional mode
# For each endpoint under setup_margin_ps of setup slack, worst first, the cells of its worst
# path (the launching register included, macros and clock cells not) take their SLVT twin,
# the slowest first, until the endpoint reaches setup_margin_ps; a swap that does not speed
# the endpoint is undone. Each pass reads the failing paths again. The shift mode's hold
# slack of a cell's output is charged with the losses of the swaps upstream of it on the
# same path; a swap on another path upstream of it is not charged, which the hold margin
# covers. Returns the number of cells swapped.
proc ::spg_fix_swap_paths {budget setup_margin_ps hold_margin_ps passes} {
  set block [ord::get_db_block]
  set swapped 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set paths {}
    foreach pe [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      if {[$pe slack] * 1e12 < $setup_margin_ps} {
        lappend paths [list [get_full_name [$pe pin]] [lreverse [[$pe path] pins]]]
      }
    }
    if {[llength $paths] == 0} {
      break
    }
    set pass_swaps 0
    foreach path $paths {
      lassign $path endpoint pins
      set end_pin [sta::find_pin $endpoint]
      set slack [::spg_setup_slack $end_pin]
      if {$slack >= $setup_margin_ps} {
        continue
      }
      # The path's cell outputs with the delay of their arc on it, in order from the start
      set cells {}
      set previous ""
      foreach pin $pins {
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq "" || \
            ![string match *dbITerm $iterm]} {
          set previous $pin
          continue
        }
        set master [[$iterm getInst] getMaster]
        # A cell of a clock network (a tree buffer, a clock mux on a path that starts at a
        # clock port) keeps its cell: a swap would move the clock of every register behind it
        if {[$iterm isOutputSignal] && ![$master isBlock] && $previous ne "" && ![sta::is_clock $pin]} {
          set delay [expr {[get_property $pin arrival_max_rise] - [get_property $previous arrival_max_rise]}]
          set fall [expr {[get_property $pin arrival_max_fall] - [get_property $previous arrival_max_fall]}]
          lappend cells [list $pin [expr {max($delay, $fall)}] [llength $cells]]
        }
        set previous $pin
      }
      # The losses charged to each position of the path
      set losses {}
      foreach cell $cells {
        lappend losses 0.0
      }
      foreach cell [lsort -real -decreasing -index 1 $cells] {
        if {$slack >= $setup_margin_ps} {
          break
        }
        lassign $cell out_pin delay index
        set consumed 0.0
        for {set k 0} {$k < $index} {incr k} {
          set consumed [expr {$consumed + [lindex $losses $k]}]
        }
        set inst [[sta::sta_to_db_pin $out_pin] getInst]
        set before [[$inst getMaster] getName]
        set loss [::spg_try_swap $out_pin $budget $consumed $hold_margin_ps]
        if {$loss eq ""} {
          continue
        }
        set after [::spg_setup_slack $end_pin]
        if {$after <= $slack} {
          $inst swapMaster [[ord::get_db] findMaster $before]
          continue
        }
        puts [format "eco: %s %s -> %s, %s %.1f -> %.1f ps (hold loss %.1f ps)" [$inst getName] $before \
          [[$inst getMaster] getName] $endpoint $slack $after $loss]
        lset losses $index $loss
        set slack $after
        incr swapped
        incr pass_swaps
      }
      if {$slack < $setup_margin_ps} {
        puts [format "eco: %s still at %.1f ps after pass %d" $endpoint $slack $pass]
      }
    }
    ::spg_eco_report "after threshold-voltage pass $pass of the last step ($pass_swaps swaps)"
    if {$pass_swaps == 0} {
      break
    }
  }
  return $swapped
}

# Drivers of signal loads over limit_ps of slew take their SLVT twin, on the same hold
# condition. Returns the number of drivers swapped; nets left over the limit are reported.
proc ::spg_fix_swap_slew {budget limit_ps hold_margin_ps} {
  set swapped 0
  dict for {net_name pins} [::spg_slow_signal_pins $limit_ps] {
    set net [[ord::get_db_block] findNet $net_name]
    set driver [::spg_driver_iterm $net]
    if {$driver eq ""} {
      puts "eco: $net_name over $limit_ps ps of slew has no driving cell"
      continue
    }
    set out_pin [::spg_sta_pin $driver]
    if {[sta::is_clock $out_pin]} {
      puts "eco: $net_name over $limit_ps ps of slew is driven by a clock network cell, left"
      continue
    }
    set before [[[$driver getInst] getMaster] getName]
    set loss [::spg_try_swap $out_pin $budget 0.0 $hold_margin_ps]
    set worst 0.0
    foreach pin $pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$loss eq ""} {
      puts [format "eco: %s (%s) left at %.1f ps of slew" $net_name $before $worst]
      continue
    }
    puts [format "eco: %s driver %s %s -> %s, slew now %.1f ps" $net_name [[$driver getInst] getName] $before \
      [[[$driver getInst] getMaster] getName] $worst]
    incr swapped
  }
  return $swapped
}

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
set budget [::spg_read_budget $::env(RESULTS_DIR)/eco_budget$round.txt]

# Hold buffers off the failing paths, the changed nets then on the scaled estimate
::spg_trim_hold_buffers $budget $::env(ECO_FIX_HOLD_MARGIN) $::env(ECO_FIX_SETUP_MARGIN) hold_fix$round \
  $::env(ECO_TRIM_MAX_SPAN)
::spg_signal_wire_rc $::env(ECO_WIRE_R_SCALE) $::env(ECO_WIRE_C_SCALE)
estimate_parasitics -placement
set changed [::spg_changed_nets $block $pins_before {}]
::spg_filter_spef $routed_spef $::env(RESULTS_DIR)/eco_fix${round}_trim.spef $changed
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_fix${round}_trim.spef
}
::spg_eco_report "after the hold buffers of the last step, [dict size $changed] changed nets on the scaled estimate"

set swaps [::spg_fix_swap_paths $budget $::env(ECO_FIX_SETUP_MARGIN) $::env(ECO_FIX_HOLD_MARGIN) $::env(ECO_FIX_PASSES)]
set slew_swaps [::spg_fix_swap_slew $budget $::env(ECO_FIX_SLEW) $::env(ECO_FIX_HOLD_MARGIN)]
puts "eco: $swaps cells on failing paths and $slew_swaps drivers of slow loads swapped to SLVT"

# Legalize the new and moved cells around the held ones; swapped cells keep their place
set locked {}
foreach name $placed_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [::spg_footprint [[$inst getMaster] getName]] eq [::spg_footprint [dict get $masters_before $name]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement

set changed [::spg_changed_nets $block $pins_before {}]
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, [dict size $changed] nets changed"
::spg_eco_report "after the last step, on the extraction and the scaled estimate"
::spg_unroute_changed $block $pins_before $masters_before {} 1
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_fix$round.odb
