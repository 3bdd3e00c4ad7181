# ECO SOURCES
# Release 1.0's sources stay as they are, so that make rebuilds its databases.
# The change for release 1.1 is a set of patches in eco/, applied in name
# order to a copy of the RTL, the testbench, the model and the test data.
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
# release 1.0, in a make of its own on the ECO's build folder. The top reads
# release 1.0's partition views, since the patch changes no partition port;
# the netlist serves as the source of the changed cones and as the reference
# for equivalence.
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_RTL_DIR) \
  PARTITION_LIB=$(BUILD)/$(PARTITION)/views/$(PARTITION)_ss.lib

eco-synth: $(LEVELS:%=eco-synth-%)
eco-synth-$(PARTITION): $(ECO_SRC)/applied
	$(eco_make) $(ECO_BUILD)/$(PARTITION)/synth/netlist.v
eco-synth-$(TOP): $(ECO_SRC)/applied $(PARTITION_VIEWS)
	$(eco_make) $(ECO_BUILD)/$(TOP)/synth/netlist.v
