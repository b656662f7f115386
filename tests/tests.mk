# included after tools/tools.mk
include tools/sim.mk

TESTS_BUILD = build/tests
TESTS_CELLS = $(TESTS_BUILD)/cells.json
TESTS_DESIGN_JSON ?= design.json
TESTS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TESTS_DESIGN_JSON)"))["files"]))' 2>/dev/null)
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODEL_FILES = $(foreach group,INVBUF SIMPLE AO OA,$(KIT_MODELS)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
  $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
TESTS_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
TESTS_VTS = R L SL
TESTS_CELL_MODELS = $(foreach vt,$(TESTS_VTS),$(TESTS_BUILD)/cells/asap7_$(vt).v)

# netlists that the scripts take by default
TOP_NETLIST ?= build/top/synth/synth.v
SLICE_NETLIST ?= build/amo_slice/placed.v
SLICE_NAMES ?= build/amo_slice/synth/synth.v
SLICE_SYNTH_REPORT ?= $(dir $(SLICE_NAMES))results.txt
SCAN_NETLIST ?= $(SLICE_NETLIST)
SCAN_TOP ?= amo_slice
ISOLATION_NETLIST ?= $(TOP_NETLIST)

# design file lists: the RTL, and the synthesized top with the slice netlist
TESTS_DESIGNS ?= $(TESTS_BUILD)/rtl.f $(TESTS_BUILD)/netlist.f

.PHONY: power-cut reset-x scan-shift check-isolation tests

tests: check-isolation scan-shift reset-x power-cut

# the slice's placement writes its netlist beside the DEF
build/amo_slice/placed.v: build/amo_slice/placed.def

# synthesis writes its report beside the netlist
$(SLICE_SYNTH_REPORT): $(SLICE_NAMES) ;

# pins and functions of every cell, read once from the timing libraries
$(TESTS_CELLS): tests/netlist.py $(ASAP7_SS_LIBS) $(TESTS_MACRO_LIBS)
	@mkdir -p $(dir $@)
	python3 tests/netlist.py --out $@ $(ASAP7_SS_LIBS) $(TESTS_MACRO_LIBS)

# The kit models only the RVT cells, and the other threshold voltages behave
# alike, so each is a renamed copy.
$(TESTS_BUILD)/cells/asap7_%.v: $(KIT_MODEL_FILES)
	@mkdir -p $(dir $@)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

$(TESTS_BUILD)/rtl.f: $(TESTS_DESIGN_JSON) $(TESTS_CELL_MODELS)
	@mkdir -p $(dir $@)
	printf '%s\n' $(TESTS_RTL) models/fakeram_256x128.v $(addprefix '-v ',$(TESTS_CELL_MODELS)) > $@

$(TESTS_BUILD)/netlist.f: $(TOP_NETLIST) $(SLICE_NETLIST) $(TESTS_CELL_MODELS)
	@mkdir -p $(dir $@)
	printf '%s\n' $(TOP_NETLIST) $(SLICE_NETLIST) models/fakeram_256x128.v $(addprefix '-v ',$(TESTS_CELL_MODELS)) > $@

# the reference package and bank model, from the patched copy for the ECO
BENCH_DIR ?= tb

TESTS_ENVIRONMENT = SIM='$(SIM)' SIM_TOP='$(SIM_TOP)' SIM_SEED='$(SIM_SEED)' SIM_INCLUDE='$(SIM_INCLUDE)' \
  SIM_FILES='$(SIM_FILES)' TESTS_BUILD=$(TESTS_BUILD) TESTS_CELLS=$(TESTS_CELLS) BENCH_DIR=$(BENCH_DIR)

power-cut: SIM = $(POWER_CUT_SIM)
power-cut: $(TESTS_CELLS) $(TESTS_DESIGNS) $(SLICE_NAMES) $(SLICE_SYNTH_REPORT)
	$(TESTS_ENVIRONMENT) SLICE_NAMES=$(SLICE_NAMES) SLICE_SYNTH_REPORT=$(SLICE_SYNTH_REPORT) \
	  bash tests/power_cut.sh $(TESTS_DESIGNS)

reset-x: $(TESTS_CELLS) $(TESTS_DESIGNS)
	$(TESTS_ENVIRONMENT) bash tests/reset_x.sh $(TESTS_DESIGNS)

scan-shift: $(TESTS_CELLS) $(SCAN_NETLIST) $(TESTS_CELL_MODELS)
	$(TESTS_ENVIRONMENT) SCAN_TOP=$(SCAN_TOP) CELL_MODELS='$(TESTS_CELL_MODELS)' \
	  bash tests/scan_shift.sh $(SCAN_NETLIST)

check-isolation: $(TESTS_CELLS) $(ISOLATION_NETLIST) $(SLICE_NETLIST)
	python3 tests/check_isolation.py --cells $(TESTS_CELLS) $(ISOLATION_NETLIST) $(SLICE_NETLIST)
