# Command lines of release 1.5: equivalence of the derivative's final netlist

# The final netlist, less its spares, against the derivative's synthesis of
# the 1.4 RTL, register copies paired and merged as for the other releases
$(COMPACT_BUILD_SPARE)/equiv/final/passed: $(COMPACT_FINAL_DIR)/belluno_cfr.v $(COMPACT_SYNTH_NETLIST) \
		$(COMPACT_BUILD)/equiv/synth/passed $(COMPACT_CLONE_DIR)/clones.tsv tools/equiv.sh \
		scripts/merge_clones.py scripts/strip_spares.py
	rm -f $@
	mkdir -p $(@D)
	$(PYTHON) scripts/strip_spares.py $< $(COMPACT_BUILD_SPARE)/equiv/stripped.v
	EQUIV_WALL=$(EQUIV_CLONE_WALL) tools/equiv.sh $(COMPACT_BUILD_SPARE)/equiv/stripped.v $(@D) cloned \
		$(COMPACT_SYNTH_NETLIST) $(COMPACT_CLONE_DIR)/clones.tsv 2>&1 | tee $(@D).log
	touch $@
