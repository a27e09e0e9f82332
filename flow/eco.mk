# ECO settings
# The ECO stage reads this file, which takes every other setting from flow/route.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# Margins of the repair in the functional mode, in ps
# The routed design of run eco-5 read hold 45 ps worse at the fast corner than the repair's
# view with a hold margin of 5 (-40.1 ps at sign-off). A margin of 20 (run eco-6, stopped)
# put 13,989 buffers into the design against eco-5's 5,702, which the setup paths and the
# router would then carry, so the margin stays at 5.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 5

# Hold margin of the delay lines on the scan inputs in the shift mode, in ps
# Their paths have the 8 ns scan_clk period for setup, so the margin costs nothing.
export ECO_SCAN_HOLD_MARGIN = 50

# Clock edits, in ps
# Leaves whose registers see more clock slew than this at SS get a second buffer. With 70,
# run eco-5 still had 47 clock pins over the 60 ps limit at TT after its reroute.
export ECO_CLOCK_SLEW_SPLIT = 60
