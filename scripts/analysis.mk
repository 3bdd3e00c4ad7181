# SETTINGS
# Flat timing reads both levels' final netlists and parasitics and the top's
# constraints, one session a mode and corner. Until the top is routed, the
# partition can be timed alone, or under the top's placed netlist with
# estimated wires.
ANALYSIS_DIR := $(BUILD)/analysis
FLAT_DIR := $(ANALYSIS_DIR)/flat
FLAT_STAGE ?= 9_final
FLAT_BUILD ?= $(BUILD)

# The partition's views that the top is timed with alone. A later release
# names its own here, and never through the flow's own view settings, which
# would make the release's top out of date.
FLAT_VIEW_DIR ?= $(VIEW_DIR)
FLAT_PARTITION_LEF ?= $(PARTITION_LEF)
FLAT_PARTITION_VIEWS ?= $(PARTITION_VIEWS)
FLAT_CORNERS := SS FF
FLAT_INSTANCE = $(or $(PARTITION_INSTANCE),u_switched)
FLAT_PATHS ?= 10

# Flat timing runs in the timer of the routed timing step and of sign-off, on
# the routed timing step's extraction. The router's own timer picks another
# reference register for the port budgets, and its extraction leaves the vias
# without resistance.
FLAT_TIMER ?= $(RC_RUN)
FLAT_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Flat slack may fall below the levels' own by the clock uncertainty of the
# constraints (24 ps setup, 8 ps hold) before it counts as a fault. That is
# what the levels' views and port budgets may get wrong without eating into
# the margin held back for the clock, and it covers the 4 to 6 ps of hold that
# a partition is known to lose when timed flat.
FLAT_SETUP_MARGIN_PS ?= 24
FLAT_HOLD_MARGIN_PS ?= 8

flat_libs = $(if $(filter FF,$(1)),$(subst _SS_,_FF_,$(CELL_LIBS_SS)),$(CELL_LIBS_SS)) $(MACRO_LIBS)

# Each level's own slack comes from its sign-off report where that has timed
# the same layout, else from the stage report written with the netlist. Each
# reference is one quoted group: level, mode, reports and layout.
FLAT_SIGNOFF_$(PARTITION) ?= $(BUILD)/signoff/$(PARTITION)
FLAT_SIGNOFF_$(TOP) ?= $(BUILD)/signoff/$(TOP)
level_reference = $(1) $(2) {$(FLAT_SIGNOFF_$(1))/report.json $(FLAT_BUILD)/$(1)/$(3).rpt} $(FLAT_BUILD)/$(1)/$(3).def

# With FLAT_FROM_SIGNOFF=1 the netlists and parasitics are sign-off's own,
# one extraction a corner. That export keeps a restitched scan output's old
# net under the port's name, which then has two drivers.
FLAT_FROM_SIGNOFF ?=
level_netlist = $(if $(FLAT_FROM_SIGNOFF),$(FLAT_SIGNOFF_$(1))/layout/final.v,$(FLAT_BUILD)/$(1)/$(FLAT_STAGE).v)
level_spef = $(if $(FLAT_FROM_SIGNOFF),$(FLAT_SIGNOFF_$(1))/parasitics/CORNER.spef,$(FLAT_BUILD)/$(1)/$(FLAT_STAGE)_rc.spef)
level_inputs = $(call level_netlist,$(1)) $(sort $(foreach corner,$(FLAT_CORNERS),$(subst CORNER,$(corner),$(call level_spef,$(1)))))

# The partition has no mode with its lanes off, and is timed in func then.
partition_mode = $$([ $$mode = shift ] && echo shift || echo func)

