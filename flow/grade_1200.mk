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

GRADE_BUILD := $(BUILD)/grade_1200
GRADE_SDC := constraints/grade_1200_func.sdc
GRADE_FINAL_DIR := $(GRADE_BUILD)/final
GRADE_SYNTH_PERIOD := 833

# Settings that differ from 1.0's
GRADE_SETTINGS :=

GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=$(GRADE_SDC) \
	VIEWS_SDC_READS=constraints/func.sdc SYNTH_PERIOD=$(GRADE_SYNTH_PERIOD) RESET_X_PERIOD_NS=0.833 \
	$(GRADE_SETTINGS)

.PHONY: grade-synth grade-place grade-route grade-handoff grade-checks grade-equiv grade-signoff
grade-synth: $(ECO_APPLIED)
	$(GRADE_MAKE) synth

grade-place: $(ECO_APPLIED)
	$(GRADE_MAKE) place

grade-route: $(ECO_APPLIED)
	$(GRADE_MAKE) route

grade-handoff: $(ECO_APPLIED)
	$(GRADE_MAKE) handoff

# Checks of our own on the grade's layout, as for 1.0, each on the final
# database. The floorplan check takes the synthesis figures of 1.0, from
# which the fixed outline was derived, as 1.1's does.
grade-checks: grade-handoff
	$(GRADE_MAKE) SCAN_NETLIST=$(GRADE_FINAL_DIR)/belluno_cfr.v SCAN_CHAINS=$(GRADE_BUILD)/clone/chains.txt \
		SLVT_NETLIST=$(GRADE_FINAL_DIR)/belluno_cfr.v CLOCK_TREE_DB=$(GRADE_FINAL_DIR)/belluno_cfr.odb \
		CLOCK_TREE_SPEF=$(GRADE_FINAL_DIR)/belluno_cfr.spef FANOUT_DEF=$(GRADE_FINAL_DIR)/belluno_cfr.def \
		checks check_fanout stage_table clock_tree_report check_views
	$(GRADE_MAKE) FLOORPLAN_CHECK_DEF=$(GRADE_FINAL_DIR)/belluno_cfr.def \
		FLOORPLAN_CHECK_CHAINS=$(GRADE_BUILD)/clone/chains.txt FLOORPLAN_CHECK_AREA=$(SYNTH_DIR)/area.json \
		check_floorplan
	$(MAKE) grade-macros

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
# placed netlist against it with scan held off, and the cloned netlist
# against the placed one
grade-equiv: grade-handoff
	$(GRADE_MAKE) equiv equiv-place equiv-clone

# Sign-off of release 1.2
GRADE_SIGNOFF_OUT ?= $(BUILD)/signoff/belluno_cfr_1200

grade-signoff: grade-handoff
	signoff run signoff/belluno_cfr_1200.toml --out $(GRADE_SIGNOFF_OUT) -j $(THREADS) 2>&1 \
		| tee $(BUILD)/signoff_1200.log
	$(MAKE) grade-checks grade-equiv
