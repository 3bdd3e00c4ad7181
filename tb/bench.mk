BUILD ?= build
RTL_DIR ?= rtl
RTL_FILES ?= $(RTL_DIR)/hvn_pkg.sv $(filter-out $(RTL_DIR)/hvn_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
THREADS ?= 4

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

BENCH_FLAGS := --binary --timing --top-module $(BENCH_TOP) -j $(THREADS) \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD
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
