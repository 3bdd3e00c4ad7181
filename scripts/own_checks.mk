# SETTINGS
# The clamp check and the isolation run read each level's last netlist, or the
# netlist of a layout stage when CHECK_STAGE names one (5_detail_place, say).
# Scan shift needs stitched chains, so it always reads a stage. The stages lie
# under CHECK_BUILD, which names the ECO's folder for release 1.1.
CHECK_BUILD ?= $(BUILD)
CHECK_DIR := $(BUILD)/checks
CHECK_LIBS = $(CELL_LIBS_SS) $(MACRO_LIBS)
CHECK_STAGE ?=
SCAN_STAGE ?= 5_detail_place
SCAN_PARTITION_STAGE ?= $(SCAN_STAGE)
CHECK_INSTANCE = $(or $(PARTITION_INSTANCE),u_switched)
CHECK_PARTITION_LEF = $(or $(PARTITION_LEF),$(CHECK_BUILD)/$(PARTITION)/views/$(PARTITION).lef)
SIM_MODELS := $(wildcard tb/models/*.v)
CHECK_TIMEOUT ?= 1800
ICARUS = iverilog -g2012
VVP = timeout $(CHECK_TIMEOUT) vvp -n

check_netlist = $(if $(CHECK_STAGE),$(CHECK_DIR)/$(1)/$(CHECK_STAGE).v,$(LAST_NETLIST_$(1)))
check_libs = $(addprefix --lib ,$(CHECK_LIBS))

# Icarus reports timing checks of the cell models that it skips anyway.
compile_filter = { grep -v -e 'sorry: ifnone' || true; }

.PHONY: own-checks check-clamps check-clamps-cases check-upf-cases check-isolation check-isolation-cases \
  check-scan check-scan-cases own-check-cases

own-checks: check-clamps check-isolation check-scan
own-check-cases: check-clamps-cases check-upf-cases check-isolation-cases check-scan-cases check-clocks-cases

# NETLISTS OF LAYOUT STAGES
$(CHECK_DIR)/%.v: $(CHECK_BUILD)/%.def scripts/write_netlist.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< VERILOG=$@ \
	EXTRA_LEFS='$(MACRO_LEFS) $(if $(filter $(TOP)/%,$*),$(CHECK_PARTITION_LEF))' \
	  openroad -no_init -no_splash -exit scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep '^netlist:' $@.log

$(CHECK_DIR)/cells.v: scripts/sim_cells.py
	mkdir -p $(@D)
	python3 scripts/sim_cells.py --models $(PLATFORM_DIR)/verilog/stdcell --out $@

# CLAMPS
check-clamps: $(call check_netlist,$(TOP)) $(call check_netlist,$(PARTITION))
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_clamps.py --netlist $< --netlist $(word 2,$^) $(check_libs) \
	  --partition $(CHECK_INSTANCE) --report $(CHECK_DIR)/clamps.txt

# Every broken case must fail, and so must the top netlist with one clamp
# enabled straight from the pin.
CLAMP_CASES := $(wildcard tests/cases/clamps/bad_*.v)
CLAMP_CASE_OPTIONS := --switched-chains 1

check-clamps-cases: $(call check_netlist,$(TOP)) $(call check_netlist,$(PARTITION))
	mkdir -p $(CHECK_DIR)/cases
	python3 scripts/check_clamps.py --netlist tests/cases/clamps/good.v $(check_libs) $(CLAMP_CASE_OPTIONS) > $(CHECK_DIR)/cases/good.txt \
	  || { cat $(CHECK_DIR)/cases/good.txt; echo "the good clamp case fails"; exit 1; }
	test -n "$(CLAMP_CASES)"
	for netlist in $(CLAMP_CASES); do \
	  report=$(CHECK_DIR)/cases/$$(basename $$netlist .v).txt; \
	  if python3 scripts/check_clamps.py --netlist $$netlist $(check_libs) $(CLAMP_CASE_OPTIONS) > $$report; then \
	    echo "$$netlist passes the clamp check"; exit 1; fi; \
	  grep -q '^clamps: FAIL' $$report || { cat $$report; exit 1; }; \
	  grep '^FAULT' $$report | head -1; \
	done
	sed "/u_clamp_scan.g_bit\[0\].u_and/,/;/ s/\.B([^)]*)/.B(pc_sw_iso)/" $< > $(CHECK_DIR)/cases/pin_enable.v
	! cmp -s $< $(CHECK_DIR)/cases/pin_enable.v
	if python3 scripts/check_clamps.py --netlist $(CHECK_DIR)/cases/pin_enable.v --netlist $(word 2,$^) $(check_libs) \
	  > $(CHECK_DIR)/cases/pin_enable.txt; then echo "a clamp enabled from the pin passes"; exit 1; fi
	grep '^FAULT' $(CHECK_DIR)/cases/pin_enable.txt
	@echo "clamp cases: every broken netlist fails"

# The power intent check must fail on release 1.1's eight-bit scan clamp and on
# a UPF without the scan group.
UPF_CASE_DIR := $(CHECK_DIR)/upf
upf_case = python3 scripts/check_upf.py --upf $(1) --top $(2)/$(TOP).sv --partition $(RTL_DIR)/$(PARTITION).sv \
  --clamp $(RTL_DIR)/hvn_clamp.sv --instance $(CHECK_INSTANCE) > $(UPF_CASE_DIR)/$(3).txt

check-upf-cases:
	mkdir -p $(UPF_CASE_DIR)/wide_clamp
	cp $(RTL_DIR)/hvn_pkg.sv $(UPF_CASE_DIR)/wide_clamp/
	sed 's/\.WIDTH(SWITCHED_CHAINS)/.WIDTH(8)/' $(RTL_DIR)/$(TOP).sv > $(UPF_CASE_DIR)/wide_clamp/$(TOP).sv
	sed '/^  scan /d' upf/$(TOP).upf > $(UPF_CASE_DIR)/no_scan_group.upf
	if cmp -s $(RTL_DIR)/$(TOP).sv $(UPF_CASE_DIR)/wide_clamp/$(TOP).sv || cmp -s upf/$(TOP).upf $(UPF_CASE_DIR)/no_scan_group.upf; then exit 1; fi
	$(call upf_case,upf/$(TOP).upf,$(RTL_DIR),good) || { cat $(UPF_CASE_DIR)/good.txt; exit 1; }
	if $(call upf_case,upf/$(TOP).upf,$(UPF_CASE_DIR)/wide_clamp,wide_clamp); then exit 1; fi
	if $(call upf_case,$(UPF_CASE_DIR)/no_scan_group.upf,$(RTL_DIR),no_scan_group); then exit 1; fi
	grep -h '^upf: ' $(UPF_CASE_DIR)/wide_clamp.txt $(UPF_CASE_DIR)/no_scan_group.txt | grep -v ' faults$$'
	@echo "power intent cases: both broken cases fail"

# ISOLATION
ISOLATION_DIR := $(CHECK_DIR)/isolation
ISOLATION_BENCH := tests/isolation/isolation_tb.sv tests/isolation/hvn_switched_unknown.v

# $(1) netlist, $(2) run name
define isolation_compile
	mkdir -p $(ISOLATION_DIR)
	$(ICARUS) -s isolation_tb -o $(ISOLATION_DIR)/$(2).vvp $(ISOLATION_BENCH) $(1) $(CHECK_DIR)/cells.v $(SIM_MODELS) \
	  2>&1 | $(compile_filter)
endef

check-isolation: $(call check_netlist,$(TOP)) $(CHECK_DIR)/cells.v $(ISOLATION_BENCH)
	$(call isolation_compile,$<,top)
	$(VVP) $(ISOLATION_DIR)/top.vvp > $(ISOLATION_DIR)/top.log 2>&1 || true
	grep -E '^(FAIL|FIGURE)' $(ISOLATION_DIR)/top.log | head -40
	grep -q '^ISOLATION PASS' $(ISOLATION_DIR)/top.log

# The bench must fail on a netlist whose merger clamps are always open, on one
# whose lane 0 data bits are swapped, and on one whose scan ports 12 and 13 are
# swapped, which puts a switched chain on an always-on port. The three runs go
# side by side, since each takes several minutes on one thread.
ISOLATION_CASES := open_clamps swapped_data crossed_scan

check-isolation-cases: $(call check_netlist,$(TOP)) $(CHECK_DIR)/cells.v $(ISOLATION_BENCH)
	mkdir -p $(ISOLATION_DIR)
	sed "/u_clamp_merger.g_bit\[[0-9]*\].u_and/,/;/ s/\.B([^)]*)/.B(1'b1)/" $< > $(ISOLATION_DIR)/open_clamps.v
	sed -e 's/pe0_nrm_data\[0\]/SWAPPED_BIT/g' -e 's/pe0_nrm_data\[1\]/pe0_nrm_data[0]/g' -e 's/SWAPPED_BIT/pe0_nrm_data[1]/g' \
	  $< > $(ISOLATION_DIR)/swapped_data.v
	sed -e 's/scan_out\[12\]/SWAPPED_BIT/g' -e 's/scan_out\[13\]/scan_out[12]/g' -e 's/SWAPPED_BIT/scan_out[13]/g' \
	  $< > $(ISOLATION_DIR)/crossed_scan.v
	for case in $(ISOLATION_CASES); do if cmp -s $< $(ISOLATION_DIR)/$$case.v; then exit 1; fi; done
	$(call isolation_compile,$(ISOLATION_DIR)/open_clamps.v,open_clamps)
	$(call isolation_compile,$(ISOLATION_DIR)/swapped_data.v,swapped_data)
	$(call isolation_compile,$(ISOLATION_DIR)/crossed_scan.v,crossed_scan)
	for case in $(ISOLATION_CASES); do $(VVP) $(ISOLATION_DIR)/$$case.vvp > $(ISOLATION_DIR)/$$case.log 2>&1 & done; wait
	for case in $(ISOLATION_CASES); do \
	  echo "$$case: $$(grep -m1 '^FAIL' $(ISOLATION_DIR)/$$case.log)"; \
	  grep -q '^ISOLATION FAIL' $(ISOLATION_DIR)/$$case.log || exit 1; \
	done
	@echo "isolation cases: every broken netlist fails"

# SCAN SHIFT
# The top's chains 13 to 15 run through the partition, so its run reads both
# netlists, once with the clamps open and once closed by pc_sw_iso.
SCAN_LEVELS := $(or $(LEVEL),$(PARTITION) $(TOP))
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_CHAINS_$(PARTITION) := 3
SCAN_CHAINS_$(TOP) := 16
scan_netlists = $(if $(filter $(TOP),$(1)),$(CHECK_DIR)/$(TOP)/$(SCAN_STAGE).v) $(CHECK_DIR)/$(PARTITION)/$(SCAN_PARTITION_STAGE).v
scan_define = $(if $(filter $(TOP),$(1)),-DSCAN_TOP)
scan_runs = $(if $(filter $(TOP),$(1)),0 1,0)

.PHONY: check-scan-$(PARTITION) check-scan-$(TOP)
check-scan: $(SCAN_LEVELS:%=check-scan-%)

check-scan-$(PARTITION) check-scan-$(TOP): check-scan-%: $$(call scan_netlists,$$*) $(CHECK_DIR)/cells.v tests/scan/scan_tb.sv
	mkdir -p $(SCAN_DIR)/$*
	python3 scripts/scan_shift.py $(addprefix --netlist ,$(call scan_netlists,$*)) $(check_libs) \
	  --partition $(CHECK_INSTANCE) --chains $(SCAN_CHAINS_$*) --expected $(SCAN_DIR)/$*/chains.hex \
	  | tee $(SCAN_DIR)/$*/chains.txt
	$(ICARUS) $(call scan_define,$*) -s scan_tb -o $(SCAN_DIR)/$*/scan.vvp tests/scan/scan_tb.sv \
	  $(call scan_netlists,$*) $(CHECK_DIR)/cells.v $(SIM_MODELS) 2>&1 | $(compile_filter)
	for iso in $(call scan_runs,$*); do \
	  $(VVP) $(SCAN_DIR)/$*/scan.vvp +expected=$(SCAN_DIR)/$*/chains.hex +iso=$$iso \
	    > $(SCAN_DIR)/$*/shift_iso$$iso.log 2>&1 & \
	done; wait
	for iso in $(call scan_runs,$*); do \
	  grep -E '^(FAIL|FIGURE)' $(SCAN_DIR)/$*/shift_iso$$iso.log | head -12; \
	  grep -q '^SCAN PASS' $(SCAN_DIR)/$*/shift_iso$$iso.log || { echo "scan shift of $* fails with pc_sw_iso = $$iso"; exit 1; }; \
	done

# The small partitions of tests/cases/scan take their chain count from their
# scan ports. The good one, with an unused spare pair, must shift, and so must
# its copy with one spare stitched into a chain. Each broken copy must fail
# either the trace or the shift. A top case is traced
# with the good partition inside and must fail the trace.
SCAN_CASE_DIR := $(SCAN_DIR)/cases
SCAN_TOP_CASES := $(wildcard tests/cases/scan/top_*.v)

check-scan-cases: $(CHECK_DIR)/cells.v tests/scan/scan_tb.sv
	rm -rf $(SCAN_CASE_DIR)
	mkdir -p $(SCAN_CASE_DIR)
	for netlist in $(filter-out $(SCAN_TOP_CASES),$(wildcard tests/cases/scan/*.v)); do \
	  name=$$(basename $$netlist .v); \
	  if ! python3 scripts/scan_shift.py --netlist $$netlist $(check_libs) \
	    --expected $(SCAN_CASE_DIR)/$$name.hex > $(SCAN_CASE_DIR)/$$name.txt; then \
	    echo "$$name: $$(grep -m1 '^FAULT' $(SCAN_CASE_DIR)/$$name.txt)"; continue; fi; \
	  $(ICARUS) -s scan_tb -o $(SCAN_CASE_DIR)/$$name.vvp tests/scan/scan_tb.sv $$netlist $(CHECK_DIR)/cells.v \
	    2>&1 | $(compile_filter); \
	  $(VVP) $(SCAN_CASE_DIR)/$$name.vvp +expected=$(SCAN_CASE_DIR)/$$name.hex > $(SCAN_CASE_DIR)/$$name.log 2>&1 || true; \
	  echo "$$name: $$(grep -m1 -E '^(FAIL|SCAN)' $(SCAN_CASE_DIR)/$$name.log)"; \
	done
	grep -q '^SCAN PASS' $(SCAN_CASE_DIR)/good.log
	grep -q '^spare scan flop: spare_' $(SCAN_CASE_DIR)/good.txt
	grep -q '^SCAN PASS' $(SCAN_CASE_DIR)/good_used.log
	grep -q '^used spare flop: spare_group0_flop0, on chain 1' $(SCAN_CASE_DIR)/good_used.txt
	for name in $$(basename -s .v tests/cases/scan/bad_*.v); do \
	  grep -qs '^FAULT' $(SCAN_CASE_DIR)/$$name.txt || grep -qs '^SCAN FAIL' $(SCAN_CASE_DIR)/$$name.log \
	    || { echo "$$name passes"; exit 1; }; \
	done
	test -n "$(SCAN_TOP_CASES)"
	for netlist in $(SCAN_TOP_CASES); do \
	  name=$$(basename $$netlist .v); \
	  if python3 scripts/scan_shift.py --netlist $$netlist --netlist tests/cases/scan/good.v $(check_libs) \
	    --partition u_switched --expected $(SCAN_CASE_DIR)/$$name.hex > $(SCAN_CASE_DIR)/$$name.txt; then \
	    echo "$$name passes"; exit 1; fi; \
	  echo "$$name: $$(grep -m1 '^FAULT' $(SCAN_CASE_DIR)/$$name.txt)"; \
	done
	@echo "scan cases: the good chains shift and every broken copy fails"
