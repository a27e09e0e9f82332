# ECO settings
# The ECO stage reads this file, which takes every other setting from flow/route.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# Margins of the repair in the functional mode, in ps
# The routed design of run eco-5 read hold 45 ps worse at the fast corner than the repair's
# view with a margin of 5 (-40.1 ps at sign-off), so hold is repaired to 20.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 20

# Hold margin of the delay lines on the scan inputs in the shift mode, in ps
# Their paths have the 8 ns scan_clk period for setup, so the margin costs nothing.
export ECO_SCAN_HOLD_MARGIN = 50

# Clock edits, in ps
# Leaves whose registers see more clock slew than this at SS get a second buffer. With 70,
# run eco-5 still had 47 clock pins over the 60 ps limit at TT after its reroute.
export ECO_CLOCK_SLEW_SPLIT = 60
