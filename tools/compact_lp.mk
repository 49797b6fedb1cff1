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

# The 1.6 RTL against the 1.4 RTL
# 1.6's patch changes one unit, the filter bank, so the proof takes that unit
# alone, after a reset and with scan held off; the recipe first checks that
# no other file of the RTL differs.
LP_RTL_PROOF_DIR := $(LP_BUILD)/equiv/rtl

$(LP_RTL_PROOF_DIR)/passed: $(LP_APPLIED) $(MREV_APPLIED) tools/equiv_unit.sh tools/synth_unit.tcl
	rm -f $@
	mkdir -p $(@D)
	diff -rq $(MREV_SRC)/rtl $(LP_SRC)/rtl > $(@D).changed || true
	[ "$$(cat $(@D).changed)" = "Files $(MREV_SRC)/rtl/cfr_filter_bank.sv and $(LP_SRC)/rtl/cfr_filter_bank.sv differ" ] || \
		{ echo "compact-lp-rtl-proof: 1.6 changes more than the filter bank:"; cat $(@D).changed; exit 1; }
	EQUIV_WALL=$(EQUIV_WALL) tools/equiv_unit.sh cfr_filter_bank $(MREV_SRC)/rtl $(LP_SRC)/rtl $(@D) 2>&1 | tee $(@D).log
	touch $@

# The same proof must fail, with a difference found, on a copy of the 1.6 RTL
# whose product gate closes a cycle early (the first of the hand-made mutants)
LP_RTL_PROOF_BAD_DIR := $(LP_BUILD)/equiv/rtl_bad

.PHONY: compact-lp-rtl-proof compact-lp-rtl-proof-bad
compact-lp-rtl-proof: $(LP_RTL_PROOF_DIR)/passed

compact-lp-rtl-proof-bad: $(LP_APPLIED) $(MREV_APPLIED) $(LP_MUTANTS)
	rm -rf $(LP_RTL_PROOF_BAD_DIR)
	mkdir -p $(LP_RTL_PROOF_BAD_DIR)/rtl
	cp $(LP_SRC)/rtl/*.sv $(LP_RTL_PROOF_BAD_DIR)/rtl/
	sed -i "$$(awk -F'\t' '$$1 == "load_without_last_cycle" {print $$2}' $(LP_MUTANTS))" \
		$(LP_RTL_PROOF_BAD_DIR)/rtl/cfr_filter_bank.sv
	! cmp -s $(LP_SRC)/rtl/cfr_filter_bank.sv $(LP_RTL_PROOF_BAD_DIR)/rtl/cfr_filter_bank.sv
	EQUIV_WALL=$(EQUIV_WALL) tools/equiv_unit.sh cfr_filter_bank $(MREV_SRC)/rtl $(LP_RTL_PROOF_BAD_DIR)/rtl \
		$(LP_RTL_PROOF_BAD_DIR)/proof > $(LP_RTL_PROOF_BAD_DIR).log 2>&1; code=$$?; \
	[ $$code = 1 ] || { echo "compact-lp-rtl-proof-bad: exit $$code, not 1 (a difference found)"; exit 1; }
	grep -q "^equiv_unit.sh: step rtl" $(LP_RTL_PROOF_BAD_DIR).log
	grep "Verdict" $(LP_RTL_PROOF_BAD_DIR)/proof/step_rtl/eqcheck.log | tail -n 1 | tee $(LP_RTL_PROOF_BAD_DIR).verdict
	grep -q "(exit 1)" $(LP_RTL_PROOF_BAD_DIR).verdict
	@echo "compact-lp-rtl-proof-bad: the proof found the difference of a gate that closes a cycle early"
