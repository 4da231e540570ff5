# ============================================================================
# Makefile
# Build and check targets of squall_cfg
# ============================================================================

SHELL := /bin/bash

PROJECT_ROOT := $(CURDIR)
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
BUILD_DIR    ?= $(PROJECT_ROOT)/build
PYTHON       ?= python3

# Fixed thread counts, so that placement and routing repeat from run to run.
# Detailed routing takes half of the flow's time and gets more threads.
NUM_CORES   ?= 4
ROUTE_CORES ?= 12

# The platform's list plus DFFHQx4, which has no scan twin. It must be given
# on make's command line, because the platform overwrites it otherwise.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

include flow/sources.mk

# ============================================================================
# Physical flow
# ============================================================================
ORFS_WORK = $(BUILD_DIR)/orfs
RESULTS   = $(ORFS_WORK)/results/asap7/squall_cfg/base
STAMPS    = $(BUILD_DIR)/stamps
CHECKS    = $(BUILD_DIR)/checks

# A stage names several ORFS steps in one call, and they must run in order,
# also when this make runs with -j.
orfs_with_cores = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
                    WORK_HOME=$(ORFS_WORK) \
                    RTL_FILE_LIST=$(RTL_FILE_LIST) \
                    NUM_CORES=$(1) \
                    DONT_USE_CELLS='$(DONT_USE_CELLS)'

ORFS       = $(call orfs_with_cores,$(NUM_CORES))
ORFS_ROUTE = $(call orfs_with_cores,$(ROUTE_CORES))

