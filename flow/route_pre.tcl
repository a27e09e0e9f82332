# Before global routing

# Buffer scan_en
# Placement repaired the design with scan_en held low by case analysis, so its 10,940
# loads were still on one net. The constraints after the clock tree leave it free, and
# repair_design buffers it here like any other net.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Give the incremental global routes the first one's overflow allowance
# The flow calls global_route -end_incremental without its arguments after each repair,
# which then runs 50 congestion rounds and stops on the overflow that the first route
# left for the detailed router.
if {[info commands ::spg_global_route] eq ""} {
  rename ::global_route ::spg_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion -congestion_iterations 5
    }
    ::spg_global_route {*}$args
  }
}
