# Release 1.4: metal revision 1, a metal-only fix on the final layout of release 1.3

MREV_BUILD := $(BUILD)/mrev
MREV_SRC := $(MREV_BUILD)/src
MREV_PATCHES := $(wildcard mrev/rtl.patch mrev/model.patch mrev/tb.patch)
MREV_RTL_FILES = $(patsubst $(ECO_SRC)/%,$(MREV_SRC)/%,$(ECO_RTL_FILES))
MREV_APPLIED := $(MREV_SRC)/applied

.PHONY: mrev-src mrev-model-test
mrev-src: $(MREV_APPLIED)

# Patched sources
# The copy takes 1.1's patched sources and then each patch of 1.4, as 1.1's
# copy takes 1.0's. Only files whose content changed are copied over.
$(MREV_APPLIED): $(ECO_APPLIED) $(MREV_PATCHES)
	rm -rf $(MREV_BUILD)/src.new
	mkdir -p $(MREV_BUILD)/src.new $(MREV_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(MREV_BUILD)/src.new/
	for patch in $(MREV_PATCHES); do patch -s -p1 -d $(MREV_BUILD)/src.new < $$patch || exit 1; done
	cd $(MREV_BUILD)/src.new && find . -type f | while read -r file; do \
		cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")" && cp "$$file" "../src/$$file"; }; \
	done
	cd $(MREV_SRC) && find . -type f ! -name applied | while read -r file; do \
		[ -f "../src.new/$$file" ] || rm "$$file"; \
	done
	rm -rf $(MREV_BUILD)/src.new
	touch $@

$(MREV_RTL_FILES): $(MREV_APPLIED) ;

# Model unit tests of the patched model
mrev-model-test: $(MREV_APPLIED)
	cd $(MREV_SRC)/model && $(PYTHON) -m pytest -q -p no:cacheprovider

# Layout
MREV_START_DIR := $(SPARE_FINAL_DIR)
MREV_DB := $(MREV_BUILD)/eco/belluno_cfr.odb
MREV_FINAL_DIR := $(MREV_BUILD)/final
MREV_SYNTH_DIR := $(MREV_BUILD)/synth
MREV_SYNTH_NETLIST := $(MREV_SYNTH_DIR)/belluno_cfr.v
MREV_SCRIPTS := mrev/patch.tsv mrev/metal_fix.tcl spare/held_wiring.tcl spare/splice_routes.py mrev/finish.tcl

MREV_ENV = $(STAGE_ENV) BUILD_DIR=$(MREV_BUILD) START_DEF=$(MREV_START_DIR)/belluno_cfr.def \
	MREV_PATCH=mrev/patch.tsv

.PHONY: mrev-layout mrev-handoff mrev-guard-bad
mrev-layout: $(MREV_DB)

# Reconnect the spares and route the changed nets, then splice their wiring
# into the patched DEF and write the database
$(MREV_DB): private THREADS = $(ROUTE_THREADS)
$(MREV_DB): $(MREV_START_DIR)/belluno_cfr.def $(MREV_SCRIPTS)
	rm -rf $(MREV_BUILD)/fix $(MREV_BUILD)/eco
	mkdir -p $(MREV_BUILD)
	$(MREV_ENV) $(PNR) mrev/metal_fix.tcl 2>&1 | tee $(MREV_BUILD)/metal_fix.log
	$(PYTHON) spare/splice_routes.py --placed $(MREV_BUILD)/fix/patched.def \
		--routed $(MREV_BUILD)/fix/routed.def --nets $(MREV_BUILD)/fix/changed_nets.txt \
		--out $(MREV_BUILD)/fix/spliced.def
	$(MREV_ENV) $(PNR) mrev/finish.tcl 2>&1 | tee $(MREV_BUILD)/finish.log

# Final checks, netlist, extraction, GDS, views and picture, with the stages
# of 1.0 on the fix's folder. The fill of 1.3 comes with the start DEF, so the
# final stage's fill step finds no free site. The sub-make never reaches back
# to the stages before the fix.
MREV_USED_SPARES := $(shell awk -F'\t' '/^spare_/ {print $$1}' mrev/patch.tsv | sort -u | paste -sd'|')
MREV_MAKE = $(MAKE) BUILD=$(MREV_BUILD) RTL_FILES="$(MREV_RTL_FILES)" SYNTH_DIR=$(MREV_SYNTH_DIR) \
	CLONE_DIR=$(ECO_BUILD)/clone FINAL_IMAGE_ARGS="--fixed '$(MREV_USED_SPARES)'" \
	-o $(MREV_DB) -o $(ECO_BUILD)/clone/belluno_cfr.odb

