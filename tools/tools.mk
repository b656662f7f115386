# synthesis, layout, simulation and equivalence tools

# The layouts are built at the grade that the constraints give without
# SPEED_GRADE, so no tool or sub-make inherits it from the caller, not even
# from make's command line. The scripts that time a grade pass it themselves.
ifneq ($(origin SPEED_GRADE),undefined)
unexport SPEED_GRADE
endif
MAKEOVERRIDES := $(filter-out SPEED_GRADE=%,$(MAKEOVERRIDES))

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# $(call asap7_libs,SS|TT|FF)
asap7_libs = $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
ASAP7_SS_LIBS = $(call asap7_libs,SS)

# Only DFFHQNx1 to x3 have scan twins (SDFHx1 to x3), so every other flip-flop
# and latch is barred, with scan cells and clock gates, which the netlist gets
# only by instance or by the scan swap. The platform's small logic cells stay
# barred, named by family so that the delay cells HB1xp67 to HB4xp67 are free
# for hold repair.
ASAP7_SMALL_CELLS = A2O1A1*xp* AOI*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* O2A1O1*xp* OAI*xp* XNOR2xp* XOR2xp*
ASAP7_DONT_USE = DFFHQx4* DFFL* DFFASRHQN* ASYNC_DFF* SDF* DHL* DLL* ICG* *x1p*_ASAP7* \
  $(addsuffix _ASAP7*,$(ASAP7_SMALL_CELLS))

# gatesyn only warns (SDC-002) where an SDC line fails, and goes on without
# the rest of that command, so such a warning fails the step.
# $(call synthesize,TOP,FILES,SDC,PARAMETERS,OUT,THREADS)
define synthesize
@mkdir -p $(5)
@echo "synthesis of $(1) $(4) into $(5)"
@SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_PARAMETERS='$(4)' SYNTH_OUT='$(5)' \
SYNTH_LIBS='$(ASAP7_SS_LIBS)' SYNTH_DONT_USE='$(ASAP7_DONT_USE)' SYNTH_THREADS=$(6) \
  $(GATESYN) tools/synth.tcl > $(5)/synth.log 2>&1 || { tail -40 $(5)/synth.log; exit 1; }
@if grep -F '[SDC-002]' $(5)/synth.log; then \
  echo "synthesis: $(3) has lines that gatesyn could not run"; rm -f $(5)/synth.v; exit 1; fi
endef

# stock flow on the layout tool
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR) \
  DONT_USE_CELLS='$(ASAP7_DONT_USE)' SKIP_REPORT_METRICS=1

# slice synthesis
$(SLICE_BUILD)/synth/synth.v: $(SLICE_BUILD)/synth.inputs
	$(call synthesize,$(SLICE_TOP),$(SLICE_RTL),$(SLICE_FLOW_SDC),$(SLICE_PARAMETERS),$(SLICE_BUILD)/synth,$(SLICE_THREADS))
	@python3 tools/cell_counts.py $@

$(SLICE_BUILD)/depth_%/synth.v: $(SLICE_BUILD)/synth.inputs
	$(call synthesize,$(SLICE_TOP),$(SLICE_RTL),$(SLICE_FLOW_SDC),REPLY_DEPTH=$*,$(SLICE_BUILD)/depth_$*,$(SLICE_THREADS))

# slice layout: floorplan, then placement
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(SLICE_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(SLICE_BUILD)/orfs \
  NUM_CORES=$(SLICE_THREADS)
SLICE_RESULTS = $(SLICE_BUILD)/orfs/results/asap7/$(SLICE_TOP)/base

# Each stage saves its database beside the build and starts from the saved
# one of the stage before, because a floorplan that is run again empties the
# stock flow's folder even where its result has not changed.
# $(call save_stage,STOCK NAME,SAVED NAME)
define save_stage
cp $(SLICE_RESULTS)/$(1).odb $(SLICE_BUILD)/$(2).odb
cp $(SLICE_RESULTS)/$(1).sdc $(SLICE_BUILD)/$(2).sdc
endef

# $(call restore_stage,SAVED NAME,STOCK NAME)
define restore_stage
mkdir -p $(SLICE_RESULTS)
cp $(SLICE_BUILD)/$(1).odb $(SLICE_RESULTS)/$(2).odb
cp $(SLICE_BUILD)/$(1).sdc $(SLICE_RESULTS)/$(2).sdc
endef

$(SLICE_BUILD)/floorplan.def: $(SLICE_BUILD)/floorplan.inputs
	rm -rf $(SLICE_BUILD)/orfs
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_BUILD)/synth/synth.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_FLOW_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth > $(SLICE_BUILD)/floorplan.log 2>&1 || { tail -40 $(SLICE_BUILD)/floorplan.log; exit 1; }
	$(SLICE_ORFS) do-floorplan >> $(SLICE_BUILD)/floorplan.log 2>&1 || { tail -40 $(SLICE_BUILD)/floorplan.log; exit 1; }
	grep -E '^outline|FLW-09' $(SLICE_BUILD)/floorplan.log
	$(call save_stage,2_floorplan,floorplan)
	cp $(SLICE_RESULTS)/2_floorplan.def $@

$(SLICE_BUILD)/placed.def: $(SLICE_BUILD)/place.inputs
	$(call restore_stage,floorplan,2_floorplan)
	$(SLICE_ORFS) do-place > $(SLICE_BUILD)/place.log 2>&1 || { tail -40 $(SLICE_BUILD)/place.log; exit 1; }
	grep -E 'FLW-09' $(SLICE_BUILD)/place.log
	cp $(SLICE_RESULTS)/3_place.v $(SLICE_BUILD)/placed.v
	cp $(SLICE_BUILD)/orfs/reports/asap7/$(SLICE_TOP)/base/place_*.txt $(SLICE_BUILD)/
	$(call save_stage,3_place,placed)
	cp $(SLICE_RESULTS)/3_place.def $@
	cat $(SLICE_BUILD)/place_summary.txt

