# ECO settings
# The ECO stage reads this file, which takes every other setting from flow/route.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# Margins of the repair on extracted parasitics, in ps
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 5
