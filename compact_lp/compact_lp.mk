# Release 1.6: the compact derivative at lower power
#
# The 1.5 layout recipe in a folder of its own, on release 1.4's RTL with the
# filter banks' product registers behind clock gates (compact_lp/rtl.patch).
# Every setting of 1.5 is taken as it is: outline, density, register copies,
# spare grid and control box. Nothing here changes an earlier release.

LP_BUILD := $(BUILD)/compact_lp
LP_SRC := $(LP_BUILD)/src
LP_PATCHES := compact_lp/rtl.patch
LP_RTL_FILES = $(patsubst $(MREV_SRC)/%,$(LP_SRC)/%,$(MREV_RTL_FILES))
LP_APPLIED := $(LP_SRC)/applied

# Patched sources
# The copy takes 1.4's patched sources and then the patch of 1.6. Only files
# whose content changed are copied over, so that their dates stay.
$(LP_APPLIED): $(MREV_APPLIED) $(LP_PATCHES)
	rm -rf $(LP_BUILD)/src.new
	mkdir -p $(LP_BUILD)/src.new $(LP_SRC)
	cp -r $(MREV_SRC)/rtl $(MREV_SRC)/tb $(MREV_SRC)/model $(MREV_SRC)/tests $(LP_BUILD)/src.new/
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_BUILD)/src.new < $$patch || exit 1; done
	cd $(LP_BUILD)/src.new && find . -type f | while read -r file; do \
		cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")" && cp "$$file" "../src/$$file"; }; \
	done
	cd $(LP_SRC) && find . -type f ! -name applied | while read -r file; do \
		[ -f "../src.new/$$file" ] || rm "$$file"; \
	done
	rm -rf $(LP_BUILD)/src.new
	touch $@

# Only the files of this make's own copy depend on the patch. A sub-make of an
# earlier release is handed sources of another folder, whose names fall
# outside this copy and so get no rule here: without the filter, 1.5's layout
# waited for a 1.6 copy in its own folder, which it cannot make.
$(filter $(LP_SRC)/%,$(LP_RTL_FILES)): $(LP_APPLIED) ;

LP_BASE_FINAL := $(LP_BUILD)/final
LP_SYNTH_DIR := $(LP_BUILD)/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/belluno_cfr.v
LP_CLONE_DIR := $(LP_BUILD)/clone
LP_CHAINS := $(LP_CLONE_DIR)/chains.txt

# The sub-make takes the sources that this make has patched, and never
# patches copies of its own, whose rules would loop back to those sources.
# Settings that differ from 1.5's
# The repair after global routing put one copy of 1.6's first layout (run
# L1) at 25 loads, so copies are made down to 23 and the check holds 24.
LP_SETTINGS := $(COMPACT_SETTINGS) CLONE_MAX_LOADS=23

LP_MAKE = $(MAKE) BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL_FILES)" $(LP_SETTINGS) \
	-o $(LP_BUILD)/clip_eco/src/applied -o $(LP_BUILD)/mrev/src/applied -o $(LP_BUILD)/compact_lp/src/applied

.PHONY: compact-lp-src compact-lp-synth compact-lp-place compact-lp-route compact-lp-layout
compact-lp-src: $(LP_APPLIED)

compact-lp-synth: $(LP_APPLIED)
	$(LP_MAKE) synth

compact-lp-place: $(LP_APPLIED)
	$(LP_MAKE) place

compact-lp-route: $(LP_APPLIED)
	$(LP_MAKE) route

compact-lp-layout: $(LP_APPLIED)
	$(LP_MAKE) final

# Spares, by 1.5's recipe and grid, with clusters added where a gap is left
LP_BUILD_SPARE := $(LP_BUILD)/spare
LP_FINAL_DIR := $(LP_BUILD_SPARE)/final

# The grid of 1.5 left 17 cells of run L2 between 15.04 and 15.20 um from a
# full cluster, where a cluster had spread over 6 um for want of free sites
# by its anchor. Each such gap gets one more cluster at its worst cell, so
# that every cell is within 14.5 um, half a micron inside the bound.
LP_SPARE_GRID = $(COMPACT_SPARE_GRID) --gap-reach 14.5 4

