# Pin table with one pin moved

set path [lindex $argv 0]/tamarillo_spg_pins.csv
set in [open $path]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in

# Move the first pin 1 um along x
set fields [split [lindex $lines 2] ","]
set x [lindex $fields 4]
lset fields 4 [format %.3f [expr {$x + 1.0}]]
lset lines 2 [join $fields ","]
set out [open $path w]
puts $out [join $lines "\n"]
close $out
puts "spoil: moved [lindex $fields 0] from x $x to [lindex $fields 4]"
