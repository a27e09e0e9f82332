# Slow timing model without the arcs of one timed port

set dir [lindex $argv 0]
set in [open $dir/timed_ports.txt]
set port [lindex [split [string trim [read $in]] "\n"] 0]
close $in
set path $dir/tamarillo_spg_ss.lib
set in [open $path]
set lines [split [read $in] "\n"]
close $in

# Drop every timing group of that port's pin
set kept {}
set inside 0
set depth 0
set dropped 0
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set inside [expr {$name eq $port}]
  }
  if {$depth == 0 && $inside && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set depth 1
    incr dropped
    continue
  }
  if {$depth > 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "spoil: $port has no timing group in $path"
}
set out [open $path w]
puts -nonewline $out [join $kept "\n"]
close $out
puts "spoil: dropped $dropped timing groups of $port"
