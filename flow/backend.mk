# BACK END
# Both levels go on from 5_detail_place through 6_cts, 7_global_route,
# 8_detail_route and 9_final, each saved as a database and a DEF. The routed
# partition's views replace its placed ones, so the top waits for the
# partition's final stage.
-include tools/backend.mk

BACKEND_STAGES := 6_cts 7_global_route 8_detail_route 9_final
BACKEND_SCRIPTS := flow/common.tcl flow/corners.tcl flow/lanes.tcl flow/cts.tcl flow/partition_clock.tcl \
  flow/global_route.tcl flow/detail_route.tcl flow/finish.tcl flow/routed_round.tcl $(POST_DETAIL_ROUTE_TCL) $(REPAIR_TCL)

.SECONDARY: $(foreach level,$(LEVELS),$(BACKEND_STAGES:%=$(BUILD)/$(level)/%.odb) $(BUILD)/$(level)/backend.sha $(BUILD)/$(level)/8_trim.txt $(BUILD)/$(level)/10_eco.odb)

backend_stage = $(call flow_env,$(1)) $(BACKEND_TOOL_ENV) $(PNR_RUN) $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
  || { grep -E 'ERROR|Error' $(BUILD)/$(1)/$(3).log | tail -20; exit 1; }

$(BUILD)/%/backend.sha: FORCE
	$(call write_stamp,$(BACKEND_SCRIPTS) flow/backend.mk $(SDC_$*),level=$* '$(BACKEND_TOOL_ENV)')

# STAGES
$(BUILD)/%/6_cts.odb: $(BUILD)/%/5_detail_place.odb $(BUILD)/%/backend.sha
	$(call backend_stage,$*,flow/cts.tcl,6_cts)
	grep -E '^(cts:|== )' $(BUILD)/$*/6_cts.log $(BUILD)/$*/6_cts.rpt

# The stage stops with an error, and saves no 7_global_route, while any gcell
# overflows.
$(BUILD)/%/7_global_route.odb: $(BUILD)/%/6_cts.odb
	$(call backend_stage,$*,flow/global_route.tcl,7_global_route)
	grep -E '^== ' $(BUILD)/$*/7_global_route.rpt

$(BUILD)/%/8_detail_route.odb: $(BUILD)/%/7_global_route.odb
	$(call backend_stage,$*,flow/detail_route.tcl,8_detail_route)
	grep -E '^== ' $(BUILD)/$*/8_detail_route.rpt

# Delay cells that the routed timing finds in the way of setup, one session
# a corner: SS lists the candidates and FF keeps those that hold can spare.
$(BUILD)/%/8_trim.txt: $(BUILD)/%/8_detail_route_rc.spef $(call content,flow/hold_trim.tcl flow/common.tcl) \
  $$(call content,$$(SDC_$$*)) $$(if $$(filter $(TOP),$$*),$(PARTITION_VIEWS))
	for corner in SS FF; do \
	  $(call flow_env,$*) STAGE=8_detail_route SPEF=$< CORNER=$$corner TRIM_LIST=$@.new \
	    $(RC_RUN) flow/hold_trim.tcl > $(BUILD)/$*/8_trim_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/8_trim_$$corner.log; exit 1; }; \
	done
	grep -h '^trim:' $(BUILD)/$*/8_trim_SS.log $(BUILD)/$*/8_trim_FF.log | tail -3
	mv $@.new $@

$(BUILD)/%/9_final.odb: $(BUILD)/%/8_detail_route.odb $(BUILD)/%/8_trim.txt
	TRIM_LIST=$(BUILD)/$*/8_trim.txt SPEF=$(BUILD)/$*/8_detail_route_rc.spef $(call backend_stage,$*,flow/finish.tcl,9_final)
	grep -E '^== ' $(BUILD)/$*/9_round.rpt
	grep -E '^== ' $(BUILD)/$*/9_final.rpt

# ROUTED PARTITION VIEWS
# One corner a session. These explicit rules take over from the placed views.
ROUTED_VIEW_LIBS := $(VIEW_CORNERS:%=$(VIEW_DIR)/$(PARTITION)_%.lib)

$(ROUTED_VIEW_LIBS): $(VIEW_DIR)/$(PARTITION)_%.lib: $(BUILD)/$(PARTITION)/9_final.odb \
  $(call content,flow/views.tcl flow/common.tcl flow/corners.tcl $(SDC_$(PARTITION)))
	mkdir -p $(@D)
	$(call flow_env,$(PARTITION)) CORNER=$(shell echo $* | tr a-z A-Z) VIEW_DIR=$(VIEW_DIR) \
	  WRITE_LEF=$(if $(filter ss,$*),1,0) $(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/$*.log; exit 1; }

