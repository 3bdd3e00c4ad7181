# PIN ORDER
# The top's pins are placed from the committed pin order, which stays as
# release 1.0 handed it over and as make pins wrote it then. check-pins
# writes the order of the routed top and fails when it differs.
PIN_ORDER := doc/$(TOP).pins
PINS_DEF ?= $(BUILD)/$(TOP)/9_final.def
write_pins = python3 flow/pins.py $(PINS_DEF) --design $(TOP) -o $(1) > $(BUILD)/$(TOP)/pins.log \
  || { cat $(BUILD)/$(TOP)/pins.log; exit 1; }

.PHONY: pins check-pins check-pins-cases
pins: $(BUILD)/$(TOP)/9_final.odb flow/pins.py
	$(call write_pins,$(PIN_ORDER))
	cat $(BUILD)/$(TOP)/pins.log

check-pins: $(BUILD)/$(TOP)/9_final.odb flow/pins.py
	$(call write_pins,$(BUILD)/$(TOP)/pins.txt)
	cmp -s $(PIN_ORDER) $(BUILD)/$(TOP)/pins.txt \
	  || { diff $(PIN_ORDER) $(BUILD)/$(TOP)/pins.txt | head -6; echo "the routed top does not follow $(PIN_ORDER)"; exit 1; }
	echo "$(PIN_ORDER) matches the routed top"

# A copy of the routed top with its first pin moved along its edge must fail.
PIN_CASE_DIR := $(BUILD)/$(TOP)/pin_cases

check-pins-cases: $(BUILD)/$(TOP)/9_final.odb flow/pins.py
	mkdir -p $(PIN_CASE_DIR)
	awk '/^PINS /{pins = 1} pins && !moved && $$2 ~ /^(PLACED|FIXED)$$/ {$$4 += 540; moved = 1} {print}' \
	  $(BUILD)/$(TOP)/9_final.def > $(PIN_CASE_DIR)/moved_pin.def
	! cmp -s $(BUILD)/$(TOP)/9_final.def $(PIN_CASE_DIR)/moved_pin.def
	if $(MAKE) --no-print-directory check-pins PINS_DEF=$(PIN_CASE_DIR)/moved_pin.def > $(PIN_CASE_DIR)/moved_pin.log 2>&1; then \
	  echo "a moved pin passes the pin order check"; exit 1; fi
	grep -E '^[<>]|does not match' $(PIN_CASE_DIR)/moved_pin.log
	echo "pin order cases: the moved pin fails"

# HAND-OFF
# Every view of the top that chip integration reads, built from the routed
# databases of both levels into build/handoff/. Timing views are written one
# mode and corner a session, and each SDC is read back alone against the
# final netlists by a chip-level timer at both corners.
# Every session reads the routed timing step's parasitics. Port timing and
# constraints are timed by OpenROAD, as that step is, because the router's
# timer picks another reference register for the port budgets. The views
# stay with the router, whose timing model keeps the derate on the input
# checks.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss ff
HANDOFF_VIEW_MODES := func func_off
HANDOFF_STEMS := $(foreach mode,$(HANDOFF_VIEW_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))
HANDOFF_LIBS := $(HANDOFF_STEMS:%=$(HANDOFF_DIR)/$(TOP)_%.lib)
HANDOFF_SDCS := $(MODES_$(TOP):%=$(HANDOFF_DIR)/$(TOP)_%.sdc)
CHIP_TIMER ?= sta -no_init -no_splash -exit

# SOURCES
# Release 1.0 hands off the final stage of both levels. A later release
# names its own databases, netlists, parasitics and partition views here or
# on the command line. The databases are what make builds first, and the
# other files come with them.
HANDOFF_DATABASES ?= $(LEVELS:%=$(BUILD)/%/9_final.odb)
HANDOFF_ODB ?= $(BUILD)/$(TOP)/9_final.odb
HANDOFF_DEF ?= $(BUILD)/$(TOP)/9_final.def
HANDOFF_GDS ?= $(BUILD)/$(TOP)/9_final.gds
HANDOFF_PARTITION_VIEWS ?= $(VIEW_DIR)
$(foreach level,$(LEVELS),$(eval HANDOFF_NETLIST_$(level) ?= $(BUILD)/$(level)/9_final.v))
$(foreach level,$(LEVELS),$(eval HANDOFF_SPEF_$(level) ?= $(BUILD)/$(level)/9_final_rc.spef))
HANDOFF_NETLISTS = $(foreach level,$(LEVELS),$(HANDOFF_NETLIST_$(level)))
HANDOFF_ROUTED = $(HANDOFF_DATABASES) $(HANDOFF_SPEF_$(TOP)) $(HANDOFF_CORNERS:%=$(HANDOFF_PARTITION_VIEWS)/$(PARTITION)_%.lib)

