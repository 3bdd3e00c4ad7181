# TOOL COMMANDS
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy
PNR_RUN = $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS)
SIM_RUN = $(POPPY) sim
TOOL_VERSIONS = $(shell $(GATESYN) --version; $(EQCHECK) --version)

EQCHECK_WALL_S ?= 1800

# HAND-OFF VIEWS
HANDOFF_VIEWS_TCL ?= tools/hooks/handoff_views.tcl
HANDOFF_TOOL_ENV = VIEWS_TCL=$(HANDOFF_VIEWS_TCL)

# SYNTHESIS
synth_blackbox = $(if $(filter $(TOP),$(1)),$(if $(PARTITION_VIEW),,$(PARTITION)))
synth_view = $(if $(filter $(TOP),$(1)),$(PARTITION_VIEW))

$(BUILD)/%/synth/inputs.sha: FORCE
	$(call write_stamp,$(RTL_FILES) $(SYNTH_SDC_$*) tools/synth.tcl $(CELL_LIBS_SS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(call synth_view,$*),\
	  top=$* blackbox=$(call synth_blackbox,$*) dont_use='$(DONT_USE)' '$(TOOL_VERSIONS)')

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth/inputs.sha
	rm -rf $(@D)/stages $@
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_RTL='$(RTL_FILES)' SYNTH_SDC='$(SYNTH_SDC_$*)' \
	SYNTH_LIBS='$(CELL_LIBS_SS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	SYNTH_DONT_USE='$(DONT_USE)' SYNTH_BLACKBOX='$(call synth_blackbox,$*)' SYNTH_VIEW='$(call synth_view,$*)' \
	SYNTH_THREADS=$(THREADS) \
	  $(GATESYN) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	! grep -E 'SDC-00[0-9]' $(@D)/synth.log || { rm $@; echo "a constraint was not applied"; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log || true

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real folder of
# the build and reads copies one folder below.
# EQ_EXTRA_HINTS_LEVEL names more synthesis stage folders for the search, ahead of the level's own: a change
# made on a released netlist is found by the release's stages. Hints guide the search and prove nothing.
eq_scan_words = $(if $(filter 1,$(SCAN_STITCHED_$(1))),--remove-port scan_out)
eq_extra_hints = $(foreach d,$(EQ_EXTRA_HINTS_$(1)),$(d)/mapped.v)

$(BUILD)/%/equivalence/inputs.sha: FORCE
	$(call write_stamp,$(RTL_FILES) $(LAST_NETLIST_$*) $(CELL_LIBS_SS) $(MACRO_LIBS) $(call synth_view,$*) $(call eq_extra_hints,$*),\
	  top=$* blackbox=$(call synth_blackbox,$*) scan=$(SCAN_STITCHED_$*) resets='$(RESETS_$*)' cycles=$(RESET_CYCLES) wall=$(EQCHECK_WALL_S) \
	  hints='$(words $(EQ_EXTRA_HINTS_$*))' '$(TOOL_VERSIONS)')

$(BUILD)/%/equivalence/pass: $(BUILD)/%/equivalence/inputs.sha $$(LAST_NETLIST_$$*) $(BUILD)/%/synth/netlist.v
	rm -rf $(@D)/in $(@D)/job.yaml $(@D)/eqcheck.log $(@D)/report.json $@
	mkdir -p $(@D)/in
	$(GATESYN) ref --top $* $(addprefix --lib ,$(CELL_LIBS_SS) $(MACRO_LIBS) $(call synth_view,$*)) \
	  $(addprefix --blackbox ,$(call synth_blackbox,$*)) $(call eq_scan_words,$*) \
	  --findings $(@D)/in/reference.findings -o $(@D)/in/reference.v $(RTL_FILES) > $(@D)/reference.log 2>&1 \
	  || { tail -20 $(@D)/reference.log; exit 1; }
	if [ "$(SCAN_STITCHED_$*)" = 1 ]; then \
	  python3 scripts/drop_output_port.py scan_out $(LAST_NETLIST_$*) $(@D)/in/netlist.v; \
	else cp $(LAST_NETLIST_$*) $(@D)/in/netlist.v; fi
	cp -r $(BUILD)/$*/synth/stages $(@D)/in/stages
	n=0; for d in $(EQ_EXTRA_HINTS_$*); do n=$$((n + 1)); \
	  test -f $$d/mapped.v || { echo "hint folder $$d has no stages"; exit 1; }; cp -r $$d $(@D)/in/hints$$n; done
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(abspath $(CELL_LIBS_SS) $(MACRO_LIBS) $(call synth_view,$*))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  hints=""; n=0; for d in $(EQ_EXTRA_HINTS_$*); do n=$$((n + 1)); hints="$$hints'in/hints$$n', "; done; \
	  echo "hints: [$${hints}'in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  if [ -n "$(RESETS_$*)" ]; then \
	    echo "reset: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(RESETS_$*))))}"; \
	    echo "reset_cycles: $(RESET_CYCLES)"; \
	  fi; \
	  if [ "$(SCAN_STITCHED_$*)" = 1 ]; then echo "constants: {scan_en: 0}"; fi; \
	} > $(@D)/job.yaml
	cd $(realpath $(@D)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { status=$$?; tail -20 eqcheck.log; echo "equivalence of $* not shown (exit $$status)"; exit 1; }
	tail -3 $(@D)/eqcheck.log
	touch $@

comma := ,
empty :=
space := $(empty) $(empty)
