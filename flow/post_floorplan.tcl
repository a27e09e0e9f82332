# Scan flop replacement

# Swap the flops for their scan twins before the power grid is built
set scan_script [file join [file dirname [info script]] scan_replace.tcl]
if {[file exists $scan_script]} {
  source $scan_script
} else {
  puts "scan: [file tail $scan_script] is not there yet, so the flops stay unscanned"
}
