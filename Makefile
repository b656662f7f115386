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
SLICE_HOOKS = $(wildcard $(SLICE_FLOW)/*.tcl) $(SLICE_FLOW)/config.mk
SLICE_PARAMETERS =
SLICE_DEPTHS = 8 16 24
SLICE_THREADS = 4

include tools/tools.mk

.PHONY: synth-slice floorplan-slice place-slice eqcheck-slice early-slice check-floorplan-slice counts-slice ci-flow model

synth-slice: $(SLICE_BUILD)/synth/synth.v
floorplan-slice: $(SLICE_BUILD)/floorplan.def
place-slice: $(SLICE_BUILD)/placed.def
eqcheck-slice: $(SLICE_BUILD)/eqcheck/pass

$(SLICE_BUILD)/synth.inputs: FORCE
	$(call stamp,$@,$(SLICE_RTL) designs/amo_slice.json tools/synth.tcl tools/tools.mk $(SLICE_SDC),$(SLICE_PARAMETERS))

$(SLICE_BUILD)/floorplan.inputs: $(SLICE_BUILD)/synth/synth.v FORCE
	$(call stamp,$@,$< $(SLICE_HOOKS) $(SLICE_SDC) tools/tools.mk,)

$(SLICE_BUILD)/place.inputs: $(SLICE_BUILD)/floorplan.def FORCE
	$(call stamp,$@,$< $(SLICE_HOOKS) $(SLICE_SDC),)

$(SLICE_BUILD)/eqcheck.inputs: $(SLICE_BUILD)/placed.def FORCE
	$(call stamp,$@,$(SLICE_BUILD)/placed.v $(SLICE_RTL) tools/eqcheck_job.py,)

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

ci-flow: place-slice eqcheck-slice check-floorplan-slice early-slice

model:
	bash model/run.sh
