# Worst paths of each level by class, on the final layouts and their
# sign-off parasitics, timed in the layout tool. Run alone (make -f), this
# file takes the tool layer itself.

ifeq ($(origin LAYPNR),undefined)
SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE
include tools/tools.mk
endif

REPORTS_DIR ?= build/reports
REPORTS_THREADS = 4

# speed grade of the constraints, and that grade's sign-off run
SPEED_GRADE ?= 1200mhz
report_run = build/signoff/$(1)$(if $(filter base,$(SPEED_GRADE)),,_$(SPEED_GRADE))

REPORT_LEVELS = slice top flat
REPORT_CORNERS = slow fast

# inputs, each of which can be set on make's command line
REPORT_SLICE_DEF ?= build/amo_slice/final.def
REPORT_TOP_DEF ?= build/top/final.def
REPORT_SLICE_NETLIST ?= build/amo_slice/final.v
REPORT_TOP_NETLIST ?= build/top/final.v
REPORT_SLICE_VIEWS ?= build/amo_slice/views
REPORT_TOP_PARASITICS ?= $(call report_run,pincoya_amo)/parasitics
REPORT_SLICE_PARASITICS ?= $(call report_run,amo_slice)/parasitics

# sign-off's extraction of each level, vias included
# $(call slice_spef,SS|FF)
slice_spef = $(REPORT_SLICE_PARASITICS)/$(1).spef
top_spef = $(REPORT_TOP_PARASITICS)/$(1).spef

# Sequential libraries without the clock gate's when condition, as sign-off
# and the flat timing read them.
REPORT_SRAM_LIB = $(ASAP7_LIB_DIR)/fakeram_256x128.lib
# $(call report_libs,SS|TT|FF)
report_libs = $(foreach lib,$(call asap7_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(REPORTS_DIR)/liberty/$(notdir $(lib)),$(lib)))
REPORT_SEQ_LIBS = $(foreach kit,SS FF,$(filter $(REPORTS_DIR)/liberty/%,$(call report_libs,$(kit))))

$(REPORTS_DIR)/liberty/%.lib: $(ASAP7_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

REPORT_PLATFORM = $(FLOW_HOME)/platforms/asap7
REPORT_CELL_LEFS = $(REPORT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(REPORT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
report_kit = $(patsubst slow,SS,$(patsubst fast,FF,$(1)))
report_view = $(REPORT_SLICE_VIEWS)/amo_slice_$(1).lib

# $(call report_environment,LEVEL,CORNER)
report_environment_slice = TIMING_LIBS='$(call report_libs,$(call report_kit,$(2)))' \
  LAYOUT_LEFS='$(REPORT_CELL_LEFS)' LAYOUT_DEF=$(REPORT_SLICE_DEF) \
  LAYOUT_SPEF=$(call slice_spef,$(call report_kit,$(2))) TIMING_SDC=constraints/amo_slice/func.sdc
report_environment_top = TIMING_LIBS='$(call report_libs,$(call report_kit,$(2))) $(REPORT_SRAM_LIB) $(call report_view,$(2))' \
  LAYOUT_LEFS='$(REPORT_CELL_LEFS) $(REPORT_SLICE_VIEWS)/amo_slice.lef $(REPORT_PLATFORM)/lef/fakeram_256x128.lef' \
  LAYOUT_DEF=$(REPORT_TOP_DEF) LAYOUT_SPEF=$(call top_spef,$(call report_kit,$(2))) \
  TIMING_SDC=constraints/pincoya_amo/func.sdc
report_environment_flat = TIMING_LIBS='$(call report_libs,$(call report_kit,$(2))) $(REPORT_SRAM_LIB)' \
  TOP_NETLIST=$(REPORT_TOP_NETLIST) SLICE_NETLIST=$(REPORT_SLICE_NETLIST) \
  TOP_SPEF=$(call top_spef,$(call report_kit,$(2))) SLICE_SPEF=$(call slice_spef,$(call report_kit,$(2))) \
  TIMING_SDC=constraints/pincoya_amo/func.sdc
report_environment = SPEED_GRADE=$(SPEED_GRADE) REPORT_LEVEL=$(1) REPORT_CORNER=$(2) $(report_environment_$(1))

REPORT_SESSION = $(LAYPNR) -threads $(REPORTS_THREADS) -exit flow/reports/worst_paths.tcl
REPORT_RESULTS = $(foreach level,$(REPORT_LEVELS),$(foreach corner,$(REPORT_CORNERS),$(REPORTS_DIR)/paths/$(SPEED_GRADE)/$(level)-$(corner)/summary.rst))

# Each run starts again, because the layouts and parasitics are read where
# they lie and are never rebuilt from here.
# $(REPORTS_DIR)/paths/GRADE/LEVEL-CORNER/summary.rst
$(REPORTS_DIR)/paths/$(SPEED_GRADE)/%/summary.rst: $(REPORT_SEQ_LIBS) FORCE
	@mkdir -p $(dir $@)
	@rm -f $(dir $@)*.tsv $(dir $@)paths.json $@
	$(call report_environment,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*))) REPORT_OUT=$(dir $@) \
	  $(REPORT_SESSION) > $(dir $@)endpoints.log 2>&1 || { tail -20 $(dir $@)endpoints.log; exit 1; }
	python3 flow/reports/worst_paths.py select --level $(firstword $(subst -, ,$*)) \
	  --endpoints $(dir $@)endpoints.tsv --out $(dir $@)selected.tsv
	$(call report_environment,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*))) REPORT_OUT=$(dir $@) \
	  REPORT_SELECTED=$(dir $@)selected.tsv $(REPORT_SESSION) > $(dir $@)paths.log 2>&1 \
	  || { tail -20 $(dir $@)paths.log; exit 1; }
	python3 flow/reports/worst_paths.py tables --corner $(lastword $(subst -, ,$*)) --selected $(dir $@)selected.tsv \
	  --paths $(dir $@)paths.json --out-tsv $(dir $@)paths.tsv --out-rst $@

