# Clock tree skew and insertion

set corner $::env(CHECK_CORNER)
set mode $::env(TIMING_MODE)
set corner_names {slow SS fast FF}
if {![dict exists $corner_names $corner] || $mode ni {func capture shift}} {
  puts "clock_tree: FAIL corner '$corner' or mode '$mode' unknown (slow or fast, func, capture or shift)"
  exit 1
}
set corner_name [dict get $corner_names $corner]
set failures {}

# Read the database at one corner
# One corner per session, because with two corners loaded the source latency of a
# generated clock is taken from either of them.
source $::env(PLATFORM_TCL)
read_db $::env(DESIGN_ODB)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
puts "clock_tree: $corner_name $mode on [file tail $::env(DESIGN_ODB)]"

# Read the mode's constraints with propagated clocks
if {[catch {read_sdc constraints/$mode.sdc} message]} {
  puts "clock_tree: FAIL reading constraints/$mode.sdc: $message"
  exit 1
}
set_propagated_clock [all_clocks]

# Remove the derates of the constraints
# The limits are plain insertion and skew at the corner, and the 5% OCV stays with sign-off.
unset_timing_derate

# Read the parasitics, or estimate them from the placement
if {[info exists ::env(DESIGN_SPEF)] && $::env(DESIGN_SPEF) ne ""} {
  read_spef $::env(DESIGN_SPEF)
  puts "clock_tree: parasitics from [file tail $::env(DESIGN_SPEF)]"
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  puts "clock_tree: no SPEF given, parasitics estimated from placement"
}

# Limits in ps
# In shift scan_clk is judged per domain, behind each domain's clock mux.
set clocks [expr {$mode eq "shift" ? {scan_clk/core scan_clk/axi scan_clk/tx scan_clk/rx} : {core_clk axi_clk tx_clk rx_clk}}]
set insertion_limit {core_clk 350 axi_clk 420 tx_clk 350 rx_clk 350 scan_clk/core 350 scan_clk/axi 350
                     scan_clk/tx 350 scan_clk/rx 350}
set skew_limit 80

# Name the clock mux outputs at the roots of the domain trees
set mux_outputs {}
foreach {name domain} {u_clock_reset.u_core_occ.u_mux.u_cell core u_clock_reset.u_axi_mux.u_cell axi
                       u_clock_reset.u_tx_occ.u_mux.u_cell tx u_clock_reset.u_rx_mux.u_cell rx} {
  set pin [get_pins -quiet $name/Y]
  if {$pin eq ""} {
    puts "clock_tree: FAIL clock mux output $name/Y not found"
    exit 1
  }
  dict set mux_outputs [get_full_name $pin] $domain
}

# Find the registers that drive a generated clock
# Their output is the clock source, so they belong to the tree above the generated clock.
set block [ord::get_db_block]
set generators {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    set net [[sta::sta_to_db_pin $source] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend generators [$inst getName]
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
}

# Collect the sinks: macro clock pins and register clock pins
# The macros' Liberty models them as registers, so they are taken first and skipped after.
set sinks {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && [sta::is_clock $pin]} {
      lappend sinks [list $pin macro rise]
      dict set macro_pins [get_full_name $pin] 1
    }
  }
}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match ICG* $cell] || [dict exists $macro_pins [get_full_name $pin]]} continue
  set edge [expr {[string match DFFL* $cell] ? "fall" : "rise"}]
  lappend sinks [list $pin register $edge]
}
puts "clock_tree: [llength $sinks] sinks, [llength $generators] divider registers ([join $generators {, }])"

