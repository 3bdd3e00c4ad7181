# LATENCY BENCH
# The bench is built once for each lane count. Its C++ is compiled without
# optimization, as for the lane control bench, because a run takes seconds.
LATENCY_DIR := $(BUILD)/latency
LATENCY_TOP := hvn_latency_tb
LATENCY_FILES := tests/latency/hvn_latency_tb.sv
LATENCY_LANES := 4 3 2
LATENCY_TESTS := interleaved runs2
LATENCY_RUNS := $(foreach lanes,$(LATENCY_LANES),$(LATENCY_TESTS:%=bench-latency-lanes$(lanes)-%))

latency_bin = $(LATENCY_DIR)/lanes$(1)/obj/V$(LATENCY_TOP)

define latency_build
	@mkdir -p $(@D)
	verilator $(SIM_FLAGS) --top-module $(LATENCY_TOP) -MAKEFLAGS "$(EXTRA_OPT)" -Mdir $(@D) \
	  $^ $(addprefix -v ,$(STDCELL_MODELS)) > $(dir $(@D))build.log 2>&1 \
	  || { grep -E '%Error' $(dir $(@D))build.log | head -20; exit 1; }
endef

$(call latency_bin,4): $(RTL_FILES) $(BENCH_MODELS) $(LATENCY_FILES)
	$(latency_build)

$(call latency_bin,3): $(call lanes_rtl,3) $(BENCH_MODELS) $(LATENCY_FILES)
	$(latency_build)

$(call latency_bin,2): $(call lanes_rtl,2) $(BENCH_MODELS) $(LATENCY_FILES)
	$(latency_build)

# Each run passes only when its last line reads BENCH PASS. The interleaved
# runs are expected to fail on the ten-cycle verdict bound.
latency_log = $(LATENCY_DIR)/$(@:bench-latency-%=%).log

define latency_run
	$< +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(latency_log) 2>&1 || true
	@grep -E '^(FIGURE|BENCH FAIL)' $(latency_log) | head -40 || true
	@grep -v '^- ' $(latency_log) | tail -1 | grep -qx 'BENCH PASS' \
	  && echo "$@: pass" || { echo "$@: FAIL (see $(latency_log))"; exit 1; }
endef

.PHONY: bench-latency $(LATENCY_RUNS)

$(LATENCY_TESTS:%=bench-latency-lanes4-%): bench-latency-lanes4-%: $(call latency_bin,4)
	$(latency_run)

$(LATENCY_TESTS:%=bench-latency-lanes3-%): bench-latency-lanes3-%: $(call latency_bin,3)
	$(latency_run)

$(LATENCY_TESTS:%=bench-latency-lanes2-%): bench-latency-lanes2-%: $(call latency_bin,2)
	$(latency_run)

bench-latency: $(LATENCY_RUNS)
