# Command lines of the release 1.1 ECO: synthesis of the patched RTL and of the patch logic

# The whole patched RTL, for sign-off's comparison and as the reference of the equivalence check
$(ECO_SYNTH_NETLIST): tools/synth.tcl $(ECO_RTL_FILES) $(SDC_FILE)
	mkdir -p $(@D)
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(GATESYN) tools/synth.tcl 2>&1 | tee $(@D)/synth.log

# The patch logic alone, mapped to the cells of 1.0
$(PATCH_DIR)/clip_patch.v: tools/clip_patch_synth.tcl eco/clip_patch.sv eco/clip_patch.sdc $(ECO_SRC)/rtl/cfr_clip_count.sv
	mkdir -p $(@D)
	PATCH_DIR=$(PATCH_DIR) PATCH_RTL="eco/clip_patch.sv $(ECO_SRC)/rtl/cfr_clip_count.sv" \
		PATCH_SDC=eco/clip_patch.sdc $(GATESYN) tools/clip_patch_synth.tcl 2>&1 | tee $(@D)/synth.log

# Equivalence
# The patched synthesis is proved against the patched RTL, and the ECO's final
# netlist against the patched synthesis, register copies paired and merged as
# for the cloned netlist of 1.0.
$(ECO_BUILD)/equiv/synth/passed: $(ECO_SYNTH_NETLIST) tools/equiv.sh
	rm -f $@
	mkdir -p $(@D)
	RTL_FILES="$(ECO_RTL_FILES)" STAGES_DIR=$(ECO_SYNTH_DIR)/stages EQUIV_WALL=$(EQUIV_WALL) \
		tools/equiv.sh $< $(@D) 2>&1 | tee $(@D).log
	touch $@

$(ECO_BUILD)/equiv/final/passed: $(ECO_FINAL_DIR)/belluno_cfr.v $(ECO_SYNTH_NETLIST) $(ECO_BUILD)/equiv/synth/passed \
		$(ECO_BUILD)/clone/clones.tsv tools/equiv.sh scripts/merge_clones.py
	rm -f $@
	mkdir -p $(@D)
	EQUIV_WALL=$(EQUIV_CLONE_WALL) tools/equiv.sh $< $(@D) cloned $(ECO_SYNTH_NETLIST) \
		$(ECO_BUILD)/clone/clones.tsv 2>&1 | tee $(@D).log
	touch $@
