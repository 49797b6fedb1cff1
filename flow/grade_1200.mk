# Release 1.2: the 1.2 GHz speed grade of release 1.1
#
# The grade is release 1.1's RTL (the patched copy that the ECO makes in
# build/clip_eco/src) laid out from synthesis onwards with the compute clock
# at 833 ps, in a folder of its own. It runs the stages of 1.0 with the same
# outline, floorplan, macro, pin, grid, scan and clock-gate scripts. The
# settings that differ from 1.0's are the make variables in GRADE_SETTINGS
# below, each derived in the plan of "Release 1.2: the 1.2 GHz speed grade"
# (section Plan); the plan found none needed, and runs H1 and H2 bore that out.
# Nothing here changes a setting of 1.0's or 1.1's build.
#
# The delivered layout is that layout after the load repair below, a metal
# change made on its final database.

GRADE_BUILD := $(BUILD)/grade_1200
GRADE_SDC := constraints/grade_1200_func.sdc
GRADE_BASE_FINAL_DIR := $(GRADE_BUILD)/final
GRADE_FIX_BUILD := $(GRADE_BUILD)/load_fix
GRADE_FINAL_DIR := $(GRADE_FIX_BUILD)/final
GRADE_SYNTH_PERIOD := 833

# Settings that differ from 1.0's
GRADE_SETTINGS :=

GRADE_COMMON = RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=$(GRADE_SDC) VIEWS_SDC_READS=constraints/func.sdc \
	SYNTH_PERIOD=$(GRADE_SYNTH_PERIOD) RESET_X_PERIOD_NS=0.833 $(GRADE_SETTINGS)
GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) $(GRADE_COMMON)

.PHONY: grade-synth grade-place grade-route grade-layout grade-load-fix grade-handoff grade-checks \
	grade-equiv grade-signoff
grade-synth: $(ECO_APPLIED)
	$(GRADE_MAKE) synth

grade-place: $(ECO_APPLIED)
	$(GRADE_MAKE) place

grade-route: $(ECO_APPLIED)
	$(GRADE_MAKE) route

# Layout from synthesis, to fill and extraction
grade-layout: $(ECO_APPLIED)
	$(GRADE_MAKE) final

# Load repair
# After the routing repairs one register copy of the layout from synthesis
# drives 25 loads, one over the limit. The repair moves one of its loads onto
# the original copy of the same register, which holds the same value, with
# the metal-fix stage of release 1.4: the pins of grade/load_fix.tsv move,
# only the changed nets are routed, on M2 to M7, with every other wire held,
# and the stage stops if a pin is not on the net that the table names. No
# cell is added, removed, moved or resized. 1.0's final stage, GDS and views
# follow in the repair's folder; the fill of the start layout comes with its
# DEF.
GRADE_FIX_DB := $(GRADE_FIX_BUILD)/eco/belluno_cfr.odb
GRADE_FIX_SCRIPTS := grade/load_fix.tsv mrev/metal_fix.tcl spare/held_wiring.tcl spare/splice_routes.py \
	mrev/finish.tcl
GRADE_FIX_ENV = $(STAGE_ENV) BUILD_DIR=$(GRADE_FIX_BUILD) START_DEF=$(GRADE_BASE_FINAL_DIR)/belluno_cfr.def \
	MREV_PATCH=grade/load_fix.tsv START_NAME="the grade's final layout from synthesis"

$(GRADE_FIX_DB): private THREADS = $(ROUTE_THREADS)
$(GRADE_FIX_DB): $(GRADE_BASE_FINAL_DIR)/belluno_cfr.def $(GRADE_FIX_SCRIPTS)
	rm -rf $(GRADE_FIX_BUILD)/fix $(GRADE_FIX_BUILD)/eco
	mkdir -p $(GRADE_FIX_BUILD)
	$(GRADE_FIX_ENV) $(PNR) mrev/metal_fix.tcl 2>&1 | tee $(GRADE_FIX_BUILD)/load_fix.log
	$(PYTHON) spare/splice_routes.py --placed $(GRADE_FIX_BUILD)/fix/patched.def \
		--routed $(GRADE_FIX_BUILD)/fix/routed.def --nets $(GRADE_FIX_BUILD)/fix/changed_nets.txt \
		--out $(GRADE_FIX_BUILD)/fix/spliced.def
	$(GRADE_FIX_ENV) $(PNR) mrev/finish.tcl 2>&1 | tee $(GRADE_FIX_BUILD)/finish.log

