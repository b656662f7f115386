# Views for chip integration, written into build/handoff from the final
# databases once make signoff has passed or left only pending items open at
# each grade, and read back.

HANDOFF = build/handoff
HANDOFF_TOP = $(HANDOFF)/pincoya_amo
HANDOFF_SLICE = $(HANDOFF)/amo_slice
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_THREADS = 4
HANDOFF_LAYOUT = $(LAYPNR) -threads $(HANDOFF_THREADS) -exit
HANDOFF_OPENROAD = openroad -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA = sta -no_splash -threads $(HANDOFF_THREADS) -exit

HANDOFF_TOP_BUILD ?= build/top
HANDOFF_TOP_CONFIGS ?= signoff/pincoya_amo_1200mhz.toml signoff/pincoya_amo.toml
HANDOFF_TOP_DESIGN ?= design.json

# The final databases are only read. None of them is a prerequisite, since
# their own rules would rebuild a level whose inputs have changed.
HANDOFF_INPUTS = $(addprefix $(HANDOFF_TOP_BUILD)/,final.odb final.def final.v final.spef final.gds) \
  $(addprefix build/amo_slice/,final.def final.v final.spef final.gds) \
  $(addprefix build/amo_slice/views/,amo_slice.lef amo_slice_slow.lib amo_slice_typical.lib amo_slice_fast.lib)
HANDOFF_REPORTS = $(foreach config,$(HANDOFF_TOP_CONFIGS),build/signoff/$(basename $(notdir $(config)))/report.json)

HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_KIT_LEFS = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_SRAM_LEF = $(HANDOFF_PLATFORM)/lef/fakeram_256x128.lef
HANDOFF_SRAM_LIB = $(ASAP7_LIB_DIR)/fakeram_256x128.lib
HANDOFF_CORNERS = slow:SS typical:TT fast:FF

# $(call handoff_run,LOG,COMMAND)
handoff_run = $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }

.PHONY: handoff handoff-views handoff-start handoff-copies handoff-bumps handoff-abstract handoff-models
.PHONY: handoff-checks handoff-rtl-ports handoff-check-lef handoff-check-liberty handoff-check-upf handoff-check-gds
.PHONY: handoff-check-sdc

# The checks run on the folder as it stands, so that each can also be run
# alone on a hand-off that was written before.
handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-checks
	python3 flow/handoff/notes.py $(HANDOFF) > $(HANDOFF)/README.txt
	ls -lR $(HANDOFF_TOP) $(HANDOFF_SLICE)

handoff-views: handoff-copies handoff-abstract handoff-models

handoff-checks: handoff-check-lef handoff-check-liberty handoff-check-sdc handoff-check-upf handoff-check-gds

# signed-off inputs, and an empty folder
handoff-start:
	@for input in $(HANDOFF_INPUTS); do \
	  test -s $$input || { echo "handoff: $$input is missing; run make signoff first"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_SLICE) $(HANDOFF_LOGS)
	$(call handoff_run,signed_off,python3 flow/handoff/signed_off.py $(HANDOFF_REPORTS))
	cat $(HANDOFF_LOGS)/signed_off.log

# top: merged GDS, netlist, parasitics, mode constraints of each grade and
# power intent
# ASAP7's extraction rules hold one corner, so the parasitics of the three
# corners are the same extraction of the final database, copied under each
# corner's name.
handoff-copies: handoff-start
	cp $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_TOP)/pincoya_amo.gds
	cp $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF_TOP)/pincoya_amo.v
	for pair in $(HANDOFF_CORNERS); do cp $(HANDOFF_TOP_BUILD)/final.spef $(HANDOFF_TOP)/pincoya_amo_$${pair%%:*}.spef; done
	rm -f $(HANDOFF_LOGS)/sdc_modes.tsv
	for config in $(HANDOFF_TOP_CONFIGS); do \
	  python3 flow/handoff/mode_sdc.py $$config $(HANDOFF_TOP) pincoya_amo $(HANDOFF_LOGS)/sdc_modes.tsv || exit 1; \
	done
	cp upf/pincoya_amo.upf $(HANDOFF_TOP)/pincoya_amo.upf
	cp build/amo_slice/views/amo_slice.lef build/amo_slice/views/amo_slice_*.lib $(HANDOFF_SLICE)/
	cp build/amo_slice/final.v $(HANDOFF_SLICE)/amo_slice.v
	cp build/amo_slice/final.spef $(HANDOFF_SLICE)/amo_slice.spef
	cp build/amo_slice/final.gds $(HANDOFF_SLICE)/amo_slice.gds

