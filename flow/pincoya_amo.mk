# Each stage of the top reruns when the content of its inputs changes. Run
# alone (make -f), this file takes the tool layer and the stamp itself.

ifeq ($(origin ORFS),undefined)
SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE
include tools/tools.mk
.DEFAULT_GOAL := place-top
endif
include tools/top_flow.mk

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
TOP_LAYOUT_SDC = constraints/pincoya_amo/flow.sdc
TOP_FLOW_SDC = $(TOP_FUNC_SDC) constraints/pincoya_amo/clocks.sdc constraints/pincoya_amo/interface.sdc
TOP_FLOORPLAN_HOOKS = $(addprefix $(TOP_FLOW)/,config.mk outline.tcl macros.tcl after_floorplan.tcl pins.tcl power_grid.tcl \
  write_floorplan.tcl bumps.csv) flow/scan/swap.tcl flow/amo_slice/dont_use.tcl
TOP_PLACE_HOOKS = $(addprefix $(TOP_FLOW)/,config.mk scan_stitch.tcl clamps.tcl place_report.tcl) flow/scan/chains.tcl \
  flow/amo_slice/scan_enable_tree.tcl flow/spares/spares.tcl flow/crosstalk/layer_rc.tcl
TOP_CTS_HOOKS = $(addprefix $(TOP_FLOW)/,config.mk clock_tree.tcl after_tree.tcl clock_report.tcl) \
  flow/amo_slice/summary.tcl flow/crosstalk/layer_rc.tcl
TOP_ROUTE_HOOKS = $(addprefix $(TOP_FLOW)/,config.mk route_report.tcl clock_report.tcl) flow/amo_slice/summary.tcl \
  flow/crosstalk/spacing.tcl flow/crosstalk/layer_rc.tcl
TOP_FINAL_HOOKS = $(addprefix $(TOP_FLOW)/,config.mk layer_rc.tcl final_report.tcl clock_report.tcl) \
  flow/amo_slice/summary.tcl
TOP_THREADS = 8
SIGNOFF_JOBS ?= 4

