BUILD ?= build
RTL_DIR ?= rtl
RTL_FILES ?= $(RTL_DIR)/hvn_pkg.sv $(filter-out $(RTL_DIR)/hvn_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
THREADS ?= 4

# LANE COUNT BUILDS
# LANES is a package parameter, so a build for fewer lanes reads a copy of the
# package with the count changed, written into the build folder.
lanes_rtl = $(BUILD)/lanes$(1)/hvn_pkg.sv $(filter-out $(RTL_DIR)/hvn_pkg.sv,$(RTL_FILES))

$(BUILD)/lanes%/hvn_pkg.sv: $(RTL_DIR)/hvn_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(parameter int LANES = )4;/\1$*;/' $< > $@
	grep -q 'parameter int LANES = $*;' $@

# BENCH SOURCES
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := hvn_tb
BENCH_FILES := tb/hvn_tb.sv
BENCH_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/fakeram7_64x21.v
BENCH_TESTS := workload short_values stream_switch escapes config backpressure \
  reset_block reset_switched reset_both power full_tables htab
BENCH_PERIOD_NS ?= 0.8
BENCH_RUN_ARGS ?=
BENCH_CASES := $(wildcard tests/cases/*.memh)

# The kit's cell models are read where they lie, as libraries, so that only the cells
# that the RTL instantiates are elaborated.
STDCELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
STDCELL_MODELS := $(addprefix $(STDCELL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v)

SIM_FLAGS := --binary --timing -j $(THREADS) \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD
BENCH_FLAGS := $(SIM_FLAGS) --top-module $(BENCH_TOP)
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build bench-lint bench-four-state $(BENCH_TESTS:%=bench-%)

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) \
	  $(addprefix -v ,$(STDCELL_MODELS)) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_DIR)/build.log | head -20; exit 1; }

# Each run passes only when its last line reads BENCH PASS.
$(BENCH_TESTS:%=bench-%): bench-%: $(BENCH_BIN) $(BENCH_CASES)
	$(BENCH_BIN) +test=$* $(BENCH_RUN_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1 || true
	@grep -E '^(FIGURE|BENCH FAIL)' $(BENCH_DIR)/$*.log | head -20 || true
	@grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1 | grep -qx 'BENCH PASS' \
	  && echo "$*: pass" || { echo "$*: FAIL (see $(BENCH_DIR)/$*.log)"; exit 1; }

bench:
	@status=0; for test in $(BENCH_TESTS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$test || status=1; done; exit $$status

bench-lint:
	verilator --lint-only --timing --top-module $(BENCH_TOP) $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) \
	  $(addprefix -v ,$(STDCELL_MODELS)) -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

# Reset runs again in four states, where any unknown control output fails the run.
FOUR_STATE_TESTS := reset_block reset_switched reset_both

bench-four-state: $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS)
	tools/four_state_check.sh $(BENCH_DIR)/four_state $(FOUR_STATE_TESTS) -- \
	  $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(addprefix -v ,$(STDCELL_MODELS))

# LANE CONTROL BENCH
# Its runs take seconds, so the C++ is compiled without optimization, which
# cuts the build from about four minutes to half a minute.
EXTRA_DIR := $(BUILD)/bench_extra
EXTRA_TOP := hvn_lane_control_tb
EXTRA_FILES := tests/lane_control/hvn_lane_control_tb.sv
EXTRA_TESTS := isolate switched_reset both release wake held always_on valid_isolated valid_release
EXTRA_BIN := $(EXTRA_DIR)/obj/V$(EXTRA_TOP)
EXTRA_OPT := OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

.PHONY: bench-extra $(EXTRA_TESTS:%=bench-extra-%)

$(EXTRA_BIN): $(RTL_FILES) $(EXTRA_FILES) $(BENCH_MODELS)
	@mkdir -p $(EXTRA_DIR)
	verilator $(SIM_FLAGS) --top-module $(EXTRA_TOP) -MAKEFLAGS "$(EXTRA_OPT)" -Mdir $(EXTRA_DIR)/obj \
	  $(RTL_FILES) $(BENCH_MODELS) $(EXTRA_FILES) $(addprefix -v ,$(STDCELL_MODELS)) > $(EXTRA_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(EXTRA_DIR)/build.log | head -20; exit 1; }

$(EXTRA_TESTS:%=bench-extra-%): bench-extra-%: $(EXTRA_BIN)
	$(EXTRA_BIN) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(EXTRA_DIR)/$*.log 2>&1 || true
	@grep -E '^(- lane|BENCH FAIL)' $(EXTRA_DIR)/$*.log | head -20 || true
	@grep -v '^- ' $(EXTRA_DIR)/$*.log | tail -1 | grep -qx 'BENCH PASS' \
	  && echo "$*: pass" || { echo "$*: FAIL (see $(EXTRA_DIR)/$*.log)"; exit 1; }

bench-extra:
	@status=0; for test in $(EXTRA_TESTS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-extra-$$test || status=1; done; exit $$status

# LANE CONTROL BENCH AT TWO AND THREE LANES
# The same bench is built once for each smaller count, against the package
# copy of that count. absent_lane has no case at four lanes and fails there.
LANES_COUNTS := 2 3
LANES_TESTS := absent_lane valid_release valid_isolated
LANES_RUNS := $(foreach count,$(LANES_COUNTS),$(LANES_TESTS:%=bench-lanes$(count)-%))

.PHONY: bench-lanes $(LANES_RUNS)
.PRECIOUS: $(BUILD)/lanes%/hvn_pkg.sv

$(BUILD)/bench_lanes%/obj/V$(EXTRA_TOP): $(BUILD)/lanes%/hvn_pkg.sv $(RTL_FILES) $(EXTRA_FILES) $(BENCH_MODELS)
	@mkdir -p $(BUILD)/bench_lanes$*
	verilator $(SIM_FLAGS) --top-module $(EXTRA_TOP) -MAKEFLAGS "$(EXTRA_OPT)" -Mdir $(@D) \
	  $(call lanes_rtl,$*) $(BENCH_MODELS) $(EXTRA_FILES) $(addprefix -v ,$(STDCELL_MODELS)) > $(BUILD)/bench_lanes$*/build.log 2>&1 \
	  || { grep -E '%Error' $(BUILD)/bench_lanes$*/build.log | head -20; exit 1; }

define lanes_runs
$(LANES_TESTS:%=bench-lanes$(1)-%): bench-lanes$(1)-%: $(BUILD)/bench_lanes$(1)/obj/V$(EXTRA_TOP)
	$$< +test=$$* +period_ns=$(BENCH_PERIOD_NS) > $(BUILD)/bench_lanes$(1)/$$*.log 2>&1 || true
	@grep -E '^(- lane|BENCH FAIL)' $(BUILD)/bench_lanes$(1)/$$*.log | head -20 || true
	@grep -v '^- ' $(BUILD)/bench_lanes$(1)/$$*.log | tail -1 | grep -qx 'BENCH PASS' \
	  && echo "lanes $(1) $$*: pass" || { echo "lanes $(1) $$*: FAIL (see $(BUILD)/bench_lanes$(1)/$$*.log)"; exit 1; }
endef

$(foreach count,$(LANES_COUNTS),$(eval $(call lanes_runs,$(count))))

bench-lanes:
	@status=0; for run in $(LANES_RUNS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$run || status=1; done; exit $$status
