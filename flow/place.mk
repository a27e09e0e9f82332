# Placement settings

export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/post_global_place.tcl
