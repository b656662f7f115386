# Crosstalk bound of the flat design on the sign-off extraction. Run alone
# (make -f), this file takes the flat timing's make file itself.

ifeq ($(origin FLAT_ENVIRONMENT),undefined)
SHELL := /bin/bash
.DELETE_ON_ERROR:
include flow/targets.mk
.DEFAULT_GOAL := crosstalk
endif

CROSSTALK_BUILD ?= build/crosstalk/$(SPEED_GRADE)

# fast-corner parasitics beside the slow ones of the flat timing
FINAL_TOP_FAST_SPEF ?= $(call newer_spef,$(SIGNOFF_TOP_RUN)/parasitics/FF.spef,$(FINAL_TOP_DEF),build/top/final.spef)
FINAL_SLICE_FAST_SPEF ?= $(call newer_spef,$(SIGNOFF_SLICE_RUN)/parasitics/FF.spef,$(FINAL_SLICE_DEF),build/amo_slice/final.spef)

# A neighbour that switches the other way doubles the coupling that a net sees,
# and one with a much sharper edge can triple it. A neighbour that switches the
# same way cancels it. Setup takes the first two at the slow corner and hold
# the last at the fast corner.
CROSSTALK_SETUP_FACTOR ?= 2
CROSSTALK_SHARP_FACTOR ?= 3
CROSSTALK_SHARP_RATIO ?= 0.5
CROSSTALK_HOLD_FACTOR ?= 0

# release target of setup slack in ps, bump limit in percent of VDD
CROSSTALK_SETUP_TARGET ?= 25
CROSSTALK_GLITCH_LIMIT ?= 25

CROSSTALK_SETTINGS = $(CROSSTALK_SETUP_FACTOR) $(CROSSTALK_SHARP_FACTOR) $(CROSSTALK_SHARP_RATIO) $(CROSSTALK_HOLD_FACTOR)
CROSSTALK_RUNS = $(foreach mode,$(TIMING_MODES),$(foreach run,slow-nominal slow-bound fast-nominal fast-bound,$(mode)-$(run)))
CROSSTALK_RESULTS = $(foreach run,$(CROSSTALK_RUNS),$(CROSSTALK_BUILD)/$(run)/results.tsv)
CROSSTALK_FAST = $(foreach mode,$(TIMING_MODES),$(CROSSTALK_BUILD)/$(mode)-fast-nominal/)
CROSSTALK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(TARGETS_THREADS) SPEED_GRADE=$(SPEED_GRADE)

.PHONY: crosstalk
crosstalk:
	@mkdir -p $(CROSSTALK_BUILD)
	@echo "crosstalk bound at SPEED_GRADE $(SPEED_GRADE)"
	@echo '$(CROSSTALK_SETTINGS)' | cmp -s - $(CROSSTALK_BUILD)/settings.txt \
	  || echo '$(CROSSTALK_SETTINGS)' > $(CROSSTALK_BUILD)/settings.txt
	@$(CROSSTALK_MAKE) $(CROSSTALK_RESULTS) $(CROSSTALK_BUILD)/glitch/nets.tsv; \
	python3 flow/crosstalk/summary.py --build $(CROSSTALK_BUILD) --modes '$(TIMING_MODES)' --steps-status $$? \
	  --setup-factor $(CROSSTALK_SETUP_FACTOR) --sharp-factor $(CROSSTALK_SHARP_FACTOR) \
	  --sharp-ratio $(CROSSTALK_SHARP_RATIO) --hold-factor $(CROSSTALK_HOLD_FACTOR) \
	  --setup-target $(CROSSTALK_SETUP_TARGET) --glitch-limit $(CROSSTALK_GLITCH_LIMIT) \
	  > $(CROSSTALK_BUILD)/summary.txt; status=$$?; cat $(CROSSTALK_BUILD)/summary.txt; exit $$status

$(CROSSTALK_BUILD)/settings.txt:
	@mkdir -p $(dir $@)
	echo '$(CROSSTALK_SETTINGS)' > $@

