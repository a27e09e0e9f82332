# Clock tree settings

# The hooks build the tree with the macros' clock pins taken off, hang the macros on
# the nearest leaf buffer of their own tree, then read the constraints again with the
# tree built and repair setup and hold there (port budgets follow the tree).
export PRE_CTS_TCL             = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL            = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export SPG_CTS_SDC_FILE        = $(PROJECT_DIR)/flow/cts.sdc

# One buffer size for the tree, no non-default rule (the resizer after the tree stops
# on rule-bearing clock nets in this flow version)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -apply_ndr none
