# Release 1.5: the compact derivative of release 1.4
#
# The derivative is release 1.4's RTL (the patched copy in build/mrev/src)
# laid out from synthesis onwards in a smaller outline, in a folder of its
# own, with the stages of 1.0 and then the spare stage of 1.3. The settings
# that differ from 1.0's and 1.3's are the make variables below, each derived
# in "Release 1.5: the compact derivative" (section Plan). Nothing here
# changes a setting of an earlier release.

COMPACT_BUILD := $(BUILD)/compact
COMPACT_BASE_FINAL := $(COMPACT_BUILD)/final
COMPACT_SYNTH_DIR := $(COMPACT_BUILD)/synth
COMPACT_SYNTH_NETLIST := $(COMPACT_SYNTH_DIR)/belluno_cfr.v
COMPACT_CLONE_DIR := $(COMPACT_BUILD)/clone
COMPACT_CHAINS := $(COMPACT_CLONE_DIR)/chains.txt

# Outline: core 2,880 sites by 354 rows, die 159.84 x 99.90 um
COMPACT_CORE_SIZE := 155.52 95.58

# Settings that differ from 1.0's
# Register copies are linked into the scan chains where they add the least
# wire, rather than behind their originals.
COMPACT_SETTINGS := CORE_SIZE="$(COMPACT_CORE_SIZE)" PLACE_DENSITY=0.70 CHAIN_COPY_LINKS=nearest

# The sub-make takes the sources that this make has patched, and never
# patches copies of its own, whose rules would loop back to those sources.
COMPACT_MAKE = $(MAKE) BUILD=$(COMPACT_BUILD) RTL_FILES="$(MREV_RTL_FILES)" $(COMPACT_SETTINGS) \
	-o $(COMPACT_BUILD)/clip_eco/src/applied -o $(COMPACT_BUILD)/mrev/src/applied

.PHONY: compact-synth compact-place compact-route compact-layout
compact-synth: $(MREV_APPLIED)
	$(COMPACT_MAKE) synth

compact-place: $(MREV_APPLIED)
	$(COMPACT_MAKE) place

compact-route: $(MREV_APPLIED)
	$(COMPACT_MAKE) route

# Layout without spares, to fill and extraction
compact-layout: $(MREV_APPLIED)
	$(COMPACT_MAKE) final

# Spares
# The spare stage of 1.3 runs on the derivative's final layout, with a control
# box over the AHB-Lite slave, the settings transfer's fabric side and the
# clip counters of the derivative's layout. Control clusters hold three of
# every logic kind, so that a fix of metal revision 1's size leaves a full set
# in the cluster that gave it. The grid is derived in the plan (section
# Spares): rows 13 um apart from 2.3 um inside the south core edge, so that
# the last row is as far inside the north edge, anchors 18 um apart, and one
# more anchor on each SRAM's channel side. At the derivative's density a flop
# can find no free run of sites within 6 um of its anchor, so such a spare
# looks up to 12 um and 48 rows away.
COMPACT_BUILD_SPARE := $(COMPACT_BUILD)/spare
COMPACT_FINAL_DIR := $(COMPACT_BUILD_SPARE)/final
COMPACT_SPARE_KINDS := compact/spare_kinds.tsv
COMPACT_SPARE_GRID := --row-pitch 13 --anchor-pitch 18 --offset 7.5 2.3 --macro-clearance 2.5 \
	--channel-anchors --control-box 2 56 46 94 --wide-search 12 48

# The stage runs with the derivative's folder as its base, so that its spare
# folder is build/compact/spare.
COMPACT_SPARE_MAKE = $(MAKE) BUILD=$(COMPACT_BUILD) SPARE_START_DIR=$(COMPACT_BASE_FINAL) \
	SPARE_KINDS=$(COMPACT_SPARE_KINDS) SPARE_GRID="$(COMPACT_SPARE_GRID)" \
	SPARE_RTL_FILES="$(MREV_RTL_FILES)" SPARE_SYNTH_DIR=$(COMPACT_SYNTH_DIR) SPARE_CLONE_DIR=$(COMPACT_CLONE_DIR)

