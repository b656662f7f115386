# Each stage of the top reruns when the content of its inputs changes. Run
# alone (make -f), this file takes the tool layer and the stamp itself.

ifeq ($(origin ORFS),undefined)
SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE
include tools/tools.mk
.DEFAULT_GOAL := place-top
endif

ifeq ($(origin stamp),undefined)
# $(call stamp,FILE,INPUT FILES,SETTINGS)
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef
endif

TOP = pincoya_amo
TOP_BUILD = build/top
TOP_FLOW = flow/pincoya_amo
TOP_FUNC_SDC = constraints/pincoya_amo/func.sdc
TOP_FLOW_SDC = $(TOP_FUNC_SDC) constraints/pincoya_amo/clocks.sdc constraints/pincoya_amo/interface.sdc
TOP_FLOORPLAN_HOOKS = $(addprefix $(TOP_FLOW)/,config.mk outline.tcl macros.tcl pins.tcl power_grid.tcl write_floorplan.tcl bumps.csv)
TOP_PLACE_HOOKS = $(addprefix $(TOP_FLOW)/,config.mk place_report.tcl)
TOP_THREADS = 4

# The slice is a black box here, so its own source stays out of the list.
TOP_RTL := $(filter-out rtl/amo_slice.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || echo rtl/amo_pkg.sv $(filter-out rtl/amo_pkg.sv,$(wildcard rtl/*.sv))))

# slice views from the slice's build, and the SRAM's
SLICE_VIEWS ?= build/amo_slice/views
SLICE_LEF = $(SLICE_VIEWS)/amo_slice.lef
SLICE_LIB_SLOW = $(SLICE_VIEWS)/amo_slice_slow.lib
SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
  NUM_CORES=$(TOP_THREADS) SLICE_VIEWS=$(abspath $(SLICE_VIEWS))
TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/$(TOP)/base
TOP_REPORTS = $(TOP_BUILD)/orfs/reports/asap7/$(TOP)/base

.PHONY: synth-top floorplan-top place-top groute-top early-top picture-top

synth-top: $(TOP_BUILD)/synth/synth.v
floorplan-top: $(TOP_BUILD)/floorplan.def
place-top: $(TOP_BUILD)/placed.def
groute-top: $(TOP_BUILD)/groute_summary.txt
picture-top: runs/pincoya_amo_placed.png

# synthesis
# The top's reset synchronizers need the flip-flop with clear that the slice
# bars, and the slice and SRAM timing views go last, after the cells.
$(TOP_BUILD)/synth.inputs: FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_FLOW_SDC) $(SLICE_LIB_SLOW) tools/synth.tcl tools/tools.mk,$(TOP_RTL))

$(TOP_BUILD)/synth/synth.v: ASAP7_SS_LIBS += $(SLICE_LIB_SLOW) $(SRAM_LIB)
$(TOP_BUILD)/synth/synth.v: ASAP7_DONT_USE := $(filter-out DFFASRHQN*,$(ASAP7_DONT_USE))
$(TOP_BUILD)/synth/synth.v: $(TOP_BUILD)/synth.inputs
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_FUNC_SDC),,$(TOP_BUILD)/synth,$(TOP_THREADS))
	grep -E 'cells|registers|slack' $(TOP_BUILD)/synth/results.txt

# floorplan: outline, pins, macros, taps and grid
$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/synth/synth.v FORCE
	$(call stamp,$@,$< $(TOP_FLOORPLAN_HOOKS) $(TOP_FLOW_SDC) $(SLICE_LEF) $(SLICE_LIB_SLOW) tools/tools.mk,$(SLICE_VIEWS))

# Later results stay, since their own stamps rerun them when this output changes.
$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/floorplan.inputs
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FUNC_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth
	$(TOP_ORFS) do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.def $@

# timing-driven global placement, repair and legal placement
$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/floorplan.def FORCE
	$(call stamp,$@,$< $(TOP_PLACE_HOOKS),)

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/place.inputs
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.v $(TOP_BUILD)/placed.v
	cp $(TOP_REPORTS)/place_*.txt $(TOP_BUILD)/
	cp $(TOP_RESULTS)/3_place.def $@
	cat $(TOP_BUILD)/place_summary.txt

# global route of the placed top, for congestion in the spine
$(TOP_BUILD)/groute.inputs: $(TOP_BUILD)/placed.def FORCE
	$(call stamp,$@,$< $(TOP_FLOW)/global_route.tcl,)

$(TOP_BUILD)/groute_summary.txt: $(TOP_BUILD)/groute.inputs
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/global_route.tcl RUN_LOG_NAME_STEM=5_1_groute
	cp $(TOP_REPORTS)/groute_congestion.rpt $(TOP_REPORTS)/groute_spine.txt $(TOP_BUILD)/
	grep -A14 'Final congestion report' $(TOP_BUILD)/orfs/logs/asap7/$(TOP)/base/5_1_groute.log
	cat $(TOP_BUILD)/groute_spine.txt $(TOP_REPORTS)/groute_summary.txt
	cp $(TOP_REPORTS)/groute_summary.txt $@

# picture of the placed top
# It is drawn at 0.25 um a pixel, the coarsest at which standard cells still
# show, and then scaled down to keep the file small.
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SLICE_LEF) $(ASAP7_LEF_DIR)/fakeram_256x128.lef

runs/pincoya_amo_placed.png: $(TOP_BUILD)/placed.def $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_DEF=$(abspath $<) \
	  PICTURE_OUT=$(abspath $(TOP_BUILD)/placed.png) \
	  openroad -no_splash -threads $(TOP_THREADS) -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }
	convert $(TOP_BUILD)/placed.png -resize 900x -colors 64 $@

# sign-off's early checks on the placed top
early-top: $(TOP_BUILD)/placed.def
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/placed.def --out $(TOP_BUILD)/early -j $(TOP_THREADS)
