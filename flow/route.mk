# Routing settings
# The route and ECO stages read this file, which takes every other setting from config.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Buffer scan_en and set the layer capacities before global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_pre.tcl

# Global routing
# The target is no overflow before detailed routing. Overflow left after 30 congestion
# rounds is reported in the route's log and passed on to the detailed router, so that a
# build still reaches sign-off.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose

# No antenna repair
# The kit has no antenna rules or diode cells, and the flow's repair after global routing
# leaves no global route behind for the parasitics that follow it (EST-0005).
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