$(MREV_FINAL_DIR)/belluno_cfr.odb $(MREV_FINAL_DIR)/belluno_cfr.v $(MREV_FINAL_DIR)/belluno_cfr.def &: $(MREV_DB)
	rm -f $(MREV_FINAL_DIR)/belluno_cfr.odb
	$(MREV_MAKE) final

mrev-handoff: $(MREV_FINAL_DIR)/belluno_cfr.odb
	$(MREV_MAKE) handoff

# GDS files for the mask list, of 1.3 and of 1.4
$(MREV_FINAL_DIR)/belluno_cfr.gds: $(MREV_FINAL_DIR)/belluno_cfr.odb
	$(MREV_MAKE) gds

$(SPARE_FINAL_DIR)/belluno_cfr.gds: $(SPARE_FINAL_DIR)/belluno_cfr.odb
	$(SPARE_MAKE) gds

# The stage must stop on a start layout whose spare is already wired
MREV_GUARD_DIR := $(MREV_BUILD)/guard_bad

mrev-guard-bad: $(MREV_START_DIR)/belluno_cfr.def $(MREV_SCRIPTS)
	rm -rf $(MREV_GUARD_DIR)
	mkdir -p $(MREV_GUARD_DIR)
	$(PYTHON) $(CHECK_CASES)/mrev_guard_bad/wire_spare.py --def $(MREV_START_DIR)/belluno_cfr.def \
		--out $(MREV_GUARD_DIR)/start.def
	! $(MREV_ENV) BUILD_DIR=$(MREV_GUARD_DIR) START_DEF=$(MREV_GUARD_DIR)/start.def \
		$(PNR) mrev/metal_fix.tcl > $(MREV_GUARD_DIR)/metal_fix.log 2>&1
	grep -q "spare_c45_nor2_0/Y is on spare_c45_stub, not on -, so the start database is not release 1.3's final layout" \
		$(MREV_GUARD_DIR)/metal_fix.log
	@echo "mrev-guard-bad: the stage stopped on a start layout whose spare_c45_nor2_0 is already wired"

# Checks of our own on the fixed layout. Scan chains and register copies are
# 1.1's, since no used spare is a flop. Every check reads the final
# database. The floorplan check takes the synthesis figures of 1.0, from
# which the fixed outline was derived, and leaves fill out of the placed
# utilization and the spare flops to the spare report.
.PHONY: mrev-checks mrev-macros mrev-equiv mrev-paths mrev-fix-report mrev-signoff
mrev-checks: mrev-handoff $(ECO_CHAINS)
	$(MREV_MAKE) SCAN_NETLIST=$(MREV_FINAL_DIR)/belluno_cfr.v SCAN_CHAINS=$(ECO_CHAINS) \
		SLVT_NETLIST=$(MREV_FINAL_DIR)/belluno_cfr.v CLOCK_TREE_DB=$(MREV_FINAL_DIR)/belluno_cfr.odb \
		CLOCK_TREE_SPEF=$(MREV_FINAL_DIR)/belluno_cfr.spef FANOUT_DEF=$(MREV_FINAL_DIR)/belluno_cfr.def \
		checks check_fanout stage_table clock_tree_report check_views
	$(MREV_MAKE) FLOORPLAN_CHECK_DEF=$(MREV_FINAL_DIR)/belluno_cfr.def FLOORPLAN_CHECK_CHAINS=$(ECO_CHAINS) \
		SYNTH_DIR=$(SYNTH_DIR) FLOORPLAN_CHECK_SPARES='spare_c[0-9]+_flop_[0-9]+' check_floorplan
	$(MAKE) mrev-spare-report mrev-spare-report-bad mrev-strip-bad mrev-guard-bad mrev-macros mrev-paths \
		mrev-fix-report mrev-masks mrev-masks-bad

mrev-macros: mrev-handoff
	$(PYTHON) scripts/check_macro_places.py --def $(MREV_FINAL_DIR)/belluno_cfr.def \
		--reference $(SPARE_FINAL_DIR)/belluno_cfr.def

mrev-equiv: $(MREV_BUILD)/equiv/final/passed

# Worst paths through the patch and to its endpoints, at SS and at FF, each
# corner in a session of its own, on 1.3's layout and on 1.4's
mrev-paths: $(MREV_FINAL_DIR)/belluno_cfr.odb $(SPARE_FINAL_DIR)/belluno_cfr.odb mrev/paths.tcl mrev/patch.tsv
	mkdir -p $(MREV_BUILD)/checks
	for build in $(SPARE_BUILD) $(MREV_BUILD); do for corner in ss ff; do \
		$(STAGE_ENV) BUILD_DIR=$$build PATH_CORNER=$$corner MREV_PATCH=mrev/patch.tsv $(PNR) mrev/paths.tcl \
			> $(MREV_BUILD)/checks/paths_$$(basename $$build)_$$corner.log 2>&1 || exit 1; \
	done; done
	grep -h -A7 "patched endpoints" $(MREV_BUILD)/checks/paths_*_*.log

