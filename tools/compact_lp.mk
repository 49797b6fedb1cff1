# Command lines of release 1.6: equivalence of the derivative's final netlist

# The final netlist, less its spares, against the derivative's synthesis of
# the 1.6 RTL, register copies paired and merged as for the other releases
$(LP_BUILD_SPARE)/equiv/final/passed: $(LP_FINAL_DIR)/belluno_cfr.v $(LP_SYNTH_NETLIST) \
		$(LP_BUILD)/equiv/synth/passed $(LP_CLONE_DIR)/clones.tsv tools/equiv.sh \
		scripts/merge_clones.py scripts/strip_spares.py
	rm -f $@
	mkdir -p $(@D)
	$(PYTHON) scripts/strip_spares.py $< $(LP_BUILD_SPARE)/equiv/stripped.v
	EQUIV_WALL=$(EQUIV_CLONE_WALL) tools/equiv.sh $(LP_BUILD_SPARE)/equiv/stripped.v $(@D) cloned \
		$(LP_SYNTH_NETLIST) $(LP_CLONE_DIR)/clones.tsv 2>&1 | tee $(@D).log
	touch $@
