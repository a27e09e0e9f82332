# Clock tree settings

# The hooks build the tree with the macros' clock pins taken off, hang the macros on
# the nearest leaf buffer of their own tree, then read the constraints again with the
# tree built and repair setup and hold there (port budgets follow the tree).
export PRE_CTS_TCL             = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL            = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export SPG_CTS_SDC_FILE        = $(PROJECT_DIR)/flow/cts.sdc

# One SLVT buffer size for the tree, and no non-default rule, since the resizer after the tree
# can stop on rule-bearing clock nets. Leaf clusters of 30 registers within 50 um keep the
# core tree shallower than the clustering by buffer load did (seven levels in the first tree).
# At SS an SLVT BUFx16f stage took about 20 ps where an LVT BUFx12 took 30.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
	-repair_clock_nets -buf_list BUFx16f_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL -apply_ndr none
