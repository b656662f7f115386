# Release 1.2 as an ECO on the layout of release 1.1. The base RTL and bench
# stay as released, and every change to them is a patch in eco/ that is applied
# to a copy under build/eco/source.

ECO_BUILD = build/eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = $(ECO_BUILD)/design.json

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

$(ECO_BUILD)/source.inputs: FORCE
	$(call stamp,$@,$(ECO_PATCHES) eco/design.py design.json $(wildcard rtl/*.sv) $(wildcard tb/*),)

$(ECO_DESIGN): $(ECO_BUILD)/source.inputs
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	@set -e; for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch --quiet --no-backup-if-mismatch --forward -p1 -d $(ECO_SOURCE) < $$patch; \
	done
	python3 eco/design.py --design design.json --source $(ECO_SOURCE) --out $@

# synthesis of the patched RTL, for the equivalence of the edited netlist
# The slice stays a black box, as in the top's own synthesis.
ECO_TOP_RTL = $(filter-out %/amo_slice.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null))
ECO_THREADS = 8
ECO_SLICE_VIEWS = build/amo_slice/views

$(ECO_BUILD)/synth.inputs: $(ECO_DESIGN) FORCE
	$(call stamp,$@,$(ECO_DESIGN) $(ECO_TOP_RTL) constraints/pincoya_amo/func.sdc $(ECO_SLICE_VIEWS)/amo_slice_slow.lib tools/synth.tcl tools/tools.mk,$(ECO_TOP_RTL))

$(ECO_BUILD)/synth/synth.v: ASAP7_SS_LIBS += $(ECO_SLICE_VIEWS)/amo_slice_slow.lib $(ASAP7_LIB_DIR)/fakeram_256x128.lib
$(ECO_BUILD)/synth/synth.v: ASAP7_DONT_USE := $(filter-out DFFASRHQN*,$(ASAP7_DONT_USE))
$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/synth.inputs
	$(call synthesize,pincoya_amo,$(ECO_TOP_RTL),constraints/pincoya_amo/func.sdc,,$(ECO_BUILD)/synth,$(ECO_THREADS))
	grep -E 'cells|registers|slack' $(ECO_BUILD)/synth/results.txt

# the edit on the routed top of release 1.1
# The stock flow's stages run in a folder of their own, started from copies of
# the release's routed database, so that the release's own build stays intact.
ECO_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/pincoya_amo/config.mk WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs \
  NUM_CORES=$(ECO_THREADS) SLICE_VIEWS=$(abspath $(ECO_SLICE_VIEWS)) SLICE_GDS=$(abspath build/amo_slice/final.gds)
ECO_RESULTS = $(ECO_BUILD)/orfs/results/asap7/pincoya_amo/base
ECO_REPORTS = $(ECO_BUILD)/orfs/reports/asap7/pincoya_amo/base
ECO_LAYOUT_SCRIPTS = $(wildcard flow/eco/*.tcl flow/eco/*.tsv)

$(ECO_BUILD)/layout.inputs: build/top/routed.odb FORCE
	$(call stamp,$@,build/top/routed.odb build/top/routed.sdc build/top/orfs/outline.mk $(ECO_LAYOUT_SCRIPTS) \
	  flow/pincoya_amo/config.mk tools/tools.mk,$(ECO_THREADS))

$(ECO_BUILD)/routed.odb: $(ECO_BUILD)/layout.inputs
	rm -rf $(ECO_BUILD)/orfs $(ECO_BUILD)/layout
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/layout
	cp build/top/orfs/outline.mk $(ECO_BUILD)/orfs/
	cp build/top/routed.odb $(ECO_RESULTS)/5_route.odb
	cp build/top/routed.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) ECO_OUT=$(abspath $(ECO_BUILD)/layout) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=eco \
	  > $(ECO_BUILD)/layout/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/layout/eco.log; exit 1; }
	grep -E '^eco:' $(ECO_BUILD)/layout/eco.log
	grep -v '^filler' $(ECO_BUILD)/layout/changes.txt
	cp $(ECO_RESULTS)/5_eco.odb $@
	cp build/top/routed.sdc $(ECO_BUILD)/routed.sdc

# fill, extraction and the final reports, then the GDS with the slice's merged in
$(ECO_BUILD)/final.inputs: $(ECO_BUILD)/routed.odb FORCE
	$(call stamp,$@,$< $(addprefix flow/pincoya_amo/,config.mk layer_rc.tcl final_report.tcl clock_report.tcl) \
	  flow/amo_slice/summary.tcl tools/tools.mk,)

$(ECO_BUILD)/final.def: $(ECO_BUILD)/final.inputs
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BUILD)/routed.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_BUILD)/routed.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) TOP_TIMING_SDC=$(CURDIR)/constraints/pincoya_amo/flow.sdc do-finish > $(ECO_BUILD)/final.log 2>&1 \
	  || { tail -40 $(ECO_BUILD)/final.log; exit 1; }
	cp $(ECO_REPORTS)/final_*.txt $(ECO_BUILD)/
	cp $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/final.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_BUILD)/final.sdc
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_BUILD)/final.spef
	cp $(ECO_RESULTS)/6_final.def $@
	cat $(ECO_BUILD)/final_summary.txt $(ECO_BUILD)/final_clock.txt

$(ECO_BUILD)/gds.inputs: $(ECO_BUILD)/final.def FORCE
	$(call stamp,$@,$< build/amo_slice/final.gds tools/tools.mk,)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.inputs
	cp $(ECO_BUILD)/final.def $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds > $(ECO_BUILD)/gds.log 2>&1 || { tail -40 $(ECO_BUILD)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@

.PHONY: eco-synth eco-layout eco-final eco-gds
eco-synth: $(ECO_BUILD)/synth/synth.v
eco-layout: $(ECO_BUILD)/routed.odb
eco-final: $(ECO_BUILD)/final.def
eco-gds: $(ECO_BUILD)/final.gds

# the ECO's whole sign-off
eco-signoff: $(ECO_BUILD)/synth/synth.v $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/pincoya_amo_eco.toml --out build/signoff/pincoya_amo_eco

# the project's own scripts on the ECO's netlists, with the patched sources
ECO_CHECKS = FINAL_TOP_NETLIST=$(ECO_BUILD)/final.v FINAL_TOP_DEF=$(ECO_BUILD)/final.def \
  FINAL_TOP_SPEF=build/signoff/pincoya_amo_eco/parasitics/SS.spef TARGETS_BUILD=$(ECO_BUILD)/targets
ECO_TESTS = TESTS_BUILD=$(ECO_BUILD)/tests TESTS_DESIGN_JSON=$(ECO_DESIGN) BENCH_DIR=$(ECO_SOURCE)/tb \
  FINAL_TESTS_TOP=$(ECO_BUILD)/final.v

.PHONY: eco-signoff eco-checks
eco-checks:
	test -s build/signoff/pincoya_amo_eco/parasitics/SS.spef || { echo "eco: run eco-signoff first"; exit 1; }
	$(MAKE) flat-timing check-targets $(ECO_CHECKS)
	$(MAKE) top-check-floorplan TOP_CHECK_DEF=$(ECO_BUILD)/final.def
	$(MAKE) $(ECO_TESTS) $(ECO_BUILD)/tests/final/netlist.f
	$(MAKE) check-isolation $(ECO_TESTS) ISOLATION_NETLIST=$(ECO_BUILD)/final.v
	$(MAKE) scan-shift $(ECO_TESTS) SCAN_TOP=pincoya_amo \
	  SCAN_NETLIST='$(ECO_BUILD)/final.v build/amo_slice/final.v models/fakeram_256x128.v'
	$(MAKE) reset-x power-cut $(ECO_TESTS) TESTS_DESIGNS='$(ECO_BUILD)/tests/rtl.f $(ECO_BUILD)/tests/final/netlist.f'
	$(MAKE) check-instances $(ECO_CHECKS)

# The record-field stimulus on release 1.1: the patched bench with the bank map
# and ID of release 1.1, on the base RTL, in the one run that carries it.
ECO_BEFORE = $(ECO_BUILD)/before
ECO_BEFORE_RTL = rtl/amo_pkg.sv $(filter-out rtl/amo_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ECO_BEFORE_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
ECO_BEFORE_BENCH = $(addprefix $(ECO_SOURCE)/tb/,amo_ref_pkg.sv bank_model.sv pincoya_tb.sv)

.PHONY: eco-record-field-before
eco-record-field-before: $(ECO_DESIGN)
	rm -rf $(ECO_BEFORE)
	mkdir -p $(ECO_BEFORE)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DBANK_MAP_RELEASE_1_1 \
	  --timescale 1ns/1ps --top-module pincoya_tb -O2 -j 4 --Mdir $(ECO_BEFORE)/obj -o pincoya_tb \
	  $(ECO_BEFORE_RTL) models/fakeram_256x128.v $(ECO_BEFORE_CELLS) $(ECO_BEFORE_BENCH) \
	  +incdir+$(ECO_SOURCE)/tb > $(ECO_BEFORE)/build.log 2>&1 || { tail -40 $(ECO_BEFORE)/build.log; exit 1; }
	$(ECO_BEFORE)/obj/pincoya_tb +test=same_address +seed=2 +period_ns=0.941 > $(ECO_BEFORE)/run.log 2>&1
	grep '^FIGURE' $(ECO_BEFORE)/run.log
	grep -qx 'BENCH PASS' $(ECO_BEFORE)/run.log

# the crosstalk bound on the ECO's netlists and sign-off extraction
.PHONY: eco-crosstalk
eco-crosstalk:
	$(MAKE) crosstalk $(ECO_CHECKS) FINAL_TOP_FAST_SPEF=build/signoff/pincoya_amo_eco/parasitics/FF.spef \
	  CROSSTALK_BUILD=$(ECO_BUILD)/crosstalk

# trial sizes for the crosstalk stage's tables, on the ECO's bound runs
.PHONY: eco-crosstalk-sizes
eco-crosstalk-sizes:
	$(MAKE) crosstalk-sizes $(ECO_CHECKS) FINAL_TOP_FAST_SPEF=build/signoff/pincoya_amo_eco/parasitics/FF.spef \
	  CROSSTALK_BUILD=$(ECO_BUILD)/crosstalk CROSSTALK_ROOM_DB=$(ECO_BUILD)/routed.odb
