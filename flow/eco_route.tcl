# ECO on the routed database: route the design again
#
# Reads ECO_ROUTE_INPUT, routes it with the flow's global-route settings and detailed router,
# places the fill and writes ECO_ROUTE_OUTPUT. The ECO's own timing report follows, on a
# fresh extraction written to ECO_ROUTE_SPEF, after the database is written. The ECO routes
# twice: 6_0_eco_shift.odb to 6_0_eco_routed.odb, whose extraction the second repair
# (flow/eco_post.tcl) reads, and 6_0_eco_post_shift.odb to 6_1_fill.odb, from which the
# flow's final report and GDS steps run as usual.
#
# The first ECO route takes every signal wire out and routes the whole design: a detailed
# route of the changed nets among the kept wires of the flow's route ended its first pass
# with 3.7 million violations (run eco-1). The steps after it hold every cell that they do
# not change and take out the wires of the nets that they change, and the last route keeps
# the wires that they leave (ECO_ROUTE_KEEP) and routes the nets without one. On the
# flow's example design, a route of 40 changed nets in this way left the wires of 418 of
# the other 421 nets as they were.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_INPUT) 6_0_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [file normalize [info script]]] eco_clock.tcl]
source [file join [file dirname [file normalize [info script]]] eco_spef.tcl]

# With ECO_ROUTE_KEEP set, the wires in the database stay, and the router routes the nets
# that have none (the nets that the ECO steps since the first route changed). A route of
# the whole design, as the first ECO route, takes every signal wire out first.
set kept 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[info exists ::env(ECO_ROUTE_KEEP)] && $::env(ECO_ROUTE_KEEP)} {
    incr kept
  } else {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed signal nets taken out, $kept kept"

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database before any extraction
# The extraction reorders each net's wire in the database. Written after it, as run eco-5
# did, the database held corner-spacing, end-of-line and short violations that the router
# had not made: the command's routing check found 12,227 of them, the kit's deck 36,975
# markers in its sample, and 15 wires were missing from the GDS. The flow's own final report
# writes its database before extracting, too.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUTPUT)
file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_ROUTE_OUTPUT)].sdc

::spg_eco_extract $::env(ECO_ROUTE_SPEF)
::spg_eco_report "after the ECO"