.PHONY: final-paths
final-paths: $(REPORT_RESULTS)

# Trials on a level's database after its clock tree (run record Power and area
# recovery): hold repair again at a margin, with or without the delay cells,
# and the repair buffers taken out above a setup slack and the nets buffered
# again. TRIAL_BUILD names the build whose databases are tried.
TRIAL_LEVEL ?= top
TRIAL_BUILD ?= build
TRIAL_MARGIN ?= 5
TRIAL_DELAY_CELLS ?= 1
TRIAL_THRESHOLD ?= 250
TRIAL_THREADS = 4
trial_design = $(if $(filter slice,$(TRIAL_LEVEL)),amo_slice,pincoya_amo)
trial_source = $(TRIAL_BUILD)/$(if $(filter slice,$(TRIAL_LEVEL)),amo_slice,top)

# $(call run_trial,FOLDER,SCRIPT,SETTINGS)
define run_trial
rm -rf $(1)
mkdir -p $(1)/results/asap7/$(trial_design)/base
cp $(trial_source)/cts.odb $(1)/results/asap7/$(trial_design)/base/4_cts.odb
cp $(trial_source)/cts.sdc $(1)/results/asap7/$(trial_design)/base/4_cts.sdc
$(3) TRIAL_SDC=$(CURDIR)/constraints/$(trial_design)/flow.sdc TRIAL_OUT=$(abspath $(1)) \
  $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(trial_design)/config.mk WORK_HOME=$(abspath $(1)) \
  NUM_CORES=$(TRIAL_THREADS) SLICE_VIEWS=$(abspath $(TRIAL_BUILD)/amo_slice/views) \
  run RUN_SCRIPT=$(CURDIR)/flow/reports/$(2) RUN_LOG_NAME_STEM=trial > $(1)/trial.log 2>&1 \
  || { tail -20 $(1)/trial.log; exit 1; }
cat $(1)/summary.txt
endef

HOLD_TRIAL = $(REPORTS_DIR)/trials/hold-$(TRIAL_LEVEL)-$(TRIAL_MARGIN)ps-$(if $(filter 1,$(TRIAL_DELAY_CELLS)),delay,buffers)
REPAIR_TRIAL = $(REPORTS_DIR)/trials/repair-$(TRIAL_LEVEL)-$(TRIAL_THRESHOLD)ps

.PHONY: hold-trial repair-trial slice-inputs
hold-trial:
	$(call run_trial,$(HOLD_TRIAL),hold_trial.tcl,TRIAL_MARGIN=$(TRIAL_MARGIN) TRIAL_DELAY_CELLS=$(TRIAL_DELAY_CELLS))
	python3 flow/reports/hold_causes.py --endpoints $(HOLD_TRIAL)/endpoints.tsv --margin $(TRIAL_MARGIN)
	python3 flow/reports/hold_causes.py --buffers $(HOLD_TRIAL)/buffers.tsv --margin $(TRIAL_MARGIN)

repair-trial:
	$(call run_trial,$(REPAIR_TRIAL),repair_trial.tcl,TRIAL_THRESHOLD=$(TRIAL_THRESHOLD))

# earliest data at the slice inputs in the flat view at FF
slice-inputs: $(REPORT_SEQ_LIBS)
	@mkdir -p $(REPORTS_DIR)/slice_inputs
	$(call report_environment,flat,fast) REPORT_OUT=$(REPORTS_DIR)/slice_inputs/fast.tsv \
	  $(LAYPNR) -threads $(REPORTS_THREADS) -exit flow/reports/slice_inputs.tcl > $(REPORTS_DIR)/slice_inputs/fast.log 2>&1 \
	  || { tail -20 $(REPORTS_DIR)/slice_inputs/fast.log; exit 1; }
	python3 flow/reports/slice_inputs.py $(REPORTS_DIR)/slice_inputs/fast.tsv