.PHONY: compact-spares compact-handoff
compact-spares: compact-layout
	$(COMPACT_SPARE_MAKE) spare-layout

compact-handoff: compact-spares
	$(COMPACT_SPARE_MAKE) spare-handoff

# Checks of our own on the derivative
# Scan chains and register copies are the derivative's own; no spare joins a
# chain. Every check reads the final database, with spares and fill; the
# floorplan check leaves fill out of the placed utilization.
COMPACT_CHECK_MAKE = $(MAKE) BUILD=$(COMPACT_BUILD_SPARE) RTL_FILES="$(MREV_RTL_FILES)" \
	SYNTH_DIR=$(COMPACT_SYNTH_DIR) CLONE_DIR=$(COMPACT_CLONE_DIR) \
	-o $(COMPACT_BUILD_SPARE)/eco/belluno_cfr.odb -o $(COMPACT_CLONE_DIR)/belluno_cfr.odb

.PHONY: compact-checks compact-equiv compact-signoff
compact-checks: compact-handoff
	$(COMPACT_CHECK_MAKE) SCAN_NETLIST=$(COMPACT_FINAL_DIR)/belluno_cfr.v SCAN_CHAINS=$(COMPACT_CHAINS) \
		SLVT_NETLIST=$(COMPACT_FINAL_DIR)/belluno_cfr.v CLOCK_TREE_DB=$(COMPACT_FINAL_DIR)/belluno_cfr.odb \
		CLOCK_TREE_SPEF=$(COMPACT_FINAL_DIR)/belluno_cfr.spef FANOUT_DEF=$(COMPACT_FINAL_DIR)/belluno_cfr.def \
		checks check_fanout stage_table clock_tree_report check_views
	$(MAKE) compact-check-floorplan compact-check-floorplan-bad compact-spare-report compact-spare-report-bad

# Floorplan and scan check
# The starting band is the derivative's synthesis over the planned core
# (61.96%), held to 0.2 either side as the block's 54% is. The pins keep
# release 1.4's edges and order.
COMPACT_LIMITS := signoff/belluno_cfr_compact.limits.toml
COMPACT_START_UTILIZATION := 61.8 62.2
COMPACT_PIN_REFERENCE := $(MREV_FINAL_DIR)/belluno_cfr.def
COMPACT_FLOORPLAN_OPTIONS = --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --flow $(FLOW_DIR) \
	--limits $(COMPACT_LIMITS) --start-utilization $(COMPACT_START_UTILIZATION)

.PHONY: compact-check-floorplan compact-check-floorplan-bad
compact-check-floorplan: $(COMPACT_FINAL_DIR)/belluno_cfr.def $(COMPACT_CHAINS) $(COMPACT_PIN_REFERENCE)
	$(PYTHON) scripts/check_floorplan.py --def $(COMPACT_FINAL_DIR)/belluno_cfr.def \
		--chains $(COMPACT_CHAINS) --area $(COMPACT_SYNTH_DIR)/area.json \
		$(COMPACT_FLOORPLAN_OPTIONS) --pin-order $(COMPACT_PIN_REFERENCE) --spares 'spare_c[0-9]+_flop_[0-9]+'

