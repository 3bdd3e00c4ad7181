# PHYSICAL DESIGN
# Both levels run the same stages into build/LEVEL/, each saved as a database
# and a DEF: 1_floorplan, 2_pdn, 3_scan, 4_global_place and 5_detail_place.
# The partition is placed first, and its views feed the top.
PARTITION_INSTANCE := u_switched
OUTLINE := $(BUILD)/$(TOP)/outline.tcl
VIEW_DIR := $(BUILD)/$(PARTITION)/views
VIEW_CORNERS := ss tt ff
PARTITION_LEF := $(VIEW_DIR)/$(PARTITION).lef
PARTITION_VIEWS := $(PARTITION_LEF) $(VIEW_CORNERS:%=$(VIEW_DIR)/$(PARTITION)_%.lib)
STAGES := 1_floorplan 2_pdn 3_scan 4_global_place 5_detail_place

.SECONDARY: $(foreach level,$(LEVELS),$(STAGES:%=$(BUILD)/$(level)/%.odb) $(BUILD)/$(level)/flow.sha)

FLOORPLAN_SCRIPT_$(PARTITION) := flow/floorplan_switched.tcl
FLOORPLAN_SCRIPT_$(TOP) := flow/floorplan_top.tcl
PDN_SCRIPT_$(PARTITION) := flow/pdn_switched.tcl
PDN_SCRIPT_$(TOP) := flow/pdn_top.tcl

# The class map and the clamps size the band along the domain boundary.
BAND_PATTERN := class_map|clamp
PLACE_DENSITY := 0.68
STITCH_CHAINS_$(PARTITION) := 0 1 2
STITCH_CHAINS_$(TOP) := 0 1 2 3 4 5 6 7 8 9 10 11 12
FLOW_SCRIPTS := flow/common.tcl flow/lanes.tcl $(FLOORPLAN_SCRIPT_$(PARTITION)) $(FLOORPLAN_SCRIPT_$(TOP)) \
  $(PDN_SCRIPT_$(PARTITION)) $(PDN_SCRIPT_$(TOP)) flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl flow/global_place.tcl \
  flow/detail_place.tcl flow/report_place.tcl flow/report_paths.tcl

flow_env = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) \
  NETLIST=$(SYNTH_NETLIST_$(1)) SDC=$(SDC_$(1)) HVN_MODE=func OUTLINE=$(OUTLINE) \
  PARTITION_INSTANCE=$(PARTITION_INSTANCE) PARTITION_LEF=$(PARTITION_LEF) \
  PARTITION_LIB=$(VIEW_DIR)/$(PARTITION)_CORNER.lib \
  SCAN_ENABLE=scan_en CLOCK_PORT=clk SCAN_CHAINS='$(STITCH_CHAINS_$(1))' PLACE_DENSITY=$(PLACE_DENSITY)

run_stage = $(call flow_env,$(1)) $(PNR_RUN) $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
  || { grep -E 'ERROR|Error' $(BUILD)/$(1)/$(3).log | tail -20; exit 1; }

.PHONY: place place-$(PARTITION) place-$(TOP) views pictures
place: place-$(PARTITION) place-$(TOP)
place-$(PARTITION): $(BUILD)/$(PARTITION)/5_detail_place.odb
place-$(TOP): $(BUILD)/$(TOP)/5_detail_place.odb
views: $(PARTITION_VIEWS)
pictures: runs/$(PARTITION)_placed.png runs/$(TOP)_placed.png

# OUTLINE
# Both levels were sized at RTL freeze from the first synthesis of both, and
# that outline is kept in flow/outline_frozen.tcl, so that no later netlist
# moves the floorplan or the die. 'make outline' sizes both anew from the
# current synthesis and writes that file again.
FROZEN_OUTLINE := flow/outline_frozen.tcl

.PHONY: outline
outline: $(SYNTH_NETLIST_$(PARTITION)) $(SYNTH_NETLIST_$(TOP))
	mkdir -p $(BUILD)/$(TOP)
	$(call flow_env,$(TOP)) OUTLINE=$(BUILD)/$(TOP)/outline_new.tcl PARTITION_NETLIST=$(SYNTH_NETLIST_$(PARTITION)) \
	  TOP_NETLIST=$(SYNTH_NETLIST_$(TOP)) BAND_PATTERN='$(BAND_PATTERN)' $(PNR_RUN) flow/outline.tcl > $(BUILD)/$(TOP)/outline.log 2>&1 \
	  || { tail -20 $(BUILD)/$(TOP)/outline.log; exit 1; }
	grep '^outline:' $(BUILD)/$(TOP)/outline.log
	{ echo "# Written by flow/outline.tcl through 'make outline' from the synthesized netlists of both levels."; \
	  cat $(BUILD)/$(TOP)/outline_new.tcl; } > $(FROZEN_OUTLINE)

$(OUTLINE): $(call content,$(FROZEN_OUTLINE))
	mkdir -p $(@D)
	grep -v '^#' $(FROZEN_OUTLINE) > $@

flow_stamp = $(call write_stamp,$(SYNTH_NETLIST_$(1)) $(SDC_$(1)) $(OUTLINE) $(FLOW_SCRIPTS) flow/flow.mk $(2),\
  level=$(1) density=$(PLACE_DENSITY) chains='$(STITCH_CHAINS_$(1))' '$(TOOL_VERSIONS)')