# Measure the latency of each sink
# A path's arrival at a sink counts from the clock edge at the port, through the source
# latency of a generated clock, so axi_clk counts from the core_clk port.
sta::worst_slack_cmd max
set measured [dict create]
set inverted {}
set several {}
set unclocked 0
foreach sink $sinks {
  lassign $sink pin kind edge
  set name [get_full_name $pin]
  set instance [get_full_name [$pin instance]]
  set found {}
  set through {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} continue
    if {($mark eq "^") != ($edge eq "rise")} {
      lappend inverted "$name ($clock)"
      continue
    }
    set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
    if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
      dict set found $clock $latency
      dict set through $clock ""
      foreach step [$path pins] {
        if {[dict exists $mux_outputs [get_full_name $step]]} {
          dict set through $clock [dict get $mux_outputs [get_full_name $step]]
        }
      }
    }
  }
  $paths finish
  if {![dict size $found]} {
    incr unclocked
  }
  if {[dict size $found] > 1} {
    lappend several "$name ([join [dict keys $found] {, }])"
  }
  dict for {clock latency} $found {
    set domain [dict get $through $clock]
    if {$instance in $generators} {
      set group divider
    } elseif {$domain eq ""} {
      set group ahead
    } else {
      set group $kind
    }
    if {$mode eq "shift" && $domain ne ""} {
      set clock $clock/$domain
    }
    dict lappend measured $clock [list $latency $group $name]
  }
}
if {$unclocked} {
  puts "clock_tree: $unclocked sinks see no propagated clock in $mode"
}
if {[llength $inverted]} {
  lappend failures "[llength $inverted] sinks see their clock inverted: [lrange $inverted 0 3]"
}
if {[llength $several]} {
  lappend failures "[llength $several] sinks see several clocks in $mode: [lrange $several 0 3]"
}

# In shift every scan_clk sink must sit behind one of the muxes
if {$mode eq "shift" && [dict exists $measured scan_clk]} {
  lappend failures "[llength [dict get $measured scan_clk]] sinks see scan_clk ahead of every clock mux"
}

# Report each tree
puts "clock_tree: latency in ps at $corner_name, $mode, registers and macros behind the clock mux"
puts [format "clock_tree: %-9s %6s %6s %6s %7s %7s %7s %6s  %s" \
  clock registers macros others min mean max skew limits]
foreach clock $clocks {
  set registers 0
  set macros 0
  set tree {}
  set others {}
  if {[dict exists $measured $clock]} {
    foreach entry [dict get $measured $clock] {
      lassign $entry latency group name
      switch $group {
        register { incr registers; lappend tree $entry }
        macro { incr macros; lappend tree $entry }
        default { lappend others $entry }
      }
    }
  }
  set limit [dict get $insertion_limit $clock]
  if {![llength $tree]} {
    puts "clock_tree: $clock reaches no register or macro"
    lappend failures "$clock: no sinks in $mode"
    continue
  }
  set ordered [lsort -real -index 0 $tree]
  set first [lindex $ordered 0]
  set last [lindex $ordered end]
  set sum 0.0
  foreach entry $tree {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $tree]}]
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]
  puts [format "clock_tree: %-9s %6d %6d %6d %7.1f %7.1f %7.1f %6.1f  %d/%d" $clock $registers $macros \
    [llength $others] [lindex $first 0] $mean [lindex $last 0] $skew $limit $skew_limit]
  puts [format "clock_tree:   earliest %.1f %s" [lindex $first 0] [lindex $first 2]]
  puts [format "clock_tree:   latest   %.1f %s" [lindex $last 0] [lindex $last 2]]
  if {$macros && $registers} {
    set flops [lsearch -all -inline -index 1 $ordered register]
    puts [format "clock_tree:   registers alone %.1f to %.1f, skew %.1f" [lindex $flops 0 0] \
      [lindex $flops end 0] [expr {[lindex $flops end 0] - [lindex $flops 0 0]}]]
  }

  # Registers ahead of the mux (OCC control and gate enables) and the divider are not tree sinks
  # They sit at the root of the tree, so they count for insertion only.
  foreach group {ahead divider} label {"ahead of the mux" "divider"} {
    set entries [lsort -real -index 0 [lsearch -all -inline -index 1 $others $group]]
    if {[llength $entries]} {
      puts [format "clock_tree:   %s %d registers, %.1f to %.1f" $label [llength $entries] \
        [lindex $entries 0 0] [lindex $entries end 0]]
    }
  }
  set worst [lindex $last 0]
  foreach entry $others {
    set worst [expr {max($worst, [lindex $entry 0])}]
  }
  if {$worst > $limit} {
    lappend failures [format "%s insertion %.1f ps above %d ps" $clock $worst $limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps above %d ps" $clock $skew $skew_limit]
  }
}

# Finish with the count of failures
if {[llength $failures]} {
  foreach failure $failures {
    puts "clock_tree: FAIL $corner_name $mode $failure"
  }
  puts "clock_tree: $corner_name $mode: [llength $failures] failed"
  exit 1
}
puts "clock_tree: $corner_name $mode: all passed"