handoff_env = $(call flow_env,$(TOP)) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DEF=$(HANDOFF_DEF) SPEF=$(HANDOFF_SPEF_$(TOP)) \
  PARTITION_LEF=$(HANDOFF_PARTITION_VIEWS)/$(PARTITION).lef PARTITION_LIB=$(HANDOFF_PARTITION_VIEWS)/$(PARTITION)_CORNER.lib
view_corner = $(lastword $(subst _, ,$(1)))
view_mode = $(patsubst %_$(call view_corner,$(1)),%,$(1))
upper = $(shell echo $(1) | tr a-z A-Z)

.PHONY: handoff handoff-cases clock-arrival
handoff: $(HANDOFF_DIR)/manifest.txt
	cat $<
	cat $(HANDOFF_WORK)/port_views.log

# TIMING VIEWS AND ABSTRACT
# The router's model carries the derates on its input checks only, and its
# load axis counts the block's own wire. Both are mended from the mode's
# handed-off constraints before the view is compared with the port timing.
$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_ROUTED) $$(HANDOFF_DIR)/$(TOP)_$$(call view_mode,$$*).sdc \
  $(call content,flow/handoff.tcl flow/handoff_ports.tcl flow/common.tcl $(SDC_$(TOP)) scripts/view_arcs.py $(HANDOFF_VIEWS_TCL))
	mkdir -p $(HANDOFF_WORK)
	$(handoff_env) $(HANDOFF_TOOL_ENV) HVN_MODE=$(call view_mode,$*) CORNER=$(call upper,$(call view_corner,$*)) \
	  WRITE_LEF=$(if $(filter func_ss,$*),1,0) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$*.log; exit 1; }
	python3 scripts/view_arcs.py $(HANDOFF_WORK)/$(TOP)_$*_model.lib --sdc $(HANDOFF_DIR)/$(TOP)_$(call view_mode,$*).sdc -o $@
	$(handoff_env) HVN_MODE=$(call view_mode,$*) CORNER=$(call upper,$(call view_corner,$*)) \
	  $(RC_RUN) flow/handoff_ports.tcl > $(HANDOFF_WORK)/$*_ports.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/$*_ports.log; exit 1; }

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/$(TOP)_func_ss.lib
	grep '^handoff:' $(HANDOFF_WORK)/func_ss.log
	test -s $@

# Every arc of every view must equal the block's own port timing at its
# corner within the tolerance that the integration notes derive.
HANDOFF_TOLERANCE_PS := 2.0
port_views = python3 scripts/port_views.py --tolerance $(HANDOFF_TOLERANCE_PS) \
  $(foreach stem,$(HANDOFF_STEMS),--view $(call view_mode,$(stem)) $(call upper,$(call view_corner,$(stem))) \
  $(1)/$(TOP)_$(stem)$(2).lib $(HANDOFF_WORK)/$(TOP)_$(stem)_ports.tsv)

$(HANDOFF_DIR)/port_timing.tsv: $(HANDOFF_LIBS) $(call content,scripts/port_views.py)
	$(call port_views,$(HANDOFF_DIR),) -o $@ > $(HANDOFF_WORK)/port_views.log \
	  || { cat $(HANDOFF_WORK)/port_views.log; rm -f $@; exit 1; }
	cat $(HANDOFF_WORK)/port_views.log

# CASES
# The router's models as written, without derates and with the block's own
# wire on their load axes, must fail the comparison. The shift constraints
# with scan_en held at its port must fail the read-back.
HANDOFF_CASE_DIR := $(HANDOFF_WORK)/cases