LP_SPARE_MAKE = $(MAKE) BUILD=$(LP_BUILD) SPARE_START_DIR=$(LP_BASE_FINAL) \
	SPARE_KINDS=$(COMPACT_SPARE_KINDS) SPARE_GRID="$(LP_SPARE_GRID)" \
	SPARE_RTL_FILES="$(LP_RTL_FILES)" SPARE_SYNTH_DIR=$(LP_SYNTH_DIR) SPARE_CLONE_DIR=$(LP_CLONE_DIR)

.PHONY: compact-lp-spares compact-lp-handoff
compact-lp-spares: compact-lp-layout
	$(LP_SPARE_MAKE) spare-layout

compact-lp-handoff: compact-lp-spares
	$(LP_SPARE_MAKE) spare-handoff

# Checks of our own, each on the final database
LP_CHECK_MAKE = $(MAKE) BUILD=$(LP_BUILD_SPARE) RTL_FILES="$(LP_RTL_FILES)" \
	SYNTH_DIR=$(LP_SYNTH_DIR) CLONE_DIR=$(LP_CLONE_DIR) \
	-o $(LP_BUILD_SPARE)/eco/belluno_cfr.odb -o $(LP_CLONE_DIR)/belluno_cfr.odb \
	-o $(LP_BUILD_SPARE)/compact_lp/src/applied

.PHONY: compact-lp-checks compact-lp-equiv compact-lp-signoff
compact-lp-checks: compact-lp-handoff
	$(LP_CHECK_MAKE) SCAN_NETLIST=$(LP_FINAL_DIR)/belluno_cfr.v SCAN_CHAINS=$(LP_CHAINS) \
		SLVT_NETLIST=$(LP_FINAL_DIR)/belluno_cfr.v CLOCK_TREE_DB=$(LP_FINAL_DIR)/belluno_cfr.odb \
		CLOCK_TREE_SPEF=$(LP_FINAL_DIR)/belluno_cfr.spef FANOUT_DEF=$(LP_FINAL_DIR)/belluno_cfr.def \
		checks check_fanout stage_table clock_tree_report check_views
	$(MAKE) compact-lp-check-floorplan compact-lp-check-floorplan-bad compact-lp-spare-report compact-lp-spare-report-bad compact-lp-gate-test compact-lp-mutants

# Floorplan and scan check
# The pins keep release 1.5's edges and order. The starting band is 1.6's
# synthesis over 1.5's core (8,134.9 um2 of cells counted as scan flops and
# 1,123.6 um2 of SRAM over 14,864.6 um2, 62.29%), held to 0.2 either side.
LP_LIMITS := signoff/belluno_cfr_compact_lp.limits.toml
LP_START_UTILIZATION := 62.1 62.5
LP_PIN_REFERENCE := $(COMPACT_FINAL_DIR)/belluno_cfr.def

LP_FLOORPLAN_OPTIONS = --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --flow $(FLOW_DIR) \
	--limits $(LP_LIMITS) --start-utilization $(LP_START_UTILIZATION)

.PHONY: compact-lp-check-floorplan compact-lp-check-floorplan-bad
compact-lp-check-floorplan: $(LP_FINAL_DIR)/belluno_cfr.def $(LP_CHAINS) $(LP_PIN_REFERENCE)
	$(PYTHON) scripts/check_floorplan.py --def $(LP_FINAL_DIR)/belluno_cfr.def \
		--chains $(LP_CHAINS) --area $(LP_SYNTH_DIR)/area.json $(LP_FLOORPLAN_OPTIONS) \
		--pin-order $(LP_PIN_REFERENCE) --spares 'spare_c[0-9]+_flop_[0-9]+'

