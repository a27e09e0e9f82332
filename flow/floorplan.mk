# Floorplan settings

export PRE_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/floorplan.tcl
export FOOTPRINT_TCL        = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/macros.tcl
export PDN_TCL              = $(PROJECT_DIR)/flow/pdn.tcl
export PIN_ORDER_FILE       = $(PROJECT_DIR)/doc/pin_order.rst

# Halos of 8 rows and 40 sites around every macro
export MACRO_PLACE_HALO     = 2.16 2.16
export MACRO_ROWS_HALO_X    = 2.16
export MACRO_ROWS_HALO_Y    = 2.16

# Bands
# The flit buffer is 84 um tall, and the lane FIFOs stand clear of the slip logic below them.
export NORTH_BAND_UM  = 88
# The two script-table macros stacked against the east edge, 46.8 um tall, with halos
export EAST_MACRO_BAND_UM = 108
export LANE_GAP_UM    = 28
export FIFO_LIFT_UM   = 12
