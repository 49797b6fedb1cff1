# Checks that the sign-off command does not make

include tools/checks_sim.mk

CHECKS_DIR := $(BUILD)/checks
CHECK_CASES := tests/cases
SRAM_MODEL := tb/models/fakeregfile_128x64.sv

.PHONY: checks checks_bad check_scan_shift check_scan_shift_bad check_reset_x check_reset_x_bad \
	check_slvt_share check_slvt_share_bad clock_tree_report
checks: check_scan_shift check_reset_x check_slvt_share
checks_bad: check_scan_shift_bad check_reset_x_bad check_slvt_share_bad

# Scan shift through every chain, on the placed netlist or, for sign-off, the final one
SCAN_NETLIST ?= $(PLACE_NETLIST)
SCAN_CHAINS ?= $(CHAINS)
SCAN_SHIFT_ARGS = --chains $(SCAN_CHAINS) --cell-models $(CELL_MODEL_DIR) --sram-model $(SRAM_MODEL) \
	--simulator "$(SCAN_SHIFT_SIM)"

check_scan_shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(PYTHON) scripts/check_scan_shift.py --netlist $(SCAN_NETLIST) $(SCAN_SHIFT_ARGS) \
		--work $(CHECKS_DIR)/scan_shift

check_scan_shift_bad: $(SCAN_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(CHECKS_DIR)/scan_shift_bad
	$(PYTHON) $(CHECK_CASES)/check_scan_shift_bad/swap_scan_in.py --netlist $(SCAN_NETLIST) \
		--chains $(SCAN_CHAINS) --chain 3 --position 10 --out $(CHECKS_DIR)/scan_shift_bad/belluno_cfr.v
	! $(PYTHON) scripts/check_scan_shift.py --netlist $(CHECKS_DIR)/scan_shift_bad/belluno_cfr.v \
		$(SCAN_SHIFT_ARGS) --work $(CHECKS_DIR)/scan_shift_bad > $(CHECKS_DIR)/scan_shift_bad.log
	grep -q "^SCAN SHIFT FAIL  1 of 8 chains" $(CHECKS_DIR)/scan_shift_bad.log
	grep -Eq "^chain 3: [0-9]+ flops, [0-9]+ bits compared, [1-9][0-9]* wrong" \
		$(CHECKS_DIR)/scan_shift_bad.log

# Outputs known after reset, with clk at the build's period
RESET_X_PERIOD_NS ?= 0.889

check_reset_x: $(RTL_FILES) scripts/check_reset_x_tb.sv
	$(PYTHON) scripts/check_reset_x.py --sources $(RTL_FILES) $(BENCH_MODELS) \
		--bench scripts/check_reset_x_tb.sv --simulator "$(RESET_X_SIM) +period_ns=$(RESET_X_PERIOD_NS)" \
		--work $(CHECKS_DIR)/reset_x

check_reset_x_bad: $(RTL_FILES) scripts/check_reset_x_tb.sv
	rm -rf $(CHECKS_DIR)/reset_x_bad
	mkdir -p $(CHECKS_DIR)/reset_x_bad
	cp -r rtl $(CHECKS_DIR)/reset_x_bad/
	patch -d $(CHECKS_DIR)/reset_x_bad -p1 < $(CHECK_CASES)/check_reset_x_bad/output_reset.patch
	! $(PYTHON) scripts/check_reset_x.py \
		--sources $(addprefix $(CHECKS_DIR)/reset_x_bad/,$(RTL_FILES)) $(BENCH_MODELS) \
		--bench scripts/check_reset_x_tb.sv --simulator "$(RESET_X_SIM) +period_ns=$(RESET_X_PERIOD_NS)" \
		--work $(CHECKS_DIR)/reset_x_bad > $(CHECKS_DIR)/reset_x_bad.log
	grep -q "^X/Z  m_axis_tvalid" $(CHECKS_DIR)/reset_x_bad.log
	grep -q "^RESET X FAIL" $(CHECKS_DIR)/reset_x_bad.log

# SLVT share
SLVT_NETLIST ?= $(PLACE_NETLIST)
SLVT_LIMIT ?= 35

check_slvt_share: $(SLVT_NETLIST)
	$(PYTHON) scripts/check_slvt_share.py $(SLVT_NETLIST) --limit $(SLVT_LIMIT)

check_slvt_share_bad:
	mkdir -p $(CHECKS_DIR)
	! $(PYTHON) scripts/check_slvt_share.py $(CHECK_CASES)/check_slvt_share_bad/netlist.v \
		--limit $(SLVT_LIMIT) > $(CHECKS_DIR)/slvt_share_bad.log
	grep -q "^FAIL  SLVT share 50.0 %" $(CHECKS_DIR)/slvt_share_bad.log

# Clock tree report
# This target fails only when the report can't be made, never on a figure.
# The port registers' distance from the mean arrival is judged at sign-off.
CLOCK_TREE_DB ?= $(BUILD)/cts/belluno_cfr.odb
CLOCK_TREE_SPEF ?=

clock_tree_report: $(CLOCK_TREE_DB) scripts/clock_tree_report.tcl
	mkdir -p $(CHECKS_DIR)
	$(STAGE_ENV) CORNERS="ss ff" CLOCK_TREE_DB=$(CLOCK_TREE_DB) SPEF=$(CLOCK_TREE_SPEF) \
		CLOCK_TREE_REPORT=$(CHECKS_DIR)/clock_tree.rpt \
		$(PNR) scripts/clock_tree_report.tcl > $(CHECKS_DIR)/clock_tree.log 2>&1 \
		|| { tail -n 20 $(CHECKS_DIR)/clock_tree.log; exit 1; }
	cat $(CHECKS_DIR)/clock_tree.rpt

# Hand-off views read back
# OpenROAD reads them rather than the router that wrote them, as the chip
# integration team will.
VIEW_CHECK_DIR := $(CHECKS_DIR)/views
VIEW_CHECK_ARGS = --netlist $(VIEWS_DIR)/belluno_cfr.v --gds $(FINAL_GDS) \
	--lib $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_DIR)/belluno_cfr_$(corner).lib) \
	--spef $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_DIR)/belluno_cfr_$(corner).spef) \
	--sdc $(foreach mode,$(VIEW_MODES),$(mode)=$(VIEWS_DIR)/belluno_cfr_$(mode).sdc) \
	--platform-libs $(PLATFORM_DIR)/lib --timer "$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)"