$(BUILD)/$(PARTITION)/flow.sha: $(SYNTH_NETLIST_$(PARTITION)) FORCE | $(OUTLINE)
	$(call flow_stamp,$(PARTITION))

# The top is placed once the partition is routed and its views are written.
# Its netlist is then synthesized again against those views, in a make of its
# own, since this one read the build folder before the views were there.
$(BUILD)/$(TOP)/flow.sha: $(PARTITION_VIEWS) FORCE | $(OUTLINE)
	$(MAKE) --no-print-directory $(SYNTH_NETLIST_$(TOP))
	grep -qx 'blackbox=' $(BUILD)/$(TOP)/synth/inputs.sha && grep -q ' $(notdir $(PARTITION_LIB))$$' $(BUILD)/$(TOP)/synth/inputs.sha \
	  || { echo "the top was synthesized without the partition's views"; exit 1; }
	$(call flow_stamp,$(TOP),$(PARTITION_VIEWS) doc/$(TOP).pins)

# STAGES
$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/flow.sha | $(OUTLINE)
	$(call run_stage,$*,$(FLOORPLAN_SCRIPT_$*),1_floorplan)

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/1_floorplan.odb
	$(call run_stage,$*,$(PDN_SCRIPT_$*),2_pdn)

$(BUILD)/%/3_scan.odb: $(BUILD)/%/2_pdn.odb
	$(call run_stage,$*,flow/scan_swap.tcl,3_scan)
	grep '^scan:' $(BUILD)/$*/3_scan.log

$(BUILD)/%/4_global_place.odb: $(BUILD)/%/3_scan.odb
	$(call run_stage,$*,flow/global_place.tcl,4_global_place)
	grep '^scan:' $(BUILD)/$*/4_global_place.log

$(BUILD)/%/5_detail_place.odb: $(BUILD)/%/4_global_place.odb
	$(call run_stage,$*,flow/detail_place.tcl,5_detail_place)
	grep -E '^== ' $(BUILD)/$*/5_detail_place.rpt

# PARTITION VIEWS
# One corner a session, from the placed partition.
$(PARTITION_LEF): $(VIEW_DIR)/$(PARTITION)_ss.lib

$(VIEW_DIR)/$(PARTITION)_%.lib: $(BUILD)/$(PARTITION)/5_detail_place.odb flow/abstract.tcl
	mkdir -p $(@D)
	$(call flow_env,$(PARTITION)) CORNER=$(shell echo $* | tr a-z A-Z) VIEW_DIR=$(VIEW_DIR) ABSTRACT_STAGE=5_detail_place \
	  WRITE_LEF=$(if $(filter ss,$*),1,0) $(PNR_RUN) flow/abstract.tcl > $(VIEW_DIR)/$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/$*.log; exit 1; }

# PICTURES
# One box a cell, coloured by unit, with the memories and the partition grey.
picture_lefs = $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(filter $(TOP),$(1)),$(PARTITION_LEF)))

runs/%_placed.png: $(BUILD)/%/5_detail_place.odb $(call content,flow/picture.py)
	$(PYTHON_EXE) flow/picture.py --def $(BUILD)/$*/5_detail_place.def $(call picture_lefs,$*) --width 640 -o $@ \
	  > $(BUILD)/$*/picture.log 2>&1 || { tail -20 $(BUILD)/$*/picture.log; exit 1; }
	grep '^picture:' $(BUILD)/$*/picture.log

# CHECKS
.PHONY: check-floorplan
check-floorplan: $(BUILD)/$(PARTITION)/5_detail_place.odb $(BUILD)/$(TOP)/5_detail_place.odb
	python3 scripts/check_floorplan.py --build $(BUILD) --partition $(PARTITION) --top $(TOP) \
	  --instance $(PARTITION_INSTANCE) --flow flow

# Each spare rule of the check is seen failing once, on a copy of the built
# layouts broken for that rule alone.
FLOORPLAN_CASE_DIR := $(BUILD)/floorplan_cases

.PHONY: check-floorplan-cases
check-floorplan-cases: $(BUILD)/$(PARTITION)/9_final.odb $(BUILD)/$(TOP)/9_final.odb
	rm -rf $(FLOORPLAN_CASE_DIR)
	python3 tests/cases/floorplan/bad_spares.py --build $(BUILD) --out $(FLOORPLAN_CASE_DIR)
	for folder in $(FLOORPLAN_CASE_DIR)/*/; do \
	  stage=$$(sed -n 1p $$folder/case); expected=$$(sed -n 2p $$folder/case); \
	  if python3 scripts/check_floorplan.py --build $$folder --stage $$stage --partition $(PARTITION) --top $(TOP) \
	    --instance $(PARTITION_INSTANCE) --flow flow > $$folder/report.txt; then \
	    echo "$$(basename $$folder): the broken layout passes"; exit 1; fi; \
	  grep -E "$$expected" $$folder/report.txt || { cat $$folder/report.txt; echo "$$(basename $$folder): fails, but not on its rule"; exit 1; }; \
	done
	@echo "floorplan cases: every broken layout fails on its rule"
