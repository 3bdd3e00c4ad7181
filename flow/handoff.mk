# PIN ORDER
# The committed pin order is written from the routed top, and check-pins
# fails when it no longer matches the layout.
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
	  || { diff $(PIN_ORDER) $(BUILD)/$(TOP)/pins.txt | head -6; echo "$(PIN_ORDER) does not match the routed top: make pins"; exit 1; }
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
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_VIEW_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_$(mode)_%.lib))
HANDOFF_SDCS := $(MODES_$(TOP):%=$(HANDOFF_DIR)/$(TOP)_%.sdc)
HANDOFF_ROUTED := $(BUILD)/$(TOP)/9_final.odb $(BUILD)/$(TOP)/9_final_rc.spef $(ROUTED_VIEW_LIBS)
CHIP_TIMER ?= sta -no_init -no_splash -exit

handoff_env = $(call flow_env,$(TOP)) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) SPEF=$(BUILD)/$(TOP)/9_final_rc.spef
view_corner = $(lastword $(subst _, ,$(1)))
view_mode = $(patsubst %_$(call view_corner,$(1)),%,$(1))
view_stem = $(patsubst $(HANDOFF_DIR)/$(TOP)_%.lib,%,$(1))

.PHONY: handoff clock-arrival
handoff: $(HANDOFF_DIR)/manifest.txt
	cat $<
	cat $(HANDOFF_WORK)/port_views.log

# TIMING VIEWS AND ABSTRACT
$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_ROUTED) \
  $(call content,flow/handoff.tcl flow/handoff_ports.tcl flow/common.tcl $(SDC_$(TOP)))
	mkdir -p $(HANDOFF_WORK)
	$(handoff_env) HVN_MODE=$(call view_mode,$*) CORNER=$(shell echo $(call view_corner,$*) | tr a-z A-Z) \
	  WRITE_LEF=$(if $(filter func_ss,$*),1,0) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$*.log; exit 1; }
	$(handoff_env) HVN_MODE=$(call view_mode,$*) CORNER=$(shell echo $(call view_corner,$*) | tr a-z A-Z) \
	  $(RC_RUN) flow/handoff_ports.tcl > $(HANDOFF_WORK)/$*_ports.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/$*_ports.log; exit 1; }

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/$(TOP)_func_ss.lib
	grep '^handoff:' $(HANDOFF_WORK)/func_ss.log
	test -s $@

$(HANDOFF_DIR)/port_timing.tsv: $(HANDOFF_LIBS) $(call content,scripts/port_views.py)
	python3 scripts/port_views.py $(foreach lib,$(HANDOFF_LIBS),--view $(call view_mode,$(call view_stem,$(lib))) \
	  $(shell echo $(call view_corner,$(call view_stem,$(lib))) | tr a-z A-Z) $(lib) \
	  $(HANDOFF_WORK)/$(TOP)_$(call view_stem,$(lib))_ports.tsv) -o $@ | tee $(HANDOFF_WORK)/port_views.log

# CONSTRAINTS
# A message of the timer between reading the file and its summary fails it.
read_sdc_back = SDC_LIBS='$(call flat_libs,$(2))' SDC_NETLISTS='$(LEVELS:%=$(BUILD)/%/9_final.v)' SDC_TOP=$(TOP) \
  SDC_FILE=$(1) $(CHIP_TIMER) scripts/read_sdc.tcl > $(3) 2>&1 \
  && sed -n '/^sdc: reading/,/^sdc: read /p' $(3) | { ! grep -E 'Warning|Error'; } \
  && grep '^sdc: read ' $(3)

$(HANDOFF_SDCS): $(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_ROUTED) \
  $(call content,flow/handoff_sdc.tcl flow/common.tcl $(SDC_$(TOP)) scripts/read_sdc.tcl) $(LEVELS:%=$(BUILD)/%/9_final.odb)
	mkdir -p $(HANDOFF_WORK)
	$(handoff_env) HVN_MODE=$* $(RC_RUN) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	for corner in SS FF; do \
	  $(call read_sdc_back,$@,$$corner,$(HANDOFF_WORK)/read_$*_$$corner.log) \
	    || { echo "$@ is not read cleanly alone at $$corner"; rm -f $@; exit 1; }; \
	done