# sessions: nominal coupling from the extraction, bound coupling from scaled copies
CROSSTALK_INPUTS = $(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST) flow/targets/load_flat.tcl flow/targets/flat_timing.tcl \
  flow/crosstalk/timing.tcl $(wildcard $(TARGETS_SDC_DIR)/*.sdc) $(TARGETS_LIBS)

# session limit in seconds
CROSSTALK_SESSION_LIMIT = 900

# $(call crosstalk_session,CORNER,TOP SPEF,SLICE SPEF,SETTINGS)
define crosstalk_session
@mkdir -p $(dir $@)
@rm -f $@
$(FLAT_ENVIRONMENT) TOP_SPEF=$(2) SLICE_SPEF=$(3) TIMING_MODE=$* TIMING_CORNER=$(1) \
  TIMING_SDC=$(TARGETS_SDC_DIR)/$*.sdc TIMING_OUT=$(dir $@) TIMING_LIBS='$(call corner_libs,$(call corner_kit,$(1)))' $(4) \
  timeout $(CROSSTALK_SESSION_LIMIT) $(TARGETS_STA) flow/crosstalk/timing.tcl > $(dir $@)session.log 2>&1 \
  || { tail -20 $(dir $@)session.log; exit 1; }
endef

$(CROSSTALK_BUILD)/%-slow-nominal/results.tsv: $(CROSSTALK_INPUTS) $(FINAL_TOP_SPEF) $(FINAL_SLICE_SPEF)
	$(call crosstalk_session,slow,$(FINAL_TOP_SPEF),$(FINAL_SLICE_SPEF),CROSSTALK_EDGES=1)

$(CROSSTALK_BUILD)/%-fast-nominal/results.tsv: $(CROSSTALK_INPUTS) $(FINAL_TOP_FAST_SPEF) $(FINAL_SLICE_FAST_SPEF)
	$(call crosstalk_session,fast,$(FINAL_TOP_FAST_SPEF),$(FINAL_SLICE_FAST_SPEF),CROSSTALK_EDGES=1 CROSSTALK_VICTIMS=1)

$(CROSSTALK_BUILD)/%-slow-bound/results.tsv: $(CROSSTALK_INPUTS) $(CROSSTALK_BUILD)/%-slow-bound/top.spef \
  $(CROSSTALK_BUILD)/%-slow-bound/slice.spef
	$(call crosstalk_session,slow,$(dir $@)top.spef,$(dir $@)slice.spef,)

$(CROSSTALK_BUILD)/%-fast-bound/results.tsv: $(CROSSTALK_INPUTS) $(CROSSTALK_BUILD)/fast-bound/top.spef \
  $(CROSSTALK_BUILD)/fast-bound/slice.spef
	$(call crosstalk_session,fast,$(CROSSTALK_BUILD)/fast-bound/top.spef,$(CROSSTALK_BUILD)/fast-bound/slice.spef,)

# scaled copies of the extraction
CROSSTALK_SCALE = flow/crosstalk/scale_coupling.py flow/crosstalk/spef.py $(CROSSTALK_BUILD)/settings.txt
CROSSTALK_SETUP_SCALING = --factor $(CROSSTALK_SETUP_FACTOR) --sharp-factor $(CROSSTALK_SHARP_FACTOR) \
  --sharp-ratio $(CROSSTALK_SHARP_RATIO) --edges $(dir $<)edges.tsv

.SECONDARY: $(CROSSTALK_RESULTS) $(foreach mode,$(TIMING_MODES),$(CROSSTALK_BUILD)/$(mode)-slow-bound/top.spef \
  $(CROSSTALK_BUILD)/$(mode)-slow-bound/slice.spef)

# $(call scale_coupling,SPEF,OPTIONS)
define scale_coupling
@mkdir -p $(dir $@)
@rm -f $@
python3 flow/crosstalk/scale_coupling.py --spef $(1) $(2) --out $@.new > $(basename $@).log \
  || { cat $(basename $@).log; exit 1; }
@cat $(basename $@).log
mv $@.new $@
endef

$(CROSSTALK_BUILD)/%-slow-bound/top.spef: $(CROSSTALK_BUILD)/%-slow-nominal/results.tsv $(FINAL_TOP_SPEF) $(CROSSTALK_SCALE)
	$(call scale_coupling,$(FINAL_TOP_SPEF),$(CROSSTALK_SETUP_SCALING))

$(CROSSTALK_BUILD)/%-slow-bound/slice.spef: $(CROSSTALK_BUILD)/%-slow-nominal/results.tsv $(FINAL_SLICE_SPEF) $(CROSSTALK_SCALE)
	$(call scale_coupling,$(FINAL_SLICE_SPEF),$(CROSSTALK_SETUP_SCALING) --copies $(dir $<)copies.txt)

$(CROSSTALK_BUILD)/fast-bound/top.spef: $(FINAL_TOP_FAST_SPEF) $(CROSSTALK_SCALE)
	$(call scale_coupling,$<,--factor $(CROSSTALK_HOLD_FACTOR))

$(CROSSTALK_BUILD)/fast-bound/slice.spef: $(FINAL_SLICE_FAST_SPEF) $(CROSSTALK_SCALE)
	$(call scale_coupling,$<,--factor $(CROSSTALK_HOLD_FACTOR))

# glitch screen on the fast corner's edges, over every mode
$(CROSSTALK_BUILD)/glitch/nets.tsv: $(addsuffix results.tsv,$(CROSSTALK_FAST)) $(FINAL_TOP_FAST_SPEF) \
  $(FINAL_SLICE_FAST_SPEF) flow/crosstalk/glitch.py flow/crosstalk/spef.py
	@mkdir -p $(dir $@)
	@rm -f $@
	python3 flow/crosstalk/glitch.py --top-spef $(FINAL_TOP_FAST_SPEF) --slice-spef $(FINAL_SLICE_FAST_SPEF) \
	  --copies $(firstword $(CROSSTALK_FAST))copies.txt --victims $(addsuffix victims.tsv,$(CROSSTALK_FAST)) \
	  --edges $(addsuffix edges.tsv,$(CROSSTALK_FAST)) --out $@.new > $(dir $@)glitch.log \
	  || { cat $(dir $@)glitch.log; exit 1; }
	@cat $(dir $@)glitch.log
	mv $@.new $@

# Trial sizes for the cures of a failed bound, on this layout's bound runs:
# the room of each cell in its row, the drive resistance of each cell at FF,
# sizes on the late paths of func and then slices_off at SS on the bound's
# extraction up to CROSSTALK_SIZE_TARGET ps, driver sizes for the glitch
# nets, and hold cures at FF with the coupling grounded up to
# CROSSTALK_HOLD_MARGIN ps, written as the two tables of the top's crosstalk
# stage (sizes/crosstalk_cells.tsv, sizes/crosstalk_delays.tsv). They help to choose and judge nothing: make
# crosstalk judges.
CROSSTALK_ROOM_DB ?= build/top/routed.odb
CROSSTALK_SIZE_TARGET ?= 10
CROSSTALK_SIZES = $(CROSSTALK_BUILD)/sizes

# $(call crosstalk_sizing,MODE,START)
define crosstalk_sizing
$(FLAT_ENVIRONMENT) TOP_SPEF=$(CROSSTALK_BUILD)/$(1)-slow-bound/top.spef SLICE_SPEF=$(CROSSTALK_BUILD)/$(1)-slow-bound/slice.spef \
  TIMING_MODE=$(1) TIMING_CORNER=slow TIMING_SDC=$(TARGETS_SDC_DIR)/$(1).sdc TIMING_OUT=$(CROSSTALK_SIZES)/$(1)/ \
  TIMING_LIBS='$(call corner_libs,SS)' SIZE_TARGET=$(CROSSTALK_SIZE_TARGET) SIZE_ROOM=$(CROSSTALK_SIZES) SIZE_START=$(2) \
  $(TARGETS_STA) flow/crosstalk/sizing/size_paths.tcl > $(CROSSTALK_SIZES)/$(1)/session.log 2>&1 \
  || { tail -20 $(CROSSTALK_SIZES)/$(1)/session.log; exit 1; }
endef

# $(call crosstalk_hold_swaps,MODE,START)
define crosstalk_hold_swaps
$(FLAT_ENVIRONMENT) TOP_SPEF=$(CROSSTALK_BUILD)/fast-bound/top.spef SLICE_SPEF=$(CROSSTALK_BUILD)/fast-bound/slice.spef \
  TIMING_MODE=$(1) TIMING_CORNER=fast TIMING_SDC=$(TARGETS_SDC_DIR)/$(1).sdc TIMING_OUT=$(CROSSTALK_SIZES)/hold_$(1)/ \
  TIMING_LIBS='$(call corner_libs,FF)' SIZE_HOLD_MARGIN=$(CROSSTALK_HOLD_MARGIN) SIZE_ROOM=$(CROSSTALK_SIZES) \
  SIZE_START=$(CROSSTALK_SIZES)/slices_off/sizes.txt SIZE_GLITCH=$(CROSSTALK_SIZES)/glitch/sizes.tsv SIZE_HOLD_START=$(2) \
  $(TARGETS_STA) flow/crosstalk/sizing/hold_swaps.tcl > $(CROSSTALK_SIZES)/hold_$(1)/session.log 2>&1 \
  || { tail -20 $(CROSSTALK_SIZES)/hold_$(1)/session.log; exit 1; }
endef

# hold margin in ps of the cures at FF with the coupling grounded
CROSSTALK_HOLD_MARGIN ?= 5

.PHONY: crosstalk-sizes
crosstalk-sizes:
	mkdir -p $(CROSSTALK_SIZES)/func $(CROSSTALK_SIZES)/slices_off $(addprefix $(CROSSTALK_SIZES)/hold_,$(TIMING_MODES))
	ROOM_DB=$(CROSSTALK_ROOM_DB) ROOM_OUT=$(CROSSTALK_SIZES) $(TARGETS_STA) flow/crosstalk/sizing/room.tcl \
	  > $(CROSSTALK_SIZES)/room.log 2>&1 || { tail -20 $(CROSSTALK_SIZES)/room.log; exit 1; }
	TIMING_LIBS='$(call corner_libs,FF)' DRIVE_OUT=$(CROSSTALK_SIZES)/drive_FF.txt $(TARGETS_STA) \
	  flow/crosstalk/sizing/drive.tcl > $(CROSSTALK_SIZES)/drive.log 2>&1 || { tail -20 $(CROSSTALK_SIZES)/drive.log; exit 1; }
	$(call crosstalk_sizing,func,)
	$(call crosstalk_sizing,slices_off,$(CROSSTALK_SIZES)/func/sizes.txt)
	cat $(CROSSTALK_SIZES)/func/size_paths.log $(CROSSTALK_SIZES)/slices_off/size_paths.log
	python3 flow/crosstalk/sizing/glitch_sizes.py --build $(CROSSTALK_BUILD) --modes '$(TIMING_MODES)' \
	  --top-spef $(FINAL_TOP_FAST_SPEF) --slice-spef $(FINAL_SLICE_FAST_SPEF) --drive $(CROSSTALK_SIZES)/drive_FF.txt \
	  --room $(CROSSTALK_SIZES) --out $(CROSSTALK_SIZES)/glitch
	$(call crosstalk_hold_swaps,func,)
	$(call crosstalk_hold_swaps,slices_off,$(CROSSTALK_SIZES)/hold_func)
	$(call crosstalk_hold_swaps,shift,$(CROSSTALK_SIZES)/hold_slices_off)
	tail -n 1 $(addsuffix /hold_swaps.log,$(addprefix $(CROSSTALK_SIZES)/hold_,$(TIMING_MODES)))
	python3 flow/crosstalk/sizing/eco_table.py --sizes $(CROSSTALK_SIZES)/slices_off/sizes.txt \
	  --glitch $(CROSSTALK_SIZES)/glitch/sizes.tsv --swaps $(CROSSTALK_SIZES)/hold_shift/swaps.txt \
	  --delays $(CROSSTALK_SIZES)/hold_shift/delays.txt --out $(CROSSTALK_SIZES)/crosstalk_cells.tsv \
	  --delays-out $(CROSSTALK_SIZES)/crosstalk_delays.tsv