# equivalence of the placed netlist with the RTL
$(SLICE_BUILD)/equivalence/pass: $(SLICE_BUILD)/equivalence.inputs
	rm -rf $(SLICE_BUILD)/equivalence
	mkdir -p $(SLICE_BUILD)/equivalence/in
	@echo "reference of $(SLICE_TOP) for the equivalence check"
	@$(GATESYN) ref --top $(SLICE_TOP) $(addprefix --lib ,$(ASAP7_SS_LIBS)) --remove-port scan_out \
	  -o $(SLICE_BUILD)/equivalence/in/reference.v $(SLICE_RTL) > $(SLICE_BUILD)/equivalence/ref.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/equivalence/ref.log; exit 1; }
	@python3 tools/equivalence_job.py --netlist $(SLICE_BUILD)/placed.v --top $(SLICE_TOP) \
	  --folder $(SLICE_BUILD)/equivalence --stages $(SLICE_BUILD)/synth/stages --libs '$(ASAP7_SS_LIBS)' \
	  --threads $(SLICE_THREADS)
	cd $$(realpath $(SLICE_BUILD)/equivalence) && $(EQCHECK) --config job.yaml > equivalence.log 2>&1 \
	  || { tail -30 equivalence.log; exit 1; }
	tail -3 $(SLICE_BUILD)/equivalence/equivalence.log
	touch $@

# The tree builder spends skew on setup slack unless -max_skew bounds it. The
# other clock tree settings are the flow's (set_cts_config in its hook).
SLICE_CTS_ARGS = -max_skew 20

# slice layout: clock tree, routing, final database
SLICE_REPORTS = $(SLICE_BUILD)/orfs/reports/asap7/$(SLICE_TOP)/base

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/cts.inputs
	$(call restore_stage,placed,3_place)
	$(SLICE_ORFS) CTS_ARGS='$(SLICE_CTS_ARGS)' do-cts > $(SLICE_BUILD)/cts.log 2>&1 || { tail -40 $(SLICE_BUILD)/cts.log; exit 1; }
	cp $(SLICE_REPORTS)/cts_summary.txt $(SLICE_REPORTS)/cts_tree.txt $(SLICE_BUILD)/
	$(call save_stage,4_cts,cts)
	cat $(SLICE_BUILD)/cts_summary.txt

$(SLICE_BUILD)/routed.odb: $(SLICE_BUILD)/route.inputs
	$(call restore_stage,cts,4_cts)
	$(SLICE_ORFS) do-route > $(SLICE_BUILD)/route.log 2>&1 || { tail -40 $(SLICE_BUILD)/route.log; exit 1; }
	cp $(SLICE_REPORTS)/grt_summary.txt $(SLICE_REPORTS)/5_route_drc.rpt $(SLICE_BUILD)/
	$(call save_stage,5_route,routed)
	cat $(SLICE_BUILD)/grt_summary.txt
	grep -E 'GRT-0096|GRT-0101|Total Overflow|DRT-0199|Number of violations' $(SLICE_BUILD)/route.log | tail -6

$(SLICE_BUILD)/final.def: $(SLICE_BUILD)/final.inputs
	$(call restore_stage,routed,5_route)
	$(SLICE_ORFS) do-finish > $(SLICE_BUILD)/final.log 2>&1 || { tail -40 $(SLICE_BUILD)/final.log; exit 1; }
	cp $(SLICE_REPORTS)/final_*.txt $(SLICE_BUILD)/
	$(call save_stage,6_final,final)
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_BUILD)/final.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_BUILD)/final.spef
	cp $(SLICE_RESULTS)/6_final.def $@
	cat $(SLICE_BUILD)/final_summary.txt

# Each corner's timing view is written in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output.
SLICE_VIEW_CORNERS = slow:SS typical:TT fast:FF

$(SLICE_BUILD)/views/$(SLICE_TOP).lef: $(SLICE_BUILD)/views.inputs
	mkdir -p $(SLICE_BUILD)/views
	@set -e; for pair in $(SLICE_VIEW_CORNERS); do \
	  corner=$${pair%%:*}; \
	  echo "timing view of $(SLICE_TOP) at $$corner"; \
	  VIEW_CORNER=$$corner VIEW_LIBS="$(call asap7_libs,$${pair##*:})" VIEW_DEF=$(SLICE_BUILD)/final.def \
	  VIEW_SPEF=$(SLICE_BUILD)/final.spef VIEW_SDC=constraints/amo_slice/views.sdc VIEW_OUT=$(SLICE_BUILD)/views \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(LAYPNR) -threads $(SLICE_THREADS) -exit $(SLICE_FLOW)/write_views.tcl > $(SLICE_BUILD)/views/$$corner.log 2>&1 \
	    || { tail -30 $(SLICE_BUILD)/views/$$corner.log; exit 1; }; \
	done
	ls -l $(SLICE_BUILD)/views

# GDS, merged with the kit's cells by the stock flow
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/gds.inputs
	cp $(SLICE_BUILD)/final.def $(SLICE_RESULTS)/6_final.def
	$(SLICE_ORFS) do-gds > $(SLICE_BUILD)/gds.log 2>&1 || { tail -40 $(SLICE_BUILD)/gds.log; exit 1; }
	klayout -b -r $(SLICE_FLOW)/check_gds_pins.py -rd gds=$(SLICE_RESULTS)/6_final.gds
	cp $(SLICE_RESULTS)/6_final.gds $@
