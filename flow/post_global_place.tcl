# Clock cells and scan chains

# Move the clock gates and muxes next to their clock pins
source [file join [file dirname [info script]] clock_cells.tcl]


# Stitch the chains by location once the cells have their global places
set scan_script [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_script]} {
  source $scan_script
} else {
  puts "scan: [file tail $scan_script] is not there yet, so the chains stay unstitched"
}

# Connect the supplies of the buffers that placement and stitching added
global_connect