# Wire of the patched nets before and after, and the used spares' distances
mrev-fix-report: $(MREV_FINAL_DIR)/belluno_cfr.def $(SPARE_FINAL_DIR)/belluno_cfr.def mrev/patch.tsv mrev/fix_report.py
	mkdir -p $(MREV_BUILD)/checks
	$(PYTHON) mrev/fix_report.py --patch mrev/patch.tsv --base $(SPARE_FINAL_DIR)/belluno_cfr.def \
		--fixed $(MREV_FINAL_DIR)/belluno_cfr.def --report $(MREV_BUILD)/checks/fix.rpt

# Sign-off of release 1.4
MREV_SIGNOFF_OUT ?= $(BUILD)/signoff/belluno_cfr_mrev1

mrev-signoff: mrev-handoff $(MREV_SYNTH_NETLIST)
	signoff run signoff/belluno_cfr_mrev1.toml --out $(MREV_SIGNOFF_OUT) -j $(THREADS) 2>&1 \
		| tee $(BUILD)/signoff_mrev1.log
	$(MAKE) mrev-checks mrev-equiv

# The netlist copy for the proof must refuse a wired spare whose output is open
.PHONY: mrev-strip-bad
mrev-strip-bad: $(MREV_FINAL_DIR)/belluno_cfr.v scripts/strip_spares.py
	mkdir -p $(MREV_BUILD)/equiv/bad
	sed 's/\.Y(mrev1_keep_error)/.Y()/' $< > $(MREV_BUILD)/equiv/bad/open_output.v
	! $(PYTHON) scripts/strip_spares.py --keep-used $(MREV_BUILD)/equiv/bad/open_output.v \
		$(MREV_BUILD)/equiv/bad/stripped.v > $(MREV_BUILD)/equiv/bad/strip.log 2>&1
	grep -qx "strip_spares: spare_c45_or2_0 is wired in, but its output is open" $(MREV_BUILD)/equiv/bad/strip.log
	@echo "mrev-strip-bad: the netlist copy stopped on a wired spare with an open output"

# Hand-made mutants of the lines that 1.4 changes
# Each edit must change exactly one line of the patched slave and make the
# register_map or the ahb run fail in the simulator; the unedited copy must pass.
MREV_MUTANTS := tests/cases/mrev_mutants/mutants.tsv
MREV_MUTANT_DIR := $(MREV_BUILD)/mutants

.PHONY: mrev-mutants
mrev-mutants: $(MREV_APPLIED) tests/cases/mrev_mutants/mutants.tsv
	rm -rf $(MREV_MUTANT_DIR)
	mkdir -p $(MREV_MUTANT_DIR)
	number=0; survivors=0; \
	while IFS=$$'\t' read -r name edit; do \
		case "$$name" in ''|'#'*) continue ;; esac; \
		dir=$(MREV_MUTANT_DIR)/$$number; mkdir -p $$dir/rtl; \
		cp $(MREV_SRC)/rtl/*.sv $$dir/rtl/; \
		sed -i "$$edit" $$dir/rtl/cfr_ahb_regs.sv; \
		changed=$$(diff $(MREV_SRC)/rtl/cfr_ahb_regs.sv $$dir/rtl/cfr_ahb_regs.sv | grep -c '^>'); \
		if $(MAKE) --no-print-directory SIM_BUILD=$$dir RTL_FILES="$$(ls $$dir/rtl/*.sv | tr '\n' ' ')" \
			BENCH_FILES="$(BENCH_MODELS) $(MREV_SRC)/tb/cfr_tb.sv" BENCH_TESTS="register_map ahb" \
			bench-sim > $$dir/bench.log 2>&1; then verdict=passes; else verdict=fails; fi; \
		if [ "$$name" = none ]; then expected=passes; lines=0; else expected=fails; lines=1; fi; \
		printf "%-36s lines changed %s, bench %s\n" "$$name" $$changed $$verdict; \
		if [ $$changed != $$lines ] || [ $$verdict != $$expected ]; then survivors=$$((survivors + 1)); fi; \
		number=$$((number + 1)); \
	done < $(MREV_MUTANTS); \
	[ $$number -gt 1 ] && [ $$survivors = 0 ] || { echo "mrev-mutants: $$survivors of $$number cases not as expected"; exit 1; }
	@echo "mrev-mutants: every mutant of the changed lines fails the bench, and the unedited copy passes"
