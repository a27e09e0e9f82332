# Abstract without one supply shape

set path [lindex $argv 0]/tamarillo_spg.lef
set in [open $path]
set lines [split [read $in] "\n"]
close $in

# Drop the first shape of the first power pin
set pin ""
set power 0
set dropped ""
set kept {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set power 0
  } elseif {[regexp {^\s*USE\s+POWER} $line]} {
    set power 1
  } elseif {$power && $dropped eq "" && [regexp {^\s*RECT\s} $line]} {
    set dropped "$pin:[string trim $line]"
    continue
  }
  lappend kept $line
}
if {$dropped eq ""} {
  error "spoil: no power pin shape in $path"
}
set out [open $path w]
puts -nonewline $out [join $kept "\n"]
close $out
puts "spoil: dropped $dropped"
