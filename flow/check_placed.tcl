# Placed design checks

# Read the placed design at the slow corner with one mode's constraints
set mode $::env(TIMING_MODE)
set failures {}
source $::env(PLATFORM_TCL)
read_db $::env(PLACED_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
puts "check: $mode constraints on [file tail $::env(PLACED_ODB)]"
sta::redirect_string_begin
set sdc_error [catch {read_sdc constraints/$mode.sdc} sdc_result]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_error} {
  puts "check: FAIL reading constraints/$mode.sdc: $sdc_result"
  exit 1
}

# Fail on a constraint that matches nothing
set unmatched [regexp -all -inline -line {^.*(not found|no valid objects).*$} $sdc_messages]
if {[llength $unmatched]} {
  lappend failures "[llength $unmatched] constraint objects match nothing"
} else {
  puts "check: every constraint matches"
}

# Fail on anything check_setup reports: unconstrained endpoints, unclocked registers,
# registers with several clocks, loops, ports without delays and broken generated clocks
source $::env(SET_RC_TCL)
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages
if {[string trim $setup_messages] ne ""} {
  lappend failures "check_setup is not clean"
} else {
  puts "check: check_setup is clean"
}

# Report slack
puts "check: $mode slow corner, placed, ideal clocks"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 1

# Check macros and supply pins once, in the functional mode
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  # Hold each macro to a fixed, upright place inside the core on the site grid
  set site [expr {round(0.054 * $dbu)}]
  set row [expr {round(0.270 * $dbu)}]
  set illegal 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend problems "orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
      lappend problems "off the site grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "overlaps [$other getName]"
      }
    }
    if {[llength $problems]} {
      puts "check: macro $name: [join $problems {, }]"
      incr illegal
    }
  }
  if {$illegal} {
    lappend failures "$illegal illegal macros"
  } else {
    puts "check: [llength $macros] macros fixed, upright, inside the core and apart"
  }

  # Check that every supply pin is on its net
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$unconnected < 10} {
          puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    lappend failures "$unconnected unconnected supply pins"
  } else {
    puts "check: every supply pin is on its net"
  }
}

# Finish with the count of failures
if {[llength $failures]} {
  foreach failure $failures {
    puts "check: FAIL $failure"
  }
  puts "check: $mode: [llength $failures] failed"
  exit 1
}
puts "check: $mode: all passed"
