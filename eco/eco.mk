# Release 1.1: clip counters, as an ECO on the final database of release 1.0

ECO_BUILD := $(BUILD)/clip_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_RTL_FILES = $(sort $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES)) $(ECO_SRC)/rtl/cfr_clip_count.sv)
ECO_APPLIED := $(ECO_SRC)/applied
PATCH_DIR := $(ECO_BUILD)/patch
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/belluno_cfr.v
ECO_START_DB := $(FINAL_DIR)/belluno_cfr.odb
ECO_DB := $(ECO_BUILD)/eco/belluno_cfr.odb
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_CHAINS := $(ECO_BUILD)/clone/chains.txt

.PHONY: eco-src eco-synth eco-patch eco-layout eco-handoff
eco-src: $(ECO_APPLIED)
eco-synth: $(ECO_SYNTH_NETLIST)
eco-patch: $(PATCH_DIR)/pins.tsv
eco-layout: $(ECO_DB)

# Patched sources
# The build's copy of the sources takes every patch in turn. The repository's
# own sources stay those of release 1.0. Only files whose content changed are
# copied over, so the later stages, which read the files themselves, run again
# only when a patch changes what they read.
$(ECO_APPLIED): $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py tests/cases/*.hex)
	rm -rf $(ECO_BUILD)/src.new
	mkdir -p $(ECO_BUILD)/src.new $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_BUILD)/src.new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_BUILD)/src.new < $$patch || exit 1; done
	cd $(ECO_BUILD)/src.new && find . -type f | while read -r file; do \
		cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")" && cp "$$file" "../src/$$file"; }; \
	done
	cd $(ECO_SRC) && find . -type f ! -name applied | while read -r file; do \
		[ -f "../src.new/$$file" ] || rm "$$file"; \
	done
	rm -rf $(ECO_BUILD)/src.new
	touch $@

$(ECO_RTL_FILES): $(ECO_APPLIED) ;

# Patch netlist as tables
$(PATCH_DIR)/pins.tsv $(PATCH_DIR)/ports.tsv &: $(PATCH_DIR)/clip_patch.v eco/patch_netlist.py
	$(PYTHON) eco/patch_netlist.py $< --out $(PATCH_DIR)

# ECO on the 1.0 database: new cells, scan, clocks, placement, repair and routing
$(ECO_DB): private THREADS = $(ROUTE_THREADS)
$(ECO_DB): $(ECO_START_DB) $(PATCH_DIR)/pins.tsv $(CLONE_DIR)/chains.txt $(CLONE_DIR)/clones.tsv \
		eco/clip_eco.tcl
	mkdir -p $(@D)
	$(STAGE_ENV) BUILD_DIR=$(ECO_BUILD) START_DB=$(ECO_START_DB) PATCH_DIR=$(PATCH_DIR) \
		CHAINS_IN=$(CLONE_DIR)/chains.txt CLONES_IN=$(CLONE_DIR)/clones.tsv \
		$(PNR) eco/clip_eco.tcl 2>&1 | tee $(@D)/clip_eco.log

$(ECO_CHAINS) $(ECO_BUILD)/clone/clones.tsv: $(ECO_DB)

# Fill, GDS, views and picture, with the stages of 1.0 on the ECO's folder.
# The sub-make takes the ECO database as made, and never reaches back to the
# stages before it.
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" -o $(ECO_DB) \
	-o $(ECO_BUILD)/clone/belluno_cfr.odb -o $(ECO_BUILD)/cts/belluno_cfr.odb

$(ECO_FINAL_DIR)/belluno_cfr.odb $(ECO_FINAL_DIR)/belluno_cfr.v $(ECO_FINAL_DIR)/belluno_cfr.def &: $(ECO_DB)
	rm -f $(ECO_FINAL_DIR)/belluno_cfr.odb
	$(ECO_MAKE) final

eco-handoff: $(ECO_FINAL_DIR)/belluno_cfr.odb
	$(ECO_MAKE) handoff

# Model unit tests of the patched model
.PHONY: eco-model-test eco-checks eco-equiv eco-signoff
eco-model-test: $(ECO_APPLIED)
	cd $(ECO_SRC)/model && $(PYTHON) -m pytest -q -p no:cacheprovider

# Checks of our own on the ECO layout. Every check reads the final database.
# The floorplan check leaves fill out of the placed utilization and takes the
# synthesis figures of 1.0, from which the fixed outline was derived.
eco-checks: $(ECO_FINAL_DIR)/belluno_cfr.odb $(ECO_CHAINS)
	$(ECO_MAKE) SCAN_NETLIST=$(ECO_FINAL_DIR)/belluno_cfr.v SCAN_CHAINS=$(ECO_CHAINS) \
		SLVT_NETLIST=$(ECO_FINAL_DIR)/belluno_cfr.v CLOCK_TREE_DB=$(ECO_FINAL_DIR)/belluno_cfr.odb \
		CLOCK_TREE_SPEF=$(ECO_FINAL_DIR)/belluno_cfr.spef FANOUT_DEF=$(ECO_FINAL_DIR)/belluno_cfr.def \
		checks check_fanout stage_table clock_tree_report check_views
	$(ECO_MAKE) FLOORPLAN_CHECK_DEF=$(ECO_FINAL_DIR)/belluno_cfr.def FLOORPLAN_CHECK_CHAINS=$(ECO_CHAINS) \
		SYNTH_DIR=$(SYNTH_DIR) check_floorplan

eco-equiv: $(ECO_BUILD)/equiv/final/passed

# Worst paths through the new logic, a report only
.PHONY: eco-paths
eco-paths: $(ECO_FINAL_DIR)/belluno_cfr.odb eco/clip_paths.tcl
	$(STAGE_ENV) BUILD_DIR=$(ECO_BUILD) $(PNR) eco/clip_paths.tcl 2>&1 | tee $(ECO_BUILD)/paths.log

# Sign-off of release 1.1
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/belluno_cfr_eco

eco-signoff: eco-handoff $(ECO_SYNTH_NETLIST)
	signoff run signoff/belluno_cfr_eco.toml --out $(ECO_SIGNOFF_OUT) -j $(THREADS) 2>&1 | tee $(BUILD)/signoff_eco.log
	$(MAKE) eco-checks eco-equiv

# The ECO stage must stop on a start database that ties another set of
# hrdata bits low, since the patch was synthesized for 1.0's ten
ECO_GUARD_DIR := $(ECO_BUILD)/guard_bad

.PHONY: eco-guard-bad
eco-guard-bad: $(ECO_START_DB) $(PATCH_DIR)/pins.tsv $(CLONE_DIR)/chains.txt $(CLONE_DIR)/clones.tsv \
		eco/clip_eco.tcl tests/cases/clip_eco_bad/tie_extra_bit.tcl
	rm -rf $(ECO_GUARD_DIR)
	mkdir -p $(ECO_GUARD_DIR)
	GOOD_DB=$(ECO_START_DB) BAD_DB=$(ECO_GUARD_DIR)/start.odb \
		$(PNR) tests/cases/clip_eco_bad/tie_extra_bit.tcl > $(ECO_GUARD_DIR)/tie.log 2>&1
	! $(STAGE_ENV) BUILD_DIR=$(ECO_GUARD_DIR) START_DB=$(ECO_GUARD_DIR)/start.odb PATCH_DIR=$(PATCH_DIR) \
		CHAINS_IN=$(CLONE_DIR)/chains.txt CLONES_IN=$(CLONE_DIR)/clones.tsv \
		$(PNR) eco/clip_eco.tcl > $(ECO_GUARD_DIR)/clip_eco.log 2>&1
	grep -q "1.0 ties hrdata bits 16 17 19 20 21 23 26 27 28 29 31 low, and the patch was synthesized for another set" \
		$(ECO_GUARD_DIR)/clip_eco.log
	@echo "eco-guard-bad: the ECO stage stopped on a start database with hrdata[17] tied low"
