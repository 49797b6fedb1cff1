# Command lines of release 1.2's load repair: the equivalence of its final netlist

# The repaired final netlist is proved against the grade's synthesis, register
# copies paired and merged as for 1.1's final netlist. The synthesis is proved
# against the RTL by the grade's own step (grade-equiv).
$(GRADE_FIX_BUILD)/equiv/final/passed: $(GRADE_FINAL_DIR)/belluno_cfr.v $(GRADE_BUILD)/synth/belluno_cfr.v \
		$(GRADE_BUILD)/equiv/synth/passed $(GRADE_BUILD)/clone/clones.tsv tools/equiv.sh scripts/merge_clones.py
	rm -f $@
	mkdir -p $(@D)
	EQUIV_WALL=$(EQUIV_CLONE_WALL) tools/equiv.sh $< $(@D) cloned $(GRADE_BUILD)/synth/belluno_cfr.v \
		$(GRADE_BUILD)/clone/clones.tsv 2>&1 | tee $(@D).log
	touch $@