# The slice is a black box here, so its own source stays out of the list.
TOP_RTL := $(filter-out rtl/amo_slice.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || echo rtl/amo_pkg.sv $(filter-out rtl/amo_pkg.sv,$(wildcard rtl/*.sv))))

# slice views from the slice's build, and the SRAM's
SLICE_VIEWS ?= build/amo_slice/views
SLICE_LEF = $(SLICE_VIEWS)/amo_slice.lef
SLICE_LIB_SLOW = $(SLICE_VIEWS)/amo_slice_slow.lib
SLICE_LIB_FAST = $(SLICE_VIEWS)/amo_slice_fast.lib
SLICE_GDS ?= build/amo_slice/final.gds
SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
  NUM_CORES=$(TOP_THREADS) SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) SLICE_GDS=$(abspath $(SLICE_GDS))
TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/$(TOP)/base
TOP_REPORTS = $(TOP_BUILD)/orfs/reports/asap7/$(TOP)/base

# Each stage saves its database beside the build and the next one starts from
# that copy, because a floorplan that is run again empties the stock flow's
# folder.
# $(call save_top_stage,STOCK NAME,SAVED NAME)
define save_top_stage
cp $(TOP_RESULTS)/$(1).odb $(TOP_BUILD)/$(2).odb
cp $(TOP_RESULTS)/$(1).sdc $(TOP_BUILD)/$(2).sdc
endef

# $(call restore_top_stage,SAVED NAME,STOCK NAME)
define restore_top_stage
mkdir -p $(TOP_RESULTS)
cp $(TOP_BUILD)/$(1).odb $(TOP_RESULTS)/$(2).odb
cp $(TOP_BUILD)/$(1).sdc $(TOP_RESULTS)/$(2).sdc
endef

.PHONY: synth-top floorplan-top place-top groute-top cts-top route-top crosstalk-top final-top gds-top
.PHONY: early-top picture-top signoff-top

synth-top: $(TOP_BUILD)/synth/synth.v
floorplan-top: $(TOP_BUILD)/floorplan.def
place-top: $(TOP_BUILD)/placed.def
groute-top: $(TOP_BUILD)/groute_summary.txt
cts-top: $(TOP_BUILD)/cts.odb
route-top: $(TOP_BUILD)/routed.odb
crosstalk-top: $(TOP_BUILD)/crosstalk.odb
final-top: $(TOP_BUILD)/final.def
gds-top: $(TOP_BUILD)/final.gds
picture-top: runs/pincoya_amo_placed.png runs/pincoya_amo_final.png runs/pincoya_amo_spine_congestion.png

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
	$(call stamp,$@,$< $(TOP_FLOORPLAN_HOOKS) $(TOP_FLOW_SDC) $(TOP_LAYOUT_SDC) $(SLICE_LEF) $(SLICE_LIB_SLOW) tools/tools.mk,$(SLICE_VIEWS))

# Later results stay, since their own stamps rerun them when this output changes.
$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/floorplan.inputs
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_LAYOUT_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth > $(TOP_BUILD)/floorplan.log 2>&1 || { tail -40 $(TOP_BUILD)/floorplan.log; exit 1; }
	$(TOP_ORFS) do-floorplan >> $(TOP_BUILD)/floorplan.log 2>&1 || { tail -40 $(TOP_BUILD)/floorplan.log; exit 1; }
	grep -E '^outline|FLW-09' $(TOP_BUILD)/floorplan.log
	$(call save_top_stage,2_floorplan,floorplan)
	cp $(TOP_RESULTS)/2_floorplan.def $@

# timing-driven global placement, repair and legal placement
$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/floorplan.def FORCE
	$(call stamp,$@,$< $(TOP_PLACE_HOOKS) $(TOP_FLOW_SDC) $(TOP_LAYOUT_SDC),)

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/place.inputs
	$(call restore_top_stage,floorplan,2_floorplan)
	$(TOP_ORFS) do-place > $(TOP_BUILD)/place.log 2>&1 || { tail -40 $(TOP_BUILD)/place.log; exit 1; }
	grep -E 'FLW-09' $(TOP_BUILD)/place.log
	cp $(TOP_RESULTS)/3_place.v $(TOP_BUILD)/placed.v
	cp $(TOP_REPORTS)/place_*.txt $(TOP_BUILD)/
	$(call save_top_stage,3_place,placed)
	cp $(TOP_RESULTS)/3_place.def $@
	cat $(TOP_BUILD)/place_summary.txt

# global route of the placed top, for congestion in the spine
$(TOP_BUILD)/groute.inputs: $(TOP_BUILD)/placed.def FORCE
	$(call stamp,$@,$< $(TOP_FLOW)/global_route.tcl,)

$(TOP_BUILD)/groute_summary.txt: $(TOP_BUILD)/groute.inputs
	$(call restore_top_stage,placed,3_place)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/global_route.tcl RUN_LOG_NAME_STEM=5_1_groute \
	  > $(TOP_BUILD)/groute.log 2>&1 || { tail -40 $(TOP_BUILD)/groute.log; exit 1; }
	cp $(TOP_REPORTS)/groute_congestion.rpt $(TOP_REPORTS)/groute_spine.txt $(TOP_REPORTS)/groute_spine.ppm $(TOP_BUILD)/
	grep -A14 'Final congestion report' $(TOP_BUILD)/groute.log
	cat $(TOP_BUILD)/groute_spine.txt $(TOP_REPORTS)/groute_summary.txt
	cp $(TOP_REPORTS)/groute_summary.txt $@

# clock tree, then repair against the tree's own arrivals
$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/placed.def FORCE
	$(call stamp,$@,$< $(TOP_CTS_HOOKS) $(TOP_FLOW_SDC) $(TOP_LAYOUT_SDC) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) tools/tools.mk tools/top_flow.mk tools/top_settings.tcl,)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.inputs
	$(call restore_top_stage,placed,3_place)
	$(TOP_ORFS) CTS_ARGS='$(TOP_CTS_ARGS)' do-cts > $(TOP_BUILD)/cts.log 2>&1 || { tail -40 $(TOP_BUILD)/cts.log; exit 1; }
	grep -E 'FLW-09' $(TOP_BUILD)/cts.log
	cp $(TOP_REPORTS)/cts_summary.txt $(TOP_REPORTS)/cts_clock.txt $(TOP_BUILD)/
	$(call save_top_stage,4_cts,cts)
	cat $(TOP_BUILD)/cts_summary.txt $(TOP_BUILD)/cts_clock.txt

# global and detailed routing, fill
$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/cts.odb FORCE
	$(call stamp,$@,$< $(TOP_ROUTE_HOOKS) tools/tools.mk tools/top_flow.mk,)

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/route.inputs
	$(call restore_top_stage,cts,4_cts)
	$(TOP_ORFS) do-route > $(TOP_BUILD)/route.log 2>&1 || { tail -40 $(TOP_BUILD)/route.log; exit 1; }
	cp $(TOP_REPORTS)/grt_summary.txt $(TOP_REPORTS)/grt_clock.txt $(TOP_REPORTS)/5_route_drc.rpt $(TOP_BUILD)/
	$(call save_top_stage,5_route,routed)
	cat $(TOP_BUILD)/grt_summary.txt
	grep -E 'GRT-0096|GRT-0101|Total Overflow|DRT-0199|Number of violations' $(TOP_BUILD)/route.log | tail -6

# crosstalk stage: the cells of its first table get new masters where they
# stand, the buffers of its second get a delay cell ahead of their input, and
# their nets are routed again (flow/pincoya_amo/crosstalk_stage.tcl)
TOP_CROSSTALK_CELLS = $(TOP_FLOW)/crosstalk_cells.tsv
TOP_CROSSTALK_DELAYS = $(TOP_FLOW)/crosstalk_delays.tsv
TOP_CROSSTALK_HOOKS = $(TOP_FLOW)/crosstalk_stage.tcl $(TOP_CROSSTALK_CELLS) $(TOP_CROSSTALK_DELAYS) flow/eco/resize.tcl \
  $(TOP_FLOW)/config.mk

$(TOP_BUILD)/crosstalk.inputs: $(TOP_BUILD)/routed.odb FORCE
	$(call stamp,$@,$< $(TOP_CROSSTALK_HOOKS) tools/tools.mk tools/top_flow.mk,)

$(TOP_BUILD)/crosstalk.odb: $(TOP_BUILD)/crosstalk.inputs
	$(call restore_top_stage,routed,5_route)
	rm -rf $(TOP_BUILD)/crosstalk
	mkdir -p $(TOP_BUILD)/crosstalk
	$(TOP_ORFS) CROSSTALK_STAGE_OUT=$(abspath $(TOP_BUILD)/crosstalk) CROSSTALK_STAGE_CELLS=$(abspath $(TOP_CROSSTALK_CELLS)) \
	  CROSSTALK_STAGE_DELAYS=$(abspath $(TOP_CROSSTALK_DELAYS)) \
	  run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/crosstalk_stage.tcl RUN_LOG_NAME_STEM=5_4_crosstalk \
	  > $(TOP_BUILD)/crosstalk.log 2>&1 || { tail -40 $(TOP_BUILD)/crosstalk.log; exit 1; }
	grep -E 'FLW-0947|DRT-0199|Number of violations' $(TOP_BUILD)/crosstalk.log | tail -3
	grep 'Number of violations' $(TOP_BUILD)/crosstalk.log | tail -1 | grep -q '= 0\.'
	cp $(TOP_RESULTS)/5_route_crosstalk.odb $@
	cp $(TOP_BUILD)/routed.sdc $(TOP_BUILD)/crosstalk.sdc

# TOP_CROSSTALK_STAGE = 0 finishes the routed database without the stage, the
# layout on which the stage's table is made (make crosstalk-sizes).
TOP_CROSSTALK_STAGE ?= 1
TOP_FINAL_START = $(if $(filter 1,$(TOP_CROSSTALK_STAGE)),crosstalk,routed)

# final database, extraction and reports
$(TOP_BUILD)/final.inputs: $(TOP_BUILD)/$(TOP_FINAL_START).odb FORCE
	$(call stamp,$@,$< $(TOP_FINAL_HOOKS) tools/tools.mk tools/top_flow.mk,)

$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.inputs
	$(call restore_top_stage,$(TOP_FINAL_START),5_route)
	$(TOP_ORFS) do-finish > $(TOP_BUILD)/final.log 2>&1 || { tail -40 $(TOP_BUILD)/final.log; exit 1; }
	cp $(TOP_REPORTS)/final_*.txt $(TOP_BUILD)/
	$(call save_top_stage,6_final,final)
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_BUILD)/final.spef
	cp $(TOP_RESULTS)/6_final.def $@
	cat $(TOP_BUILD)/final_summary.txt $(TOP_BUILD)/final_clock.txt

# GDS, merged with the kit's cells and the slice's own GDS
$(TOP_BUILD)/gds.inputs: $(TOP_BUILD)/final.def FORCE
	$(call stamp,$@,$< $(SLICE_GDS) tools/tools.mk,)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.inputs
	cp $(TOP_BUILD)/final.def $(TOP_RESULTS)/6_final.def
	$(TOP_ORFS) do-gds > $(TOP_BUILD)/gds.log 2>&1 || { tail -40 $(TOP_BUILD)/gds.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.gds $@

# the whole sign-off of the routed top; the slice's own run must have passed
signoff-top: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$(TOP).toml --out build/signoff/$(TOP)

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

runs/pincoya_amo_final.png: $(TOP_BUILD)/final.def $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_DEF=$(abspath $<) \
	  PICTURE_OUT=$(abspath $(TOP_BUILD)/final.png) \
	  openroad -no_splash -threads $(TOP_THREADS) -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/picture_final.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/picture_final.log; exit 1; }
	convert $(TOP_BUILD)/final.png -resize 900x -colors 64 $@

# congestion map of the spine, one pixel a bin, scaled up
runs/pincoya_amo_spine_congestion.png: $(TOP_BUILD)/groute_summary.txt
	convert $(TOP_BUILD)/groute_spine.ppm -filter point -resize 2000% $@

# the placed top against its floorplan targets (the plan's and the flow's own)
# TOP_CHECK_DEF=build/top/final.def checks the routed top the same way.
TOP_CHECK_DEF ?= $(TOP_BUILD)/placed.def
.PHONY: check-floorplan-top
check-floorplan-top: $(TOP_BUILD)/placed.def
	TOP_DEF=$(TOP_CHECK_DEF) OUTLINE_MK=$(TOP_BUILD)/orfs/outline.mk FLOW_CONFIG=$(TOP_FLOW)/config.mk \
	SLICE_LEF=$(SLICE_LEF) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_splash -exit flow/check_floorplan_top.tcl

# The flow's own DRC step, the platform's KLayout deck over the whole merged
# GDS, outside CI. Sign-off checks a sample of the top's windows. The deck's
# latch-up rule grows every active area by 30 um, and its cost grows much faster
# than the area: one run over the whole die, and runs on six strips of it, were
# still in that rule after an hour. The die is cut into tiles of 20 um instead,
# each with a margin whose markers belong to its neighbour, and the tiles run
# side by side. The rules with markers are held to those that sign-off's run on
# the same GDS met, after a second pass (drc-judge-top, see drc_summary.py):
# tiles with latch-up markers are cut again with a margin of 8 um, so that each
# clip of 36 um holds one of a slice's tap columns, which stand at most 25 um
# apart, and the kit cells that hold markers of other rules are checked alone.
TOP_DRC = $(TOP_BUILD)/drc_tiles
TOP_DRC_TILE_UM = 20
TOP_DRC_MARGIN_UM = 2
TOP_DRC_WIDE_MARGIN_UM = 8
TOP_DRC_JOBS = 12
TOP_DRC_KNOWN ?= build/signoff/$(TOP)/drc/violations.txt
TOP_DRC_DECK = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
TOP_DRC_KIT_GDS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# $(call top_drc_deck,FOLDER) runs the deck on each FOLDER/NAME.gds that stdin names
top_drc_deck = xargs -r -P $(TOP_DRC_JOBS) -I{} sh -c \
	  'klayout -zz -rd in_gds=$(abspath $(1))/{}.gds -rd report_file=$(abspath $(1))/{}.lyrdb \
	    -r $(TOP_DRC_DECK) > $(1)/{}.log 2>&1 || { echo "$(1)/{}: the deck failed"; tail -5 $(1)/{}.log; exit 1; }'
.PHONY: drc-full-top
drc-full-top: $(TOP_BUILD)/final.gds
	test -s $(TOP_DRC_KNOWN) || { echo "drc: $(TOP_DRC_KNOWN) is missing; run the top's sign-off first"; exit 1; }
	rm -rf $(TOP_DRC)
	mkdir -p $(TOP_DRC)
	klayout -b -r $(TOP_FLOW)/drc_tiles.py -rd gds=$(abspath $<) -rd out=$(abspath $(TOP_DRC)) \
	  -rd tile=$(TOP_DRC_TILE_UM) -rd margin=$(TOP_DRC_MARGIN_UM)
	cut -d' ' -f1 $(TOP_DRC)/tiles.txt | $(call top_drc_deck,$(TOP_DRC))
	$(MAKE) -f flow/$(TOP).mk --no-print-directory drc-judge-top

# the second pass and the summary, on the tiles' reports as they stand
.PHONY: drc-judge-top
drc-judge-top:
	test -s $(TOP_DRC)/tiles.txt || { echo "drc: no tiles in $(TOP_DRC); run drc-full-top"; exit 1; }
	rm -rf $(TOP_DRC)/wide $(TOP_DRC)/cells
	python3 $(TOP_FLOW)/drc_summary.py --tiles $(TOP_DRC)/tiles.txt --known $(TOP_DRC_KNOWN) --needs $(TOP_DRC)
	if [ -s $(TOP_DRC)/wide.txt ]; then \
	  klayout -b -r $(TOP_FLOW)/drc_tiles.py -rd gds=$(abspath $(TOP_BUILD)/final.gds) -rd out=$(abspath $(TOP_DRC))/wide \
	    -rd tile=$(TOP_DRC_TILE_UM) -rd margin=$(TOP_DRC_WIDE_MARGIN_UM) -rd names=$(abspath $(TOP_DRC))/wide.txt \
	  && cat $(TOP_DRC)/wide.txt | $(call top_drc_deck,$(TOP_DRC)/wide); fi
	if [ -s $(TOP_DRC)/cells.txt ]; then \
	  klayout -b -r $(TOP_FLOW)/drc_cells.py -rd kit="$(TOP_DRC_KIT_GDS)" -rd names=$(abspath $(TOP_DRC))/cells.txt \
	    -rd out=$(abspath $(TOP_DRC))/cells \
	  && cat $(TOP_DRC)/cells.txt | $(call top_drc_deck,$(TOP_DRC)/cells); fi
	python3 $(TOP_FLOW)/drc_summary.py --tiles $(TOP_DRC)/tiles.txt --known $(TOP_DRC_KNOWN) \
	  --wide $(TOP_DRC)/wide --cells $(TOP_DRC)/cells | tee $(TOP_DRC)/summary.txt; \
	  exit $${PIPESTATUS[0]}

# sign-off's early checks on the placed top
early-top: $(TOP_BUILD)/placed.def
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/placed.def --out $(TOP_BUILD)/early -j 4
