# Mask list of release 1.4: the layers of 1.3's GDS that 1.4's GDS changes

MASKS_DIR := $(MREV_BUILD)/checks
MASKS_BAD_DIR := $(MASKS_DIR)/masks_bad
MASKS_THREADS ?= 2
MASKS_ARGS = --top belluno_cfr --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(TECH_LEF) \
	--threads $(MASKS_THREADS)
MASKS_SCRIPTS := scripts/compare_masks.py tests/cases/compare_masks_bad/edit_gds.py

.PHONY: mrev-masks mrev-masks-bad
mrev-masks: $(SPARE_FINAL_DIR)/belluno_cfr.gds $(MREV_BUILD)/final/belluno_cfr.gds scripts/compare_masks.py
	mkdir -p $(MASKS_DIR)
	rm -f $(MASKS_DIR)/masks.rpt
	$(KLAYOUT_PYTHON) scripts/compare_masks.py --base $(SPARE_FINAL_DIR)/belluno_cfr.gds \
		--new $(MREV_BUILD)/final/belluno_cfr.gds $(MASKS_ARGS) --report $(MASKS_DIR)/masks.rpt \
		2>&1 | tee $(MASKS_DIR)/masks.log

# A copy of 1.3's GDS with one rectangle added on M3 in the top cell must give
# M3 alone, and a missing file must fail. The rectangle lies where 1.3 has no
# M3, so its whole area is the difference.
mrev-masks-bad: $(SPARE_FINAL_DIR)/belluno_cfr.gds $(MASKS_SCRIPTS)
	rm -rf $(MASKS_BAD_DIR)
	mkdir -p $(MASKS_BAD_DIR)
	$(KLAYOUT_PYTHON) tests/cases/compare_masks_bad/edit_gds.py --gds $(SPARE_FINAL_DIR)/belluno_cfr.gds \
		--add-box 30/0 1.0 1.0 1.2 1.024 --out $(MASKS_BAD_DIR)/m3_box.gds > $(MASKS_BAD_DIR)/edit.log
	$(KLAYOUT_PYTHON) scripts/compare_masks.py --base $(SPARE_FINAL_DIR)/belluno_cfr.gds \
		--new $(MASKS_BAD_DIR)/m3_box.gds $(MASKS_ARGS) --report $(MASKS_BAD_DIR)/m3_box.rpt \
		> $(MASKS_BAD_DIR)/m3_box.log
	grep -qx "mask list: M3" $(MASKS_BAD_DIR)/m3_box.log
	grep -Eqx "30/0 +M3 +layer map +[0-9]+ +[0-9]+ +0\.0048 +0 +changed" $(MASKS_BAD_DIR)/m3_box.log
	! $(KLAYOUT_PYTHON) scripts/compare_masks.py --base $(SPARE_FINAL_DIR)/belluno_cfr.gds \
		--new $(MASKS_BAD_DIR)/missing.gds $(MASKS_ARGS) --report $(MASKS_BAD_DIR)/missing.rpt \
		> $(MASKS_BAD_DIR)/missing.log 2>&1
	grep -Fqx "compare_masks: new GDS $(MASKS_BAD_DIR)/missing.gds: no such file" $(MASKS_BAD_DIR)/missing.log
	@echo "mrev-masks-bad: M3 alone for a rectangle on M3, and a failure on a missing file"
