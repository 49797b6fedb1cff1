# Command lines of release 1.3: equivalence of the spared netlist

# The final netlist, less its spares, against 1.1's synthesis of the patched
# RTL, register copies paired and merged as for 1.1's final netlist. The
# spares are taken off a copy only where their outputs are open and their
# inputs tied, which the strip script checks.
$(SPARE_BUILD)/equiv/final/passed: $(SPARE_FINAL_DIR)/belluno_cfr.v $(ECO_SYNTH_NETLIST) $(ECO_BUILD)/equiv/synth/passed \
		$(ECO_BUILD)/clone/clones.tsv tools/equiv.sh scripts/merge_clones.py scripts/strip_spares.py
	rm -f $@
	mkdir -p $(@D)
	$(PYTHON) scripts/strip_spares.py $< $(SPARE_BUILD)/equiv/stripped.v
	EQUIV_WALL=$(EQUIV_CLONE_WALL) tools/equiv.sh $(SPARE_BUILD)/equiv/stripped.v $(@D) cloned $(ECO_SYNTH_NETLIST) \
		$(ECO_BUILD)/clone/clones.tsv 2>&1 | tee $(@D).log
	touch $@
