# Each stage reruns when the content of its inputs changes: a stamp file holds
# their hash and is rewritten only when the hash differs.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

# $(call stamp,FILE,INPUT FILES,SETTINGS)
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# slice
SLICE_TOP = amo_slice
SLICE_BUILD = build/amo_slice
SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/amo_slice.json"))["files"]))')
SLICE_FLOW = flow/amo_slice
SLICE_FLOW_SDC = constraints/amo_slice/flow.sdc
SLICE_SDC = $(wildcard constraints/amo_slice/*.sdc)
SLICE_FLOORPLAN_HOOKS = $(addprefix $(SLICE_FLOW)/,config.mk dont_use.tcl outline.tcl pins.tcl tapcell.tcl power_grid.tcl write_floorplan.tcl) \
  flow/scan/swap.tcl
SLICE_PLACE_HOOKS = $(addprefix $(SLICE_FLOW)/,config.mk scan_stitch.tcl scan_enable_tree.tcl place_report.tcl) \
  flow/scan/chains.tcl
SLICE_CTS_HOOKS = $(addprefix $(SLICE_FLOW)/,config.mk clock_tree.tcl repair_after_tree.tcl summary.tcl)
SLICE_ROUTE_HOOKS = $(addprefix $(SLICE_FLOW)/,config.mk route_report.tcl summary.tcl)
SLICE_FINAL_HOOKS = $(addprefix $(SLICE_FLOW)/,config.mk final_report.tcl summary.tcl)
SLICE_PARAMETERS =
SLICE_DEPTHS = 8 16 24
SLICE_THREADS = 4

include tools/tools.mk
include tests/tests.mk
include flow/targets.mk
include flow/crosstalk.mk
include tools/reports.mk
include tools/handoff.mk

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice views-slice gds-slice signoff-slice
.PHONY: picture-slice equivalence-slice early-slice check-floorplan-slice counts-slice ci-flow model

synth-slice: $(SLICE_BUILD)/synth/synth.v
floorplan-slice: $(SLICE_BUILD)/floorplan.def
place-slice: $(SLICE_BUILD)/placed.def
cts-slice: $(SLICE_BUILD)/cts.odb
route-slice: $(SLICE_BUILD)/final.def
views-slice: $(SLICE_BUILD)/views/$(SLICE_TOP).lef
gds-slice: $(SLICE_BUILD)/final.gds
equivalence-slice: $(SLICE_BUILD)/equivalence/pass

$(SLICE_BUILD)/synth.inputs: FORCE
	$(call stamp,$@,$(SLICE_RTL) designs/amo_slice.json tools/synth.tcl tools/tools.mk $(SLICE_SDC),$(SLICE_PARAMETERS))

$(SLICE_BUILD)/floorplan.inputs: $(SLICE_BUILD)/synth/synth.v FORCE
	$(call stamp,$@,$< $(SLICE_FLOORPLAN_HOOKS) $(SLICE_SDC) tools/tools.mk,)

$(SLICE_BUILD)/place.inputs: $(SLICE_BUILD)/floorplan.def FORCE
	$(call stamp,$@,$< $(SLICE_PLACE_HOOKS) $(SLICE_SDC),)

$(SLICE_BUILD)/cts.inputs: $(SLICE_BUILD)/placed.def FORCE
	$(call stamp,$@,$< $(SLICE_CTS_HOOKS) $(SLICE_SDC) tools/tools.mk,)

$(SLICE_BUILD)/route.inputs: $(SLICE_BUILD)/cts.odb FORCE
	$(call stamp,$@,$< $(SLICE_ROUTE_HOOKS) tools/tools.mk,)

$(SLICE_BUILD)/final.inputs: $(SLICE_BUILD)/routed.odb FORCE
	$(call stamp,$@,$< $(SLICE_FINAL_HOOKS) tools/tools.mk,)

$(SLICE_BUILD)/views.inputs: $(SLICE_BUILD)/final.def FORCE
	$(call stamp,$@,$< $(SLICE_BUILD)/final.spef $(SLICE_FLOW)/write_views.tcl $(SLICE_SDC) tools/tools.mk,)

$(SLICE_BUILD)/gds.inputs: $(SLICE_BUILD)/final.def FORCE
	$(call stamp,$@,$< $(SLICE_FLOW)/check_gds_pins.py tools/tools.mk,)

$(SLICE_BUILD)/equivalence.inputs: $(SLICE_BUILD)/placed.def FORCE
	$(call stamp,$@,$(SLICE_BUILD)/placed.v $(SLICE_RTL) tools/equivalence_job.py,)

# cell count at each reply-buffer depth
counts-slice: $(foreach depth,$(SLICE_DEPTHS),$(SLICE_BUILD)/depth_$(depth)/synth.v)
	@for depth in $(SLICE_DEPTHS); do \
	  printf 'REPLY_DEPTH %-3s ' $$depth; python3 tools/cell_counts.py $(SLICE_BUILD)/depth_$$depth/synth.v; \
	done

# the placed slice against its floorplan and scan targets
check-floorplan-slice: $(SLICE_BUILD)/placed.def
	FLOORPLAN_DEF=$(SLICE_BUILD)/floorplan.def PLACED_DEF=$(SLICE_BUILD)/placed.def \
	FLOW_CONFIG=$(SLICE_FLOW)/config.mk PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_splash -exit flow/check_floorplan.tcl

# sign-off's early checks on the placed slice
early-slice: $(SLICE_BUILD)/placed.def
	signoff run -j $(SLICE_THREADS) signoff/amo_slice.toml --early $(SLICE_BUILD)/placed.def --out $(SLICE_BUILD)/early

# picture of the routed slice
$(SLICE_BUILD)/final.png: $(SLICE_BUILD)/final.def $(SLICE_FLOW)/picture.tcl
	LAYOUT_DEF=$< PICTURE=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(SLICE_THREADS) -exit $(SLICE_FLOW)/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/picture.log; exit 1; }

picture-slice: $(SLICE_BUILD)/final.png

# the whole sign-off of the routed slice
# SIGNOFF_FLAGS=--record writes its figures to runs/signoff.csv, and
# SIGNOFF_FLAGS=--release runs the release bars; both levels take them.
# SIGNOFF_JOBS is the number of sign-off's jobs at each level; the top's run
# of release 1.1 used about 8 GB of memory in all at 4 jobs.
SIGNOFF_FLAGS =
SIGNOFF_JOBS = 4
export SIGNOFF_JOBS
signoff-slice: $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/views/$(SLICE_TOP).lef
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/amo_slice.toml --out build/signoff/amo_slice

ci-flow: place-slice equivalence-slice check-floorplan-slice early-slice

model:
	bash model/run.sh

# top level
top-%:
	$(MAKE) -f flow/pincoya_amo.mk $*-top

# checks that every landing runs
CI_THREADS = 8
.PHONY: ci ci-function ci-function-slice
ci-function:
	signoff run -j $(CI_THREADS) signoff/pincoya_amo.toml --only lock,design,bench,mutants,coverage \
	  --out build/ci/function_top

ci-function-slice:
	signoff run -j $(CI_THREADS) signoff/amo_slice.toml --only lock,design,bench --out build/ci/function_slice

ci:
	bash .ci/run

# every level from RTL to GDS with its whole sign-off, then the project's own
# target scripts and acceptance tests on the final netlists
FINAL_TESTS_LIST = $(TESTS_BUILD)/final/netlist.f
FINAL_TESTS_TOP ?= build/top/final.v
$(FINAL_TESTS_LIST): FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(FINAL_TESTS_TOP) build/amo_slice/final.v models/fakeram_256x128.v \
	  $(addprefix '-v ',$(TESTS_CELL_MODELS)) > $@

.PHONY: signoff checks
signoff: signoff-slice
	$(MAKE) top-signoff
	$(MAKE) checks

checks:
	$(MAKE) flat-timing check-targets
	$(MAKE) top-check-floorplan TOP_CHECK_DEF=build/top/final.def
	$(MAKE) $(FINAL_TESTS_LIST)
	$(MAKE) check-isolation ISOLATION_NETLIST=build/top/final.v
	$(MAKE) scan-shift SCAN_TOP=pincoya_amo SCAN_NETLIST='build/top/final.v build/amo_slice/final.v models/fakeram_256x128.v'
	$(MAKE) reset-x power-cut TESTS_DESIGNS='build/tests/rtl.f $(FINAL_TESTS_LIST)'
	$(MAKE) check-instances
