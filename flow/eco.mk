# ECO settings
# The ECO stage reads this file, which takes every other setting from route.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# ECO margins, in ps
# The ECO times the functional mode at both corners on the route's own extraction, which
# read what sign-off read on the last ECO of the first flow, except on AXI paths. The ECO
# routes every signal net again after its repair, and on run clean-1-eco2 hold at FF moved
# by up to 78 ps between the repair's view (+10 ps) and sign-off (-68 ps), with the clock
# nets routed again too, so hold is repaired to 20 ps.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN  = 20
export ECO_SLEW_MARGIN  = 20
export ECO_CAP_MARGIN   = 10

# Hold margin of the round on the ECO's own route (flow/eco_final.tcl), in ps
# That round routes the design again, which moves hold, so it keeps a margin too.
export ECO_FINAL_HOLD_MARGIN = 15

# Longest wire left unbuffered by the ECO, in um
# Routed slew grows with the square of the length, and 148 um gave 428 ps at SS against
# the 250 ps limit, so about 110 um would reach it.
export ECO_MAX_WIRE_UM  = 100

# Route every signal net again after the repairs
# A detailed route of the changed nets alone, among the kept wires of the flow's route, did
# not converge (run clean-1: 2.5 million violations at 60% of its first pass, as in the first
# flow's run eco-1), so the ECO takes out every signal wire and routes the design again.
# ECO_ROUTE_CHANGED_ONLY = 1 routes the changed nets alone.
export ECO_ROUTE_CHANGED_ONLY ?= 0

# Database of the route that the last round extracts and repairs
# Its route step reads it too, to keep the clock nets that the repair left alone.
export ECO_FINAL_INPUT ?= 6_0_eco_route.odb
