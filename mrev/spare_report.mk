# Spare report of release 1.4, on the final layout of the metal revision

MREV_FINAL_DEF := $(MREV_BUILD)/final/belluno_cfr.def
MREV_REPORT_DIR := $(MREV_BUILD)/checks
MREV_BAD_DIR := $(MREV_REPORT_DIR)/bad
MREV_REPORT_INPUTS := $(MREV_FINAL_DEF) $(ECO_CHAINS) spare/kinds.tsv scripts/check_spares.py

.PHONY: mrev-spare-report mrev-spare-report-bad
mrev-spare-report: $(MREV_REPORT_INPUTS)
	mkdir -p $(MREV_REPORT_DIR)
	$(PYTHON) scripts/check_spares.py --def $(MREV_FINAL_DEF) $(SPARE_REPORT_ARGS) \
		--report $(MREV_REPORT_DIR)/spares.rpt | tee $(MREV_REPORT_DIR)/spares.log

# Bad copies of the used spares
# The flop case puts spare_c45_flop_0 on hclk's leaf net behind the first flop
# of chain 0 and re-times eco_0505/A, but leaves it out of the chain table.
MREV_BAD_FLOP := --move spare_c45_flop_0 CLK spare_c45_low clknet_leaf_1_hclk \
	--move spare_c45_flop_0 SE spare_c45_low net87 \
	--move spare_c45_flop_0 SI spare_c45_low net2263 \
	--move spare_c45_flop_0 D spare_c45_low eco__0167_ \
	--move spare_c45_flop_0 QN - flop_case_q \
	--move eco_0505 A eco__0167_ flop_case_q

mrev-spare-report-bad: $(MREV_REPORT_INPUTS) tests/cases/check_spares_bad/make_bad_def.py
	mkdir -p $(MREV_BAD_DIR)
	$(PYTHON) $(CHECK_CASES)/check_spares_bad/make_bad_def.py --def $(MREV_FINAL_DEF) \
		--tie-input spare_c55_nor2_0 B --out $(MREV_BAD_DIR)/tied.def
	! $(PYTHON) scripts/check_spares.py --def $(MREV_BAD_DIR)/tied.def $(SPARE_REPORT_ARGS) \
		--report $(MREV_BAD_DIR)/tied.rpt > $(MREV_BAD_DIR)/tied.log
	grep -qx "FAIL  used spare input spare_c55_nor2_0/B is still on tie net spare_c55_low" $(MREV_BAD_DIR)/tied.log
	grep -qx "SPARE CELLS FAIL  1 fault" $(MREV_BAD_DIR)/tied.log
	$(PYTHON) $(CHECK_CASES)/check_spares_bad/make_bad_def.py --def $(MREV_FINAL_DEF) \
		--open-output spare_c45_or2_0 Y --out $(MREV_BAD_DIR)/open.def
	! $(PYTHON) scripts/check_spares.py --def $(MREV_BAD_DIR)/open.def $(SPARE_REPORT_ARGS) \
		--report $(MREV_BAD_DIR)/open.rpt > $(MREV_BAD_DIR)/open.log
	grep -qx "FAIL  used spare output spare_c45_or2_0/Y drives nothing (open)" $(MREV_BAD_DIR)/open.log
	grep -qx "SPARE CELLS FAIL  1 fault" $(MREV_BAD_DIR)/open.log
	$(PYTHON) $(CHECK_CASES)/check_spares_bad/make_bad_def.py --def $(MREV_FINAL_DEF) \
		$(MREV_BAD_FLOP) --out $(MREV_BAD_DIR)/flop.def
	! $(PYTHON) scripts/check_spares.py --def $(MREV_BAD_DIR)/flop.def $(SPARE_REPORT_ARGS) \
		--report $(MREV_BAD_DIR)/flop.rpt > $(MREV_BAD_DIR)/flop.log
	grep -qx "FAIL  used spare flop spare_c45_flop_0 is in no scan chain" $(MREV_BAD_DIR)/flop.log
	grep -qx "SPARE CELLS FAIL  1 fault" $(MREV_BAD_DIR)/flop.log
	$(PYTHON) $(CHECK_CASES)/check_spares_bad/make_bad_def.py --def $(MREV_FINAL_DEF) \
		--move spare_c55_or2_0 Y mrev1_hrdata_8 mrev1_config_read --out $(MREV_BAD_DIR)/short.def
	! $(PYTHON) scripts/check_spares.py --def $(MREV_BAD_DIR)/short.def $(SPARE_REPORT_ARGS) \
		--report $(MREV_BAD_DIR)/short.rpt > $(MREV_BAD_DIR)/short.log
	grep -qx "FAIL  net mrev1_config_read of a used spare has 2 drivers: spare_c55_nor2_0/Y, spare_c55_or2_0/Y" \
		$(MREV_BAD_DIR)/short.log
	grep -qx "SPARE CELLS FAIL  1 fault" $(MREV_BAD_DIR)/short.log
	$(PYTHON) $(CHECK_CASES)/check_spares_bad/make_bad_def.py --def $(MREV_FINAL_DEF) \
		--move spare_c55_nor2_0 B _047570_ mrev1_undriven_case --out $(MREV_BAD_DIR)/undriven.def
	! $(PYTHON) scripts/check_spares.py --def $(MREV_BAD_DIR)/undriven.def $(SPARE_REPORT_ARGS) \
		--report $(MREV_BAD_DIR)/undriven.rpt > $(MREV_BAD_DIR)/undriven.log
	grep -qx "FAIL  net mrev1_undriven_case of a used spare has 0 drivers: none" $(MREV_BAD_DIR)/undriven.log
	grep -qx "SPARE CELLS FAIL  1 fault" $(MREV_BAD_DIR)/undriven.log
	@echo "mrev-spare-report-bad: the report failed on a used spare left on its tie, on an open output, on a flop off the chains, on a shorted output and on an undriven input"
