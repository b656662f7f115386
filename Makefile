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
SLICE_PLACE_HOOKS = $(addprefix $(SLICE_FLOW)/,config.mk scan_stitch.tcl scan_enable_tree.tcl place_report.tcl) flow/spares/spares.tcl \
  flow/scan/chains.tcl flow/crosstalk/layer_rc.tcl
SLICE_CTS_HOOKS = $(addprefix $(SLICE_FLOW)/,config.mk clock_tree.tcl repair_after_tree.tcl summary.tcl) flow/crosstalk/layer_rc.tcl
SLICE_ROUTE_HOOKS = $(addprefix $(SLICE_FLOW)/,config.mk route_report.tcl summary.tcl) flow/crosstalk/spacing.tcl \
  flow/crosstalk/layer_rc.tcl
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

# whole sign-off runs, one configuration at a time
# SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv, and
# SIGNOFF_FLAGS=--release runs the release bars; every configuration takes
# them. SIGNOFF_JOBS is the number of sign-off's jobs in each run; the top's
# run of release 1.1 used about 8 GB of memory in all at 4 jobs.
SIGNOFF_FLAGS =
SIGNOFF_JOBS = 4
export SIGNOFF_JOBS
SIGNOFF = signoff

# Both grades judge the same layouts. The slices run first, because each top's
# run reads its own slice's report.
SLICE_CONFIGS = amo_slice_1200mhz amo_slice
TOP_CONFIGS = pincoya_amo_1200mhz pincoya_amo
SIGNOFF_CONFIGS = $(SLICE_CONFIGS) $(TOP_CONFIGS)

# A release run fails on any configuration that has pending rows, so
# --release goes only to those without one, and the others run whole without
# it and say SIGNOFF OPEN at best. Every configuration runs, and the step fails
# at the end if any run failed.
.PHONY: signoff-runs
signoff-runs:
	@failed=; \
	for config in $(SIGNOFF_CONFIGS); do \
	  flags='$(SIGNOFF_FLAGS)'; \
	  if [[ " $$flags " == *" --release "* ]]; then \
	    if ! pending=$$(python3 flow/pending_rows.py $$config); then failed="$$failed $$config"; continue; fi; \
	    if [ -n "$$pending" ]; then \
	      echo "$$config has pending rows, so it runs whole without --release:"; echo "$$pending"; \
	      flags=$$(echo " $$flags " | sed 's/ --release / /g'); \
	    fi; \
	  fi; \
	  echo "$(SIGNOFF) run -j $(SIGNOFF_JOBS) $$flags signoff/$$config.toml --out build/signoff/$$config"; \
	  $(SIGNOFF) run -j $(SIGNOFF_JOBS) $$flags signoff/$$config.toml --out build/signoff/$$config || failed="$$failed $$config"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

signoff-slice: $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/views/$(SLICE_TOP).lef
	$(MAKE) --no-print-directory signoff-runs SIGNOFF_CONFIGS='$(SLICE_CONFIGS)'

ci-flow: place-slice equivalence-slice check-floorplan-slice early-slice

model:
	bash model/run.sh

# top level
top-%:
	$(MAKE) -f flow/pincoya_amo.mk $*-top

# checks that every landing runs
# Both grades share the RTL and the bench, so the bench, its mutants and its
# coverage run once, in the 1.2 GHz top's configuration, and every other
# configuration gets its lock and design checks.
CI_THREADS = 8
.PHONY: ci ci-function ci-function-slice
ci-function:
	@status=0; \
	$(SIGNOFF) run -j $(CI_THREADS) signoff/pincoya_amo_1200mhz.toml --only lock,design,bench,mutants,coverage \
	  --out build/ci/function_top_1200mhz || status=1; \
	$(SIGNOFF) run -j $(CI_THREADS) signoff/pincoya_amo.toml --only lock,design --out build/ci/function_top || status=1; \
	exit $$status

ci-function-slice:
	@status=0; \
	for config in $(SLICE_CONFIGS); do \
	  $(SIGNOFF) run -j $(CI_THREADS) signoff/$$config.toml --only lock,design --out build/ci/function_$$config || status=1; \
	done; \
	exit $$status

ci:
	bash .ci/run

# every level from RTL to GDS with its whole sign-off at both grades, then the
# project's own target scripts and acceptance tests on the final netlists, and
# the crosstalk bound at the built grade
FINAL_TESTS_LIST = $(TESTS_BUILD)/final/netlist.f
FINAL_TESTS_TOP ?= build/top/final.v
$(FINAL_TESTS_LIST): FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(FINAL_TESTS_TOP) build/amo_slice/final.v models/fakeram_256x128.v \
	  $(addprefix '-v ',$(TESTS_CELL_MODELS)) > $@

.PHONY: signoff signoff-layouts checks
signoff-layouts: $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/views/$(SLICE_TOP).lef
	$(MAKE) top-gds

# Every step runs even where one before it failed, and the target fails at the
# end if any did.
signoff: signoff-layouts
	@status=0; \
	$(MAKE) --no-print-directory signoff-runs || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory crosstalk SPEED_GRADE=1200mhz || status=1; \
	exit $$status

# Flat timing and the targets read the constraints, at each grade. The other
# scripts hold no clock period and run once.
CHECK_GRADES = 1200mhz base
checks:
	@failed=; \
	step() { echo "== $$*"; "$$@" || failed="$$failed [$$*]"; }; \
	for grade in $(CHECK_GRADES); do \
	  step $(MAKE) --no-print-directory -k flat-timing check-targets SPEED_GRADE=$$grade; \
	done; \
	step $(MAKE) --no-print-directory top-check-floorplan TOP_CHECK_DEF=build/top/final.def; \
	step $(MAKE) --no-print-directory $(FINAL_TESTS_LIST); \
	step $(MAKE) --no-print-directory check-isolation ISOLATION_NETLIST=build/top/final.v; \
	step $(MAKE) --no-print-directory scan-shift SCAN_TOP=pincoya_amo \
	  SCAN_NETLIST='build/top/final.v build/amo_slice/final.v models/fakeram_256x128.v'; \
	step $(MAKE) --no-print-directory -k reset-x power-cut TESTS_DESIGNS='build/tests/rtl.f $(FINAL_TESTS_LIST)'; \
	step $(MAKE) --no-print-directory check-instances; \
	step $(MAKE) --no-print-directory check-spares; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi
