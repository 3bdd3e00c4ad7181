# ECO LAYOUT
# Each level's routed release database takes the connections of
# build/eco/LEVEL/eco_patch.tcl on its own cells, spares among them. No cell
# is added or moved, and only the nets whose pins changed are routed again.
# The partition goes first, and the top reads its ECO views.
ECO_VIEW_DIR := $(ECO_BUILD)/$(PARTITION)/views
ECO_PARTITION_LEF := $(ECO_VIEW_DIR)/$(PARTITION).lef
ECO_VIEW_LIBS := $(VIEW_CORNERS:%=$(ECO_VIEW_DIR)/$(PARTITION)_%.lib)
ECO_PARTITION_VIEWS := $(ECO_PARTITION_LEF) $(ECO_VIEW_LIBS)
ECO_DATABASES := $(LEVELS:%=$(ECO_BUILD)/%/eco.odb)
ECO_GDS := $(LEVELS:%=$(ECO_BUILD)/%/eco.gds)
ECO_TIMING := $(LEVELS:%=$(ECO_BUILD)/%/eco_timing.rpt)

.SECONDARY: $(ECO_DATABASES) $(LEVELS:%=$(ECO_BUILD)/%/eco_rc.spef)
.PRECIOUS: $(ECO_BUILD)/%/eco_inputs.sha

# The top's sessions read the partition's ECO views in place of the release ones.
eco_views_env = $(if $(filter $(TOP),$(1)),PARTITION_LEF=$(ECO_PARTITION_LEF) PARTITION_LIB=$(ECO_VIEW_DIR)/$(PARTITION)_CORNER.lib)
eco_env = $(call flow_env,$(1)) $(call eco_views_env,$(1)) ECO_DIR=$(ECO_BUILD)/$(1)

# DATABASE
# The router's own time limit, in seconds; its session is stopped at twice
# that.
ECO_ROUTE_SECONDS ?= 1200

# Highest layer of the changed nets' new wires; empty for the level's own.
ECO_TOP_LAYER ?=
ECO_SCRIPTS := flow/eco_change.tcl flow/eco_route.tcl flow/common.tcl flow/corners.tcl flow/eco.mk

$(ECO_BUILD)/%/eco_inputs.sha: FORCE
	$(call write_stamp,$(ECO_SCRIPTS) $(ECO_BUILD)/$*/eco_patch.tcl,level=$* route_seconds=$(ECO_ROUTE_SECONDS) top_layer=$(ECO_TOP_LAYER) '$(ECO_TOOL_ENV)')

$(ECO_DATABASES): $(ECO_BUILD)/%/eco.odb: $(BUILD)/%/9_final.odb $(ECO_BUILD)/%/eco_patch.tcl $(ECO_BUILD)/%/eco_inputs.sha \
  $$(if $$(filter $(TOP),$$*),$(ECO_PARTITION_VIEWS))
	$(call eco_env,$*) $(ECO_TOOL_ENV) ECO_PATCH=$(ECO_BUILD)/$*/eco_patch.tcl ECO_ROUTE_SECONDS=$(ECO_ROUTE_SECONDS) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	  ECO_ROUTE_RUN='$(PNR_RUN)' $(PNR_RUN) flow/eco_change.tcl > $(ECO_BUILD)/$*/eco.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(ECO_BUILD)/$*/eco.log | tail -20; exit 1; }
	grep -E '^== ' $(ECO_BUILD)/$*/eco.rpt

# PARTITION VIEWS
# One corner a session, as for the release views.
$(ECO_PARTITION_LEF): $(ECO_VIEW_DIR)/$(PARTITION)_ss.lib

$(ECO_VIEW_LIBS): $(ECO_VIEW_DIR)/$(PARTITION)_%.lib: $(ECO_BUILD)/$(PARTITION)/eco.odb \
  $(call content,flow/views.tcl flow/common.tcl flow/corners.tcl $(SDC_$(PARTITION)))
	mkdir -p $(@D)
	$(call eco_env,$(PARTITION)) OUT_DIR=$(ECO_BUILD)/$(PARTITION) VIEW_STAGE=eco VIEW_DIR=$(ECO_VIEW_DIR) \
	  CORNER=$(shell echo $* | tr a-z A-Z) WRITE_LEF=$(if $(filter ss,$*),1,0) \
	  $(PNR_RUN) flow/views.tcl > $(ECO_VIEW_DIR)/$*.log 2>&1 || { tail -20 $(ECO_VIEW_DIR)/$*.log; exit 1; }

# GDS
# The top merges the partition's ECO layout through its ECO abstract.
eco_gds_blocks = $(if $(filter $(TOP),$(1)),--lef $(ECO_PARTITION_LEF) --gds $(ECO_BUILD)/$(PARTITION)/eco.gds)

$(ECO_GDS): $(ECO_BUILD)/%/eco.gds: $(ECO_BUILD)/%/eco.odb $(call content,flow/gds.py) \
  $$(if $$(filter $(TOP),$$*),$(ECO_BUILD)/$(PARTITION)/eco.gds $(ECO_PARTITION_LEF))
	$(PYTHON_EXE) flow/gds.py --def $(ECO_BUILD)/$*/eco.def --top $* --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  $(call eco_gds_blocks,$*) --allow-empty fakeram -o $@ > $(ECO_BUILD)/$*/eco_gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/$*/eco_gds.log; exit 1; }
	grep '^gds:' $(ECO_BUILD)/$*/eco_gds.log

# ROUTED TIMING
# Extracted and timed as the release stages are, one corner a session.
$(LEVELS:%=$(ECO_BUILD)/%/eco_rc.spef): $(ECO_BUILD)/%/eco_rc.spef: $(ECO_BUILD)/%/eco.odb \
  $(call content,flow/extract_rc.tcl flow/common.tcl)
	$(call eco_env,$*) OUT_DIR=$(ECO_BUILD)/$* STAGE=eco SPEF=$@ $(RC_RUN) flow/extract_rc.tcl > $(ECO_BUILD)/$*/eco_rc.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/$*/eco_rc.log; exit 1; }

$(ECO_TIMING): $(ECO_BUILD)/%/eco_timing.rpt: $(ECO_BUILD)/%/eco_rc.spef \
  $(call content,flow/final_timing.tcl flow/common.tcl) $$(call content,$$(SDC_$$*))
	for corner in $(TIMING_CORNERS); do \
	  $(call eco_env,$*) OUT_DIR=$(ECO_BUILD)/$* STAGE=eco SPEF=$< CORNER=$${corner^^} REPORT=$(ECO_BUILD)/$*/eco_timing_$$corner.rpt \
	    $(RC_RUN) flow/final_timing.tcl > $(ECO_BUILD)/$*/eco_timing_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/$*/eco_timing_$$corner.log; exit 1; }; \
	done
	grep -h '^== ' $(TIMING_CORNERS:%=$(ECO_BUILD)/$*/eco_timing_%.rpt) > $@
	cat $@

# TARGETS
.PHONY: eco-layout eco-views $(LEVELS:%=eco-layout-%)
eco-layout: $(LEVELS:%=eco-layout-%)
eco-views: $(ECO_PARTITION_VIEWS)
eco-layout-$(PARTITION): $(ECO_BUILD)/$(PARTITION)/eco.gds $(ECO_PARTITION_VIEWS) $(ECO_BUILD)/$(PARTITION)/eco_timing.rpt
eco-layout-$(TOP): $(ECO_BUILD)/$(TOP)/eco.gds $(ECO_BUILD)/$(TOP)/eco_timing.rpt

# PICTURES
runs/%_eco_routed.png: $(ECO_BUILD)/%/eco.odb $(call content,flow/picture.py)
	$(PYTHON_EXE) flow/picture.py --def $(ECO_BUILD)/$*/eco.def $(call picture_lefs,$*) --wires --width 640 -o $@ \
	  > $(ECO_BUILD)/$*/picture_routed.log 2>&1 || { tail -20 $(ECO_BUILD)/$*/picture_routed.log; exit 1; }
	grep '^picture:' $(ECO_BUILD)/$*/picture_routed.log