# bump map, checked against the M9 straps of the final database
handoff-bumps: handoff-start
	$(call handoff_run,bumps,HANDOFF_ODB=$(HANDOFF_TOP_BUILD)/final.odb HANDOFF_BUMP_LIST=flow/pincoya_amo/bumps.csv \
	  HANDOFF_OUT=$(HANDOFF_TOP)/pincoya_amo_bumps.csv $(HANDOFF_LAYOUT) flow/handoff/bumps.tcl)
	grep FLW-0950 $(HANDOFF_LOGS)/bumps.log

# abstract with the supply pins under the bumps, and the netlist with supplies
handoff-abstract: handoff-bumps
	$(call handoff_run,abstract,HANDOFF_ODB=$(HANDOFF_TOP_BUILD)/final.odb HANDOFF_BUMPS=$(HANDOFF_TOP)/pincoya_amo_bumps.csv \
	  HANDOFF_OUT=$(HANDOFF_TOP) $(HANDOFF_LAYOUT) flow/handoff/abstract.tcl)

# Each corner's timing model is written in a run of its own, because with
# several corners loaded every model gets the slow clock-to-output. The SRAM
# has a typical view only, which the constraints derate. The models are
# written at the grade that the layouts are built at, and serve both.
HANDOFF_MODEL_GRADE = 1200mhz
handoff-models: handoff-start
	@set -e; for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; \
	  echo "timing model of pincoya_amo at $$corner"; \
	  HANDOFF_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_TOP_BUILD)/final.odb HANDOFF_SPEF=$(HANDOFF_TOP_BUILD)/final.spef \
	  HANDOFF_LIBS="$(call asap7_libs,$${pair##*:}) build/amo_slice/views/amo_slice_$$corner.lib $(HANDOFF_SRAM_LIB)" \
	  HANDOFF_SDC=constraints/pincoya_amo/views.sdc SPEED_GRADE=$(HANDOFF_MODEL_GRADE) HANDOFF_OUT=$(HANDOFF_TOP) \
	    $(HANDOFF_LAYOUT) flow/handoff/timing_model.tcl > $(HANDOFF_LOGS)/model_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/model_$$corner.log; exit 1; }; \
	done

# port lists of both levels from the RTL
# The kit's cells and the SRAM, which the RTL instantiates, are read as
# empty boxes.
HANDOFF_RTL_CELLS = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $(HANDOFF_SRAM_LIB)
# $(call handoff_rtl_ports,TOP,DESIGN JSON)
define handoff_rtl_ports
yosys -q -l $(HANDOFF_LOGS)/rtl_$(1).log -p "read_liberty -lib $(HANDOFF_RTL_CELLS); \
  read_slang --threads $(HANDOFF_THREADS) --top $(1) $$(python3 -c 'import json; print(" ".join(json.load(open("$(2)"))["files"]))'); \
  delete $(1)/c:* $(1)/m:* $(1)/p:*; opt_clean -purge $(1); select $(1); write_json -selected $(HANDOFF_LOGS)/rtl_$(1).json"
endef

handoff-rtl-ports:
	$(call handoff_rtl_ports,pincoya_amo,$(HANDOFF_TOP_DESIGN))
	$(call handoff_rtl_ports,amo_slice,designs/amo_slice.json)