# 1.6's options must fail on 1.5's bad case
compact-lp-check-floorplan-bad:
	mkdir -p $(LP_BUILD)
	! $(PYTHON) scripts/check_floorplan.py --def $(COMPACT_BAD_CASE)/placed.def \
		--chains $(COMPACT_BAD_CASE)/chains.txt --area $(COMPACT_BAD_CASE)/area.json \
		$(LP_FLOORPLAN_OPTIONS) --pin-order $(COMPACT_BAD_CASE)/reference.def \
		> $(LP_BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  die area 16402.5 um2 (goal at most 16000.0)" $(LP_BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  core 157.680 x 96.930 um starts at 60.26%" $(LP_BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  west edge: 29 pins, s_axis_tdata\[1\] first out of the reference's order" \
		$(LP_BUILD)/check_floorplan_bad.log
	grep -qx "3 failed" $(LP_BUILD)/check_floorplan_bad.log

# Spare report
# The slave's rule counts the clip counters' cells with the AHB-Lite slave's,
# since a register-map fix can reach them too.
LP_REPORT_DIR := $(LP_BUILD_SPARE)/checks
LP_BAD_DIR := $(LP_REPORT_DIR)/bad
LP_REPORT_INPUTS := $(LP_FINAL_DIR)/belluno_cfr.def $(LP_CHAINS) $(COMPACT_SPARE_KINDS) scripts/check_spares.py
LP_SPARE_REPORT_ARGS = --lefs $(CELL_LEFS) $(MACRO_LEF) --kinds $(COMPACT_SPARE_KINDS) \
	--chains $(LP_CHAINS) --reach 15 --slave 'u_ahb_regs\.|u_clip_count\.'

.PHONY: compact-lp-spare-report compact-lp-spare-report-bad
compact-lp-spare-report: $(LP_REPORT_INPUTS)
	mkdir -p $(LP_REPORT_DIR)
	$(PYTHON) scripts/check_spares.py --def $(LP_FINAL_DIR)/belluno_cfr.def $(LP_SPARE_REPORT_ARGS) \
		--fix nand2:2,nor2:2,or2:2 --report $(LP_REPORT_DIR)/spares.rpt | tee $(LP_REPORT_DIR)/spares.log

compact-lp-spare-report-bad: $(LP_REPORT_INPUTS)
	mkdir -p $(LP_BAD_DIR)
	! $(PYTHON) scripts/check_spares.py --def $(LP_FINAL_DIR)/belluno_cfr.def $(LP_SPARE_REPORT_ARGS) \
		--fix nand2:2,nor2:2,or2:1000 --report $(LP_BAD_DIR)/drained.rpt > $(LP_BAD_DIR)/drained.log
	grep -qx "FAIL  slave reach after the fix: no cluster with every kind unused is left" $(LP_BAD_DIR)/drained.log
	grep -qx "SPARE CELLS FAIL  2 faults" $(LP_BAD_DIR)/drained.log
	@echo "compact-lp-spare-report-bad: the slave's rule failed on a fix that takes every OR2"

# Unit test of the product clock gates
# The filter bank alone, from garbage in its product registers and zero
# operands, then lone operands that include the corners of their range
LP_GATE_BENCH = BENCH_FILES="tb/models/fakeregfile_128x64.sv tb/models/icg_cell.sv tb/cfr_filter_bank_gate_tb.sv" \
	BENCH_TOP=filter_bank_gate_tb BENCH_TESTS=gate

.PHONY: compact-lp-gate-test
compact-lp-gate-test: $(LP_APPLIED)
	$(MAKE) -f tools/sim.mk --no-print-directory SIM_BUILD=$(LP_BUILD)/gate_test $(LP_GATE_BENCH) \
		RTL_FILES="$(LP_SRC)/rtl/cfr_clock_gate.sv $(LP_SRC)/rtl/cfr_filter_bank.sv $(LP_SRC)/rtl/cfr_coeff_ram.sv" \
		bench-sim

# Hand-made mutants of the lines that 1.6 changes
# Each edit changes exactly one line of the patched filter bank and must make
# the workload run, the threshold run or the unit test fail in the
# simulator, through the bench's own checks or the filter bank's assertions;
# the unedited copy must pass all three.
LP_MUTANTS := tests/cases/compact_lp_mutants/mutants.tsv
LP_MUTANT_DIR := $(LP_BUILD)/mutants

.PHONY: compact-lp-mutants
compact-lp-mutants: $(LP_APPLIED) $(LP_MUTANTS)
	rm -rf $(LP_MUTANT_DIR)
	mkdir -p $(LP_MUTANT_DIR)
	number=0; survivors=0; \
	while IFS=$$'\t' read -r name edit; do \
		case "$$name" in ''|'#'*) continue ;; esac; \
		dir=$(LP_MUTANT_DIR)/$$number; mkdir -p $$dir/rtl; \
		cp $(LP_SRC)/rtl/*.sv $$dir/rtl/; \
		sed -i "$$edit" $$dir/rtl/cfr_filter_bank.sv; \
		changed=$$(diff $(LP_SRC)/rtl/cfr_filter_bank.sv $$dir/rtl/cfr_filter_bank.sv | grep -c '^>'); \
		if $(MAKE) -f tools/sim.mk --no-print-directory SIM_BUILD=$$dir RTL_FILES="$$(ls $$dir/rtl/*.sv | tr '\n' ' ')" \
			BENCH_FILES="$(BENCH_MODELS) $(MREV_SRC)/tb/cfr_tb.sv" BENCH_TESTS="workload threshold" \
			bench-sim > $$dir/bench.log 2>&1 && \
			$(MAKE) -f tools/sim.mk --no-print-directory SIM_BUILD=$$dir/unit $(LP_GATE_BENCH) \
			RTL_FILES="$$dir/rtl/cfr_clock_gate.sv $$dir/rtl/cfr_filter_bank.sv $$dir/rtl/cfr_coeff_ram.sv" \
			bench-sim >> $$dir/bench.log 2>&1; then verdict=passes; else verdict=fails; fi; \
		if [ "$$name" = none ]; then expected=passes; lines=0; else expected=fails; lines=1; fi; \
		printf "%-36s lines changed %s, bench %s\n" "$$name" $$changed $$verdict; \
		if [ $$changed != $$lines ] || [ $$verdict != $$expected ]; then survivors=$$((survivors + 1)); fi; \
		number=$$((number + 1)); \
	done < $(LP_MUTANTS); \
	[ $$number -gt 1 ] && [ $$survivors = 0 ] || { echo "compact-lp-mutants: $$survivors of $$number cases not as expected"; exit 1; }
	@echo "compact-lp-mutants: every mutant of the changed lines fails the bench, and the unedited copy passes"

# Equivalence: synthesis against the 1.6 RTL, the placed netlist against it
# with scan held off, the cloned netlist against the placed one, and the final
# netlist less its spares against the synthesis; then the 1.6 RTL against the
# 1.4 RTL in the filter bank, the one unit that 1.6 changes, and that proof's
# bad case
compact-lp-equiv: compact-lp-handoff
	$(LP_MAKE) equiv equiv-place equiv-clone
	$(MAKE) $(LP_BUILD_SPARE)/equiv/final/passed
	$(MAKE) compact-lp-rtl-proof compact-lp-rtl-proof-bad

# Sign-off of release 1.6
LP_SIGNOFF_OUT ?= $(BUILD)/signoff/belluno_cfr_compact_lp

compact-lp-signoff: compact-lp-handoff
	mkdir -p $(BUILD)
	signoff run signoff/belluno_cfr_compact_lp.toml --out $(LP_SIGNOFF_OUT) -j $(THREADS) 2>&1 \
		| tee $(BUILD)/signoff_compact_lp.log
	$(MAKE) compact-lp-checks compact-lp-equiv

# Power by unit, kind and register bank, from the sign-off folders of 1.5
# and 1.6
BREAKDOWN_LEFS = $(CELL_LEFS) $(MACRO_LEF)

.PHONY: compact-power-breakdown compact-lp-power-breakdown
compact-power-breakdown: $(COMPACT_SIGNOFF_OUT)/report.json
	$(PYTHON) scripts/power_breakdown.py --signoff $(COMPACT_SIGNOFF_OUT) \
		--netlist $(COMPACT_FINAL_DIR)/belluno_cfr.v --lef $(BREAKDOWN_LEFS) --out $(BUILD)/power_compact.rst

compact-lp-power-breakdown: $(LP_SIGNOFF_OUT)/report.json
	$(PYTHON) scripts/power_breakdown.py --signoff $(LP_SIGNOFF_OUT) \
		--netlist $(LP_FINAL_DIR)/belluno_cfr.v --lef $(BREAKDOWN_LEFS) --out $(BUILD)/power_compact_lp.rst
