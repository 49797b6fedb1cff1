# Command lines of release 1.4: synthesis of the 1.4 RTL and the equivalence of the fixed netlist

# The whole 1.4 RTL, for sign-off's comparison and as the reference of the equivalence check
$(MREV_SYNTH_NETLIST): tools/synth.tcl $(MREV_RTL_FILES) $(SDC_FILE)
	mkdir -p $(@D)
	SYNTH_DIR=$(MREV_SYNTH_DIR) RTL_FILES="$(MREV_RTL_FILES)" $(GATESYN) tools/synth.tcl 2>&1 | tee $(@D)/synth.log

# The synthesis is proved against the 1.4 RTL, and the final netlist, less the
# spares that are still tied, against the synthesis, register copies paired and
# merged as for 1.1's final netlist. The spares that the fix wired in stay.
$(MREV_BUILD)/equiv/synth/passed: $(MREV_SYNTH_NETLIST) tools/equiv.sh
	rm -f $@
	mkdir -p $(@D)
	RTL_FILES="$(MREV_RTL_FILES)" STAGES_DIR=$(MREV_SYNTH_DIR)/stages EQUIV_WALL=$(EQUIV_WALL) \
		tools/equiv.sh $< $(@D) 2>&1 | tee $(@D).log
	touch $@

$(MREV_BUILD)/equiv/final/passed: $(MREV_FINAL_DIR)/belluno_cfr.v $(MREV_SYNTH_NETLIST) $(MREV_BUILD)/equiv/synth/passed \
		$(ECO_BUILD)/clone/clones.tsv tools/equiv.sh scripts/merge_clones.py scripts/strip_spares.py
	rm -f $@
	mkdir -p $(@D)
	$(PYTHON) scripts/strip_spares.py --keep-used $< $(MREV_BUILD)/equiv/stripped.v
	EQUIV_WALL=$(EQUIV_CLONE_WALL) tools/equiv.sh $(MREV_BUILD)/equiv/stripped.v $(@D) cloned $(MREV_SYNTH_NETLIST) \
		$(ECO_BUILD)/clone/clones.tsv 2>&1 | tee $(@D).log
	touch $@