# The stages of 1.0 on the repair's folder, which never reach back to the
# stages before it. Scan chains and register copies are the grade's.
GRADE_FIX_MAKE = $(MAKE) BUILD=$(GRADE_FIX_BUILD) $(GRADE_COMMON) SYNTH_DIR=$(GRADE_BUILD)/synth \
	CLONE_DIR=$(GRADE_BUILD)/clone -o $(GRADE_FIX_DB) -o $(GRADE_BUILD)/clone/belluno_cfr.odb

$(GRADE_FINAL_DIR)/belluno_cfr.odb $(GRADE_FINAL_DIR)/belluno_cfr.v $(GRADE_FINAL_DIR)/belluno_cfr.def &: $(GRADE_FIX_DB)
	rm -f $(GRADE_FINAL_DIR)/belluno_cfr.odb
	$(GRADE_FIX_MAKE) final

grade-load-fix: grade-layout
	$(MAKE) $(GRADE_FINAL_DIR)/belluno_cfr.odb

grade-handoff: grade-load-fix
	$(GRADE_FIX_MAKE) handoff

# Checks of our own on the grade's delivered layout, as for 1.0. The
# floorplan check takes the synthesis figures of 1.0, from which the fixed
# outline was derived, as 1.1's does.
grade-checks: grade-handoff
	$(GRADE_FIX_MAKE) SCAN_NETLIST=$(GRADE_FINAL_DIR)/belluno_cfr.v SCAN_CHAINS=$(GRADE_BUILD)/clone/chains.txt \
		SLVT_NETLIST=$(GRADE_FINAL_DIR)/belluno_cfr.v CLOCK_TREE_DB=$(GRADE_FINAL_DIR)/belluno_cfr.odb \
		CLOCK_TREE_SPEF=$(GRADE_FINAL_DIR)/belluno_cfr.spef \
		checks stage_table clock_tree_report check_views
	$(MAKE) grade-fanout
	$(GRADE_FIX_MAKE) FLOORPLAN_CHECK_DEF=$(GRADE_FINAL_DIR)/belluno_cfr.def \
		FLOORPLAN_CHECK_CHAINS=$(GRADE_BUILD)/clone/chains.txt FLOORPLAN_CHECK_AREA=$(SYNTH_DIR)/area.json \
		check_floorplan
	$(MAKE) grade-macros grade-fanout-bad grade-fix-paths grade-fix-report

# Worst setup and hold paths through the repair's two nets at SS and at FF,
# before and after the repair, a report only
.PHONY: grade-fix-paths
grade-fix-paths: grade-load-fix mrev/paths.tcl grade/load_fix.tsv
	mkdir -p $(GRADE_FIX_BUILD)/checks
	for build in $(GRADE_BUILD) $(GRADE_FIX_BUILD); do for corner in ss ff; do \
		$(STAGE_ENV) SDC_FILE=$(GRADE_SDC) BUILD_DIR=$$build PATH_CORNER=$$corner MREV_PATCH=grade/load_fix.tsv \
			PATH_NETS_ONLY=1 $(PNR) mrev/paths.tcl > $(GRADE_FIX_BUILD)/checks/paths_$$(basename $$build)_$$corner.log \
			2>&1 || exit 1; \
	done; done
	for log in $(GRADE_FIX_BUILD)/checks/paths_*_*.log; do echo "$$log"; grep -A2 "^worst" $$log; done

# Wire of the repair's nets before and after, with 1.4's report (the repair
# uses no spare)
.PHONY: grade-fix-report
grade-fix-report: grade-load-fix grade/load_fix.tsv mrev/fix_report.py
	mkdir -p $(GRADE_FIX_BUILD)/checks
	$(PYTHON) mrev/fix_report.py --patch grade/load_fix.tsv --base $(GRADE_BASE_FINAL_DIR)/belluno_cfr.def \
		--fixed $(GRADE_FINAL_DIR)/belluno_cfr.def --report $(GRADE_FIX_BUILD)/checks/fix.rpt

