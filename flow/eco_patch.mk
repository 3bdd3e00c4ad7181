# ECO PATCH
# Each level's gate-level patch on spare cells (eco/LEVEL.spares) becomes
# connections of the routed release netlist, as a Tcl list for the layout
# round. The finish stage writes 9_final.v beside its database.
ECO_PATCH_SCRIPTS := scripts/eco_spares.py scripts/eco_cones.py scripts/netlist_graph.py
ECO_TRIAL_SCRIPTS := flow/eco_trial.tcl flow/eco_arrivals.tcl flow/common.tcl
eco_patch_libs = $(CELL_LIBS_SS) $(MACRO_LIBS) $(if $(filter $(TOP),$(1)),$(PARTITION_LIB))

# Spares are placed in rounds: each round's trial timing on placement wires
# weights the gates of the next, and the round with the best slack at the
# slow corner, among those that keep hold at the fast one, is taken.
ECO_ROUNDS ?= 5

.PRECIOUS: $(ECO_BUILD)/%/spare_flops.tsv

.PHONY: eco-patch
eco-patch: $(LEVELS:%=$(ECO_BUILD)/%/eco_patch.tcl)

# The release's synthesis rule would also match these paths, so the ECO
# netlists are named here and made by the ECO synthesis alone.
$(LEVELS:%=$(ECO_BUILD)/%/synth/netlist.v): $(ECO_BUILD)/%/synth/netlist.v: FORCE
	$(MAKE) --no-print-directory eco-synth-$*

# SPARE FLOPS
# Clock arrival at every spare flop on the release's routed tree.
$(ECO_BUILD)/%/spare_flops.tsv: $(BUILD)/%/9_final.odb $(BUILD)/%/9_final_rc.spef $(call content,$(ECO_TRIAL_SCRIPTS))
	mkdir -p $(@D)
	$(call flow_env,$*) CORNER=SS TABLE=$@.next $(PNR_RUN) flow/eco_arrivals.tcl > $(@D)/spare_flops.log 2>&1 \
	  || { tail -20 $(@D)/spare_flops.log; rm -f $@.next; exit 1; }
	mv $@.next $@

# ROUNDS
eco_trial = $(call flow_env,$(1)) HVN_MODE=$(3) CORNER=$(2) ECO_PATCH=$(4) REPORT=$(5) $(PNR_RUN) flow/eco_trial.tcl > $(5).log 2>&1 \
  || { tail -20 $(5).log; exit 1; }

$(ECO_BUILD)/%/eco_patch.tcl: $(BUILD)/%/9_final.odb $(ECO_BUILD)/%/synth/netlist.v $(ECO_BUILD)/%/spare_flops.tsv \
  eco/%.spares $(call content,$(ECO_PATCH_SCRIPTS) $(ECO_TRIAL_SCRIPTS)) $$(if $$(filter $(TOP),$$*),$(PARTITION_LIB))
	rm -rf $(@D)/rounds && mkdir -p $(@D)/rounds
	set -e; history=""; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  base=$(@D)/rounds/round$$round; \
	  python3 scripts/eco_spares.py --netlist $(BUILD)/$*/9_final.v --def $(BUILD)/$*/9_final.def \
	    $(addprefix --lib ,$(call eco_patch_libs,$*)) --patch eco/$*.spares --arrivals $(@D)/spare_flops.tsv \
	    --domain scan_in --synth $(ECO_BUILD)/$*/synth/netlist.v --tcl $$base.tcl --report $$base.rpt $$history \
	    > $$base.log 2>&1 || { cat $$base.log; exit 1; }; \
	  ( $(call eco_trial,$*,SS,func,$$base.tcl,$$base.ss.rpt) ) & slow=$$!; \
	  ( $(call eco_trial,$*,FF,func,$$base.tcl,$$base.ff.rpt) ) & fast=$$!; \
	  wait $$slow; wait $$fast; \
	  history="$$history --previous $$base.rpt --slacks $$base.ss.rpt"; \
	  echo "round $$round: $$(grep -h 'patch:' $$base.ss.rpt $$base.ff.rpt | tr '\n' ' ')"; \
	done
	python3 scripts/eco_best_round.py $(@D)/rounds $(ECO_ROUNDS) > $(@D)/eco_rounds.txt
	cat $(@D)/eco_rounds.txt
	best=$(@D)/rounds/round$$(tail -1 $(@D)/eco_rounds.txt | awk '{print $$2}'); \
	cp $$best.rpt $(@D)/eco_patch.rpt && cp $$best.ss.rpt $(@D)/eco_trial_ss.rpt && cp $$best.ff.rpt $(@D)/eco_trial_ff.rpt && \
	$(call eco_trial,$*,FF,shift,$$best.tcl,$(@D)/eco_trial_ff_shift.rpt) && cp $$best.tcl $@
	grep -h '^== ' $(@D)/eco_patch.rpt $(@D)/eco_trial_ss.rpt $(@D)/eco_trial_ff.rpt $(@D)/eco_trial_ff_shift.rpt