VIEW_FILES = $(VIEWS_DIR)/belluno_cfr.lef $(VIEWS_DIR)/belluno_cfr.v $(FINAL_GDS) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/belluno_cfr_$(corner).lib $(VIEWS_DIR)/belluno_cfr_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/belluno_cfr_$(mode).sdc)

.PHONY: check_views check_views_bad
check_views: $(VIEW_FILES) scripts/check_views.py scripts/check_views.tcl
	mkdir -p $(VIEW_CHECK_DIR)
	FLOW_DIR=$(FLOW_DIR) $(KLAYOUT_PYTHON) scripts/check_views.py --lef $(VIEWS_DIR)/belluno_cfr.lef \
		$(VIEW_CHECK_ARGS) --work $(VIEW_CHECK_DIR) 2>&1 | tee $(CHECKS_DIR)/views.log

# The check must fail on a LEF that has lost a pin
check_views_bad: $(VIEW_FILES) scripts/check_views.py scripts/check_views.tcl
	mkdir -p $(VIEW_CHECK_DIR)_bad
	awk '/^  PIN m_axis_tvalid$$/ { skip = 1 } !skip { print } /^  END m_axis_tvalid$$/ { skip = 0 }' \
		$(VIEWS_DIR)/belluno_cfr.lef > $(VIEW_CHECK_DIR)_bad/belluno_cfr.lef
	! FLOW_DIR=$(FLOW_DIR) $(KLAYOUT_PYTHON) scripts/check_views.py --lef $(VIEW_CHECK_DIR)_bad/belluno_cfr.lef \
		$(VIEW_CHECK_ARGS) --work $(VIEW_CHECK_DIR)_bad > $(CHECKS_DIR)/views_bad.log 2>&1
	grep -Eq "^FAIL  Liberty ss: [0-9]+ pins of belluno_cfr against [0-9]+ LEF signal pins: 1 without a LEF pin \(m_axis_tvalid\)$$" \
		$(CHECKS_DIR)/views_bad.log
	grep -Eq "^FAIL  netlist: [0-9]+ ports of belluno_cfr against [0-9]+ LEF signal pins: 1 without a LEF pin \(m_axis_tvalid\)$$" \
		$(CHECKS_DIR)/views_bad.log
	grep -q "^VIEWS FAIL" $(CHECKS_DIR)/views_bad.log

# Cells on near-critical setup paths at SS, a report only. On release 1.0's
# layout at 889 ps, a threshold of 56 ps finds the cells of paths that would
# miss 833 ps as they stand.
NEAR_DB ?= $(BUILD)/final/belluno_cfr.odb
NEAR_SPEF ?= $(BUILD)/final/belluno_cfr.spef
NEAR_PS ?= 56
NEAR_REPORT ?= $(BUILD)/timing/near_critical_$(NEAR_PS).tsv

.PHONY: near_critical
near_critical: scripts/near_critical.tcl
	mkdir -p $(dir $(NEAR_REPORT))
	$(STAGE_ENV) NEAR_DB=$(NEAR_DB) NEAR_SPEF=$(NEAR_SPEF) NEAR_PS=$(NEAR_PS) NEAR_REPORT=$(NEAR_REPORT) \
		$(PNR) scripts/near_critical.tcl 2>&1 | tee $(dir $(NEAR_REPORT))/near_critical.log

# Metastability of the two clk synchronizers at SS, from transistor-level runs
# of their first flops. An estimate: the request flop's fit gives its MTBF,
# and the reset flop's fit still fails the script's own bound.
.PHONY: sync_mtbf
sync_mtbf: scripts/sync_mtbf.py
	$(PYTHON) scripts/sync_mtbf.py $(BUILD)/mtbf --jobs $(THREADS)
