# Flat timing sessions on the layout tool, which times both netlists in about
# half a minute against several in sta.
TARGETS_STA = $(LAYPNR) -threads 1 -exit

# $(TARGETS_GRADE_BUILD)/timing/MODE-CORNER/results.tsv
$(TARGETS_GRADE_BUILD)/timing/%/results.tsv: $(FLAT_INPUTS) flow/targets/flat_timing.tcl
	@mkdir -p $(dir $@)
	@rm -f $@
	$(FLAT_ENVIRONMENT) TIMING_MODE=$(firstword $(subst -, ,$*)) TIMING_CORNER=$(lastword $(subst -, ,$*)) \
	  TIMING_SDC=$(TARGETS_SDC_DIR)/$(firstword $(subst -, ,$*)).sdc TIMING_OUT=$(dir $@) \
	  TIMING_LIBS='$(call corner_libs,$(call corner_kit,$(lastword $(subst -, ,$*))))' \
	  $(TARGETS_STA) flow/targets/flat_timing.tcl > $(dir $@)session.log 2>&1 || { tail -20 $(dir $@)session.log; exit 1; }

# $(TARGETS_GRADE_BUILD)/clock/CORNER/results.tsv, in the functional mode
$(TARGETS_GRADE_BUILD)/clock/%/results.tsv: $(FLAT_INPUTS) flow/targets/clock_tree.tcl
	@mkdir -p $(dir $@)
	@rm -f $@
	$(FLAT_ENVIRONMENT) TIMING_CORNER=$* TIMING_SDC=$(TARGETS_SDC_DIR)/func.sdc TIMING_OUT=$(dir $@) \
	  TIMING_LIBS='$(call corner_libs,$(call corner_kit,$*))' \
	  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  $(TARGETS_STA) flow/targets/clock_tree.tcl > $(dir $@)session.log 2>&1 || { tail -20 $(dir $@)session.log; exit 1; }
