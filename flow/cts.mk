# Clock tree settings

# The hooks build the tree with the macros' clock pins taken off, hang the macros on
# the nearest leaf buffer of their own tree, then read the constraints again with the
# tree built and repair setup and hold there (port budgets follow the tree).
export PRE_CTS_TCL             = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL            = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export SPG_CTS_SDC_FILE        = $(PROJECT_DIR)/flow/cts.sdc

# One SLVT buffer size for the tree, and no non-default rule, since the resizer after the tree
# can stop on rule-bearing clock nets. At SS an SLVT BUFx16f stage took about 20 ps where an
# LVT BUFx12 took 30.
# Leaf clusters are chosen by the tree builder for each tree. With the size and diameter given
# (30 registers within 50 um, run clean-1) it left 11 leaf nets spanning more than 100 um, up
# to 168 um across three lanes, and their sinks had up to 182 ps of slew at SS on the route
# (176 clock pins over 60 ps). Left to choose (size 10 to 30 within 50 um), it built 511
# compact leaves, and on the global route only 15 clock pins were over 60 ps (run clock-tree-a6).
export CTS_ARGS = -sink_clustering_enable \
	-repair_clock_nets -buf_list BUFx16f_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL -apply_ndr none
