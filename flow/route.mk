# Routing settings
# The route and final stages read this file, which takes every other setting from config.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Buffer scan_en before global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_pre.tcl

# Leave the last overflow to the detailed router
# The first global route still had 37 gcells over capacity by one to four tracks after
# 30 rounds (57 minutes), scattered in the middle of the die.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose
