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

# Outputs known after reset
check_reset_x: $(RTL_FILES) scripts/check_reset_x_tb.sv
	$(PYTHON) scripts/check_reset_x.py --sources $(RTL_FILES) $(BENCH_MODELS) \
		--bench scripts/check_reset_x_tb.sv --simulator "$(RESET_X_SIM)" --work $(CHECKS_DIR)/reset_x

check_reset_x_bad: $(RTL_FILES) scripts/check_reset_x_tb.sv
	rm -rf $(CHECKS_DIR)/reset_x_bad
	mkdir -p $(CHECKS_DIR)/reset_x_bad
	cp -r rtl $(CHECKS_DIR)/reset_x_bad/
	patch -d $(CHECKS_DIR)/reset_x_bad -p1 < $(CHECK_CASES)/check_reset_x_bad/output_reset.patch
	! $(PYTHON) scripts/check_reset_x.py \
		--sources $(addprefix $(CHECKS_DIR)/reset_x_bad/,$(RTL_FILES)) $(BENCH_MODELS) \
		--bench scripts/check_reset_x_tb.sv --simulator "$(RESET_X_SIM)" \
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