# GDS
# Cells keep their own layout as instances. The memories have none and stay
# black boxes, and at the top the partition's own GDS replaces its abstract.
PYTHON_EXE ?= python3
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
gds_blocks = $(if $(filter $(TOP),$(1)),--lef $(PARTITION_LEF) --gds $(BUILD)/$(PARTITION)/9_final.gds)

stream_gds = $(PYTHON_EXE) flow/gds.py --def $(BUILD)/$(1)/$(2).def --top $(1) --tech $(GDS_TECH) \
  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
  $(call gds_blocks,$(1)) --allow-empty fakeram -o $(BUILD)/$(1)/$(2).gds > $(BUILD)/$(1)/$(2)_gds.log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/$(2)_gds.log; exit 1; }

$(BUILD)/%/9_final.gds: $(BUILD)/%/9_final.odb $(call content,flow/gds.py) $$(if $$(filter $(TOP),$$*),$(BUILD)/$(PARTITION)/9_final.gds)
	$(call stream_gds,$*,9_final)
	grep '^gds:' $(BUILD)/$*/9_final_gds.log

# ECO
# A round of repair on the final database, for the last violations: only
# new and resized cells move, and only their nets are routed again.
$(BUILD)/%/10_eco.odb: $(BUILD)/%/9_final.odb $(call content,flow/eco.tcl flow/routed_round.tcl)
	$(call backend_stage,$*,flow/eco.tcl,10_eco)
	grep -E '^== ' $(BUILD)/$*/10_eco.rpt

$(BUILD)/%/10_eco.gds: $(BUILD)/%/10_eco.odb $(call content,flow/gds.py) $$(if $$(filter $(TOP),$$*),$(BUILD)/$(PARTITION)/9_final.gds)
	$(call stream_gds,$*,10_eco)
	grep '^gds:' $(BUILD)/$*/10_eco_gds.log

# PICTURES
runs/%_routed.png: $(BUILD)/%/9_final.odb $(call content,flow/picture.py)
	$(PYTHON_EXE) flow/picture.py --def $(BUILD)/$*/9_final.def $(call picture_lefs,$*) --wires --width 640 -o $@ \
	  > $(BUILD)/$*/picture_routed.log 2>&1 || { tail -20 $(BUILD)/$*/picture_routed.log; exit 1; }
	grep '^picture:' $(BUILD)/$*/picture_routed.log

# TARGETS
.PHONY: cts route final gds eco routed-pictures $(foreach level,$(LEVELS),route-$(level) final-$(level))
cts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_cts.odb)
route: $(foreach level,$(LEVELS),route-$(level))
final: $(foreach level,$(LEVELS),final-$(level))
gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/9_final.gds)
eco: $(foreach level,$(LEVELS),$(BUILD)/$(level)/10_eco.gds)
routed-pictures: $(LEVELS:%=runs/%_routed.png)
$(foreach level,$(LEVELS),$(eval route-$(level): $(BUILD)/$(level)/8_detail_route.odb))
$(foreach level,$(LEVELS),$(eval final-$(level): $(BUILD)/$(level)/9_final.odb))

# FINAL FLOORPLAN CHECK
.PHONY: check-floorplan-final
check-floorplan-final: $(BUILD)/$(PARTITION)/9_final.odb $(BUILD)/$(TOP)/9_final.odb
	python3 scripts/check_floorplan.py --build $(BUILD) --stage 9_final --partition $(PARTITION) --top $(TOP) \
	  --instance $(PARTITION_INSTANCE) --flow flow

# BUMPS
# Sign-off feeds the top's supplies at the bump map committed beside its
# configuration. The map is written from the routed top's M9 straps, and
# check-bumps fails when the committed one no longer matches the layout.
BUMP_MAP := signoff/$(TOP)_bumps.toml
write_bumps = python3 flow/bumps.py $(BUILD)/$(TOP)/9_final.def -o $(1) > $(BUILD)/$(TOP)/bumps.log \
  || { cat $(BUILD)/$(TOP)/bumps.log; exit 1; }

.PHONY: bumps check-bumps
bumps: $(BUILD)/$(TOP)/9_final.odb flow/bumps.py
	$(call write_bumps,$(BUMP_MAP))
	cat $(BUILD)/$(TOP)/bumps.log

check-bumps: $(BUILD)/$(TOP)/9_final.odb flow/bumps.py
	$(call write_bumps,$(BUILD)/$(TOP)/bumps.toml)
	cmp -s $(BUMP_MAP) $(BUILD)/$(TOP)/bumps.toml || { echo "$(BUMP_MAP) does not match the routed top: make bumps"; exit 1; }
	echo "$(BUMP_MAP) matches the routed top"

# POWER INTENT
.PHONY: check-upf
check-upf:
	python3 scripts/check_upf.py --upf upf/$(TOP).upf --top $(RTL_DIR)/$(TOP).sv --partition $(RTL_DIR)/$(PARTITION).sv \
	  --clamp $(RTL_DIR)/hvn_clamp.sv --instance $(PARTITION_INSTANCE)
