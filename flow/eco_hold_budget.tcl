# ECO on the routed database, from round 4 on: the shift mode's hold slack at the hold buffers
#
# Reads the last route of the round before (6_0_eco_routed<round>.odb) with its extraction
# and the shift mode's constraints as flow/eco_shift.tcl wrote them (6_0_eco_shift.sdc),
# and writes eco_budget<round>.txt: the hold slack, in ps, of every pin of each hold buffer
# that the repairs inserted (cells named hold* and shift_hold*) and of every input pin of
# the cell that drives one. flow/eco_post.tcl reads the file, since it times the functional
# mode alone, and takes a hold buffer off a failing setup path only where the hold slack of
# both modes can spare its delay (::spg_trim_hold_buffers in flow/eco_edits.tcl).
# A pin that the timer gives no hold slack (no hold check behind it in this mode) is written
# as a large slack, 1e6 ps, and counted in the log.
# From round 6 on, the file holds the loads of the hold buffers' outputs too (the chain
# loads that ::spg_retap_hold_chains may move), and eco_skew<round>.txt the shift mode's
# hold slack of the data inputs of each register and macro whose
# setup slack the round before's repair left under ECO_SKEW_CANDIDATE ps (in its
# eco_post<round-1>_setup.txt): the registers whose clock ::spg_delay_capture_clocks may
# delay.

set round $::env(ECO_ROUND)
set tag [expr {$round == 1 ? "" : $round}]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_routed$tag.odb 6_0_eco_shift.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] eco_clock.tcl]
source [file join [file dirname [file normalize [info script]]] eco_edits.tcl]

source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_routed$tag.spef
}
puts "eco: shift mode, routed, before the repair of round $round"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set pins [dict create]
set buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(shift_)?hold} $name] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  incr buffers
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [::spg_sta_pin $iterm]
      dict set pins [get_full_name $pin] $pin
    }
  }
  set out [[$inst findITerm Y] getNet]
  if {$round >= 6 && $out ne "NULL"} {
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [::spg_sta_pin $iterm]
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  set net [[$inst findITerm A] getNet]
  set driver [::spg_driver_iterm $net]
  if {$driver eq ""} {
    continue
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [::spg_sta_pin $iterm]
      dict set pins [get_full_name $pin] $pin
    }
  }
}

# From round 9 on, the output pin of every standard cell too (a clock tree's pins, which
# have no hold check, are written as untimed): the last ECO
# step (flow/eco_fix.tcl) swaps the threshold voltage of cells on failing setup paths, and
# a swap may not take more from the hold slack of the paths through a cell than this allows
if {$round >= 9} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [::spg_sta_pin $iterm]
      dict set pins [get_full_name $pin] $pin
    }
  }
}
set path $::env(RESULTS_DIR)/eco_budget$tag.txt
set f [open $path w]
puts $f "# Written by flow/eco_hold_budget.tcl: shift-mode hold slack (ps) of the hold buffers' pins, round $round"
set untimed 0
foreach pin_name [lsort [dict keys $pins]] {
  set slack [get_property [dict get $pins $pin_name] slack_min]
  if {![string is double -strict $slack] || $slack > 1e6} {
    set slack 1e6
    incr untimed
  }
  puts $f [list $pin_name $slack]
}
close $f
puts "eco: $buffers hold buffers, [dict size $pins] pins written to [file tail $path], $untimed of them with no hold check"

# From round 6 on: the skew budget
if {$round >= 6} {
  set before [expr {$round == 2 ? "" : $round - 1}]
  set setup [::spg_read_budget $::env(RESULTS_DIR)/eco_post${before}_setup.txt]
  set insts [dict create]
  dict for {pin_name slack} $setup {
    if {$slack < $::env(ECO_SKEW_CANDIDATE)} {
      set pin [sta::find_pin $pin_name]
      if {$pin eq "" || $pin eq "NULL"} {
        error "eco: no pin $pin_name of eco_post${before}_setup.txt"
      }
      lassign [::spg_pin_parts $pin] inst port
      if {$inst ne ""} {
        dict set insts $inst [[sta::sta_to_db_pin $pin] getInst]
      }
    }
  }
  set path $::env(RESULTS_DIR)/eco_skew$tag.txt
  set f [open $path w]
  puts $f "# Written by flow/eco_hold_budget.tcl: shift-mode hold slack (ps) from other instances of the data inputs of the registers and macros under $::env(ECO_SKEW_CANDIDATE) ps of setup slack, round $round"
  set count 0
  foreach inst_name [lsort [dict keys $insts]] {
    set inst [dict get $insts $inst_name]
    lassign [::spg_capture_pins $inst] clock data
    foreach pin $data {
      puts $f [list [get_full_name $pin] [format %.1f [::spg_hold_from_others [get_full_name $pin] $inst_name 20]]]
      incr count
    }
  }
  close $f
  puts "eco: $count data inputs of [dict size $insts] registers and macros written to [file tail $path]"
}
