# Layout stages, from the synthesized netlist to detailed placement

PNR ?= openroad -exit -no_init -no_splash -threads $(THREADS)
OPENROAD ?= openroad
PYTHON ?= python3
PLACE_DENSITY ?= 0.65

# Core outline in um, fixed at RTL freeze. It was derived from the synthesis of
# run S3 at 31 taps (8c122eb): 54% with every flop counted as a scan flop, in a
# 1.6:1 die.
CORE_SIZE ?= 166.32 102.33

FLOW_DIR := flow
FLOORPLAN_DIR := $(BUILD)/floorplan
PDN_DIR := $(BUILD)/pdn
SCAN_SWAP_DIR := $(BUILD)/scan_swap
GLOBAL_PLACE_DIR := $(BUILD)/global_place
PLACE_DIR := $(BUILD)/place
PLACE_DEF := $(PLACE_DIR)/belluno_cfr.def
PLACE_NETLIST := $(PLACE_DIR)/belluno_cfr.v
CHAINS := $(PLACE_DIR)/chains.txt

STAGE_ENV = FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD) NETLIST=$(SYNTH_NETLIST) \
	PLACE_DENSITY=$(PLACE_DENSITY) CHAINS=$(CHAINS)

.PHONY: floorplan pdn scan_swap global_place place layout_image check_floorplan pdn_drop \
	check_floorplan_bad
floorplan: $(FLOORPLAN_DIR)/belluno_cfr.odb
pdn: $(PDN_DIR)/belluno_cfr.odb
scan_swap: $(SCAN_SWAP_DIR)/belluno_cfr.odb
global_place: $(GLOBAL_PLACE_DIR)/belluno_cfr.odb
place: $(PLACE_DIR)/belluno_cfr.odb
layout_image: $(PLACE_DIR)/layout.png

# Floorplan
$(FLOORPLAN_DIR)/belluno_cfr.odb: $(SYNTH_NETLIST) $(SDC_FILE) $(FLOW_DIR)/floorplan.py \
		$(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/common.tcl
	mkdir -p $(@D)
	$(PYTHON) $(FLOW_DIR)/floorplan.py --netlist $(SYNTH_NETLIST) \
		--lef $(CELL_LEFS) $(MACRO_LEF) --out $(@D) --core $(CORE_SIZE)
	$(STAGE_ENV) $(PNR) $(FLOW_DIR)/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

# Power grid
$(PDN_DIR)/belluno_cfr.odb: $(FLOORPLAN_DIR)/belluno_cfr.odb $(FLOW_DIR)/pdn.tcl
	mkdir -p $(@D)
	$(STAGE_ENV) $(PNR) $(FLOW_DIR)/pdn.tcl 2>&1 | tee $(@D)/pdn.log

# Scan flop swap
$(SCAN_SWAP_DIR)/belluno_cfr.odb: $(PDN_DIR)/belluno_cfr.odb $(FLOW_DIR)/scan_swap.tcl
	mkdir -p $(@D)
	$(STAGE_ENV) $(PNR) $(FLOW_DIR)/scan_swap.tcl 2>&1 | tee $(@D)/scan_swap.log

# Global placement and scan chain order
$(GLOBAL_PLACE_DIR)/belluno_cfr.odb: $(SCAN_SWAP_DIR)/belluno_cfr.odb $(FLOW_DIR)/global_place.tcl
	mkdir -p $(@D)
	$(STAGE_ENV) $(PNR) $(FLOW_DIR)/global_place.tcl 2>&1 | tee $(@D)/global_place.log

$(CHAINS): $(GLOBAL_PLACE_DIR)/belluno_cfr.odb $(FLOW_DIR)/scan_chains.py
	mkdir -p $(@D)
	$(PYTHON) $(FLOW_DIR)/scan_chains.py --flops $(GLOBAL_PLACE_DIR)/flops.tsv --out $@

# Stitching, repair and detailed placement
$(PLACE_DIR)/belluno_cfr.odb: $(CHAINS) $(FLOW_DIR)/place.tcl
	$(STAGE_ENV) $(PNR) $(FLOW_DIR)/place.tcl 2>&1 | tee $(@D)/place.log

$(PLACE_DEF) $(PLACE_NETLIST): $(PLACE_DIR)/belluno_cfr.odb

$(PLACE_DIR)/layout.png: $(PLACE_DEF) $(FLOW_DIR)/layout_image.tcl
	$(STAGE_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash \
		$(FLOW_DIR)/layout_image.tcl 2>&1 | tee $(@D)/layout_image.log

# Floorplan and scan check
FLOORPLAN_CHECK_DEF ?= $(PLACE_DEF)
FLOORPLAN_CHECK_CHAINS ?= $(CHAINS)
FLOORPLAN_CHECK_AREA ?= $(SYNTH_DIR)/area.json
FLOORPLAN_CHECK_SPARES ?=

check_floorplan: $(FLOORPLAN_CHECK_DEF) $(FLOORPLAN_CHECK_CHAINS)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_CHECK_DEF) --chains $(FLOORPLAN_CHECK_CHAINS) \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --area $(FLOORPLAN_CHECK_AREA) \
		--flow $(FLOW_DIR) $(if $(FLOORPLAN_CHECK_SPARES),--spares '$(FLOORPLAN_CHECK_SPARES)')

# The check must fail on a layout with known faults
BAD_CASE := tests/cases/check_floorplan_bad
check_floorplan_bad:
	mkdir -p $(BUILD)
	! $(PYTHON) scripts/check_floorplan.py --def $(BAD_CASE)/placed.def --chains $(BAD_CASE)/chains.txt \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --area $(BAD_CASE)/area.json --flow $(FLOW_DIR) \
		> $(BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  die 171.612 x 108.000 um, aspect 1.5890" $(BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  core 167.292 x 103.680 um starts at 51.05%" $(BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  u_iter1.u_bank1.u_ram.u_macro orientation N" $(BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  u_iter2.u_bank0.u_ram.u_macro within one M4 pitch of the north" $(BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  1 cells inside an SRAM" $(BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  1 stream out pins on the east edge" $(BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  observation in pins from" $(BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  chains 1 to 7 hold clk flops alone, balanced" $(BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  chain 1: 3 flops stitched" $(BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  1 plain flops outside the reset synchronizer" $(BUILD)/check_floorplan_bad.log

# Static drop on the placed design, before sign-off's own check
pdn_drop: $(PLACE_DIR)/belluno_cfr.odb $(FLOW_DIR)/pdn_drop.tcl
	$(STAGE_ENV) $(PNR) $(FLOW_DIR)/pdn_drop.tcl 2>&1 | tee $(BUILD)/pdn_drop.log