# NETLISTS, PARASITICS, POWER INTENT AND LAYOUT
# The final stage writes each level's netlist beside its database. The
# parasitics are the routed timing step's extraction, which matches
# sign-off's. The kit has one extraction rule set, so each level has one
# SPEF for every corner.
$(HANDOFF_DIR)/%.v: $(BUILD)/%/9_final.odb
	mkdir -p $(@D)
	cp $(BUILD)/$*/9_final.v $@

$(HANDOFF_DIR)/%.spef: $(BUILD)/%/9_final_rc.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).upf: $(call content,upf/$(TOP).upf)
	mkdir -p $(@D)
	cp upf/$(TOP).upf $@

$(HANDOFF_DIR)/$(TOP).gds: $(BUILD)/$(TOP)/9_final.gds $(call content,scripts/check_gds.py)
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON_EXE) scripts/check_gds.py $< --top $(TOP) --block $(PARTITION) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	  --empty fakeram --layer-map $(GDS_LAYER_MAP) -o $(HANDOFF_WORK)/gds.txt
	cp $< $@

GDS_LAYER_MAP ?= $(or $(PDK_ROOT),/opt/pdk)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap

$(HANDOFF_DIR)/$(TOP).pins: $(call content,$(PIN_ORDER) flow/pins.py) $(BUILD)/$(TOP)/9_final.odb
	$(MAKE) --no-print-directory check-pins
	mkdir -p $(@D)
	cp $(PIN_ORDER) $@

# CLOCK ARRIVAL
# Earliest and latest register and memory of each level, timed flat from the
# routed netlists and parasitics of both levels.
CLOCK_ARRIVAL := $(HANDOFF_DIR)/clock_arrival.tsv

$(CLOCK_ARRIVAL): $(LEVELS:%=$(BUILD)/%/9_final_rc.spef) $(call content,$(SDC_$(TOP)) scripts/clock_arrival.tcl)
	mkdir -p $(HANDOFF_WORK)
	for corner in SS FF; do \
	  HVN_MODE=func CLOCK_CORNER=$$corner CLOCK_INSTANCE=$(PARTITION_INSTANCE) CLOCK_LIBS="$$([ $$corner = FF ] && echo '$(call flat_libs,FF)' || echo '$(call flat_libs,SS)')" \
	  CLOCK_NETLISTS='$(LEVELS:%=$(BUILD)/%/9_final.v)' CLOCK_TOP=$(TOP) CLOCK_SPEF=$(BUILD)/$(TOP)/9_final_rc.spef \
	  CLOCK_INSTANCE_SPEF=$(BUILD)/$(PARTITION)/9_final_rc.spef CLOCK_SDC=$(SDC_$(TOP)) CLOCK_OUT=$(HANDOFF_WORK)/clock_$$corner.tsv \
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
	  $(foreach lib,$(HANDOFF_LIBS),$(call handoff_entry,$(lib),timing model in $(call view_mode,$(call view_stem,$(lib))) at $(call view_corner,$(call view_stem,$(lib))))) \
	  $(foreach mode,$(MODES_$(TOP)),$(call handoff_entry,$(TOP)_$(mode).sdc,constraints of $(mode))) \
	  $(foreach level,$(LEVELS),$(call handoff_entry,$(level).v,final netlist of $(level))) \
	  $(foreach level,$(LEVELS),$(call handoff_entry,$(level).spef,parasitics of $(level)$(comma) the one extraction corner)) \
	  $(call handoff_entry,$(TOP).upf,power intent) \
	  $(call handoff_entry,$(TOP).pins,pin order) \
	  $(call handoff_entry,port_timing.tsv,timing models against the own timing of the top by port group) \
	  $(call handoff_entry,clock_arrival.tsv,clock arrival at the registers and memories of each level)
