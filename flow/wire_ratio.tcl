# Placement estimate of each signal net's wire, for the comparison with a routed extraction
#
# Loads WIRE_RATIO_ODB from the results folder, estimates every net from the placement with
# the platform's wire RC and writes one line for each signal net of two pins or more whose
# pins span at least 10 um: its name, pin count, half-perimeter of its pins in um and
# estimated wire capacitance at the slow corner in fF. flow/wire_ratio.py compares the file
# with the routed extraction of the same database. Names with escapes are left out.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(WIRE_RATIO_ODB) [file rootname $::env(WIRE_RATIO_ODB)].sdc
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set scene [sta::find_scene slow]
if {$scene eq "NULL" || $scene eq ""} {
  error "wire_ratio: no slow corner"
}
set out $::env(WIRE_RATIO_OUT)
set f [open $out w]
puts $f "# Written by flow/wire_ratio.tcl from $::env(WIRE_RATIO_ODB): net pins hpwl_um estimate_fF"
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2} {
    continue
  }
  set name [$net getName]
  if {![regexp {^[A-Za-z0-9_]+$} $name]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lappend xs $x
    lappend ys $y
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  if {$hpwl < 10} {
    continue
  }
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    error "wire_ratio: the timer has no net $name"
  }
  puts $f [format "%s %d %.3f %.4f" $name [llength $iterms] $hpwl [expr {[$sta_net wire_capacitance $scene max] * 1e15}]]
  incr count
}
close $f
if {$count == 0} {
  error "wire_ratio: no net written"
}
puts "wire_ratio: $count nets written to $out"
