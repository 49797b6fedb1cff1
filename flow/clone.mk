# Register copies after placement, and the fanout check

CLONE_DIR := $(BUILD)/clone
CLONE_DEF := $(CLONE_DIR)/belluno_cfr.def
CLONE_NETLIST := $(CLONE_DIR)/belluno_cfr.v
MAX_LOADS ?= 24
CLONE_MAX_LOADS ?= $(MAX_LOADS)
CHAIN_COPY_LINKS ?= after

.PHONY: clone check_fanout check_fanout_bad
clone: $(CLONE_DIR)/belluno_cfr.odb

$(CLONE_DIR)/belluno_cfr.odb: $(PLACE_DIR)/belluno_cfr.odb $(CHAINS) $(FLOW_DIR)/clone.tcl
	mkdir -p $(@D)
	$(STAGE_ENV) CHAIN_COPY_LINKS=$(CHAIN_COPY_LINKS) CLONE_MAX_LOADS=$(CLONE_MAX_LOADS) $(PNR) $(FLOW_DIR)/clone.tcl 2>&1 | tee $(@D)/clone.log

$(CLONE_DEF) $(CLONE_NETLIST) $(CLONE_DIR)/chains.txt: $(CLONE_DIR)/belluno_cfr.odb

# The limit holds for datapath registers, so the hclk side is skipped.
# The first flop behind the reset synchronizer stays single, since copies of
# it could take the reset's asynchronous assertion in different cycles.
# The check judges the delivered layout, so it reads the final DEF: the
# repairs after the clock tree, after global routing and in the ECO stage
# may swap pins and clone gates, and a cloned gate is one more load on the
# register that drives it. The chain table gives each flop's clock.
FANOUT_DEF ?= $(BUILD)/final/belluno_cfr.def
FANOUT_CHAINS ?= $(CLONE_DIR)/chains.txt
FANOUT_REPORT ?= $(BUILD)/checks/fanout.tsv

check_fanout: $(FANOUT_DEF) $(FANOUT_CHAINS)
	mkdir -p $(dir $(FANOUT_REPORT))
	$(PYTHON) scripts/check_fanout.py --def $(FANOUT_DEF) --lef $(CELL_LEFS) $(MACRO_LEF) \
		--limit $(MAX_LOADS) --chains $(FANOUT_CHAINS) --skip-clock hclk \
		--skip-register 'rst_pipe_q[[]0[]]*' --report $(FANOUT_REPORT)

# The placed layout still has one copy of each broadcast register, so the check must fail there.
check_fanout_bad: $(PLACE_DEF) $(CHAINS)
	mkdir -p $(BUILD)
	! $(PYTHON) scripts/check_fanout.py --def $(PLACE_DEF) --lef $(CELL_LEFS) $(MACRO_LEF) \
		--limit $(MAX_LOADS) --chains $(CHAINS) --skip-clock hclk > $(BUILD)/check_fanout_bad.log
	grep -q "^FAIL  u_iter1.u_tap_line.bcast_clear_q" $(BUILD)/check_fanout_bad.log
	grep -q "^FAIL  u_iter2.u_bank1.bcast_coef_q" $(BUILD)/check_fanout_bad.log
	grep -q "^FAIL  rst_pipe_q" $(BUILD)/check_fanout_bad.log
	grep -q "^SKIP  .* hclk registers" $(BUILD)/check_fanout_bad.log
	! grep -q "^FAIL  u_ahb_regs" $(BUILD)/check_fanout_bad.log

# Worst setup path of each pipeline stage, from the routed layout and its SS extraction
STAGE_DB ?= $(BUILD)/final/belluno_cfr.odb
STAGE_SPEF ?= $(BUILD)/final/belluno_cfr.spef
STAGE_TABLE ?= $(BUILD)/timing/stage_table.rst

.PHONY: stage_table
stage_table: $(STAGE_DB) scripts/stage_table.tcl
	mkdir -p $(dir $(STAGE_TABLE))
	$(STAGE_ENV) STAGE_DB=$(STAGE_DB) STAGE_SPEF=$(STAGE_SPEF) STAGE_TABLE=$(STAGE_TABLE) \
		$(PNR) scripts/stage_table.tcl 2>&1 | tee $(dir $(STAGE_TABLE))/stage_table.log
