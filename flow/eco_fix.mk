# Settings of the last ECO step (flow/eco_fix.tcl)
# It reads this file, which takes every other setting from flow/eco_post.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))eco_post.mk

# Setup slack, in ps, that the step brings each failing endpoint of the functional mode
# to, on the routed extraction: the cells that it swaps keep their wires, so that their
# nets keep their extraction and the view after the step is the one that the route bears
# out (eco-18's route read exactly sign-off's -62.4 ps)
export ECO_FIX_SETUP_MARGIN = 10

# Hold slack, in ps, that every pin of a swapped cell keeps in the functional mode (the
# timer) and the shift mode (eco_budget9.txt, less the swap's gain at the fast corner)
export ECO_FIX_HOLD_MARGIN = 10

# Slew, in ps, above which a signal load's driver takes its fastest threshold voltage (the
# sign-off limit is 250 ps at every corner; eco-18 left one pin at 251.5 ps at SS)
export ECO_FIX_SLEW = 240

# Swap passes: each reads the failing paths again after the swaps of the pass before
export ECO_FIX_PASSES = 4