# abstracts against the RTL's ports, the final databases and the bump map
handoff-check-lef: handoff-rtl-ports
	$(call handoff_run,check_lef_pincoya_amo,HANDOFF_TOP=pincoya_amo HANDOFF_DEF=$(HANDOFF_TOP_BUILD)/final.def \
	  HANDOFF_LEFS='$(HANDOFF_KIT_LEFS) $(HANDOFF_SLICE)/amo_slice.lef $(HANDOFF_SRAM_LEF) $(HANDOFF_TOP)/pincoya_amo.lef' \
	  HANDOFF_RTL_PORTS=$(HANDOFF_LOGS)/rtl_pincoya_amo.json HANDOFF_OBSTRUCTED='M1 M2 M3 M4 M5 M6 M7 M8' \
	  HANDOFF_SUPPLIES='VDD VDD_SW VSS' HANDOFF_SUPPLY_LAYER=M9 HANDOFF_BUMPS=$(HANDOFF_TOP)/pincoya_amo_bumps.csv \
	  $(HANDOFF_OPENROAD) flow/handoff/check_lef.tcl)
	$(call handoff_run,check_lef_amo_slice,HANDOFF_TOP=amo_slice HANDOFF_DEF=build/amo_slice/final.def \
	  HANDOFF_LEFS='$(HANDOFF_KIT_LEFS) $(HANDOFF_SLICE)/amo_slice.lef' \
	  HANDOFF_RTL_PORTS=$(HANDOFF_LOGS)/rtl_amo_slice.json HANDOFF_OBSTRUCTED='M1 M2 M3 M4 M5 M6' \
	  HANDOFF_SUPPLIES='VDD_SW VSS' HANDOFF_SUPPLY_LAYER=M6 $(HANDOFF_OPENROAD) flow/handoff/check_lef.tcl)
	grep -h FLW-0951 $(HANDOFF_LOGS)/check_lef_*.log

# every timing model against the RTL's ports
handoff-check-liberty: handoff-rtl-ports
	@set -e; for level in pincoya_amo amo_slice; do \
	  for pair in $(HANDOFF_CORNERS); do \
	    lib=$(HANDOFF)/$$level/$${level}_$${pair%%:*}.lib; \
	    HANDOFF_TOP=$$level HANDOFF_LIB=$$lib HANDOFF_RTL_PORTS=$(HANDOFF_LOGS)/rtl_$$level.json \
	      $(HANDOFF_STA) flow/handoff/check_liberty.tcl > $(HANDOFF_LOGS)/check_liberty_$${level}_$${pair%%:*}.log 2>&1 \
	      || { tail -20 $(HANDOFF_LOGS)/check_liberty_$${level}_$${pair%%:*}.log; exit 1; }; \
	    grep '^liberty:' $(HANDOFF_LOGS)/check_liberty_$${level}_$${pair%%:*}.log; \
	  done; \
	done

# Each mode file is read back where SPEED_GRADE names no grade, and must give
# the same constraints as its sources read at its own grade.
handoff-check-sdc:
	$(call handoff_run,check_sdc,HANDOFF_LIBS='$(ASAP7_SS_LIBS) $(HANDOFF_SLICE)/amo_slice_slow.lib $(HANDOFF_SRAM_LIB)' \
	  HANDOFF_NETLIST=$(HANDOFF_TOP)/pincoya_amo.v HANDOFF_TOP=pincoya_amo HANDOFF_SDC_LIST=$(HANDOFF_LOGS)/sdc_modes.tsv \
	  HANDOFF_OUT=$(HANDOFF_LOGS)/sdc $(HANDOFF_STA) flow/handoff/check_sdc.tcl)
	@if sed -n '/^sdc: reading/,$$p' $(HANDOFF_LOGS)/check_sdc.log | grep -E '^(Warning|Error)'; then \
	  echo "handoff: the mode constraints were not read cleanly"; exit 1; fi
	grep '^sdc:' $(HANDOFF_LOGS)/check_sdc.log

# The UPF is read by the layout tool's own reader on the final top. It warns
# and goes on where it cannot place a line, so any warning or error after the
# read starts (FLW-0953) fails the check.
handoff-check-upf:
	$(call handoff_run,check_upf,HANDOFF_ODB=$(HANDOFF_TOP_BUILD)/final.odb HANDOFF_UPF=$(HANDOFF_TOP)/pincoya_amo.upf \
	  $(HANDOFF_LAYOUT) flow/handoff/check_upf.tcl)
	@if sed -n '/FLW-0953/,$$p' $(HANDOFF_LOGS)/check_upf.log | grep -E '^\[(WARNING|ERROR)|^Error'; then \
	  echo "handoff: the UPF was not read cleanly"; exit 1; fi
	grep FLW-0954 $(HANDOFF_LOGS)/check_upf.log

# merged GDS holds the slice as the slice's own GDS draws it
handoff-check-gds:
	$(call handoff_run,check_gds,klayout -b -r flow/handoff/check_gds.py -rd gds=$(HANDOFF_TOP)/pincoya_amo.gds \
	  -rd block_gds=$(HANDOFF_SLICE)/amo_slice.gds -rd top=pincoya_amo -rd block=amo_slice -rd copies=8)
	cat $(HANDOFF_LOGS)/check_gds.log