handoff-cases: $(HANDOFF_DIR)/port_timing.tsv $(HANDOFF_DIR)/$(TOP)_shift.sdc
	mkdir -p $(HANDOFF_CASE_DIR)
	if $(call port_views,$(HANDOFF_WORK),_model) -o $(HANDOFF_CASE_DIR)/models.tsv > $(HANDOFF_CASE_DIR)/models.log; then \
	  echo "the router's own models pass the comparison"; exit 1; fi
	grep -E '^(FAULT|port views)' $(HANDOFF_CASE_DIR)/models.log | head -4
	if $(call read_sdc_back,$(HANDOFF_WORK)/$(TOP)_shift_ports_held.sdc,SS,$(HANDOFF_CASE_DIR)/shift_ports_held.log,shift); then \
	  echo "the shift constraints with scan_en held at its port pass the read-back"; exit 1; fi
	grep -E '^sdc: (unconstrained|FAULT)' $(HANDOFF_CASE_DIR)/shift_ports_held.log | head -3
	@echo "hand-off cases: the router's own models and the port-held shift constraints fail"

# CONSTRAINTS
# The timer writes each mode from the routed top. A case value that holds a
# clock gate open is then moved from its port to the register pins that it
# holds, since a chip timer passes no clock through such a gate.
# The read-back fails on a message of the timer between reading the file and
# its summary, and on an unconstrained endpoint that the list of endpoints
# left unconstrained by design does not name.
HANDOFF_UNCONSTRAINED := flow/handoff_unconstrained.tsv

read_sdc_back = SDC_LIBS='$(call flat_libs,$(2))' SDC_NETLISTS='$(HANDOFF_NETLISTS)' SDC_TOP=$(TOP) \
  SDC_FILE=$(1) SDC_MODE=$(4) SDC_UNCONSTRAINED=$(HANDOFF_UNCONSTRAINED) $(CHIP_TIMER) scripts/read_sdc.tcl > $(3) 2>&1 \
  && sed -n '/^sdc: reading/,/^sdc: read /p' $(3) | { ! grep -E 'Warning|Error'; } \
  && grep -E '^sdc: (read|unconstrained)' $(3)

$(HANDOFF_SDCS): $(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_ROUTED) $(HANDOFF_UNCONSTRAINED) \
  $(call content,flow/handoff_sdc.tcl flow/common.tcl $(SDC_$(TOP)) scripts/gate_case.tcl scripts/read_sdc.tcl)
	mkdir -p $(HANDOFF_WORK)
	$(handoff_env) HVN_MODE=$* SDC_OUT=$(HANDOFF_WORK)/$(TOP)_$*_ports_held.sdc $(RC_RUN) flow/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	SDC_LIBS='$(call flat_libs,SS)' SDC_NETLISTS='$(HANDOFF_NETLISTS)' SDC_TOP=$(TOP) \
	  SDC_FILE=$(HANDOFF_WORK)/$(TOP)_$*_ports_held.sdc SDC_OUT=$@ $(CHIP_TIMER) scripts/gate_case.tcl \
	  > $(HANDOFF_WORK)/gate_case_$*.log 2>&1 || { rm -f $@; tail -20 $(HANDOFF_WORK)/gate_case_$*.log; exit 1; }
	grep '^case:' $(HANDOFF_WORK)/gate_case_$*.log
	for corner in SS FF; do \
	  $(call read_sdc_back,$@,$$corner,$(HANDOFF_WORK)/read_$*_$$corner.log,$*) \
	    || { echo "$@ is not read cleanly alone at $$corner"; rm -f $@; exit 1; }; \
	done

# NETLISTS, PARASITICS, POWER INTENT AND LAYOUT
# The final stage writes each level's netlist beside its database. The
# parasitics are the routed timing step's extraction, which matches
# sign-off's. The kit has one extraction rule set, so each level has one
# SPEF for every corner.
$(HANDOFF_DIR)/%.v: $(HANDOFF_DATABASES)
	mkdir -p $(@D)
	cp $(HANDOFF_NETLIST_$*) $@

$(HANDOFF_DIR)/%.spef: $$(HANDOFF_SPEF_$$*)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).upf: $(call content,upf/$(TOP).upf)
	mkdir -p $(@D)
	cp upf/$(TOP).upf $@

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS) $(call content,scripts/check_gds.py)
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON_EXE) scripts/check_gds.py $< --top $(TOP) --block $(PARTITION) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	  --empty fakeram --layer-map $(GDS_LAYER_MAP) -o $(HANDOFF_WORK)/gds.txt
	cp $< $@

