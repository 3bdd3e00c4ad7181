# ECO SOURCES
# A change after tape-out is a set of patches in eco/, applied in name order
# to a copy of the RTL, the testbench, the model and the test data, so that
# the released sources stay as they are and make rebuilds their databases.
# The folder holds no patch while the sources are those of the last re-spin.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests
ECO_COPIED_FILES := $(sort $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*'))
ECO_RTL_DIR := $(ECO_SRC)/rtl

.PHONY: eco-src eco-synth $(LEVELS:%=eco-synth-%)

$(ECO_SRC)/inputs.sha: FORCE
	$(call write_stamp,$(ECO_PATCHES) $(ECO_COPIED_FILES),patches='$(notdir $(ECO_PATCHES))')

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $@
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --forward --no-backup-if-mismatch --quiet < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

eco-src: $(ECO_SRC)/applied

# ECO SYNTHESIS
# Each level's patched RTL is synthesized by the same script and settings as
# the release, in a make of its own on the ECO's build folder. The top reads
# the release's partition views, since a metal change keeps the partition's
# ports;
# the netlist serves as the source of the changed cones and as the reference
# for equivalence.
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_RTL_DIR) \
  PARTITION_LIB=$(BUILD)/$(PARTITION)/views/$(PARTITION)_ss.lib

eco-synth: $(LEVELS:%=eco-synth-%)
eco-synth-$(PARTITION): $(ECO_SRC)/applied
	$(eco_make) $(ECO_BUILD)/$(PARTITION)/synth/netlist.v
eco-synth-$(TOP): $(ECO_SRC)/applied $(PARTITION_VIEWS)
	$(eco_make) $(ECO_BUILD)/$(TOP)/synth/netlist.v

# ECO CHECKS
# Own checks of an ECO release that read files the release's rules name by
# their stage. The others take their settings from the sign-off target. The
# bump map's first line names the layout that it was written from, so the
# ECO's map is compared without it.
.PHONY: check-bumps-eco check-floorplan-eco vt-share-eco

check-bumps-eco: $(ECO_BUILD)/$(TOP)/eco.odb flow/bumps.py
	python3 flow/bumps.py $(ECO_BUILD)/$(TOP)/eco.def -o $(ECO_BUILD)/$(TOP)/bumps.toml > $(ECO_BUILD)/$(TOP)/bumps.log \
	  || { cat $(ECO_BUILD)/$(TOP)/bumps.log; exit 1; }
	cmp -s <(tail -n +2 $(BUMP_MAP)) <(tail -n +2 $(ECO_BUILD)/$(TOP)/bumps.toml) \
	  || { echo "$(BUMP_MAP) does not match the ECO top"; exit 1; }
	echo "$(BUMP_MAP) matches the ECO top"

$(ECO_BUILD)/$(TOP)/outline.tcl: $(OUTLINE)
	mkdir -p $(@D)
	cp $< $@

check-floorplan-eco: $(LEVELS:%=$(ECO_BUILD)/%/eco.odb) $(ECO_BUILD)/$(TOP)/outline.tcl
	python3 scripts/check_floorplan.py --build $(ECO_BUILD) --stage eco --partition $(PARTITION) --top $(TOP) \
	  --instance $(PARTITION_INSTANCE) --flow flow

vt-share-eco: $(LEVELS:%=$(ECO_BUILD)/%/eco.odb)
	python3 scripts/vt_share.py --max-pct $(SLVT_LIMIT_PCT) $(LEVELS:%=$(ECO_BUILD)/%/eco.v)

# ECO EQUIVALENCE
# Each level's ECO netlist against its patched RTL, by the rule and settings
# of the release's equivalence, in the ECO's build folder. The partition's
# proof starts from its reset: with its registers free, the proof finds no
# relation for the change's new register, whose reset value is 1. The search
# reads the release's synthesis stages ahead of the patched RTL's, since the
# ECO netlist is the release's netlist with the patch: with the patched
# stages alone it found no relation between the top's registers within
# 2,400 s; with both it proves the top in about two minutes under the
# release's budget, and finds no relation under a budget of 900 s.

.PHONY: eco-equivalence $(LEVELS:%=eco-equivalence-%)
eco-equivalence: $(LEVELS:%=eco-equivalence-%)
$(LEVELS:%=eco-equivalence-%): eco-equivalence-%: $(ECO_BUILD)/%/eco.odb
	$(eco_make) RESETS_$(PARTITION)=rst=1 LAST_NETLIST_$*=$(ECO_BUILD)/$*/eco.v \
	  EQ_EXTRA_HINTS_$*=$(abspath $(BUILD)/$*/synth/stages) \
	  $(ECO_BUILD)/$*/equivalence/pass

# ECO HAND-OFF
# With HANDOFF_ECO=1 the hand-off takes the metal change's databases,
# netlists, parasitics and partition views in place of the release's.
HANDOFF_ECO ?= 0
ifeq ($(HANDOFF_ECO),1)
HANDOFF_DATABASES ?= $(LEVELS:%=$(ECO_BUILD)/%/eco.odb)
HANDOFF_ODB ?= $(ECO_BUILD)/$(TOP)/eco.odb
HANDOFF_DEF ?= $(ECO_BUILD)/$(TOP)/eco.def
HANDOFF_GDS ?= $(ECO_BUILD)/$(TOP)/eco.gds
HANDOFF_PARTITION_VIEWS ?= $(ECO_BUILD)/$(PARTITION)/views
$(foreach level,$(LEVELS),$(eval HANDOFF_NETLIST_$(level) ?= $(ECO_BUILD)/$(level)/eco.v))
$(foreach level,$(LEVELS),$(eval HANDOFF_SPEF_$(level) ?= $(ECO_BUILD)/$(level)/eco_rc.spef))
endif
