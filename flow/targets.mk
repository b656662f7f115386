# Flat timing across both levels, and the targets that sign-off does not
# measure. Run alone (make -f), this file takes the tool layer itself.

ifeq ($(origin ORFS),undefined)
SHELL := /bin/bash
.DELETE_ON_ERROR:
include tools/tools.mk
.DEFAULT_GOAL := check-targets
endif

TARGETS_BUILD = build/targets
TARGETS_THREADS = 4

# speed grade of the constraints, whose timing and clock results stand apart
SPEED_GRADE ?= 1200mhz
ifeq ($(filter 1200mhz base,$(SPEED_GRADE)),)
$(error SPEED_GRADE is '$(SPEED_GRADE)', which is neither 1200mhz nor base)
endif
TARGETS_GRADE_BUILD = $(TARGETS_BUILD)/$(SPEED_GRADE)
GRADE_SUFFIX = $(if $(filter base,$(SPEED_GRADE)),,_$(SPEED_GRADE))

# inputs, each of which can be set on make's command line
FINAL_TOP_NETLIST ?= build/top/final.v
FINAL_SLICE_NETLIST ?= build/amo_slice/final.v
FINAL_TOP_DEF ?= build/top/final.def
FINAL_SLICE_DEF ?= build/amo_slice/final.def
SLICE_FLOORPLAN_DEF ?= build/amo_slice/floorplan.def
SLICE_PLACED_DEF ?= build/amo_slice/placed.def
TARGETS_SLICE_LEF ?= build/amo_slice/views/amo_slice.lef
TARGETS_SDC_DIR ?= constraints/pincoya_amo

# Sign-off's extraction also counts the resistance of the vias. It is taken
# where it is newer than the level's layout, the flow's own otherwise.
# $(call newer_spef,SIGN-OFF SPEF,LAYOUT,FLOW SPEF)
newer_spef = $(shell if [ $(1) -nt $(2) ]; then echo $(1); else echo $(3); fi)
# Both grades judge the same layouts, so either grade's run gives the same
# extraction.
SIGNOFF_TOP_RUN = build/signoff/pincoya_amo$(GRADE_SUFFIX)
SIGNOFF_SLICE_RUN = build/signoff/amo_slice$(GRADE_SUFFIX)
FINAL_TOP_SPEF ?= $(call newer_spef,$(SIGNOFF_TOP_RUN)/parasitics/SS.spef,$(FINAL_TOP_DEF),build/top/final.spef)
FINAL_SLICE_SPEF ?= $(call newer_spef,$(SIGNOFF_SLICE_RUN)/parasitics/SS.spef,$(FINAL_SLICE_DEF),build/amo_slice/final.spef)

# the specification's limits
SLVT_LIMIT ?= 25
UTILIZATION_TARGET ?= 58
CHANNEL_LIMIT ?= 12
CLOCK_INSERTION_LIMIT ?= 595
CLOCK_SKEW_LIMIT ?= 100

# libraries of each corner
# The kit's clock gate carries a when condition on ENA and SE in its timing
# arcs, and OpenSTA passes no rising edge through a gate whose SE is held at 1,
# which leaves the registers behind it untimed in shift mode. Run-time copies
# of the sequential libraries drop the condition.
TARGETS_SRAM_LIB = $(ASAP7_LIB_DIR)/fakeram_256x128.lib
# $(call corner_libs,SS|TT|FF)
corner_libs = $(foreach lib,$(call asap7_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(TARGETS_BUILD)/liberty/$(notdir $(lib)),$(lib))) \
  $(TARGETS_SRAM_LIB)
TARGETS_LIBS = $(sort $(foreach kit,SS TT FF,$(call corner_libs,$(kit))))

$(TARGETS_BUILD)/liberty/%.lib: $(ASAP7_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# sessions: one for each mode and corner, one for each corner of the tree
TIMING_MODES = func slices_off shift
TIMING_CORNERS = slow fast
CLOCK_CORNERS = slow typical fast
corner_kit = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
TIMING_RESULTS = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TARGETS_GRADE_BUILD)/timing/$(mode)-$(corner)/results.tsv))
CLOCK_RESULTS = $(foreach corner,$(CLOCK_CORNERS),$(TARGETS_GRADE_BUILD)/clock/$(corner)/results.tsv)
LAYOUT_RESULTS = $(TARGETS_BUILD)/layout/results.tsv