GDS_LAYER_MAP ?= $(or $(PDK_ROOT),/opt/pdk)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap

$(HANDOFF_DIR)/$(TOP).pins: $(call content,$(PIN_ORDER) flow/pins.py) $(HANDOFF_DATABASES)
	$(MAKE) --no-print-directory check-pins PINS_DEF=$(HANDOFF_DEF)
	mkdir -p $(@D)
	cp $(PIN_ORDER) $@

# CLOCK ARRIVAL
# Earliest and latest register and memory of each level, timed flat from the
# routed netlists and parasitics of both levels.
CLOCK_ARRIVAL := $(HANDOFF_DIR)/clock_arrival.tsv

$(CLOCK_ARRIVAL): $(foreach level,$(LEVELS),$(HANDOFF_SPEF_$(level))) $(call content,$(SDC_$(TOP)) scripts/clock_arrival.tcl)
	mkdir -p $(HANDOFF_WORK)
	for corner in SS FF; do \
	  HVN_MODE=func CLOCK_CORNER=$$corner CLOCK_INSTANCE=$(PARTITION_INSTANCE) CLOCK_LIBS="$$([ $$corner = FF ] && echo '$(call flat_libs,FF)' || echo '$(call flat_libs,SS)')" \
	  CLOCK_NETLISTS='$(HANDOFF_NETLISTS)' CLOCK_TOP=$(TOP) CLOCK_SPEF=$(HANDOFF_SPEF_$(TOP)) \
	  CLOCK_INSTANCE_SPEF=$(HANDOFF_SPEF_$(PARTITION)) CLOCK_SDC=$(SDC_$(TOP)) CLOCK_OUT=$(HANDOFF_WORK)/clock_$$corner.tsv \
	    $(PNR_RUN) scripts/clock_arrival.tcl > $(HANDOFF_WORK)/clock_$$corner.log 2>&1 \
	    || { grep -E '^clock:|ERROR|Error' $(HANDOFF_WORK)/clock_$$corner.log | tail -10; exit 1; }; \
	done
	{ cat $(HANDOFF_WORK)/clock_SS.tsv; tail -n +2 $(HANDOFF_WORK)/clock_FF.tsv; } > $@
	column -t -s $$'\t' $@ | cut -c1-160

clock-arrival: $(CLOCK_ARRIVAL)

# MANIFEST
HANDOFF_FILES := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF_SDCS) \
  $(LEVELS:%=$(HANDOFF_DIR)/%.v) $(LEVELS:%=$(HANDOFF_DIR)/%.spef) $(HANDOFF_DIR)/$(TOP).upf $(HANDOFF_DIR)/$(TOP).pins \
  $(HANDOFF_DIR)/port_timing.tsv $(CLOCK_ARRIVAL)

handoff_entry = --file $(notdir $(1)) '$(2)'

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) $(call content,scripts/handoff_manifest.py)
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) -o $@ \
	  $(call handoff_entry,$(TOP).gds,layout of $(TOP) with $(PARTITION) and the cells merged in; memories by name only) \
	  $(call handoff_entry,$(TOP).lef,abstract: outline$(comma) signal pins$(comma) VDD$(comma) VDD_SW and VSS on M9$(comma) obstructions) \
	  $(foreach stem,$(HANDOFF_STEMS),$(call handoff_entry,$(TOP)_$(stem).lib,timing model in $(call view_mode,$(stem)) at $(call view_corner,$(stem))$(comma) derates included)) \
	  $(foreach mode,$(MODES_$(TOP)),$(call handoff_entry,$(TOP)_$(mode).sdc,constraints of $(mode))) \
	  $(foreach level,$(LEVELS),$(call handoff_entry,$(level).v,final netlist of $(level))) \
	  $(foreach level,$(LEVELS),$(call handoff_entry,$(level).spef,parasitics of $(level)$(comma) the one extraction corner)) \
	  $(call handoff_entry,$(TOP).upf,power intent) \
	  $(call handoff_entry,$(TOP).pins,pin order) \
	  $(call handoff_entry,port_timing.tsv,timing models against the own timing of the top by port group) \
	  $(call handoff_entry,clock_arrival.tsv,clock arrival at the registers and memories of each level)
