# Release 1.3: spare cells on the final layout of release 1.1

SPARE_BUILD := $(BUILD)/spare
SPARE_START_DIR := $(ECO_FINAL_DIR)
SPARE_DB := $(SPARE_BUILD)/eco/belluno_cfr.odb
SPARE_FINAL_DIR := $(SPARE_BUILD)/final
SPARE_ATTEMPTS ?= 12

# Start, kinds and sources of the base, which a derivative sets on make's
# command line to run this stage on its own layout
SPARE_KINDS := spare/kinds.tsv
SPARE_RTL_FILES = $(ECO_RTL_FILES)
SPARE_SYNTH_DIR := $(ECO_SYNTH_DIR)
SPARE_CLONE_DIR := $(ECO_BUILD)/clone

# Grid of clusters, as derived in "Release 1.3: spare cells" (section
# Clusters and reach), in um
SPARE_GRID := --row-pitch 13 --anchor-pitch 21 --offset 7.5 0 --macro-clearance 2.5 \
	--control-box 14 58 46 90

SPARE_ENV = $(STAGE_ENV) BUILD_DIR=$(SPARE_BUILD) START_DB=$(SPARE_START_DIR)/belluno_cfr.odb \
	SPARE_PLAN=$(SPARE_BUILD)/plan.tsv
SPARE_SCRIPTS := $(SPARE_KINDS) spare/plan_clusters.py spare/spare_cells.tcl spare/route_ties.tcl \
	spare/held_wiring.tcl spare/route_faults.py spare/splice_routes.py spare/finish.tcl

.PHONY: spare-layout spare-handoff
spare-layout: $(SPARE_DB)

# Plan, place and route the spares
# A try that leaves a spare's pins unreachable, or a rule broken beside a held
# wire, is followed by one that moves that spare or frees that wire.
$(SPARE_DB): private THREADS = $(ROUTE_THREADS)
$(SPARE_DB): $(SPARE_START_DIR)/belluno_cfr.odb $(SPARE_START_DIR)/belluno_cfr.def $(SPARE_SCRIPTS)
	rm -rf $(SPARE_BUILD)/spare_place $(SPARE_BUILD)/tie_route $(SPARE_BUILD)/eco
	mkdir -p $(SPARE_BUILD)/tie_route
	: > $(SPARE_BUILD)/blocked.tsv
	: > $(SPARE_BUILD)/free_nets.txt
	routed=0; \
	for attempt in $$(seq $(SPARE_ATTEMPTS)); do \
		$(PYTHON) spare/plan_clusters.py --def $(SPARE_START_DIR)/belluno_cfr.def \
			--lefs $(CELL_LEFS) $(MACRO_LEF) --kinds $(SPARE_KINDS) $(SPARE_GRID) \
			--blocked $(SPARE_BUILD)/blocked.tsv --out $(SPARE_BUILD)/plan.tsv || exit 1; \
		$(SPARE_ENV) $(PNR) spare/spare_cells.tcl > $(SPARE_BUILD)/spare_place.log 2>&1 || exit 1; \
		if $(SPARE_ENV) $(PNR) spare/route_ties.tcl > $(SPARE_BUILD)/tie_route_$$attempt.log 2>&1; then \
			routed=1; echo "spares routed at try $$attempt"; break; \
		fi; \
		$(PYTHON) spare/route_faults.py --plan $(SPARE_BUILD)/plan.tsv --log $(SPARE_BUILD)/tie_route_$$attempt.log \
			--drc $(SPARE_BUILD)/tie_route/drc.rpt --blocked $(SPARE_BUILD)/blocked.tsv \
			--free $(SPARE_BUILD)/free_nets.txt || exit 1; \
	done; \
	[ $$routed = 1 ]
	$(PYTHON) spare/splice_routes.py --placed $(SPARE_BUILD)/spare_place/belluno_cfr.def \
		--routed $(SPARE_BUILD)/tie_route/ties.def --free $(SPARE_BUILD)/free_nets.txt \
		--out $(SPARE_BUILD)/tie_route/spliced.def
	$(SPARE_ENV) $(PNR) spare/finish.tcl 2>&1 | tee $(SPARE_BUILD)/finish.log

# Fill, GDS, views and picture, with the stages of 1.0 on the spares' folder
# The sub-make takes 1.1's synthesis, register copies and chains, and never
# reaches back to the stages before the spares.
SPARE_MAKE = $(MAKE) BUILD=$(SPARE_BUILD) RTL_FILES="$(SPARE_RTL_FILES)" SYNTH_DIR=$(SPARE_SYNTH_DIR) \
	CLONE_DIR=$(SPARE_CLONE_DIR) -o $(SPARE_DB) -o $(SPARE_CLONE_DIR)/belluno_cfr.odb

$(SPARE_FINAL_DIR)/belluno_cfr.odb $(SPARE_FINAL_DIR)/belluno_cfr.v $(SPARE_FINAL_DIR)/belluno_cfr.def &: $(SPARE_DB)
	rm -f $(SPARE_FINAL_DIR)/belluno_cfr.odb
	$(SPARE_MAKE) final

spare-handoff: $(SPARE_FINAL_DIR)/belluno_cfr.odb
	$(SPARE_MAKE) handoff