FLAT_INPUTS = $(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST) $(FINAL_TOP_SPEF) $(FINAL_SLICE_SPEF) flow/targets/load_flat.tcl \
  $(wildcard $(TARGETS_SDC_DIR)/*.sdc) $(TARGETS_LIBS)
FLAT_ENVIRONMENT = TOP_NETLIST=$(FINAL_TOP_NETLIST) SLICE_NETLIST=$(FINAL_SLICE_NETLIST) \
  TOP_SPEF=$(FINAL_TOP_SPEF) SLICE_SPEF=$(FINAL_SLICE_SPEF) SPEED_GRADE=$(SPEED_GRADE)

# A failed session leaves no results, which the summary counts as a miss, so
# every session is run before the summary.
TARGETS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(TARGETS_THREADS) SPEED_GRADE=$(SPEED_GRADE)

.PHONY: flat-timing check-targets
flat-timing:
	-$(TARGETS_MAKE) $(TIMING_RESULTS)
	@echo "flat timing at SPEED_GRADE $(SPEED_GRADE)"
	@python3 flow/targets/summary.py $(TIMING_RESULTS)

check-targets:
	-$(TARGETS_MAKE) $(CLOCK_RESULTS) $(LAYOUT_RESULTS)
	@echo "targets at SPEED_GRADE $(SPEED_GRADE)"
	@python3 flow/targets/summary.py $(CLOCK_RESULTS) $(LAYOUT_RESULTS)

# SLVT share, utilization, channels and routing layers
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
TARGETS_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TARGETS_SLICE_LEF) $(ASAP7_LEF_DIR)/fakeram_256x128.lef

$(LAYOUT_RESULTS): $(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST) $(FINAL_TOP_DEF) $(FINAL_SLICE_DEF) $(SLICE_FLOORPLAN_DEF) \
  $(SLICE_PLACED_DEF) $(TARGETS_SLICE_LEF) flow/targets/check_targets.py
	@mkdir -p $(dir $@)
	@rm -f $@
	python3 flow/targets/check_targets.py --top-netlist $(FINAL_TOP_NETLIST) --slice-netlist $(FINAL_SLICE_NETLIST) \
	  --top-def $(FINAL_TOP_DEF) --slice-floorplan-def $(SLICE_FLOORPLAN_DEF) --slice-placed-def $(SLICE_PLACED_DEF) \
	  --slice-final-def $(FINAL_SLICE_DEF) --lef $(TARGETS_LEFS) --slvt-limit $(SLVT_LIMIT) \
	  --utilization-target $(UTILIZATION_TARGET) --channel-limit $(CHANNEL_LIMIT) \
	  --results $@.new > $(dir $@)check_targets.log; mv $@.new $@

# functional placed instances of the block, a target of release 1.1 (design
# plan, Targets of release 1.1)
FUNCTIONAL_INSTANCE_LIMIT ?= 125000

.PHONY: check-instances
check-instances: $(FINAL_TOP_DEF) $(FINAL_SLICE_DEF) $(TARGETS_SLICE_LEF)
	@mkdir -p $(TARGETS_BUILD)/instances
	python3 flow/reports/instance_counts.py --slice-def $(FINAL_SLICE_DEF) --top-def $(FINAL_TOP_DEF) \
	  --lef $(TARGETS_LEFS) --counts $(TARGETS_BUILD)/instances/counts.rst --hold $(TARGETS_BUILD)/instances/hold_buffers.rst \
	  --functional-max $(FUNCTIONAL_INSTANCE_LIMIT)

# power of each level on the sign-off workload by group of instances, after
# that level's whole sign-off run
POWER_REPORTS = build/reports/power
.PHONY: power-groups
power-groups: $(POWER_REPORTS)/amo_slice/groups.txt $(POWER_REPORTS)/pincoya_amo/groups.txt

$(POWER_REPORTS)/%/groups.txt: build/signoff/%/power/instances.tsv flow/reports/power_groups.py \
  flow/reports/register_clock_power.tcl
	@mkdir -p $(dir $@)
	SIGNOFF_RUN=build/signoff/$* POWER_LIBS='$(call asap7_libs,TT)' POWER_OUT=$(dir $@)clock_pins.tsv \
	  openroad -no_splash -threads $(TARGETS_THREADS) -exit flow/reports/register_clock_power.tcl \
	  > $(dir $@)clock_pins.log 2>&1 || { tail -20 $(dir $@)clock_pins.log; exit 1; }
	python3 flow/reports/power_groups.py --instances $< --clock-pins $(dir $@)clock_pins.tsv \
	  --lef $(TARGETS_LEFS) > $@.new
	mv $@.new $@
	cat $@

# spare cells: every cell of the top's logic within reach of a cluster, and
# clusters in the slice (integration notes, Spare cells)
SPARE_REACH_UM ?= 40
SPARE_SLICE_CLUSTERS ?= 2
SPARES_BUILD = $(TARGETS_BUILD)/spares

.PHONY: check-spares check-spares-faults spare-lists
check-spares: $(FINAL_TOP_DEF) $(FINAL_SLICE_DEF) $(TARGETS_SLICE_LEF)
	python3 flow/spares/spare_cells.py check --top-def $(FINAL_TOP_DEF) --slice-def $(FINAL_SLICE_DEF) \
	  --lef $(TARGETS_LEFS) --reach $(SPARE_REACH_UM) --slice-clusters $(SPARE_SLICE_CLUSTERS)

# the check on copies of the final layouts with spares taken out or cut loose
check-spares-faults: $(FINAL_TOP_DEF) $(FINAL_SLICE_DEF) $(TARGETS_SLICE_LEF)
	SPARE_LEFS='$(TARGETS_LEFS)' bash tests/spare_faults.sh $(FINAL_TOP_DEF) $(FINAL_SLICE_DEF) $(SPARES_BUILD)/faults

# every spare and every cluster of each level, for the integration notes and the hand-off
spare-lists: $(FINAL_TOP_DEF) $(FINAL_SLICE_DEF) $(TARGETS_SLICE_LEF)
	@mkdir -p $(SPARES_BUILD)
	python3 flow/spares/spare_cells.py list $(FINAL_TOP_DEF) --lef $(TARGETS_LEFS) --out $(SPARES_BUILD)/pincoya_amo.csv
	python3 flow/spares/spare_cells.py list $(FINAL_TOP_DEF) --lef $(TARGETS_LEFS) --clusters \
	  --out $(SPARES_BUILD)/pincoya_amo_clusters.csv
	python3 flow/spares/spare_cells.py list $(FINAL_SLICE_DEF) --lef $(TARGETS_LEFS) --out $(SPARES_BUILD)/amo_slice.csv
	python3 flow/spares/spare_cells.py list $(FINAL_SLICE_DEF) --lef $(TARGETS_LEFS) --clusters \
	  --out $(SPARES_BUILD)/amo_slice_clusters.csv

include tools/targets.mk