# Loads of every datapath register on the final DEF
GRADE_FANOUT_DEF = $(GRADE_FINAL_DIR)/belluno_cfr.def

.PHONY: grade-fanout grade-fanout-bad
grade-fanout:
	$(GRADE_FIX_MAKE) FANOUT_DEF=$(GRADE_FANOUT_DEF) FANOUT_CHAINS=$(GRADE_BUILD)/clone/chains.txt \
		check_fanout

# The check must fail on the final DEF of the layout from synthesis, before
# the load repair, in which one register copy drives 25 loads, although the
# cloning stage's DEF of the same layout passes: the bad case hands the
# grade's check that layout's final DEF.
GRADE_FANOUT_BAD := $(GRADE_BUILD)/checks/fanout_bad.log

grade-fanout-bad: grade-layout
	mkdir -p $(dir $(GRADE_FANOUT_BAD))
	! $(MAKE) GRADE_FANOUT_DEF=$(GRADE_BASE_FINAL_DIR)/belluno_cfr.def FANOUT_REPORT=$(GRADE_BUILD)/checks/fanout_bad.tsv \
		grade-fanout > $(GRADE_FANOUT_BAD) 2>&1
	grep -q '^FAIL  u_iter1.u_clipper.s02_y_q\[19\][$$]_DFF_P__clone1 drives 25 loads' $(GRADE_FANOUT_BAD)
	grep -q "^FAIL  1 of [0-9]* registers drive more than 24 loads" $(GRADE_FANOUT_BAD)

# The SRAMs stand where 1.1's stand
GRADE_MACRO_REFERENCE := $(ECO_FINAL_DIR)/belluno_cfr.def

.PHONY: grade-macros grade-macros-bad
grade-macros: grade-handoff
	$(PYTHON) scripts/check_macro_places.py --def $(GRADE_FINAL_DIR)/belluno_cfr.def \
		--reference $(GRADE_MACRO_REFERENCE)

# The check must fail on a layout with one SRAM moved north
grade-macros-bad: grade-handoff
	mkdir -p $(GRADE_BUILD)/checks
	sed 's/^\(    - u_iter2.u_bank1.u_ram.u_macro fakeregfile_128x64 + FIXED ( [0-9]* \)\([0-9]*\)/\1999999/' \
		$(GRADE_FINAL_DIR)/belluno_cfr.def > $(GRADE_BUILD)/checks/macros_bad.def
	! $(PYTHON) scripts/check_macro_places.py --def $(GRADE_BUILD)/checks/macros_bad.def \
		--reference $(GRADE_MACRO_REFERENCE) > $(GRADE_BUILD)/checks/macros_bad.log
	grep -q "^FAIL  u_iter2.u_bank1.u_ram.u_macro: ('FIXED', [0-9]*, 999999, 'FN')" $(GRADE_BUILD)/checks/macros_bad.log
	grep -q "^MACRO PLACES FAIL" $(GRADE_BUILD)/checks/macros_bad.log

# The grade's netlists against the 1.1 RTL: synthesis against the RTL, the
# placed netlist against it with scan held off, the cloned netlist against
# the placed one, and the repaired final netlist against the synthesis with
# the register copies paired
grade-equiv: grade-handoff
	$(GRADE_MAKE) equiv equiv-place equiv-clone
	$(MAKE) $(GRADE_FIX_BUILD)/equiv/final/passed

# Sign-off of release 1.2: the grade's configuration on the delivered layout,
# and the load repair's own, which holds the repair to a metal change of the
# layout from synthesis
GRADE_SIGNOFF_OUT ?= $(BUILD)/signoff/belluno_cfr_1200
GRADE_FIX_SIGNOFF_OUT ?= $(BUILD)/signoff/belluno_cfr_1200_fix

grade-signoff: grade-handoff
	signoff run signoff/belluno_cfr_1200.toml --out $(GRADE_SIGNOFF_OUT) -j $(THREADS) 2>&1 \
		| tee $(BUILD)/signoff_1200.log
	signoff run signoff/belluno_cfr_1200_fix.toml --out $(GRADE_FIX_SIGNOFF_OUT) -j $(THREADS) 2>&1 \
		| tee $(BUILD)/signoff_1200_fix.log
	$(MAKE) grade-checks grade-equiv
