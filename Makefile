SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth
.SECONDEXPANSION:

# LEVELS AND SOURCES
BUILD ?= build
PARTITION := hvn_switched
TOP := hvn_top
LEVELS := $(PARTITION) $(TOP)

RTL_DIR ?= rtl
RTL_FILES := $(RTL_DIR)/hvn_pkg.sv $(filter-out $(RTL_DIR)/hvn_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VT_FLAVORS := RVT LVT SLVT
CELL_GROUPS := INVBUF SIMPLE AO OA
CELL_LIBS_SS := $(foreach vt,$(VT_FLAVORS),\
  $(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_220122.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
MACROS := fakeram_256x128 fakeram7_256x32 fakeram7_64x21
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LEFS := $(MACROS:%=$(LEF_DIR)/%.lef)
MACRO_MODELS := $(MACROS:%=$(PLATFORM_DIR)/verilog/%.v)

# Flip-flops without a scan twin of the same output polarity, latches and clock gates stay out of the netlist,
# so that scan insertion can swap every register and no clock gate appears beyond those in the RTL.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

THREADS ?= 4

# CONSTRAINTS
SDC_$(PARTITION) := constraints/$(PARTITION).sdc
SDC_$(TOP) := constraints/$(TOP).sdc
SYNTH_SDC_$(PARTITION) := $(SDC_$(PARTITION))
SYNTH_SDC_$(TOP) := $(SDC_$(TOP)) constraints/$(TOP)_synthesis.sdc
MODES_$(PARTITION) := func shift
MODES_$(TOP) := func func_off shift

# The top reads the partition as a timing view once the physical flow has written one, else as a black box.
PARTITION_LIB ?= $(BUILD)/$(PARTITION)/views/$(PARTITION)_ss.lib
PARTITION_VIEW := $(wildcard $(PARTITION_LIB))

# NETLISTS
SYNTH_NETLIST_$(PARTITION) := $(BUILD)/$(PARTITION)/synth/netlist.v
SYNTH_NETLIST_$(TOP) := $(BUILD)/$(TOP)/synth/netlist.v
LAST_NETLIST_$(PARTITION) ?= $(BUILD)/$(PARTITION)/9_final.v
LAST_NETLIST_$(TOP) ?= $(BUILD)/$(TOP)/9_final.v
RESETS_$(PARTITION) :=
RESETS_$(TOP) := rst_n=0 pc_sw_rst_n=0
RESET_CYCLES := 8
SCAN_STITCHED_$(PARTITION) ?= 1
SCAN_STITCHED_$(TOP) ?= 1

SLVT_LIMIT_PCT := 28

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and its settings. It is rewritten only when they change,
# so a stage reruns on a change of content and never on a new date alone. Parallel CI jobs can stamp
# the same file at once, so each writes its own next file, named by its shell's process number.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's|  .*/|  |'; printf '%s\n' $(2); } > $@.next.$$$$; \
	  if cmp -s $@.next.$$$$ $@; then rm $@.next.$$$$; else mv $@.next.$$$$ $@; fi
endef

.PHONY: FORCE
FORCE:
.PRECIOUS: $(BUILD)/%/inputs.sha $(BUILD)/%/synth/inputs.sha $(BUILD)/%/equivalence/inputs.sha $(BUILD)/content/%.sha

# A rule that reads a script or a constraint file depends on the stamp of its content.
content = $(patsubst %,$(BUILD)/content/%.sha,$(1))

$(BUILD)/content/%.sha: FORCE
	$(call write_stamp,$*)

-include flow/flow.mk
include tools/tools.mk

# TARGETS
.PHONY: synth synth-$(PARTITION) synth-$(TOP) equivalence equivalence-$(PARTITION) equivalence-$(TOP) vt-share clean-synth

synth: synth-$(PARTITION) synth-$(TOP)
synth-$(PARTITION): $(SYNTH_NETLIST_$(PARTITION)) $(BUILD)/$(PARTITION)/synth/units.txt
synth-$(TOP): $(SYNTH_NETLIST_$(TOP)) $(BUILD)/$(TOP)/synth/units.txt

$(BUILD)/%/synth/units.txt: $(BUILD)/%/synth/netlist.v $(call content,scripts/unit_counts.py)
	python3 scripts/unit_counts.py --depth 2 $< > $@.next
	mv $@.next $@

equivalence: equivalence-$(PARTITION) equivalence-$(TOP)
equivalence-$(PARTITION): $(BUILD)/$(PARTITION)/equivalence/pass
equivalence-$(TOP): $(BUILD)/$(TOP)/equivalence/pass

# Repair after placement swaps cells to faster flavours, so the share is read
# from each level's last netlist.
vt-share: $(LAST_NETLIST_$(PARTITION)) $(LAST_NETLIST_$(TOP))
	python3 scripts/vt_share.py --max-pct $(SLVT_LIMIT_PCT) $^

clean-synth:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth $(BUILD)/$(level)/equivalence)

# LATER STAGES AND CHECKS
-include flow/backend.mk
-include flow/timing.mk
include eco/eco.mk
-include flow/eco_patch.mk
-include flow/eco.mk
include flow/handoff.mk
include tb/bench.mk
include tests/latency/latency.mk
include scripts/own_checks.mk
include scripts/analysis.mk

# CONTINUOUS INTEGRATION
# Each own check runs through the gate, which fails it unless tb/pending
# lists the miss. Sign-off runs write to folders of their own.
GATE := python3 scripts/ci_gate.py
CI_CHECKS ?= lock,design,bench,mutants,coverage

# The sign-off command's checks of the sources run beside the flow, and the
# early check beside the routing, and the own checks side by side once both
# levels are final, CI_JOBS at a time, each at THREADS threads.
CI_JOBS ?= 3

.PHONY: ci ci-model ci-bench-extra ci-jobs ci-signoff ci-flow ci-early ci-checks
ci: ci-model
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-jobs

ci-jobs: ci-bench-extra ci-signoff ci-flow ci-early ci-checks

ci-model:
	python3 -m pytest -q tests

ci-bench-extra:
	status=0; \
	for test in $(EXTRA_TESTS); do \
	  $(GATE) run --key bench-extra-$$test -- $(MAKE) --no-print-directory bench-extra-$$test || status=1; \
	done; \
	for run in $(LANES_RUNS) $(LATENCY_RUNS); do \
	  $(GATE) run --key $$run -- $(MAKE) --no-print-directory $$run || status=1; \
	done; \
	exit $$status

ci-signoff:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci-$$level -j $(THREADS) || exit 1; \
	done

ci-flow: final-timing
	$(GATE) slack --key flow-$(PARTITION)-place-setup --report $(BUILD)/$(PARTITION)/5_detail_place.rpt
	$(GATE) slack --key flow-$(TOP)-place-setup --report $(BUILD)/$(TOP)/5_detail_place.rpt
	status=0; \
	for level in $(LEVELS); do \
	  $(GATE) final --key flow-$$level --report $(BUILD)/$$level/9_final.rpt \
	    --timing $(BUILD)/$$level/9_final_timing.rpt || status=1; \
	  signoff run signoff/$$level.toml --only routing --out $(BUILD)/signoff/ci-routing-$$level -j $(THREADS) || status=1; \
	done; \
	exit $$status

ci-early: place
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/5_detail_place.def --out $(BUILD)/signoff/early-$$level -j $(THREADS) || exit 1; \
	done

# Each own check is a job of its own. The netlists and cell models that
# several of them read are made first, so that no two jobs write one file.
CI_GATES := floorplan=check-floorplan floorplan-final=check-floorplan-final floorplan-cases=check-floorplan-cases \
  slvt-share=vt-share equivalence=equivalence own-check-cases=own-check-cases clamps=check-clamps \
  isolation=check-isolation bumps=check-bumps pins=check-pins pin-cases=check-pins-cases
CI_GATE_KEYS := $(foreach gate,$(CI_GATES),$(firstword $(subst =, ,$(gate))))
ci_gate_target = $(lastword $(subst =, ,$(filter $(1)=%,$(CI_GATES))))

.PHONY: ci-checks-inputs $(CI_GATE_KEYS:%=ci-gate-%)
ci-checks: $(CI_GATE_KEYS:%=ci-gate-%)

ci-checks-inputs: final $(CHECK_DIR)/cells.v

$(CI_GATE_KEYS:%=ci-gate-%): ci-gate-%: ci-checks-inputs
	$(GATE) run --key $* -- $(MAKE) --no-print-directory $(call ci_gate_target,$*)

# SIGN-OFF
# Both levels from the sources to GDS, then the sign-off command on the
# partition and then on the top, and beside them the project's own checks on
# the final netlists and layouts. Flat timing and the IR sum read the
# sign-off's parasitics and drop, so they follow it. Each step runs through
# the gate, and the target fails at the end if any step failed that
# tb/pending does not list.
SIGNOFF_JOBS ?= 7
RELEASE_CONFIGS := $(PARTITION) $(TOP)
FINAL_CHECKS := CHECK_STAGE=9_final SCAN_STAGE=9_final

# Power and IR drop again at the heaviest run of the bench. The partition's
# heaviest run is its sustained workload, so only the top has a second
# configuration. The top's run reads the partition's power from the
# partition's sign-off, so it follows that.
PEAK_CONFIGS := $(TOP)_peak

# Everything that the own checks read is built before the sign-off runs, and
# the layouts that the sign-off judged are hashed and must be unchanged at
# the end. A release run once built the partition's routed stages again
# after their sign-off, from its own checks, so that the top's sign-off no
# longer matched the partition's GDS.
SIGNED_LAYOUTS = $(foreach level,$(LEVELS),$(BUILD)/$(level)/9_final.def $(BUILD)/$(level)/9_final.gds)
SIGNOFF_LOG := $(BUILD)/signoff.log
OWN_LOG := $(BUILD)/own_checks.log

.PHONY: signoff signoff-runs own-checks-layout own-checks-signed power-peak
signoff: signoff-runs
	status=0; \
	$(MAKE) --no-print-directory own-checks-signed || status=1; \
	cat $(OWN_LOG) || status=1; \
	grep -q "^own checks passed" $(OWN_LOG) || status=1; \
	grep -h '^SIGNOFF ' $(SIGNOFF_LOG) || status=1; \
	grep -q "^both levels signed off" $(SIGNOFF_LOG) || status=1; \
	sha256sum $(SIGNED_LAYOUTS) | cmp -s - $(BUILD)/signed_layouts.sha \
	  || { echo "a layout changed after its sign-off:"; sha256sum $(SIGNED_LAYOUTS) | diff $(BUILD)/signed_layouts.sha -; status=1; }; \
	exit $$status

signoff-runs: final-timing gds views
	mkdir -p $(BUILD)
	sha256sum $(SIGNED_LAYOUTS) > $(BUILD)/signed_layouts.sha
	( status=0; for config in $(RELEASE_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) || status=1; done; \
	  $(MAKE) --no-print-directory power-peak || status=1; \
	  [ $$status = 0 ] && echo "both levels signed off" ) > $(SIGNOFF_LOG) 2>&1 & \
	( $(MAKE) --no-print-directory own-checks-layout && echo "layout checks passed" ) > $(OWN_LOG) 2>&1 & \
	wait
	cat $(SIGNOFF_LOG)

own-checks-layout:
	status=0; \
	$(GATE) run --key bumps -- $(MAKE) --no-print-directory check-bumps || status=1; \
	$(GATE) run --key pins -- $(MAKE) --no-print-directory check-pins || status=1; \
	$(GATE) run --key floorplan -- $(MAKE) --no-print-directory check-floorplan || status=1; \
	$(GATE) run --key floorplan-final -- $(MAKE) --no-print-directory check-floorplan-final || status=1; \
	$(GATE) run --key slvt-share -- $(MAKE) --no-print-directory vt-share || status=1; \
	$(GATE) run --key power-intent -- $(MAKE) --no-print-directory check-upf || status=1; \
	$(GATE) run --key clamps-final -- $(MAKE) --no-print-directory check-clamps $(FINAL_CHECKS) || status=1; \
	$(GATE) run --key isolation-final -- $(MAKE) --no-print-directory check-isolation $(FINAL_CHECKS) || status=1; \
	$(GATE) run --key scan-final -- $(MAKE) --no-print-directory check-scan $(FINAL_CHECKS) || status=1; \
	$(GATE) run --key four-state -- $(MAKE) --no-print-directory bench-four-state || status=1; \
	exit $$status

power-peak: gds views
	status=0; for config in $(PEAK_CONFIGS); do \
	  signoff run signoff/$$config.toml --only power,ir --out $(BUILD)/signoff/$$config -j $(SIGNOFF_JOBS) || status=1; \
	done; exit $$status

# Flat timing and the clock report read the sign-off's parasitics, the IR sum
# its drop.
own-checks-signed:
	( status=0; \
	  $(GATE) run --key flat-timing -- $(MAKE) --no-print-directory flat-timing || status=1; \
	  $(GATE) run --key clocks -- $(MAKE) --no-print-directory check-clocks || status=1; \
	  $(GATE) run --key ir-drop -- $(MAKE) --no-print-directory ir-sum || status=1; \
	  [ $$status = 0 ] && grep -q '^layout checks passed' $(OWN_LOG) \
	  && echo "own checks passed" ) >> $(OWN_LOG) 2>&1