# $(1) run, $(2) modes, $(3) references, $(4) settings of the run
define flat_sessions
	rm -rf $(FLAT_DIR)/$(1)
	mkdir -p $(FLAT_DIR)/$(1)
	status=0; \
	for mode in $(2); do for corner in $(FLAT_CORNERS); do \
	  session=$(FLAT_DIR)/$(1)/$${mode}_$$corner; \
	  if [ $$corner = FF ]; then libs='$(call flat_libs,FF)'; else libs='$(call flat_libs,SS)'; fi; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$session FLAT_LIBS="$$libs" FLAT_LEFS='$(FLAT_LEFS)' FLAT_REFERENCES="$(3)" \
	  FLAT_PATHS=$(FLAT_PATHS) FLAT_SETUP_MARGIN_PS=$(FLAT_SETUP_MARGIN_PS) FLAT_HOLD_MARGIN_PS=$(FLAT_HOLD_MARGIN_PS) \
	  $(4) $(FLAT_TIMER) scripts/flat_timing.tcl > $$session.log 2>&1 || status=1; \
	  if [ -s $$session/summary.txt ] && grep -q '^flat timing .*: PASS' $$session/summary.txt; then :; else status=1; fi; \
	  if [ -s $$session/summary.txt ]; then cat $$session/summary.txt; \
	  else echo "flat timing $$mode $$corner: FAIL, no summary"; grep -iE 'error' $$session.log | tail -5; fi; \
	  echo; \
	done; done; \
	{ for file in $(FLAT_DIR)/$(1)/*/summary.txt; do grep -E '^(setup|hold|FAULT|flat timing)' $$file; done; } > $(FLAT_DIR)/$(1)/summary.txt || true; \
	if [ $$status = 0 ]; then echo "flat timing $(1): PASS"; else echo "flat timing $(1): FAIL"; fi; \
	exit $$status
endef

.PHONY: flat-levels flat-timing flat-timing-partition flat-timing-placed ir-sum analysis-cases flat-timing-cases ir-sum-cases \
  gate-activity power-split

# FLAT TIMING
# The routed levels are compared with each level timed alone by the same
# timer, on the same netlists and parasitics, the top with the partition's
# views. Timed alone, each level reads what the routed timing step reads.
LEVEL_DIR := $(FLAT_DIR)/levels
own_reference = $(1) $(2) {$(LEVEL_DIR)/$(1)/$(2)_$$corner/figures.json} $(call level_netlist,$(1))

flat-levels: $(call level_inputs,$(PARTITION)) $(call level_inputs,$(TOP)) $(FLAT_PARTITION_VIEWS) \
  $(SDC_$(TOP)) $(SDC_$(PARTITION)) scripts/flat_timing.tcl scripts/stitch_spef.py
	$(call flat_sessions,levels/$(TOP),$(MODES_$(TOP)),,\
	  FLAT_TOP=$(TOP) FLAT_NETLISTS=$(call level_netlist,$(TOP)) FLAT_SPEF=$(call level_spef,$(TOP)) \
	  FLAT_VIEWS=$(FLAT_VIEW_DIR)/$(PARTITION)_CORNER.lib FLAT_LEFS='$(FLAT_LEFS) $(FLAT_PARTITION_LEF)' FLAT_SDC=$(SDC_$(TOP)) FLAT_PROPAGATED=1 \
	  FLAT_FIGURES=$$session/figures.json)
	$(call flat_sessions,levels/$(PARTITION),$(MODES_$(PARTITION)),,\
	  FLAT_TOP=$(PARTITION) FLAT_NETLISTS=$(call level_netlist,$(PARTITION)) FLAT_SPEF=$(call level_spef,$(PARTITION)) \
	  FLAT_SDC=$(SDC_$(PARTITION)) FLAT_PROPAGATED=1 FLAT_FIGURES=$$session/figures.json)

flat-timing: flat-levels
	$(call flat_sessions,final,$(MODES_$(TOP)),\
	  $(call own_reference,$(TOP),$${mode}) $(call own_reference,$(PARTITION),$(partition_mode)),\
	  FLAT_TOP=$(TOP) FLAT_NETLISTS='$(call level_netlist,$(PARTITION)) $(call level_netlist,$(TOP))' \
	  FLAT_SPEF=$(call level_spef,$(TOP)) FLAT_INSTANCE=$(FLAT_INSTANCE) FLAT_INSTANCE_SPEF=$(call level_spef,$(PARTITION)) \
	  FLAT_SDC=$(SDC_$(TOP)) FLAT_PROPAGATED=1)

flat-timing-partition: $(call level_inputs,$(PARTITION)) $(SDC_$(PARTITION)) scripts/flat_timing.tcl scripts/stitch_spef.py
	$(call flat_sessions,$(PARTITION),$(MODES_$(PARTITION)),\
	  $(call level_reference,$(PARTITION),$$mode,$(FLAT_STAGE)),\
	  FLAT_TOP=$(PARTITION) FLAT_NETLISTS=$(call level_netlist,$(PARTITION)) \
	  FLAT_SPEF=$(call level_spef,$(PARTITION)) FLAT_SDC=$(SDC_$(PARTITION)) FLAT_PROPAGATED=1)

# The top's placed netlist and its estimated wires come from one session, so
# that their net names agree. Its clock is still ideal.
PLACED_DIR := $(FLAT_DIR)/placed_inputs

$(PLACED_DIR)/$(TOP).v $(PLACED_DIR)/$(TOP).spef &: $(BUILD)/$(TOP)/5_detail_place.def scripts/placed_parasitics.tcl scripts/write_netlist.tcl
	mkdir -p $(PLACED_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< VERILOG=$(PLACED_DIR)/$(TOP).v PLACED_SPEF=$(PLACED_DIR)/$(TOP).spef \
	EXTRA_LEFS='$(MACRO_LEFS) $(PARTITION_LEF)' PLACED_LIBS='$(call flat_libs,SS)' \
	  $(PNR_RUN) scripts/placed_parasitics.tcl > $(PLACED_DIR)/$(TOP).log 2>&1 \
	  || { tail -20 $(PLACED_DIR)/$(TOP).log; exit 1; }

flat-timing-placed: $(PLACED_DIR)/$(TOP).v $(PLACED_DIR)/$(TOP).spef $(call level_inputs,$(PARTITION)) $(SDC_$(TOP)) \
  scripts/flat_timing.tcl scripts/stitch_spef.py
	$(call flat_sessions,placed,$(MODES_$(TOP)),\
	  $(TOP) $$mode $(BUILD)/$(TOP)/5_detail_place.rpt - $(call level_reference,$(PARTITION),$(partition_mode),$(FLAT_STAGE)),\
	  FLAT_TOP=$(TOP) FLAT_NETLISTS='$(call level_netlist,$(PARTITION)) $(PLACED_DIR)/$(TOP).v' \
	  FLAT_SPEF=$(PLACED_DIR)/$(TOP).spef FLAT_INSTANCE=$(FLAT_INSTANCE) FLAT_INSTANCE_SPEF=$(call level_spef,$(PARTITION)) \
	  FLAT_SDC=$(SDC_$(TOP)) FLAT_PROPAGATED=0)

# IR DROP
# The specification holds each rail to 3% at 1.25 times peak load. The
# partition's VDD is the top's VDD_SW, and both levels share VSS. Each level's
# rail takes the higher drop of the sustained workload and the heaviest run.
IR_LIMIT_PCT := 3.0
IR_LOAD_SCALE := 1.25
IR_TOP_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json
IR_PARTITION_REPORT ?= $(BUILD)/signoff/$(PARTITION)/report.json
IR_TOP_PEAK_REPORT ?= $(BUILD)/signoff/$(TOP)_peak/report.json
IR_RAILS := VDD VDD_SW=VDD VSS=VSS

# The partition's memory clocks draw the most in the sustained workload's own
# window, so its heaviest run is its sign-off run.
IR_PARTITION_PEAK_REPORT ?= $(IR_PARTITION_REPORT)

# $(1) top, $(2) partition, $(3) top at its heaviest run, $(4) partition at its heaviest run
ir_sum = python3 scripts/ir_sum.py --top $(1) --partition $(2) --top-peak $(3) --partition-peak $(4) \
  --top-limits signoff/$(TOP).limits.toml --partition-limits signoff/$(PARTITION).limits.toml \
  $(addprefix --rail ,$(IR_RAILS)) --limit-pct $(IR_LIMIT_PCT) --load-scale $(IR_LOAD_SCALE)

ir-sum:
	mkdir -p $(ANALYSIS_DIR)
	$(call ir_sum,$(IR_TOP_REPORT),$(IR_PARTITION_REPORT),$(IR_TOP_PEAK_REPORT),$(IR_PARTITION_PEAK_REPORT)) \
	  | tee $(ANALYSIS_DIR)/ir_sum.txt

# MEMORY CLOCK ACTIVITY
# The bench again, with a counter bound into every clock gate, gives the share
# of cycles in which each memory clock runs in each run. The heaviest stretch
# is as long as the all-lane switching phase of test=stream_switch.
GATE_DIR := $(ANALYSIS_DIR)/gates
GATE_BIN := $(GATE_DIR)/obj/V$(BENCH_TOP)
GATE_WINDOW_CYCLES := 1400

$(GATE_BIN): $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS) scripts/gate_count.sv
	mkdir -p $(GATE_DIR)
	verilator $(BENCH_FLAGS) -Mdir $(GATE_DIR)/obj $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) scripts/gate_count.sv \
	  $(addprefix -v ,$(STDCELL_MODELS)) > $(GATE_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(GATE_DIR)/build.log | head -20; exit 1; }

gate-activity: $(GATE_BIN) scripts/gate_activity.py design.json
	python3 scripts/gate_activity.py --bench $(GATE_BIN) --design design.json --lib-dir $(LIB_DIR) \
	  --period-ns $(BENCH_PERIOD_NS) --window-cycles $(GATE_WINDOW_CYCLES) --step-cycles 20 --out $(GATE_DIR)/runs \
	  | tee $(GATE_DIR)/summary.txt

# POWER BY GROUP
# From each level's sign-off run. An earlier release's runs are read with
# POWER_SPLIT_DIR and POWER_SPLIT_SUFFIX (_eco for release 2.1).
POWER_SPLIT_DIR ?= $(BUILD)/signoff
POWER_SPLIT_SUFFIX ?=

power-split: scripts/power_split.py scripts/gate_activity.py
	mkdir -p $(ANALYSIS_DIR)
	status=0; for level in $(LEVELS); do \
	  python3 scripts/power_split.py $(POWER_SPLIT_DIR)/$${level}$(POWER_SPLIT_SUFFIX) --config signoff/$$level.toml \
	    --lib-dir $(LIB_DIR) --json $(ANALYSIS_DIR)/power_$${level}$(POWER_SPLIT_SUFFIX).json || status=1; \
	  echo; \
	done; exit $$status

# CLOCK TREE
# Clock arrival at SS and slew at TT at every pin of each level's clock
# network, on the final layout in every mode. The parasitics are the sign-off's
# own extraction of each corner, so the check follows the sign-off. The
# partition block at the top is listed apart and left out of the skew.
CLOCK_DIR ?= $(ANALYSIS_DIR)/clocks
CLOCK_BUILD ?= $(BUILD)
CLOCK_STAGE ?= 9_final
CLOCK_SIGNOFF ?= $(BUILD)/signoff
CLOCK_VIEW_DIR ?= $(VIEW_DIR)
CLOCK_CORNERS := SS TT
CLOCK_TIMER ?= $(RC_RUN)

# Skew over registers, memories and spare flops at SS. The slew limit is ten
# percent under the sign-off's 60 ps, which it judges at TT.
CLOCK_SKEW_PS := 60
CLOCK_SLEW_PS := 54

# scan_en drives every clock gate's test enable. Its case analysis would turn
# off the gates' rising clock arc in scan shift, so the clock is measured with
# it free.
CLOCK_FREE_PORTS := scan_en

clock_spef = $(CLOCK_SIGNOFF)/$(1)/parasitics/$(2).spef
clock_lefs = $(FLAT_LEFS) $(if $(filter $(TOP),$(1)),$(CLOCK_VIEW_DIR)/$(PARTITION).lef)
clock_libs = $(subst _SS_,_$(2)_,$(CELL_LIBS_SS)) $(MACRO_LIBS) \
  $(if $(filter $(TOP),$(1)),$(CLOCK_VIEW_DIR)/$(PARTITION)_$(if $(filter TT,$(2)),tt,ss).lib)
clock_inputs = $(CLOCK_BUILD)/$(1)/$(CLOCK_STAGE).def $(foreach corner,$(CLOCK_CORNERS),$(call clock_spef,$(1),$(corner))) \
  $(SDC_$(1)) $(filter-out $(FLAT_LEFS) $(MACRO_LIBS),$(foreach corner,$(CLOCK_CORNERS),$(call clock_libs,$(1),$(corner))))

# $(1) level, $(2) mode, $(3) corner, $(4) output folder, $(5) layout, $(6) parasitics
clock_session = mkdir -p $(4)/$(1); \
  CLOCKS_LEVEL=$(1) CLOCKS_MODE=$(2) CLOCKS_CORNER=$(3) CLOCKS_OUT=$(4)/$(1)/$(2)_$(3) \
  CLOCKS_LEFS='$(call clock_lefs,$(1))' CLOCKS_LIBS='$(call clock_libs,$(1),$(3))' CLOCKS_DEF=$(5) CLOCKS_SPEF=$(6) \
  CLOCKS_SDC=$(SDC_$(1)) $(if $(filter $(TOP),$(1)),CLOCKS_INSTANCE=$(PARTITION_INSTANCE)) \
  CLOCKS_SKEW_PS=$(CLOCK_SKEW_PS) CLOCKS_SLEW_PS=$(CLOCK_SLEW_PS) CLOCKS_FREE_PORTS=$(CLOCK_FREE_PORTS) CLOCKS_ARRIVALS=$(4)/$(1)/$(2)_SS/pins.tsv \
  $(CLOCK_TIMER) scripts/clock_report.tcl > $(4)/$(1)/$(2)_$(3).log 2>&1

# The figures and lists of a session, and its first faults.
clock_lines = { grep -E '^(clocks:|earliest|latest|worst|memory clock|  |CLOCKS)' $(1) || true; grep -m 10 '^FAULT' $(1) || true; \
  echo "$$(grep -c '^FAULT' $(1) || true) faults in $(1)"; echo; }

# $(1) level
define clock_level
for mode in $(MODES_$(1)); do \
  $(foreach corner,$(CLOCK_CORNERS),\
    $(call clock_session,$(1),$${mode},$(corner),$(CLOCK_DIR),$(CLOCK_BUILD)/$(1)/$(CLOCK_STAGE).def,$(call clock_spef,$(1),$(corner))) \
      || status=1; \
    $(call clock_lines,$(CLOCK_DIR)/$(1)/$${mode}_$(corner).log); \
    grep -q '^CLOCKS PASS' $(CLOCK_DIR)/$(1)/$${mode}_$(corner).log || status=1;) \
done;
endef

.PHONY: check-clocks check-clocks-cases
check-clocks: $(call clock_inputs,$(PARTITION)) $(call clock_inputs,$(TOP)) scripts/clock_report.tcl
	rm -rf $(CLOCK_DIR)
	mkdir -p $(CLOCK_DIR)
	status=0; \
	$(call clock_level,$(PARTITION)) \
	$(call clock_level,$(TOP)) \
	cat $(CLOCK_DIR)/*/*.log | grep -E '^(clocks:|CLOCKS)' > $(CLOCK_DIR)/summary.txt || status=1; \
	if [ $$status = 0 ]; then echo "CLOCKS PASS: arrival, skew and slew hold in every mode of both levels"; \
	else echo "CLOCKS FAIL"; fi; \
	exit $$status

# CASES
# Each script must pass its good case and fail every broken one.
CASE_DIR := $(ANALYSIS_DIR)/cases
FLAT_CASE := tests/cases/flat
IR_CASE := tests/cases/ir

analysis-cases: flat-timing-cases ir-sum-cases

# The tiny design timed flat at SS, with both levels' own slack from their
# reports. A case adds settings after these, which take their place.
tiny_flat = FLAT_MODE=func FLAT_CORNER=SS FLAT_LIBS='$(call flat_libs,SS)' FLAT_LEFS='$(FLAT_LEFS)' \
  FLAT_TOP=tiny_top FLAT_NETLISTS='$(FLAT_CASE)/tiny_block.v $(FLAT_CASE)/tiny_top.v' \
  FLAT_SPEF=$(FLAT_CASE)/tiny_top.spef FLAT_INSTANCE=u_block FLAT_INSTANCE_SPEF=$(FLAT_CASE)/tiny_block.spef \
  FLAT_SDC=$(FLAT_CASE)/tiny.sdc FLAT_PROPAGATED=1 FLAT_PATHS=4 \
  FLAT_REFERENCES='tiny_top func $(FLAT_CASE)/tiny_top.json - tiny_block func $(FLAT_CASE)/tiny_block.json -' \
  FLAT_SETUP_MARGIN_PS=$(FLAT_SETUP_MARGIN_PS) FLAT_HOLD_MARGIN_PS=$(FLAT_HOLD_MARGIN_PS)

# $(1) case, $(2) settings
define flat_good_case
	$(tiny_flat) FLAT_OUT=$(CASE_DIR)/flat/$(1) $(2) $(FLAT_TIMER) scripts/flat_timing.tcl > $(CASE_DIR)/flat/$(1).log 2>&1 \
	  || { grep -E '^(FAULT|flat)' $(CASE_DIR)/flat/$(1).log; echo "the good flat timing case $(1) fails"; exit 1; }
	grep -E '^(setup|flat timing)' $(CASE_DIR)/flat/$(1).log | sed 's/^/$(1): /'
endef

# $(1) case, $(2) pattern of the expected line, $(3) the settings that break it.
# The block's reference lists its netlist under a hash that is not its own.
define flat_case
	$(tiny_flat) FLAT_OUT=$(CASE_DIR)/flat/$(1) $(3) $(FLAT_TIMER) scripts/flat_timing.tcl > $(CASE_DIR)/flat/$(1).log 2>&1 \
	  && { echo "flat timing case $(1) passes"; exit 1; } || true
	grep -E '$(2)' $(CASE_DIR)/flat/$(1).log | head -1 | sed 's/^/$(1): /'
	grep -qE '$(2)' $(CASE_DIR)/flat/$(1).log
endef

flat-timing-cases: scripts/flat_timing.tcl scripts/stitch_spef.py
	rm -rf $(CASE_DIR)/flat
	mkdir -p $(CASE_DIR)/flat
	$(call flat_good_case,good_SS,)
	$(call flat_good_case,good_FF,FLAT_CORNER=FF FLAT_LIBS='$(call flat_libs,FF)' )
	sed 's/"setup_slack_func_SS_ns": 0.21/"setup_slack_func_SS_ns": 0.15/' $(FLAT_CASE)/tiny_top.json > $(CASE_DIR)/flat/pessimistic.json
	! cmp -s $(FLAT_CASE)/tiny_top.json $(CASE_DIR)/flat/pessimistic.json
	$(call flat_good_case,pessimistic,\
	  FLAT_REFERENCES='tiny_top func $(CASE_DIR)/flat/pessimistic.json - tiny_block func $(FLAT_CASE)/tiny_block.json -')
	$(call flat_good_case,figures,FLAT_REFERENCES= FLAT_FIGURES=$(CASE_DIR)/flat/figures.json)
	$(call flat_good_case,own_figures,\
	  FLAT_REFERENCES='tiny_top func $(CASE_DIR)/flat/figures.json $(FLAT_CASE)/tiny_top.v tiny_block func $(FLAT_CASE)/tiny_block.json -')
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["setup_slack_func_SS_ns"] += 0.03; \
	  json.dump(report, open(sys.argv[2], "w"))' $(CASE_DIR)/flat/figures.json $(CASE_DIR)/flat/raised_figures.json
	sed 's/-period 800/-period 150/' $(FLAT_CASE)/tiny.sdc > $(CASE_DIR)/flat/cut_period.sdc
	! cmp -s $(FLAT_CASE)/tiny.sdc $(CASE_DIR)/flat/cut_period.sdc
	head -c 90 $(FLAT_CASE)/tiny_top.json > $(CASE_DIR)/flat/truncated.json
	sed 's/"setup_slack_func_SS_ns": 0.21/"setup_slack_func_SS_ns": 0.26/' $(FLAT_CASE)/tiny_top.json > $(CASE_DIR)/flat/far.json
	! cmp -s $(FLAT_CASE)/tiny_top.json $(CASE_DIR)/flat/far.json
	sed '/^\*D_NET n1 /,/^\*END/d' $(FLAT_CASE)/tiny_block.spef > $(CASE_DIR)/flat/lost_net.spef
	! cmp -s $(FLAT_CASE)/tiny_block.spef $(CASE_DIR)/flat/lost_net.spef
	sed '/^\*D_NET y /,/^\*END/d' $(FLAT_CASE)/tiny_block.spef > $(CASE_DIR)/flat/lost_edge_net.spef
	! cmp -s $(FLAT_CASE)/tiny_block.spef $(CASE_DIR)/flat/lost_edge_net.spef
	$(call flat_case,cut_period,^FAULT setup: flat slack .* is negative,FLAT_SDC=$(CASE_DIR)/flat/cut_period.sdc)
	$(call flat_case,truncated_reference,^FAULT setup: no reference for tiny_top.*not a whole report,\
	  FLAT_REFERENCES='tiny_top func $(CASE_DIR)/flat/truncated.json - tiny_block func $(FLAT_CASE)/tiny_block.json -')
	$(call flat_case,missing_reference,^FAULT hold: no reference for tiny_block.*cannot be read,\
	  FLAT_REFERENCES='tiny_top func $(FLAT_CASE)/tiny_top.json - tiny_block func $(CASE_DIR)/flat/none.json -')
	$(call flat_case,far_reference,^FAULT setup: flat slack .* is worse than,\
	  FLAT_REFERENCES='tiny_top func $(CASE_DIR)/flat/far.json - tiny_block func $(FLAT_CASE)/tiny_block.json -')
	$(call flat_case,raised_figures,^FAULT setup: flat slack .* is worse than,\
	  FLAT_REFERENCES='tiny_top func $(CASE_DIR)/flat/raised_figures.json $(FLAT_CASE)/tiny_top.v tiny_block func $(FLAT_CASE)/tiny_block.json -')
	$(call flat_case,no_reference,^FAULT no level.s own slack,FLAT_REFERENCES=)
	$(call flat_case,other_layout,^FAULT setup: no reference for tiny_top.*did not time,\
	  FLAT_REFERENCES='tiny_top func $(FLAT_CASE)/tiny_top.json $(FLAT_CASE)/tiny_top.v tiny_block func $(FLAT_CASE)/tiny_block.json -')
	$(call flat_case,earlier_layout,^FAULT setup: no reference for tiny_block.*timed an earlier,\
	  FLAT_REFERENCES='tiny_top func $(FLAT_CASE)/tiny_top.json - tiny_block func $(FLAT_CASE)/tiny_block.json $(FLAT_CASE)/tiny_block.v')
	$(call flat_case,lost_net,^FAULT 1 loaded drivers,FLAT_INSTANCE_SPEF=$(CASE_DIR)/flat/lost_net.spef)
	$(call flat_case,lost_edge_net,^FAULT [0-9]+ loaded drivers,FLAT_INSTANCE_SPEF=$(CASE_DIR)/flat/lost_edge_net.spef)
	$(call flat_case,figures_lost_net,^FAULT 1 loaded drivers,\
	  FLAT_REFERENCES= FLAT_FIGURES=$(CASE_DIR)/flat/lost_net.json FLAT_INSTANCE_SPEF=$(CASE_DIR)/flat/lost_net.spef)
	test ! -e $(CASE_DIR)/flat/lost_net.json
	$(call flat_case,missing_parasitics,[Ee]rror|ERROR,FLAT_INSTANCE_SPEF=$(CASE_DIR)/flat/none.spef)
	@echo "flat timing cases: the good case passes and every broken one fails"

# $(1) case, $(2) pattern of the expected line, $(3) top report, $(4) partition report,
# $(5) top report at the heaviest run, the sustained one if empty
define ir_case
	if $(call ir_sum,$(3),$(4),$(or $(5),$(3)),$(4)) > $(CASE_DIR)/ir/$(1).txt; then echo "ir sum case $(1) passes"; exit 1; fi
	grep -E '$(2)' $(CASE_DIR)/ir/$(1).txt | head -1 | sed 's/^/$(1): /'
	grep -qE '$(2)' $(CASE_DIR)/ir/$(1).txt
endef

ir-sum-cases: scripts/ir_sum.py
	rm -rf $(CASE_DIR)/ir
	mkdir -p $(CASE_DIR)/ir
	$(call ir_sum,$(IR_CASE)/top.json,$(IR_CASE)/partition.json,$(IR_CASE)/top_peak.json,$(IR_CASE)/partition.json) \
	  > $(CASE_DIR)/ir/good.txt || { cat $(CASE_DIR)/ir/good.txt; echo "the good ir case fails"; exit 1; }
	grep -c estimate $(CASE_DIR)/ir/good.txt | grep -qx 3
	grep -qE '^  VDD +sustained 1.520 %, peak 1.710 %, takes peak' $(CASE_DIR)/ir/good.txt
	grep -qE '^  VDD_SW +sustained 1.610 %, peak 1.580 %, takes sustained' $(CASE_DIR)/ir/good.txt
	grep -qE '^VDD +1.710 ' $(CASE_DIR)/ir/good.txt
	head -c 300 $(IR_CASE)/top.json > $(CASE_DIR)/ir/truncated.json
	$(call ir_case,missing_report,^FAULT .*cannot be read,$(CASE_DIR)/ir/none.json,$(IR_CASE)/partition.json)
	$(call ir_case,truncated_report,^FAULT .*not a sign-off report,$(CASE_DIR)/ir/truncated.json,$(IR_CASE)/partition.json)
	$(call ir_case,ir_not_run,^FAULT .*did not run the ir check,$(IR_CASE)/top_not_run.json,$(IR_CASE)/partition.json)
	$(call ir_case,missing_net,^FAULT .*no drop figure for VDD_SW,$(IR_CASE)/top_missing_net.json,$(IR_CASE)/partition.json)
	$(call ir_case,no_figure,^FAULT .*drop/VDD has no figure,$(IR_CASE)/top.json,$(IR_CASE)/partition_no_figure.json)
	$(call ir_case,partition_over_share,^FAULT VDD_SW: the partition,$(IR_CASE)/top.json,$(IR_CASE)/partition_over.json)
	$(call ir_case,top_over_share,^FAULT VSS: the top,$(IR_CASE)/top_over.json,$(IR_CASE)/partition.json)
	$(call ir_case,missing_peak_report,^FAULT .*none_peak.json: cannot be read,$(IR_CASE)/top.json,$(IR_CASE)/partition.json,$(CASE_DIR)/ir/none_peak.json)
	$(call ir_case,peak_without_ir,^FAULT .*did not run the ir check,$(IR_CASE)/top.json,$(IR_CASE)/partition.json,$(IR_CASE)/top_peak_no_ir.json)
	$(call ir_case,peak_missing_net,^FAULT top: the sustained run has drops on,$(IR_CASE)/top.json,$(IR_CASE)/partition.json,$(IR_CASE)/top_peak_missing_net.json)
	@echo "ir sum cases: the good case passes and every broken one fails"

# The partition's final layout in func at SS, with the flow's own extraction,
# and broken copies of its DEF: a spare flop and a memory clocked straight
# from the clock port. Each copy must fail on its own pin, with a fault that
# the unchanged layout does not have. Parasitics without the clock port's
# net, missing parasitics and a corner without a rule must fail too.
CLOCK_CASE_DIR := $(CASE_DIR)/clocks
CLOCK_CASE_DEF := $(BUILD)/$(PARTITION)/9_final.def
CLOCK_CASE_SPEF := $(BUILD)/$(PARTITION)/9_final_rc.spef
CLOCK_CASE_SPARE := ( spare_g0_flop0 CLK )
CLOCK_CASE_MEMORY := ( g_lane\[0\].u_lane.g_engine\[0\].u_engine.u_record.u_ram clk )

clock_case = $(call clock_session,$(PARTITION),func,$(if $(3),$(3),SS),$(CLOCK_CASE_DIR)/$(1),$(strip $(2)),$(if $(4),$(4),$(CLOCK_CASE_SPEF)))
clock_case_log = $(CLOCK_CASE_DIR)/$(1)/$(PARTITION)/func_$(if $(2),$(2),SS).log

# $(1) case, $(2) pattern of the fault, $(3) DEF, $(4) corner, $(5) parasitics
define clock_bad_case
	$(call clock_case,$(1),$(3),$(4),$(5)) && { echo "clock case $(1) passes"; exit 1; } || true
	grep -E '$(2)' $(call clock_case_log,$(1),$(4)) | head -1 | sed 's/^/$(1): /'
	grep -qE '$(2)' $(call clock_case_log,$(1),$(4))
	grep -q '^CLOCKS FAIL' $(call clock_case_log,$(1),$(4))
	if grep -qE '$(2)' $(call clock_case_log,unchanged); then echo "the unchanged layout fails as $(1) does"; exit 1; fi
endef

# The clock pin of a DEF connection moves onto the clock port's net.
clock_move = CONNECTION='$(1)' perl -pe 's/\Q$$ENV{CONNECTION}\E ?//g; s/\( PIN clk \)/( PIN clk ) $$ENV{CONNECTION}/' $(CLOCK_CASE_DEF) > $(2)

check-clocks-cases: $(CLOCK_CASE_DEF) $(CLOCK_CASE_SPEF) $(SDC_$(PARTITION)) scripts/clock_report.tcl
	rm -rf $(CLOCK_CASE_DIR)
	mkdir -p $(CLOCK_CASE_DIR)
	$(call clock_move,$(CLOCK_CASE_SPARE),$(CLOCK_CASE_DIR)/spare_on_port.def)
	$(call clock_move,$(CLOCK_CASE_MEMORY),$(CLOCK_CASE_DIR)/memory_on_port.def)
	for copy in spare_on_port memory_on_port; do \
	  test $$(grep -c '( PIN clk )' $(CLOCK_CASE_DIR)/$$copy.def) = 1; \
	  ! cmp -s $(CLOCK_CASE_DEF) $(CLOCK_CASE_DIR)/$$copy.def; \
	done
	index=$$(grep -m1 -E '^\*[0-9]+ clk$$' $(CLOCK_CASE_SPEF) | cut -d' ' -f1 | tr -d '*'); test -n "$$index"; \
	sed "/^\*D_NET \*$$index /,/^\*END/d" $(CLOCK_CASE_SPEF) > $(CLOCK_CASE_DIR)/lost_clock_net.spef
	! cmp -s $(CLOCK_CASE_SPEF) $(CLOCK_CASE_DIR)/lost_clock_net.spef
	$(call clock_case,unchanged,$(CLOCK_CASE_DEF)) || true
	grep -E '^CLOCKS (PASS|FAIL .*: [0-9]+ faults)' $(call clock_case_log,unchanged) | sed 's/^/unchanged: /'
	$(call clock_bad_case,spare_on_port,^FAULT spare clock pin spare_g0_flop0/CLK arrives .* before the earliest register,\
	  $(CLOCK_CASE_DIR)/spare_on_port.def)
	$(call clock_bad_case,lost_clock_net,^FAULT clock driver clk has no parasitics,$(CLOCK_CASE_DEF),,$(CLOCK_CASE_DIR)/lost_clock_net.spef)
	$(call clock_bad_case,missing_parasitics,^CLOCKS FAIL .*cannot read,$(CLOCK_CASE_DEF),,$(CLOCK_CASE_DIR)/none.spef)
	$(call clock_bad_case,no_rule_corner,^CLOCKS FAIL .*no rule is judged at corner FF,$(CLOCK_CASE_DEF),FF)
	$(call clock_bad_case,memory_on_port,^FAULT memory clock pin g_lane.0..u_lane.g_engine.0..u_engine.u_record.u_ram/clk is not behind a clock gate .driven from port clk,\
	  $(CLOCK_CASE_DIR)/memory_on_port.def)
	@echo "clock cases: every broken input fails"

# MEMORY MARGIN
# How much slower than the constraints assume the memories may be at SS before
# a next-state loop misses setup, on each level's routed layout.
MARGIN_REPORTS := $(LEVELS:%=$(ANALYSIS_DIR)/memory_margin_%.rpt)

$(ANALYSIS_DIR)/memory_margin_%.rpt: $(BUILD)/%/9_final_rc.spef $(call content,scripts/memory_margin.tcl flow/common.tcl flow/lanes.tcl) \
  $$(call content,$$(SDC_$$*)) $$(if $$(filter $(TOP),$$*),$(PARTITION_VIEWS))
	mkdir -p $(@D)
	$(call flow_env,$*) STAGE=9_final SPEF=$< REPORT=$@ $(RC_RUN) scripts/memory_margin.tcl > $(@:.rpt=.log) 2>&1 \
	  || { tail -20 $(@:.rpt=.log); exit 1; }
	grep '^== ' $@

.PHONY: memory-margin
memory-margin: $(MARGIN_REPORTS)

# KIT SPREAD
# The kit's own slow-down from TT to SS, the data behind the memories' corner
# allowance.
SPREAD_DIR := $(ANALYSIS_DIR)/kit_spread
spread_libs = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(1)_nldm_*.lib) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_*.lib.gz)

.PHONY: kit-spread
kit-spread: scripts/kit_spread.tcl
	mkdir -p $(SPREAD_DIR)
	$(foreach corner,TT SS,SPREAD_DIR=$(SPREAD_DIR) SPREAD_CORNER=$(corner) SPREAD_LIBS="$(call spread_libs,$(corner))" \
	  sta -no_init -exit scripts/kit_spread.tcl > $(SPREAD_DIR)/$(corner).log 2>&1 \
	  || { tail -20 $(SPREAD_DIR)/$(corner).log; exit 1; }; \
	  grep '^== ' $(SPREAD_DIR)/$(corner).log || { echo "no figure in $(SPREAD_DIR)/$(corner).log"; exit 1; };)
