# synthesis, layout, simulation and equivalence tools
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Only DFFHQNx1 to x3 have scan twins (SDFHx1 to x3), so every other flip-flop
# and latch is barred, with scan cells and clock gates, which the netlist gets
# only by instance or by the scan swap.
ASAP7_DONT_USE = DFFHQx4* DFFL* DFFASRHQN* ASYNC_DFF* SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*

# $(call synthesize,TOP,FILES,SDC,PARAMETERS,OUT,THREADS)
define synthesize
@mkdir -p $(5)
@echo "synthesis of $(1) $(4) into $(5)"
@SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_PARAMETERS='$(4)' SYNTH_OUT='$(5)' \
SYNTH_LIBS='$(ASAP7_SS_LIBS)' SYNTH_DONT_USE='$(ASAP7_DONT_USE)' SYNTH_THREADS=$(6) \
  $(GATESYN) tools/synth.tcl > $(5)/synth.log 2>&1 || { tail -40 $(5)/synth.log; exit 1; }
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

$(SLICE_BUILD)/floorplan.def: $(SLICE_BUILD)/floorplan.inputs
	rm -rf $(SLICE_BUILD)/orfs
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_BUILD)/synth/synth.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_FLOW_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth > $(SLICE_BUILD)/floorplan.log 2>&1 || { tail -40 $(SLICE_BUILD)/floorplan.log; exit 1; }
	$(SLICE_ORFS) do-floorplan >> $(SLICE_BUILD)/floorplan.log 2>&1 || { tail -40 $(SLICE_BUILD)/floorplan.log; exit 1; }
	grep -E '^outline|FLW-09' $(SLICE_BUILD)/floorplan.log
	cp $(SLICE_RESULTS)/2_floorplan.def $@

$(SLICE_BUILD)/placed.def: $(SLICE_BUILD)/place.inputs
	$(SLICE_ORFS) do-place > $(SLICE_BUILD)/place.log 2>&1 || { tail -40 $(SLICE_BUILD)/place.log; exit 1; }
	grep -E 'FLW-09' $(SLICE_BUILD)/place.log
	cp $(SLICE_RESULTS)/3_place.v $(SLICE_BUILD)/placed.v
	cp $(SLICE_BUILD)/orfs/reports/asap7/$(SLICE_TOP)/base/place_*.txt $(SLICE_BUILD)/
	cp $(SLICE_RESULTS)/3_place.def $@
	cat $(SLICE_BUILD)/place_summary.txt

# equivalence of the placed netlist with the RTL
$(SLICE_BUILD)/eqcheck/pass: $(SLICE_BUILD)/eqcheck.inputs
	rm -rf $(SLICE_BUILD)/eqcheck
	mkdir -p $(SLICE_BUILD)/eqcheck/in
	@echo "reference of $(SLICE_TOP) for the equivalence check"
	@$(GATESYN) ref --top $(SLICE_TOP) $(addprefix --lib ,$(ASAP7_SS_LIBS)) --remove-port scan_out \
	  -o $(SLICE_BUILD)/eqcheck/in/reference.v $(SLICE_RTL) > $(SLICE_BUILD)/eqcheck/ref.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/eqcheck/ref.log; exit 1; }
	@python3 tools/eqcheck_job.py --netlist $(SLICE_BUILD)/placed.v --top $(SLICE_TOP) \
	  --folder $(SLICE_BUILD)/eqcheck --stages $(SLICE_BUILD)/synth/stages --libs '$(ASAP7_SS_LIBS)' \
	  --threads $(SLICE_THREADS)
	cd $$(realpath $(SLICE_BUILD)/eqcheck) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -30 eqcheck.log; exit 1; }
	tail -3 $(SLICE_BUILD)/eqcheck/eqcheck.log
	touch $@
