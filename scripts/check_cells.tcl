# Threshold voltage share of the standard cells

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
puts "cells: checking [file tail $::env(DESIGN_ODB)]"

# Count the standard cells by threshold voltage
# Fillers and decaps (class CORE SPACER) and taps (CORE WELLTAP) carry no logic and are
# left out, and so are the macros.
set counts {L 0 R 0 SL 0}
set fillers 0
set taps 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master isFiller]} {
    incr fillers
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavour
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts "cells: left out $fillers fillers and decaps, $taps taps and $macros macros"
foreach {flavour label} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $flavour]
  puts [format "cells: %-4s %7d  %5.1f%%" $label $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts [format "cells: all  %7d" $total]

# Fail above 25% SLVT, on an empty design and on a cell of no known flavour
set failed 0
if {[llength $unknown]} {
  puts "cells: FAIL [llength $unknown] cells of no known threshold voltage: [lrange [lsort -unique $unknown] 0 5]"
  set failed 1
}
if {$total == 0} {
  puts "cells: FAIL no standard cells in the database"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > 25.0} {
  puts [format "cells: FAIL SLVT share %.1f%% above 25%%" $share]
  set failed 1
} else {
  puts [format "cells: pass  SLVT share %.1f%% (at most 25%%)" $share]
}
if {$failed} {
  exit 1
}
