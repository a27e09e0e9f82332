# Settings of the second ECO repair (flow/eco_post.tcl)
# It reads this file, which takes every other setting from flow/eco.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))eco.mk

# The cell for the registers that drive phy_tx_phase: the kit's strongest scan flop of the
# same kind, in its fastest threshold voltage
export ECO_PHASE_REGISTER = SDFHx4_ASAP7_75t_SL

# A scan_out port whose driver is farther than this, in um, gets a buffer at the port
export ECO_SCAN_OUTPUT_DISTANCE = 20

# Clock leaves with a register over this slew at SS, in ps, on the routed extraction are
# split into clusters of at most ECO_LEAF_SINKS registers
# The sign-off limit is 60 ps at TT; in run eco-7 the slow corner read about 12% more than
# TT on the same pins, and the new leaves are routed afresh.
export ECO_LEAF_SLEW  = 50
export ECO_LEAF_SINKS = 10

# Setup margin of the second repair, in ps
# The nets that the repair changes are timed on the placement estimate, which the first
# ECO route showed to be optimistic.
export ECO_POST_SETUP_MARGIN = 15

# Shift-mode hold of the last ECO step (flow/eco_post_shift.tcl), in ps: the margin that each
# endpoint's hold slack is brought to, and the functional setup slack that its delay cells
# leave unspent, since the nets it changes are timed on the placement estimate
export ECO_SHIFT_HOLD_MARGIN = 10
export ECO_SHIFT_SETUP_GUARD = 40
