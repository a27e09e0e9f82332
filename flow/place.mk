# Placement settings

# Spread the cells below the flit buffer
# At 0.62 the band under the flit macros, where the 512-bit read bus meets the encoder, was
# the first route's congestion: 72 gcells over capacity, on the horizontal layers M2, M4 and
# M6 only, while M5 and M7 carried 20% and 3% of their tracks.
export PLACE_DENSITY          = 0.55
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/post_global_place.tcl

# Time placement on the project's wire estimates
# The flow's steps read the platform's, so each step that times the design reads them again.
export PRE_GLOBAL_PLACE_TCL   = $(PROJECT_DIR)/flow/set_rc.tcl
export PRE_RESIZE_TCL         = $(PROJECT_DIR)/flow/set_rc.tcl