# The flow scripts and the platform of the ORFS install count as settings,
# since a stage reads them as much as its own files.
TOOL_VERSIONS := $(shell openroad -version 2>/dev/null; yosys -V 2>/dev/null)
ORFS_DIGEST   := $(shell cat $(sort $(wildcard $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts/*.tcl $(FLOW_HOME)/scripts/*.mk \
                   $(FLOW_HOME)/scripts/*.py $(FLOW_HOME)/util/*.py $(FLOW_HOME)/platforms/asap7/*.mk \
                   $(FLOW_HOME)/platforms/asap7/*.tcl $(FLOW_HOME)/platforms/asap7/*.cfg)) | sha256sum | cut -c1-16)
RUN_SETTINGS   = $(NUM_CORES) | $(DONT_USE_CELLS) | $(TOOL_VERSIONS) | $(ORFS_DIGEST)
ROUTE_SETTINGS = $(ROUTE_CORES) | $(DONT_USE_CELLS) | $(TOOL_VERSIONS) | $(ORFS_DIGEST)

# config.mk includes every stage's settings, and the constraints source the
# sign-off tool's port budget procedures, so every stage keys on all of them.
SDC_SOURCES   := $(shell awk '$$1 == "source" {print $$2}' constraints/func.sdc constraints/shift.sdc | sort -u)
COMMON_INPUTS = $(wildcard flow/*.mk) constraints/func.sdc $(SDC_SOURCES)

# Each stage runs again only when the content of one of its inputs changed.
STAGE       = $(PYTHON) flow/stage.py --settings '$(RUN_SETTINGS)'
STAGE_ROUTE = $(PYTHON) flow/stage.py --settings '$(ROUTE_SETTINGS)'

.PHONY: netlist synth floorplan place place-global cts tree-check route-global route eco final stage-sums views views-update views-spef view-table power-modes outline flow-ci

netlist:
	$(STAGE) --stamp $(STAMPS)/netlist.key \
	  --inputs $(RTL_FILE_LIST) $(RTL_FILES) $(COMMON_INPUTS) flow/synth.mk flow/synth_memory.tcl \
	  --outputs $(RESULTS)/1_2_yosys.v \
	  -- $(ORFS) do-yosys-canonicalize do-yosys

# The constraints join the netlist here, so that a change to them does not
# run Yosys again.
synth: netlist
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(STAGE) --stamp $(STAMPS)/synth.key \
	  --inputs $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(COMMON_INPUTS) flow/sram_via.lef \
	  --outputs $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc \
	  -- $(ORFS) do-1_synth

floorplan: synth
	$(STAGE) --stamp $(STAMPS)/floorplan.key \
	  --inputs $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(COMMON_INPUTS) flow/floorplan.mk \
	           flow/scan.tcl flow/floorplan.tcl flow/pdn.tcl flow/spare_cells.tcl \
	  --outputs $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc \
	  -- $(ORFS) do-floorplan

place-global: floorplan
	$(STAGE) --stamp $(STAMPS)/place_global.key \
	  --inputs $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(COMMON_INPUTS) flow/place.mk flow/connect.tcl \
	  --outputs $(RESULTS)/3_3_place_gp.odb \
	  -- $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: place-global
	$(STAGE) --stamp $(STAMPS)/place_detail.key \
	  --inputs $(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc $(COMMON_INPUTS) flow/place.mk flow/connect.tcl \
	           flow/detail_place.tcl flow/scan_stitch.tcl flow/clock_groups.tcl \
	  --outputs $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc \
	  -- $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: place
	$(STAGE) --stamp $(STAMPS)/cts.key \
	  --inputs $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(COMMON_INPUTS) flow/cts.mk \
	           flow/clock_tree.tcl flow/clock_groups.tcl flow/clock_post.tcl constraints/func.sdc \
	  --outputs $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc \
	  -- $(ORFS) do-4_1_cts do-4_cts

# The tree stage's clock window must leave room for routing under the final
# targets of 340 ps and 70 ps (specification 7.1).
TREE_INSERTION_TARGET = 328
TREE_SKEW_TARGET      = 55

# Clock groups beside the wide macros, on the built tree. The floorplan
# check's other figures are taken again on the same database.
tree-check: cts
	@mkdir -p $(CHECKS)/tree
	CHECK_MODE=func CHECK_ODB=$(RESULTS)/4_cts.odb CHECK_DIR=$(CHECKS)/tree \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_tree
	$(PYTHON) scripts/check_floorplan.py --def $(CHECKS)/tree/placed.def --tree \
	  --netlist $(RESULTS)/1_2_yosys.v --settings $(CHECKS)/tree/settings.txt \
	  | tee $(CHECKS)/tree/check_floorplan.txt; exit $${PIPESTATUS[0]}
	ODB=$(RESULTS)/4_cts.odb SDC=constraints/func.sdc OUT=$(CHECKS)/tree/clock_table.txt \
	  INSERTION_LIMIT=$(TREE_INSERTION_TARGET) SKEW_LIMIT=$(TREE_SKEW_TARGET) \
	  openroad -no_splash -exit scripts/clock_table.tcl > $(CHECKS)/tree/clock_table.log 2>&1 \
	  || { tail -5 $(CHECKS)/tree/clock_table.log; exit 1; }
	grep '^clock_table:' $(CHECKS)/tree/clock_table.log

route-global: tree-check
	$(STAGE_ROUTE) --stamp $(STAMPS)/route_global.key \
	  --inputs $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(COMMON_INPUTS) flow/route.mk flow/connect.tcl \
	           flow/route_ndr.tcl flow/route_layers.tcl \
	  --outputs $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc \
	  -- $(ORFS_ROUTE) do-5_1_grt

route: route-global
	$(STAGE_ROUTE) --stamp $(STAMPS)/route_detail.key \
	  --inputs $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(COMMON_INPUTS) flow/route.mk flow/route_layers.tcl \
	  --outputs $(RESULTS)/5_3_fillcell.odb \
	  -- $(ORFS_ROUTE) do-5_2_route do-5_3_fillcell

# The last timing misses are repaired on the routed database, which then
# becomes the flow's 5_route. A second round repairs what the first one's
# stale parasitics hid: a net that hold cells split keeps its extracted load
# there, so its driver was timed slower than it is (run 11).
eco_try   = ECO_INPUT=$(1) ECO_OUTPUT=$(2) $(ORFS_ROUTE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl \
              RUN_LOG_NAME_STEM=$(3)

eco_session = ECO_INPUT=$(1) $(ORFS_ROUTE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/$(2).tcl RUN_LOG_NAME_STEM=$(3)

# A try that stops on a pin without access point (DRT-1231) lists the pin's
# cell, and the round starts again from its input, twice at most.
eco_round = rm -f $(RESULTS)/$(2).stuck \
            && ECO_INPUT=$(1) ECO_OUTPUT=$(2) $(ORFS_ROUTE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_extract.tcl \
              RUN_LOG_NAME_STEM=$(3)_eco_extract \
            && { $(call eco_try,$(1),$(2),$(3)_eco) \
                 || { test -s $(RESULTS)/$(2).stuck && $(call eco_try,$(1),$(2),$(3)_eco_retry1); } \
                 || { test -s $(RESULTS)/$(2).stuck && $(call eco_try,$(1),$(2),$(3)_eco_retry2); }; }

eco: route
	$(STAGE_ROUTE) --stamp $(STAMPS)/eco.key \
	  --inputs $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_1_grt.sdc $(COMMON_INPUTS) flow/eco.tcl \
	           flow/eco_extract.tcl flow/eco_check.tcl flow/route_layers.tcl \
	  --outputs $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc \
	  -- bash -c "$(call eco_round,5_3_fillcell,5_4_eco,5_4) && $(call eco_round,5_4_eco,5_route,5_5) \
	              && $(call eco_session,5_route,eco_extract,5_6_eco_extract) && $(call eco_session,5_route,eco_check,5_6_eco_check)"

final: eco
	$(STAGE_ROUTE) --stamp $(STAMPS)/final.key \
	  --inputs $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(COMMON_INPUTS) flow/final.mk flow/final_rc.tcl \
	  --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.def \
	  -- $(ORFS_ROUTE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Each stage's key and output checksums, in flow order, for comparing two
# builds of one commit
STAGE_ORDER = netlist synth floorplan place_global place_detail cts route_global route_detail eco final

stage-sums:
	@for stage in $(STAGE_ORDER); do \
	  if [ -f $(STAMPS)/$$stage.sums ]; then cat $(STAMPS)/$$stage.sums; else echo "$$stage missing"; fi; \
	done

# Hand-off views: GDS, abstract, a timing view for each corner, netlist,
# parasitics and the constraints of both modes. Each timing view is written
# in a session that loads only its own corner, since with both loaded the
# fast view took the slow corner's clock-to-output. The typical corner's
# libraries are named here, because the flow itself times only slow and fast.
# The constraints are written again from the final database, because the
# committed ones take the sign-off's procedures and the layout's clock
# arrivals, which the integrator's timer has neither of. Their -max delays
# come from a session at the slow corner, their -min delays from one at the
# fast corner.
VIEWS         = $(BUILD_DIR)/views
VIEW_CORNERS  = slow typical fast

# $(1) flow variant, $(2) views folder, $(3) its final database's folder
define write_views
	@mkdir -p $(2)
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(2) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    && test -s $(2)/squall_cfg_$$corner.lib || exit 1; \
	done
	cp $(3)/6_final.gds $(2)/squall_cfg.gds
	cp $(3)/6_final.v $(2)/squall_cfg.v
	cp $(3)/6_final.spef $(2)/squall_cfg.spef
	for mode in func shift; do \
	  rm -f $(2)/squall_cfg_$$mode.sdc; \
	  for side in max:slow min:fast; do \
	    $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$${mode}_$${side%:*} \
	      VIEW_MODE=$$mode VIEW_SIDE=$${side%:*} CORNERS=$${side#*:} VIEWS_DIR=$(2) || exit 1; \
	  done; \
	  test -s $(2)/squall_cfg_$$mode.sdc || exit 1; \
	done
	$(PYTHON) scripts/check_sdc.py $(2)/squall_cfg_func.sdc $(2)/squall_cfg_shift.sdc
	$(PYTHON) scripts/check_abstract.py $(2)/squall_cfg.lef
	ls -l $(2)
endef

views: final
	$(call write_views,base,$(VIEWS),$(RESULTS))

# The abstract, the timing views and the constraints are committed under
# views/, and the sign-off compares them with the ones just built. The
# sign-off's own extraction of each corner joins build/views/ after it runs.
HANDOFF_VIEWS = squall_cfg.lef $(foreach corner,$(VIEW_CORNERS),squall_cfg_$(corner).lib) \
                squall_cfg_func.sdc squall_cfg_shift.sdc

views-update: views
	@mkdir -p views
	for file in $(HANDOFF_VIEWS); do cp $(VIEWS)/$$file views/$$file || exit 1; done

# The sign-off's extraction of each corner, into a level's views
SPEF_LEVEL ?= full
SPEF_VIEWS ?= $(VIEWS)

views-spef:
	for corner in SS TT FF; do \
	  cp $(BUILD_DIR)/signoff/$(SPEF_LEVEL)/parasitics/$$corner.spef $(SPEF_VIEWS)/squall_cfg_$$corner.spef || exit 1; \
	done

# Port timing of each interface in the Liberty views, against its budget
view-table:
	$(PYTHON) scripts/view_table.py $(foreach corner,$(VIEW_CORNERS),views/squall_cfg_$(corner).lib)

# Power of the final database while loading, scrubbing and idle, at TT with
# its extracted parasitics, and leakage at each corner
power-modes: final
	BUILD_DIR=$(BUILD_DIR) POWER_THREADS=$(NUM_CORES) bash scripts/power_modes.sh

# Outline for the starting utilization, from the synthesized netlist
outline: synth
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/outline.tcl RUN_LOG_NAME_STEM=outline

# ============================================================================
# Continuous integration
# ============================================================================
# Synthesis through global placement, then the constraint, macro, supply and
# floorplan checks on the placed database.
flow-ci: place-global
	@mkdir -p $(CHECKS)
	for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_DIR=$(CHECKS) \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_$$mode \
	    || exit 1; \
	done
	$(PYTHON) scripts/check_floorplan.py --def $(CHECKS)/placed.def \
	  --netlist $(RESULTS)/1_2_yosys.v --settings $(CHECKS)/settings.txt

# ============================================================================
# Tests and sign-off checks
# ============================================================================
SIGNOFF       ?= signoff
PYTHON_EXE    ?= /opt/eda/bin/python3
SIGNOFF_CORES ?= 8
SIGNOFF_CONFIG = signoff/squall_cfg.toml

# --record renews runs/signoff.csv, --release holds the run to the release
# bars. The sign-off command refuses the two together.
SIGNOFF_FLAGS ?=

# Cases of faults found after a release, each with its generator
REGRESS_CASE_NAMES = lone_word scrub_range

.PHONY: ci test-model test-power test-units test-fourstate bench bench-engines signoff-function signoff-early signoff picture picture-final

# Reference model tests, and the committed cases against their generator.
# The review cases are written apart and compared as a tree, so that a case
# missing on either side fails as well as a changed file.
REVIEW_CASES = $(BUILD_DIR)/review_cases
REGRESS_CASES = $(BUILD_DIR)/regress_cases

test-model:
	$(PYTHON) -m pytest tests/model -q
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	rm -rf $(REVIEW_CASES)
	$(PYTHON) tests/review/review_cases.py --out $(REVIEW_CASES)
	diff -r -q $(REVIEW_CASES) tests/review/cases
	rm -rf $(REGRESS_CASES)
	for case in $(REGRESS_CASE_NAMES); do \
	  $(PYTHON) tests/regress/$${case}_case.py $(REGRESS_CASES)/$$case || exit 1; \
	done
	diff -r -q $(REGRESS_CASES) tests/regress/cases

# Netlist groups and tables of the power breakdown, on a small netlist
test-power:
	$(PYTHON) -m pytest tests/power -q

test-units:
	bash tests/unit/run_crypto.sh
	bash tests/unit/run_stream.sh
	bash tests/unit/run_rows.sh

# The locked bench, then the gate checks of release 1.2 with their
# self-tests. run_bench.sh names each log after its plusargs, so the slashes
# of a review or regression case's +case_dir make subfolders that it does not
# create, and they are made here first.
bench:
	for folder in tests/review/cases/* tests/regress/cases/*; do \
	  mkdir -p "$(BUILD_DIR)/bench/run.case-$${folder##*/},case_dir-$${folder%/*}"; \
	done
	BENCH_DIR=$(BUILD_DIR)/bench bash tb/run_bench.sh
	GATING_DIR=$(BUILD_DIR)/gating bash tests/gating/run_gating.sh

# The workload run on copies of rtl/ with two and three cipher engines. Each
# must pass with frame_interval x engines within the specification's 384.
bench-engines:
	ENGINES_DIR=$(BUILD_DIR)/engines bash tests/engines/run_engines.sh

# Four-state reset run of the RTL: no control output or gated clock unknown
test-fourstate:
	FOURSTATE_DIR=$(BUILD_DIR)/fourstate bash tests/fourstate/run_fourstate.sh

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/function

signoff-early: flow-ci
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb \
	  -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/early

# Everything from the sources to GDS and the hand-off views, the whole
# sign-off and the project's own checks. Both parts always run, and the
# target fails if either does.
SIGNOFF_PARTS = signoff own

signoff: final views
	@mkdir -p $(CHECKS)
	rm -f $(foreach part,$(SIGNOFF_PARTS),$(CHECKS)/$(part).status)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/full $(SIGNOFF_FLAGS) \
	  2>&1 | tee $(CHECKS)/signoff.log; echo $${PIPESTATUS[0]} > $(CHECKS)/signoff.status
	-$(MAKE) --no-print-directory views-spef
	bash scripts/own_checks.sh; echo $$? > $(CHECKS)/own.status
	@for part in $(SIGNOFF_PARTS); do echo "signoff: $$part exit $$(cat $(CHECKS)/$$part.status 2>/dev/null || echo missing)"; done
	@for part in $(SIGNOFF_PARTS); do test "$$(cat $(CHECKS)/$$part.status 2>/dev/null)" = 0 || exit 1; done

# Layout pictures for the README: placement, and the final layout
PICTURE_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
               $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

picture: place
	@mkdir -p $(CHECKS)
	echo "read_db $(RESULTS)/3_place.odb; write_def $(CHECKS)/picture.def; exit" > $(CHECKS)/picture.tcl
	openroad -no_splash -exit $(CHECKS)/picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py --def $(CHECKS)/picture.def --lef $(PICTURE_LEFS) --out doc/placement.png

picture-final: final
	$(PYTHON_EXE) scripts/layout_picture.py --def $(RESULTS)/6_final.def --lef $(PICTURE_LEFS) --out doc/layout.png

# The unit testbenches are left out: one of them takes over ten minutes to
# compile, and the top-level bench covers the same units under signoff. The
# bench runs here as well, since its clock gate checks reach into the units,
# which the sign-off's own bench build does not allow. The tests and the flow
# share no files, so they run side by side as two makes, each in order. One
# make with two job slots let the tests take both slots and held the flow
# back until they ended.
CI_PARTS = ci-tests ci-layout

.PHONY: $(CI_PARTS)
ci-tests: test-model test-power test-fourstate bench bench-engines signoff-function
ci-layout: signoff-early

ci:
	@mkdir -p $(BUILD_DIR)
	rm -f $(foreach part,$(CI_PARTS),$(BUILD_DIR)/$(part).status)
	{ $(MAKE) --no-print-directory ci-tests > $(BUILD_DIR)/ci-tests.log 2>&1; echo $$? > $(BUILD_DIR)/ci-tests.status; } & \
	{ $(MAKE) --no-print-directory ci-layout > $(BUILD_DIR)/ci-layout.log 2>&1; echo $$? > $(BUILD_DIR)/ci-layout.status; }; \
	wait
	cat $(foreach part,$(CI_PARTS),$(BUILD_DIR)/$(part).log)
	@for part in $(CI_PARTS); do echo "ci: $$part exit $$(cat $(BUILD_DIR)/$$part.status 2>/dev/null || echo missing)"; done
	@for part in $(CI_PARTS); do test "$$(cat $(BUILD_DIR)/$$part.status 2>/dev/null)" = 0 || exit 1; done
	@echo "ci: 7 passed, 0 failed"
