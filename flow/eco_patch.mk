# ECO PATCH
# The changed registers' fan-in cones are copied from the ECO synthesis into
# each level's routed netlist, as odb commands for the layout round. The
# finish stage writes 9_final.v beside its database.
ECO_PATCH_SCRIPTS := scripts/eco_cones.py scripts/netlist_graph.py
eco_patch_libs = $(CELL_LIBS_SS) $(MACRO_LIBS) $(if $(filter $(TOP),$(1)),$(PARTITION_LIB))

.PHONY: eco-patch

eco-patch: $(LEVELS:%=$(ECO_BUILD)/%/eco_patch.tcl)

# The release's synthesis rule would also match these paths, so the ECO
# netlists are named here and made by the ECO synthesis alone.
$(LEVELS:%=$(ECO_BUILD)/%/synth/netlist.v): $(ECO_BUILD)/%/synth/netlist.v: FORCE
	$(MAKE) --no-print-directory eco-synth-$*

$(ECO_BUILD)/%/eco_patch.tcl: $(BUILD)/%/9_final.odb $(ECO_BUILD)/%/synth/netlist.v $(call content,$(ECO_PATCH_SCRIPTS)) \
  $$(if $$(filter $(TOP),$$*),$(PARTITION_LIB))
	mkdir -p $(@D)
	python3 scripts/eco_cones.py --routed $(BUILD)/$*/9_final.v --synth $(ECO_BUILD)/$*/synth/netlist.v \
	  $(addprefix --lib ,$(call eco_patch_libs,$*)) --tcl $@.next --report $(@D)/eco_patch.rpt \
	  > $(@D)/eco_patch.log 2>&1 || { cat $(@D)/eco_patch.log; rm -f $@.next; exit 1; }
	mv $@.next $@
	grep -E '^(sinks|cells|check)' $(@D)/eco_patch.log
