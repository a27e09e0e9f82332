# tamarillo-spg flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM         = asap7
export DESIGN_NAME      = tamarillo_spg
export DESIGN_NICKNAME  = tamarillo_spg

# Sources
# Every module is in a file of its own name under rtl/.
export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE        = $(PROJECT_DIR)/flow/flow.sdc
export SPG_SDC_FILE    = $(SDC_FILE)

# Macros
MACRO_NAMES = fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_64x28 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Threads
# Fixed so that two runs of the same inputs give the same database. The full flow runs on
# twelve of the machine's fifteen cores; CI runs it on eight beside its function checks.
export NUM_CORES ?= 12

# Cell libraries
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT  = LVT RVT SLVT
export CORNER        = WC

# Corners
# The macros have a typical view only, so the same Liberty serves both corners.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Routing layers
export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_ROUTING_LAYER      = M7

# Timing repair
export HOLD_SLACK_MARGIN    = 15
export SKIP_REPORT_METRICS ?= 1

# Stages
include $(PROJECT_DIR)/flow/synth.mk
include $(PROJECT_DIR)/flow/floorplan.mk
include $(PROJECT_DIR)/flow/place.mk
include $(PROJECT_DIR)/flow/cts.mk