# The check must fail on a compact layout with known faults
COMPACT_BAD_CASE := tests/cases/check_floorplan_compact_bad
compact-check-floorplan-bad:
	mkdir -p $(COMPACT_BUILD)
	! $(PYTHON) scripts/check_floorplan.py --def $(COMPACT_BAD_CASE)/placed.def \
		--chains $(COMPACT_BAD_CASE)/chains.txt --area $(COMPACT_BAD_CASE)/area.json \
		$(COMPACT_FLOORPLAN_OPTIONS) --pin-order $(COMPACT_BAD_CASE)/reference.def \
		> $(COMPACT_BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  die area 16402.5 um2 (goal at most 16000.0)" $(COMPACT_BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  core 157.680 x 96.930 um starts at 60.26%" $(COMPACT_BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  west edge: 29 pins, s_axis_tdata\[1\] first out of the reference's order" \
		$(COMPACT_BUILD)/check_floorplan_bad.log
	grep -qx "3 failed" $(COMPACT_BUILD)/check_floorplan_bad.log

# Spare report, with the reach of the AHB-Lite slave after a fix of metal
# revision 1's size
COMPACT_REPORT_DIR := $(COMPACT_BUILD_SPARE)/checks
COMPACT_BAD_DIR := $(COMPACT_REPORT_DIR)/bad
COMPACT_REPORT_INPUTS := $(COMPACT_FINAL_DIR)/belluno_cfr.def $(COMPACT_CHAINS) $(COMPACT_SPARE_KINDS) \
	scripts/check_spares.py
COMPACT_SPARE_REPORT_ARGS = --lefs $(CELL_LEFS) $(MACRO_LEF) --kinds $(COMPACT_SPARE_KINDS) \
	--chains $(COMPACT_CHAINS) --reach 15 --slave 'u_ahb_regs\.'

.PHONY: compact-spare-report compact-spare-report-bad
compact-spare-report: $(COMPACT_REPORT_INPUTS)
	mkdir -p $(COMPACT_REPORT_DIR)
	$(PYTHON) scripts/check_spares.py --def $(COMPACT_FINAL_DIR)/belluno_cfr.def $(COMPACT_SPARE_REPORT_ARGS) \
		--fix nand2:2,nor2:2,or2:2 --report $(COMPACT_REPORT_DIR)/spares.rpt | tee $(COMPACT_REPORT_DIR)/spares.log

# The slave's rule must fail on a fix that takes every OR2, since no cluster
# then keeps a full set
compact-spare-report-bad: $(COMPACT_REPORT_INPUTS)
	mkdir -p $(COMPACT_BAD_DIR)
	! $(PYTHON) scripts/check_spares.py --def $(COMPACT_FINAL_DIR)/belluno_cfr.def $(COMPACT_SPARE_REPORT_ARGS) \
		--fix nand2:2,nor2:2,or2:1000 --report $(COMPACT_BAD_DIR)/drained.rpt > $(COMPACT_BAD_DIR)/drained.log
	grep -qx "FAIL  slave reach after the fix: no cluster with every kind unused is left" $(COMPACT_BAD_DIR)/drained.log
	grep -Eq "^FAIL  fix: [0-9]+ of the 1000 or2 spares asked for are left unused in no cluster$$" \
		$(COMPACT_BAD_DIR)/drained.log
	grep -qx "SPARE CELLS FAIL  2 faults" $(COMPACT_BAD_DIR)/drained.log
	@echo "compact-spare-report-bad: the slave's rule failed on a fix that takes every OR2"

# The derivative's netlists against the 1.4 RTL: synthesis against the RTL,
# the placed netlist against it with scan held off, the cloned netlist
# against the placed one, and the final netlist less its spares against the
# synthesis
compact-equiv: compact-handoff
	$(COMPACT_MAKE) equiv equiv-place equiv-clone
	$(MAKE) $(COMPACT_BUILD_SPARE)/equiv/final/passed

# Sign-off of release 1.5
COMPACT_SIGNOFF_OUT ?= $(BUILD)/signoff/belluno_cfr_compact

compact-signoff: compact-handoff
	mkdir -p $(BUILD)
	signoff run signoff/belluno_cfr_compact.toml --out $(COMPACT_SIGNOFF_OUT) -j $(THREADS) 2>&1 \
		| tee $(BUILD)/signoff_compact.log
	$(MAKE) compact-checks compact-equiv
