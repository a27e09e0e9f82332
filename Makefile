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
GLOBAL_PLACE_INPUTS = flow/set_rc.tcl flow/place.mk flow/post_global_place.tcl flow/clock_cells.tcl $(wildcard flow/scan_stitch.tcl)
PLACE_INPUTS = $(wildcard flow/place_*.tcl)
CTS_INPUTS = flow/cts.mk flow/cts.sdc $(wildcard flow/cts_*.tcl)
ROUTE_INPUTS = flow/route.mk $(wildcard flow/route*.tcl)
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

.PHONY: synth floorplan global_place place cts route eco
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

# The route and ECO stages read flow/route.mk, which includes flow/config.mk.
ROUTE_ORFS = $(subst flow/config.mk,flow/route.mk,$(ORFS))

route: cts
	$(call run_stage,route,cts,$(ROUTE_INPUTS),do-route,,$(ROUTE_ORFS))

# ECO on the routed database
# flow/eco_repair.tcl repairs electrical rules, setup and hold in the functional mode at
# both corners on the route's extraction; flow/eco_finish.tcl repairs hold in the shift
# mode and routes every signal net again. Its 6_0_eco_route.odb is the final database, from
# which the flow's final report and GDS follow. The last round's scripts
# (flow/eco_final.tcl, flow/eco_final_route.tcl) are not part of the stage: their route
# stopped with DRT-0206 on run clean-6 (runs/2026-12-27-clean-6.rst).
ECO_ORFS = $(subst flow/config.mk,flow/eco.mk,$(ORFS))
ECO_INPUTS = flow/eco.mk flow/eco_repair.tcl flow/eco_finish.tcl flow/clock_leaves.tcl constraints/shift.sdc \
	$(wildcard constraints/*.tcl)
ECO_STEPS = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair && \
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish && \
	cp $(RESULTS)/6_0_eco_route.odb $(RESULTS)/6_1_fill.odb && cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc

eco: route
	$(call run_stage,eco,route,$(ECO_INPUTS),do-6_report do-gds,$(ECO_STEPS),$(ECO_ORFS))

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

# OCC pulses on the final netlist with the routed delays at SS and FF, and the run that
# must fail, with the scan clock made late at the tx OCC's clock mux
OCC_TIMING_CASE = tests/cases/occ_timing_runt
.PHONY: occ-timing occ-timing-bad
occ-timing:
	scripts/occ_timing_sim --results $(RESULTS) --work build/occ_timing

occ-timing-bad:
	@mkdir -p build/occ_timing/bad
	@scripts/occ_timing_sim --results $(RESULTS) --corner SS --work build/occ_timing/bad \
	  --edit $(OCC_TIMING_CASE)/edit > build/occ_timing/bad/run.log 2>&1; \
	status=$$?; missing=0; \
	[ -s $(OCC_TIMING_CASE)/expect ] || { echo "occ_timing_runt: no $(OCC_TIMING_CASE)/expect"; exit 1; }; \
	while read -r pattern; do \
	  grep -qE "$$pattern" build/occ_timing/bad/run.log || { echo "occ_timing_runt: no '$$pattern'"; missing=1; }; \
	done < $(OCC_TIMING_CASE)/expect; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then echo "occ_timing_runt: failed as expected"; \
	else echo "occ_timing_runt: FAIL, see build/occ_timing/bad/run.log"; exit 1; fi

scan-shift:
	scripts/scan_shift_sim --results $(RESULTS)

# Constraints and taps of the placed database in every mode
early: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# Sign-off: the level from the sources to GDS and its ECO, the hand-off views, the sign-off
# command, which writes its figures to runs/signoff.csv, then the project's own checks
# Every step runs even when one before it fails, and the target fails if any did.
.PHONY: signoff
signoff: eco
	failed=0; \
	$(MAKE) --no-print-directory views || failed=1; \
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/tamarillo_spg || failed=1; \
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
	$(MAKE) --no-print-directory ci-flow || failed=1; \
	$(MAKE) --no-print-directory occ-sim NETLIST=$(RESULTS)/1_2_yosys.v || failed=1; \
	$(MAKE) --no-print-directory early || failed=1; \
	wait $$function_pid || failed=1; \
	cat build/signoff/ci-function.log; \
	exit $$failed

# Hand-off views from the final database
# views writes every view to build/views; views-update also copies the abstract, the
# timing models and the pin table into views/, where they are committed.
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(basename $(VIEWS_ODB)).gds
VIEWS_DIR ?= build/views
VIEWS_COMMITTED = tamarillo_spg.lef tamarillo_spg_ss.lib tamarillo_spg_ff.lib tamarillo_spg_pins.csv
VIEWS_ORFS = $(ROUTE_ORFS) run NUM_CORES=2 LOG_DIR=$(abspath $(VIEWS_DIR))/logs \
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR))
VIEWS_CHECK = VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(1)) \
	openroad -exit -no_init -no_splash -threads 2 $(CURDIR)/flow/views_check.tcl

.PHONY: views views-update views-check views-bad
views:
	@mkdir -p $(VIEWS_DIR)/logs
	@if [ ! $(VIEWS_GDS) -nt $(VIEWS_ODB) ]; then echo "views: $(VIEWS_GDS) is older than $(VIEWS_ODB)"; exit 1; fi
	cp $(VIEWS_GDS) $(VIEWS_DIR)/tamarillo_spg.gds
	$(VIEWS_ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/views_layout.tcl RUN_LOG_NAME_STEM=layout
	for mode in func shift capture; do \
	  $(VIEWS_ORFS) VIEWS_MODE=$$mode RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode || exit 1; \
	done
	for corner in slow fast; do \
	  $(VIEWS_ORFS) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/views_model.tcl RUN_LOG_NAME_STEM=model_$$corner || exit 1; \
	done
	set -o pipefail; $(call VIEWS_CHECK,$(VIEWS_DIR)) 2>&1 | tee $(VIEWS_DIR)/logs/check.log

views-update: views
	@mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) views/

# The checks of the views alone, on what views last wrote
views-check:
	set -o pipefail; $(call VIEWS_CHECK,$(VIEWS_DIR)) 2>&1 | tee $(VIEWS_DIR)/logs/check.log

# The checks must fail on each view that a case spoils
VIEWS_BAD_CASES = $(notdir $(wildcard tests/cases/views_bad_*))
views-bad:
	@failed=0; \
	for case in $(VIEWS_BAD_CASES); do \
	  work=$(VIEWS_DIR)/bad/$$case; rm -rf $$work; mkdir -p $$work; \
	  cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED) timed_ports.txt) $$work/ || exit 1; \
	  tclsh tests/cases/$$case/spoil.tcl $$work || exit 1; \
	  pattern=$$(cat tests/cases/$$case/expect); \
	  if $(call VIEWS_CHECK,$$work) > $$work/check.log 2>&1; then \
	    echo "$$case: FAIL, the checks passed"; failed=1; \
	  elif grep -q -- "$$pattern" $$work/check.log; then echo "$$case: failed as expected"; \
	  else echo "$$case: FAIL, no '$$pattern' in $$work/check.log"; failed=1; fi; \
	done; exit $$failed
