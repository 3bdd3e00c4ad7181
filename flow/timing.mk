# ROUTED TIMING
# The routed stages are timed as the sign-off times them: wires extracted by
# OpenROAD with the vias' resistance, and one session a corner with the
# constraints read behind the parasitics. The router's own timer reads its
# own extraction with both corners loaded, and its last slack can be more
# than 10 ps off at the port budgets.
RC_RUN ?= openroad -no_init -no_splash -exit -threads $(THREADS)
TIMING_CORNERS := ss ff

.SECONDARY: $(foreach level,$(LEVELS),$(BUILD)/$(level)/8_detail_route_rc.spef $(BUILD)/$(level)/9_final_rc.spef $(BUILD)/$(level)/10_eco_rc.spef)

$(BUILD)/%_rc.spef: $(BUILD)/%.odb $(call content,flow/extract_rc.tcl flow/common.tcl)
	$(call flow_env,$(*D)) STAGE=$(*F) SPEF=$@ $(RC_RUN) flow/extract_rc.tcl > $(BUILD)/$*_rc.log 2>&1 \
	  || { tail -20 $(BUILD)/$*_rc.log; exit 1; }

$(BUILD)/%_timing.rpt: $(BUILD)/%_rc.spef $(call content,flow/final_timing.tcl flow/common.tcl) $$(call content,$$(SDC_$$(*D))) \
  $$(if $$(filter $(TOP),$$(*D)),$(PARTITION_VIEWS))
	for corner in $(TIMING_CORNERS); do \
	  $(call flow_env,$(*D)) STAGE=$(*F) SPEF=$< CORNER=$${corner^^} REPORT=$(BUILD)/$*_timing_$$corner.rpt \
	    $(RC_RUN) flow/final_timing.tcl > $(BUILD)/$*_timing_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/$*_timing_$$corner.log; exit 1; }; \
	done
	grep -h '^== ' $(TIMING_CORNERS:%=$(BUILD)/$*_timing_%.rpt) > $@
	cat $@

.PHONY: final-timing eco-timing
final-timing: $(LEVELS:%=$(BUILD)/%/9_final_timing.rpt)
eco-timing: $(LEVELS:%=$(BUILD)/%/10_eco_timing.rpt)
