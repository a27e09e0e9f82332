# tamarillo-spg build

.NOTPARALLEL:
SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := build/flow
STAMP_DIR := $(FLOW_DIR)/stamps
RESULTS := $(FLOW_DIR)/results/asap7/tamarillo_spg/base

# Flow settings that the platform would overwrite from the design's config
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Inputs of each stage
# A stage runs again when the content of its inputs, or of the stage before it, changes.
RTL_FILES = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(sort $(wildcard rtl/*.v)))
SYNTH_INPUTS = $(RTL_FILES) flow/config.mk flow/synth.mk
# The flow times the functional mode (flow/flow.sdc), whose constraints are func.sdc and the
# files that it sources; the shift and capture modes enter only at the ECO's shift step and
# at sign-off.
FLOORPLAN_INPUTS = constraints/func.sdc $(wildcard constraints/*.tcl) flow/flow.sdc flow/floorplan.mk flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl \
	flow/post_floorplan.tcl $(wildcard flow/scan_replace.tcl)
GLOBAL_PLACE_INPUTS = flow/place.mk flow/post_global_place.tcl flow/clock_cells.tcl $(wildcard flow/scan_stitch.tcl)
PLACE_INPUTS = $(wildcard flow/place_*.tcl)
CTS_INPUTS = flow/cts.mk flow/cts.sdc $(wildcard flow/cts_*.tcl)
ROUTE_INPUTS = flow/route.mk $(wildcard flow/route*.tcl)
FINAL_INPUTS = $(wildcard flow/final*.tcl)
FLOW_SETTINGS = $(DONT_USE_CELLS) $(VERILOG_FILES) $(NUM_CORES)

# Run ORFS targets for a stage unless its input hash matches the stamp
# $(1) stage, $(2) previous stage, $(3) inputs, $(4) ORFS targets, $(5) commands before them,
# $(6) the ORFS command if not the default
define run_stage
	@mkdir -p $(STAMP_DIR)
	@hash=$$( { cat $(STAMP_DIR)/$(2).hash 2>/dev/null; sha256sum $(3) /dev/null; echo '$(FLOW_SETTINGS)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(STAMP_DIR)/$(1).hash ] && [ "$$hash" = "$$(cat $(STAMP_DIR)/$(1).hash)" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(STAMP_DIR)/$(1).hash; \
	  echo "$(1): running"; \
	  $(if $(5),$(5) || exit 1;) \
	  $(if $(6),$(6),$(ORFS)) $(4) || exit 1; \
	  echo $$hash > $(STAMP_DIR)/$(1).hash; \
	fi
endef

.PHONY: synth floorplan global_place place cts route final eco
synth:
	$(call run_stage,synth,,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth)

# The constraints enter at the floorplan, so that a change to them needs no new synthesis.
floorplan: synth
	cp flow/flow.sdc $(RESULTS)/1_synth.sdc
	$(call run_stage,floorplan,synth,$(FLOORPLAN_INPUTS),do-floorplan)

# The pins are placed with the floorplan, so the two steps that would place them are copies.
global_place: floorplan
	$(call run_stage,global_place,floorplan,$(GLOBAL_PLACE_INPUTS),do-3_3_place_gp,$(PIN_STEP_COPIES))

PIN_STEP_COPIES = cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_1_place_gp_skip_io.odb && \
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_2_place_iop.odb

place: global_place
	$(call run_stage,place,global_place,$(PLACE_INPUTS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place
	$(call run_stage,cts,place,$(CTS_INPUTS),do-cts)

# The route and final stages read flow/route.mk, which includes flow/config.mk.
ROUTE_ORFS = $(subst flow/config.mk,flow/route.mk,$(ORFS))

route: cts
	$(call run_stage,route,cts,$(ROUTE_INPUTS),do-route,,$(ROUTE_ORFS))

final: route
	$(call run_stage,final,route,$(FINAL_INPUTS),do-finish do-gds,,$(ROUTE_ORFS))

# ECO on the routed database, in steps that each write a database
# eco_repair: clock edits and repair in the functional mode on extracted parasitics
# (flow/eco.tcl); eco_shift: hold on the scan inputs in the shift mode (flow/eco_shift.tcl);
# eco_route: every signal net routed again (flow/eco_route.tcl). Then eight rounds, each of
# them: eco_post: edits and a repair on the last route's extraction (flow/eco_post.tcl),
# eco_post_shift: hold in the shift mode within the functional setup slack
# (flow/eco_post_shift.tcl), and a route of the nets that they changed, which keeps the
# other wires (flow/eco_route.tcl). Rounds 4 to 8 start with the shift mode's hold slack at
# the hold buffers (eco_budget4 to 8, flow/eco_hold_budget.tcl). eco_route9: the eighth
# round's route; eco_budget9: the shift mode's hold slack on it; eco_fix9: the last step,
# which takes hold buffers off the failing paths and swaps threshold voltages on the
# extraction, keeping almost every wire (flow/eco_fix.tcl); eco: the route of the nets that
# it changed, then the flow's final report and GDS from its 6_1_fill.odb.
ECO_ORFS = $(subst flow/config.mk,flow/eco.mk,$(ORFS))
ECO_POST_ORFS = $(subst flow/config.mk,flow/eco_post.mk,$(ORFS))
ECO_FIX_ORFS = $(subst flow/config.mk,flow/eco_fix.mk,$(ORFS))
ECO_ROUTE_FIRST = ECO_ROUTE_INPUT=6_0_eco_shift.odb ECO_ROUTE_OUTPUT=6_0_eco_routed.odb ECO_ROUTE_SPEF=routed
ECO_ROUTE_ROUND1 = ECO_ROUTE_KEEP=1 ECO_ROUTE_INPUT=6_0_eco_post_shift.odb ECO_ROUTE_OUTPUT=6_0_eco_routed2.odb ECO_ROUTE_SPEF=routed2
ECO_ROUTE_ROUND2 = ECO_ROUTE_KEEP=1 ECO_ROUTE_INPUT=6_0_eco_post_shift2.odb ECO_ROUTE_OUTPUT=6_0_eco_routed3.odb ECO_ROUTE_SPEF=routed3
ECO_ROUTE_ROUND3 = ECO_ROUTE_KEEP=1 ECO_ROUTE_INPUT=6_0_eco_post_shift3.odb ECO_ROUTE_OUTPUT=6_0_eco_routed4.odb ECO_ROUTE_SPEF=routed4
ECO_ROUTE_ROUND4 = ECO_ROUTE_KEEP=1 ECO_ROUTE_INPUT=6_0_eco_post_shift4.odb ECO_ROUTE_OUTPUT=6_0_eco_routed5.odb ECO_ROUTE_SPEF=routed5
ECO_ROUTE_ROUND5 = ECO_ROUTE_KEEP=1 ECO_ROUTE_INPUT=6_0_eco_post_shift5.odb ECO_ROUTE_OUTPUT=6_0_eco_routed6.odb ECO_ROUTE_SPEF=routed6
ECO_ROUTE_ROUND6 = ECO_ROUTE_KEEP=1 ECO_ROUTE_INPUT=6_0_eco_post_shift6.odb ECO_ROUTE_OUTPUT=6_0_eco_routed7.odb ECO_ROUTE_SPEF=routed7
ECO_ROUTE_ROUND7 = ECO_ROUTE_KEEP=1 ECO_ROUTE_INPUT=6_0_eco_post_shift7.odb ECO_ROUTE_OUTPUT=6_0_eco_routed8.odb ECO_ROUTE_SPEF=routed8
ECO_ROUTE_ROUND8 = ECO_ROUTE_KEEP=1 ECO_ROUTE_INPUT=6_0_eco_post_shift8.odb ECO_ROUTE_OUTPUT=6_0_eco_routed9.odb ECO_ROUTE_SPEF=routed9
ECO_ROUTE_LAST = ECO_ROUTE_KEEP=1 ECO_ROUTE_INPUT=6_0_eco_fix9.odb ECO_ROUTE_OUTPUT=6_1_fill.odb ECO_ROUTE_SPEF=after
.PHONY: eco_repair eco_shift eco_route eco_post eco_post_shift eco_route2 eco_post2 eco_post_shift2 eco_route3 eco_post3 eco_post_shift3
.PHONY: eco_route4 eco_budget4 eco_post4 eco_post_shift4 eco_route5 eco_budget5 eco_post5 eco_post_shift5
.PHONY: eco_route6 eco_budget6 eco_post6 eco_post_shift6 eco_route7 eco_budget7 eco_post7 eco_post_shift7
.PHONY: eco_route8 eco_budget8 eco_post8 eco_post_shift8 eco_route9 eco_budget9 eco_fix9
eco_repair: final
	$(call run_stage,eco_repair,final,flow/eco.mk flow/eco.tcl flow/eco_clock.tcl flow/eco_spef.tcl,run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco,,$(ECO_ORFS))

eco_shift: eco_repair
	$(call run_stage,eco_shift,eco_repair,flow/eco_shift.tcl constraints/shift.sdc $(wildcard constraints/*.tcl),run RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_shift,,$(ECO_ORFS))

eco_route: eco_shift
	$(call run_stage,eco_route,eco_shift,flow/eco_route.tcl,run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route,,$(ECO_ROUTE_FIRST) $(ECO_ORFS))

eco_post: eco_route
	$(call run_stage,eco_post,eco_route,flow/eco_post.mk flow/eco_post.tcl flow/eco_edits.tcl,run RUN_SCRIPT=$(CURDIR)/flow/eco_post.tcl RUN_LOG_NAME_STEM=6_0_eco_post,,ECO_ROUND=1 $(ECO_POST_ORFS))

eco_post_shift: eco_post
	$(call run_stage,eco_post_shift,eco_post,flow/eco_post_shift.tcl constraints/shift.sdc $(wildcard constraints/*.tcl),run RUN_SCRIPT=$(CURDIR)/flow/eco_post_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_post_shift,,ECO_ROUND=1 $(ECO_POST_ORFS))

eco_route2: eco_post_shift
	$(call run_stage,eco_route2,eco_post_shift,flow/eco_route.tcl,run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route2,,$(ECO_ROUTE_ROUND1) $(ECO_ORFS))

eco_post2: eco_route2
	$(call run_stage,eco_post2,eco_route2,flow/eco_post.mk flow/eco_post.tcl flow/eco_edits.tcl,run RUN_SCRIPT=$(CURDIR)/flow/eco_post.tcl RUN_LOG_NAME_STEM=6_0_eco_post2,,ECO_ROUND=2 $(ECO_POST_ORFS))

eco_post_shift2: eco_post2
	$(call run_stage,eco_post_shift2,eco_post2,flow/eco_post_shift.tcl constraints/shift.sdc $(wildcard constraints/*.tcl),run RUN_SCRIPT=$(CURDIR)/flow/eco_post_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_post_shift2,,ECO_ROUND=2 $(ECO_POST_ORFS))

eco_route3: eco_post_shift2
	$(call run_stage,eco_route3,eco_post_shift2,flow/eco_route.tcl,run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route3,,$(ECO_ROUTE_ROUND2) $(ECO_ORFS))

eco_post3: eco_route3
	$(call run_stage,eco_post3,eco_route3,flow/eco_post.mk flow/eco_post.tcl flow/eco_edits.tcl,run RUN_SCRIPT=$(CURDIR)/flow/eco_post.tcl RUN_LOG_NAME_STEM=6_0_eco_post3,,ECO_ROUND=3 $(ECO_POST_ORFS))

eco_post_shift3: eco_post3
	$(call run_stage,eco_post_shift3,eco_post3,flow/eco_post_shift.tcl constraints/shift.sdc $(wildcard constraints/*.tcl),run RUN_SCRIPT=$(CURDIR)/flow/eco_post_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_post_shift3,,ECO_ROUND=3 $(ECO_POST_ORFS))

eco_route4: eco_post_shift3
	$(call run_stage,eco_route4,eco_post_shift3,flow/eco_route.tcl,run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route4,,$(ECO_ROUTE_ROUND3) $(ECO_ORFS))

eco_budget4: eco_route4
	$(call run_stage,eco_budget4,eco_route4,flow/eco_hold_budget.tcl flow/eco_edits.tcl constraints/shift.sdc $(wildcard constraints/*.tcl),run RUN_SCRIPT=$(CURDIR)/flow/eco_hold_budget.tcl RUN_LOG_NAME_STEM=6_0_eco_budget4,,ECO_ROUND=4 $(ECO_POST_ORFS))

eco_post4: eco_budget4
	$(call run_stage,eco_post4,eco_budget4,flow/eco_post.mk flow/eco_post.tcl flow/eco_edits.tcl,run RUN_SCRIPT=$(CURDIR)/flow/eco_post.tcl RUN_LOG_NAME_STEM=6_0_eco_post4,,ECO_ROUND=4 $(ECO_POST_ORFS))

eco_post_shift4: eco_post4
	$(call run_stage,eco_post_shift4,eco_post4,flow/eco_post_shift.tcl constraints/shift.sdc $(wildcard constraints/*.tcl),run RUN_SCRIPT=$(CURDIR)/flow/eco_post_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_post_shift4,,ECO_ROUND=4 $(ECO_POST_ORFS))

eco_route5: eco_post_shift4
	$(call run_stage,eco_route5,eco_post_shift4,flow/eco_route.tcl,run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route5,,$(ECO_ROUTE_ROUND4) $(ECO_ORFS))

eco_budget5: eco_route5
	$(call run_stage,eco_budget5,eco_route5,flow/eco_hold_budget.tcl flow/eco_edits.tcl constraints/shift.sdc $(wildcard constraints/*.tcl),run RUN_SCRIPT=$(CURDIR)/flow/eco_hold_budget.tcl RUN_LOG_NAME_STEM=6_0_eco_budget5,,ECO_ROUND=5 $(ECO_POST_ORFS))

eco_post5: eco_budget5
	$(call run_stage,eco_post5,eco_budget5,flow/eco_post.mk flow/eco_post.tcl flow/eco_edits.tcl,run RUN_SCRIPT=$(CURDIR)/flow/eco_post.tcl RUN_LOG_NAME_STEM=6_0_eco_post5,,ECO_ROUND=5 $(ECO_POST_ORFS))

eco_post_shift5: eco_post5
	$(call run_stage,eco_post_shift5,eco_post5,flow/eco_post_shift.tcl constraints/shift.sdc $(wildcard constraints/*.tcl),run RUN_SCRIPT=$(CURDIR)/flow/eco_post_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_post_shift5,,ECO_ROUND=5 $(ECO_POST_ORFS))

eco_route6: eco_post_shift5
	$(call run_stage,eco_route6,eco_post_shift5,flow/eco_route.tcl,run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route6,,$(ECO_ROUTE_ROUND5) $(ECO_ORFS))

eco_budget6: eco_route6
	$(call run_stage,eco_budget6,eco_route6,flow/eco_hold_budget.tcl flow/eco_edits.tcl constraints/shift.sdc $(wildcard constraints/*.tcl),run RUN_SCRIPT=$(CURDIR)/flow/eco_hold_budget.tcl RUN_LOG_NAME_STEM=6_0_eco_budget6,,ECO_ROUND=6 $(ECO_POST_ORFS))

eco_post6: eco_budget6
	$(call run_stage,eco_post6,eco_budget6,flow/eco_post.mk flow/eco_post.tcl flow/eco_edits.tcl,run RUN_SCRIPT=$(CURDIR)/flow/eco_post.tcl RUN_LOG_NAME_STEM=6_0_eco_post6,,ECO_ROUND=6 $(ECO_POST_ORFS))

eco_post_shift6: eco_post6
	$(call run_stage,eco_post_shift6,eco_post6,flow/eco_post_shift.tcl constraints/shift.sdc $(wildcard constraints/*.tcl),run RUN_SCRIPT=$(CURDIR)/flow/eco_post_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_post_shift6,,ECO_ROUND=6 $(ECO_POST_ORFS))

eco_route7: eco_post_shift6
	$(call run_stage,eco_route7,eco_post_shift6,flow/eco_route.tcl,run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route7,,$(ECO_ROUTE_ROUND6) $(ECO_ORFS))

eco_budget7: eco_route7
	$(call run_stage,eco_budget7,eco_route7,flow/eco_hold_budget.tcl flow/eco_edits.tcl constraints/shift.sdc $(wildcard constraints/*.tcl),run RUN_SCRIPT=$(CURDIR)/flow/eco_hold_budget.tcl RUN_LOG_NAME_STEM=6_0_eco_budget7,,ECO_ROUND=7 $(ECO_POST_ORFS))

eco_post7: eco_budget7
	$(call run_stage,eco_post7,eco_budget7,flow/eco_post.mk flow/eco_post.tcl flow/eco_edits.tcl,run RUN_SCRIPT=$(CURDIR)/flow/eco_post.tcl RUN_LOG_NAME_STEM=6_0_eco_post7,,ECO_ROUND=7 $(ECO_POST_ORFS))

eco_post_shift7: eco_post7
	$(call run_stage,eco_post_shift7,eco_post7,flow/eco_post_shift.tcl constraints/shift.sdc $(wildcard constraints/*.tcl),run RUN_SCRIPT=$(CURDIR)/flow/eco_post_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_post_shift7,,ECO_ROUND=7 $(ECO_POST_ORFS))

eco_route8: eco_post_shift7
	$(call run_stage,eco_route8,eco_post_shift7,flow/eco_route.tcl,run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route8,,$(ECO_ROUTE_ROUND7) $(ECO_ORFS))

eco_budget8: eco_route8
	$(call run_stage,eco_budget8,eco_route8,flow/eco_hold_budget.tcl flow/eco_edits.tcl constraints/shift.sdc $(wildcard constraints/*.tcl),run RUN_SCRIPT=$(CURDIR)/flow/eco_hold_budget.tcl RUN_LOG_NAME_STEM=6_0_eco_budget8,,ECO_ROUND=8 $(ECO_POST_ORFS))

eco_post8: eco_budget8
	$(call run_stage,eco_post8,eco_budget8,flow/eco_post.mk flow/eco_post.tcl flow/eco_edits.tcl flow/eco_signoff_starts8.txt,run RUN_SCRIPT=$(CURDIR)/flow/eco_post.tcl RUN_LOG_NAME_STEM=6_0_eco_post8,,ECO_ROUND=8 $(ECO_POST_ORFS))

eco_post_shift8: eco_post8
	$(call run_stage,eco_post_shift8,eco_post8,flow/eco_post_shift.tcl constraints/shift.sdc $(wildcard constraints/*.tcl),run RUN_SCRIPT=$(CURDIR)/flow/eco_post_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_post_shift8,,ECO_ROUND=8 $(ECO_POST_ORFS))

eco_route9: eco_post_shift8
	$(call run_stage,eco_route9,eco_post_shift8,flow/eco_route.tcl,run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route9,,$(ECO_ROUTE_ROUND8) $(ECO_ORFS))

eco_budget9: eco_route9
	$(call run_stage,eco_budget9,eco_route9,flow/eco_hold_budget.tcl flow/eco_edits.tcl constraints/shift.sdc $(wildcard constraints/*.tcl),run RUN_SCRIPT=$(CURDIR)/flow/eco_hold_budget.tcl RUN_LOG_NAME_STEM=6_0_eco_budget9,,ECO_ROUND=9 $(ECO_POST_ORFS))

eco_fix9: eco_budget9
	$(call run_stage,eco_fix9,eco_budget9,flow/eco_fix.mk flow/eco_post.mk flow/eco_fix.tcl flow/eco_edits.tcl,run RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=6_0_eco_fix9,,ECO_ROUND=9 $(ECO_FIX_ORFS))

eco: eco_fix9
	$(call run_stage,eco,eco_fix9,flow/eco_route.tcl,do-6_report do-gds,$(ECO_ROUTE_LAST) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_last,$(ECO_ORFS))

# Checks of the placed design
PLACED_ODB ?= $(RESULTS)/3_3_place_gp.odb

.PHONY: check-placed check-grid check-floorplan ci-flow
CHECK = $(ORFS) run PLACED_ODB=$(abspath $(PLACED_ODB)) GRID_ODB=$(abspath $(RESULTS)/2_floorplan.odb)

# Constraints, slow-corner slack, macros and supply pins of the placed design, in each mode
check-placed: global_place
	failed=0; \
	for mode in func shift capture; do \
	  $(CHECK) RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$mode TIMING_MODE=$$mode || failed=1; \
	done; \
	exit $$failed

# Supply pins and grid connectivity on the floorplan
check-grid: floorplan
	$(CHECK) RUN_SCRIPT=$(CURDIR)/flow/check_grid.tcl RUN_LOG_NAME_STEM=check_grid

check-floorplan: global_place
	$(CHECK) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Through global placement, then fail on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply
# The five checks run side by side on eight threads in all, and their logs are printed in turn.
ci-flow: global_place
	@mkdir -p $(FLOW_DIR)/checks
	@pids=""; \
	for mode in func shift capture; do \
	  $(CHECK) NUM_CORES=2 RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$mode TIMING_MODE=$$mode \
	    > $(FLOW_DIR)/checks/placed_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	$(CHECK) NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/flow/check_grid.tcl RUN_LOG_NAME_STEM=check_grid \
	  > $(FLOW_DIR)/checks/grid.log 2>&1 & pids="$$pids $$!"; \
	$(CHECK) NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  > $(FLOW_DIR)/checks/floorplan.log 2>&1 & pids="$$pids $$!"; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for log in placed_func placed_shift placed_capture grid floorplan; do \
	  grep -E '^(check|grid|floorplan):|^worst|^tns|^Warning|^ERROR|^Error|^\[ERROR' $(FLOW_DIR)/checks/$$log.log; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ci-flow: FAILED, logs in $(FLOW_DIR)/checks"; exit 1; fi; \
	echo "ci-flow: passed"

# The project's own checks of the final database: clock trees, SLVT share, chains, floorplan
PHYSICAL_ODB ?= $(RESULTS)/6_final.odb
.PHONY: check-physical check-physical-bad
check-physical:
	scripts/check_physical --odb $(PHYSICAL_ODB)

# Each check above must fail on the database that its generator spoils
BAD_CASES = $(notdir $(wildcard tests/cases/bad_*))
check-physical-bad:
	@mkdir -p build/bad_cases; failed=0; \
	for case in $(BAD_CASES); do \
	  read -r check pattern < tests/cases/$$case/expect; \
	  INPUT_ODB=$(abspath $(PHYSICAL_ODB)) OUTPUT_ODB=$(CURDIR)/build/bad_cases/$$case.odb \
	    openroad -exit -no_init -no_splash -threads 1 tests/cases/$$case/make.tcl || exit 1; \
	  scripts/check_physical --odb build/bad_cases/$$case.odb --work build/bad_cases/$$case --only $$check > build/bad_cases/$$case.log 2>&1; \
	  if grep -q "$$pattern" build/bad_cases/$$case.log; then echo "$$case: failed as expected"; \
	  else echo "$$case: FAIL, no '$$pattern' in build/bad_cases/$$case.log"; failed=1; fi; \
	done; exit $$failed

# Routed wire against the placement estimate on a routed database of the ECO and its
# extraction (the ratios that flow/eco_post.mk scales round 3's estimate by)
WIRE_RATIO_ODB ?= 6_0_eco_routed3.odb
WIRE_RATIO_SPEF ?= eco_routed3.spef
.PHONY: wire-ratio
wire-ratio:
	@mkdir -p build/wire_ratio
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/wire_ratio.tcl RUN_LOG_NAME_STEM=wire_ratio \
	  WIRE_RATIO_ODB=$(WIRE_RATIO_ODB) WIRE_RATIO_OUT=$(CURDIR)/build/wire_ratio/estimate.txt
	set -o pipefail; flow/wire_ratio.py build/wire_ratio/estimate.txt $(RESULTS)/$(WIRE_RATIO_SPEF) \
	  $$(sed -n 's/^ *set_wire_rc  *-signal  *-resistance  *\([^ ]*\)  *-capacitance  *\([^ ]*\).*/\1 \2/p' $(FLOW_HOME)/platforms/asap7/setRC.tcl) \
	  | tee build/wire_ratio/ratios.txt

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_DIR)

# Function checks
SIGNOFF_CONFIG = signoff/tamarillo_spg.toml

.PHONY: model bench xprop early ci
model:
	python3 model/test_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/bench

xprop:
	bash tests/xprop/run.sh

# OCC pulses and scan shift on the RTL and the netlists
NETLIST ?= $(RESULTS)/1_2_yosys.v
.PHONY: occ-sim scan-shift
occ-sim:
	scripts/occ_pulse_sim --work build/occ_pulse_sim/rtl
	scripts/occ_pulse_sim --netlist $(NETLIST) --work build/occ_pulse_sim/netlist

scan-shift:
	scripts/scan_shift_sim --results $(RESULTS)

# Constraints and taps of the placed database in every mode
early: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# Sign-off: the level from the sources to GDS and its ECO, the sign-off command, then the
# project's own checks
# Every step runs even when one before it fails, and the target fails if any did.
.PHONY: signoff
signoff: eco
	failed=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/tamarillo_spg || failed=1; \
	$(MAKE) --no-print-directory check-physical || failed=1; \
	$(MAKE) --no-print-directory occ-sim NETLIST=$(RESULTS)/6_final.v || failed=1; \
	$(MAKE) --no-print-directory scan-shift || failed=1; \
	exit $$failed

# Continuous integration
# The function checks run on four cores beside the flow on eight.
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants
ci: export NUM_CORES := 8
ci:
	$(MAKE) --no-print-directory model
	@mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) -j 4 --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci-function \
	  > build/signoff/ci-function.log 2>&1 & function_pid=$$!; \
	failed=0; \
	$(MAKE) --no-print-directory xprop || failed=1; \
	bash tests/wire_ratio/run.sh || failed=1; \
	bash tests/eco_budget/run.sh || failed=1; \
	$(MAKE) --no-print-directory ci-flow || failed=1; \
	$(MAKE) --no-print-directory occ-sim NETLIST=$(RESULTS)/1_2_yosys.v || failed=1; \
	$(MAKE) --no-print-directory early || failed=1; \
	wait $$function_pid || failed=1; \
	cat build/signoff/ci-function.log; \
	exit $$failed
