# Command lines of synthesis, layout and equivalence

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQUIV_WALL ?= 1800
EQUIV_CLONE_WALL ?= 1200

# Layout
# flow/stages.mk runs each stage's Tcl script as $(PNR) SCRIPT.
PNR = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)

# Synthesis
$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_FILE)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) $(GATESYN) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	$(if $(SYNTH_PERIOD),grep -q '^Module belluno_cfr: period $(SYNTH_PERIOD)\.000[^0-9]' $(SYNTH_DIR)/estimate.txt \
		|| { rm -f $@; echo "synthesis did not take clk at $(SYNTH_PERIOD) ps from $(SDC_FILE)"; exit 1; })

# Equivalence
$(EQUIV_DIR)/synth/passed: $(SYNTH_NETLIST) tools/equiv.sh
	rm -f $@
	mkdir -p $(@D)
	STAGES_DIR=$(SYNTH_DIR)/stages EQUIV_WALL=$(EQUIV_WALL) tools/equiv.sh $< $(@D) 2>&1 | tee $(@D).log
	touch $@

$(EQUIV_DIR)/place/passed: $(PLACE_NETLIST) $(SYNTH_NETLIST) tools/equiv.sh
	rm -f $@
	mkdir -p $(@D)
	STAGES_DIR=$(SYNTH_DIR)/stages EQUIV_WALL=$(EQUIV_WALL) tools/equiv.sh $< $(@D) scan 2>&1 | tee $(@D).log
	touch $@

# The cloned netlist is proved against the placed one, which equiv-place proves against the RTL.
.PHONY: equiv-clone
equiv-clone: $(EQUIV_DIR)/clone/passed

$(EQUIV_DIR)/clone/passed: $(CLONE_NETLIST) $(PLACE_NETLIST) $(EQUIV_DIR)/place/passed tools/equiv.sh \
		scripts/merge_clones.py
	rm -f $@
	mkdir -p $(@D)
	EQUIV_WALL=$(EQUIV_CLONE_WALL) tools/equiv.sh $< $(@D) cloned $(PLACE_NETLIST) $(CLONE_DIR)/clones.tsv \
		2>&1 | tee $(@D).log
	touch $@