# Checks of our own on the spared layout. Scan chains and register copies are
# 1.1's, since no spare joins a chain. Every check reads the final database.
# The floorplan check takes the synthesis figures of 1.0, from which the
# fixed outline was derived, and leaves fill out of the placed utilization
# and the spare flops to the spare report.
.PHONY: spare-checks spare-report spare-report-bad spare-macros spare-equiv spare-signoff
spare-checks: spare-handoff $(ECO_CHAINS)
	$(SPARE_MAKE) SCAN_NETLIST=$(SPARE_FINAL_DIR)/belluno_cfr.v SCAN_CHAINS=$(ECO_CHAINS) \
		SLVT_NETLIST=$(SPARE_FINAL_DIR)/belluno_cfr.v CLOCK_TREE_DB=$(SPARE_FINAL_DIR)/belluno_cfr.odb \
		CLOCK_TREE_SPEF=$(SPARE_FINAL_DIR)/belluno_cfr.spef FANOUT_DEF=$(SPARE_FINAL_DIR)/belluno_cfr.def \
		checks check_fanout stage_table clock_tree_report check_views
	$(SPARE_MAKE) FLOORPLAN_CHECK_DEF=$(SPARE_FINAL_DIR)/belluno_cfr.def FLOORPLAN_CHECK_CHAINS=$(ECO_CHAINS) \
		SYNTH_DIR=$(SYNTH_DIR) FLOORPLAN_CHECK_SPARES='spare_c[0-9]+_flop_[0-9]+' check_floorplan
	$(MAKE) spare-report spare-macros

# Spare report: ties, loads, scan, full clusters and their reach
SPARE_REPORT_DIR := $(SPARE_BUILD)/checks
SPARE_REPORT_ARGS = --lefs $(CELL_LEFS) $(MACRO_LEF) --kinds spare/kinds.tsv --chains $(ECO_CHAINS) --reach 15

spare-report: $(SPARE_FINAL_DIR)/belluno_cfr.def $(ECO_CHAINS) spare/kinds.tsv scripts/check_spares.py
	mkdir -p $(SPARE_REPORT_DIR)
	$(PYTHON) scripts/check_spares.py --def $(SPARE_FINAL_DIR)/belluno_cfr.def $(SPARE_REPORT_ARGS) \
		--report $(SPARE_REPORT_DIR)/spares.rpt | tee $(SPARE_REPORT_DIR)/spares.log

# The report must fail on a floating spare input, and on a cluster taken from the middle of the core
spare-report-bad: $(SPARE_FINAL_DIR)/belluno_cfr.def $(ECO_CHAINS) spare/kinds.tsv scripts/check_spares.py
	mkdir -p $(SPARE_REPORT_DIR)/bad
	$(PYTHON) $(CHECK_CASES)/check_spares_bad/make_bad_def.py --def $(SPARE_FINAL_DIR)/belluno_cfr.def \
		--float-pin spare_c40_nand2_0 A --out $(SPARE_REPORT_DIR)/bad/floating.def
	! $(PYTHON) scripts/check_spares.py --def $(SPARE_REPORT_DIR)/bad/floating.def $(SPARE_REPORT_ARGS) \
		--report $(SPARE_REPORT_DIR)/bad/floating.rpt > $(SPARE_REPORT_DIR)/bad/floating.log
	grep -qx "FAIL  floating input: spare pin spare_c40_nand2_0/A is on no net" $(SPARE_REPORT_DIR)/bad/floating.log
	grep -qx "SPARE CELLS FAIL  1 fault" $(SPARE_REPORT_DIR)/bad/floating.log
	$(PYTHON) $(CHECK_CASES)/check_spares_bad/make_bad_def.py --def $(SPARE_FINAL_DIR)/belluno_cfr.def \
		--remove-cluster --out $(SPARE_REPORT_DIR)/bad/cluster.def
	! $(PYTHON) scripts/check_spares.py --def $(SPARE_REPORT_DIR)/bad/cluster.def $(SPARE_REPORT_ARGS) \
		--report $(SPARE_REPORT_DIR)/bad/cluster.rpt > $(SPARE_REPORT_DIR)/bad/cluster.log
	grep -Eq "^FAIL  reach: [1-9][0-9]* of [0-9]+ cells have no full cluster within" $(SPARE_REPORT_DIR)/bad/cluster.log
	grep -qx "SPARE CELLS FAIL  1 fault" $(SPARE_REPORT_DIR)/bad/cluster.log
	@echo "spare-report-bad: the report failed on a floating input and on a missing cluster"

spare-macros: spare-handoff
	$(PYTHON) scripts/check_macro_places.py --def $(SPARE_FINAL_DIR)/belluno_cfr.def \
		--reference $(ECO_FINAL_DIR)/belluno_cfr.def

spare-equiv: $(SPARE_BUILD)/equiv/final/passed

# Sign-off of release 1.3
SPARE_SIGNOFF_OUT ?= $(BUILD)/signoff/belluno_cfr_spare

spare-signoff: spare-handoff $(ECO_SYNTH_NETLIST)
	signoff run signoff/belluno_cfr_spare.toml --out $(SPARE_SIGNOFF_OUT) -j $(THREADS) 2>&1 \
		| tee $(BUILD)/signoff_spare.log
	$(MAKE) spare-checks spare-equiv
