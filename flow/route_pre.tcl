# Before global routing

# Read the project's wire estimates
source [file join [file dirname [info script]] set_rc.tcl]

# Buffer scan_en
# Placement repaired the design with scan_en held low by case analysis, so its 10,940
# loads were still on one net. The constraints after the clock tree leave it free, and
# repair_design buffers it here like any other net.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Give the horizontal layers more of their tracks
# The first route overflowed on M2, M4 and M6 only, in the band below the flit buffer where
# the read bus runs east and west, while M5 and M7 used 20% and 3% of theirs. M4 and M6
# keep 85% of their tracks for global routing, the other layers the platform's 75%.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15

# Give the incremental global routes the first one's overflow allowance
# The flow calls global_route -end_incremental without its arguments after each repair,
# which then runs 50 congestion rounds and stops on any overflow left.
if {[info commands ::spg_global_route] eq ""} {
  rename ::global_route ::spg_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion -congestion_iterations 5
    }
    ::spg_global_route {*}$args
  }
}
