# Routing settings
# The route and final stages read this file, which takes every other setting from config.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Buffer scan_en before global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_pre.tcl

# Leave the last overflow to the detailed router
# The first global route still had 37 gcells over capacity by one to four tracks after
# 30 rounds (57 minutes), and 39 after 20 rounds, scattered in the middle of the die.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Repair after the clock tree only
# Repair on global-route parasitics took 38 minutes for slew and fanout alone, and each
# incremental global route after it ran the congestion rounds again.
export SKIP_INCREMENTAL_REPAIR = 1

# No antenna repair
# The kit has no antenna rules or diode cells, and the flow's repair after global routing
# leaves no global route behind for the parasitics that follow it (EST-0005).
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
