# Belluno-CFR build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TAPS ?= 31
THREADS ?= 4
BUILD ?= build

# Sources and constraints
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILE := constraints/func.sdc
SHIFT_SDC_FILE := constraints/shift.sdc

# Platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_FLAVORS ?= L SL
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

export TAPS THREADS RTL_FILES SDC_FILE SHIFT_SDC_FILE PLATFORM_DIR VT_FLAVORS
export SLOW_LIBS MACRO_LIB TECH_LEF CELL_LEFS MACRO_LEF

# Results
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/belluno_cfr.v
EQUIV_DIR := $(BUILD)/equiv

.PHONY: all synth equiv equiv-place bench clean
all: equiv

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/synth/passed

equiv-place: $(EQUIV_DIR)/place/passed

clean:
	rm -rf $(BUILD)/*

# Simulation
include tools/sim.mk

# Layout, floorplan to placement
include flow/stages.mk
include flow/clone.mk
include flow/route.mk

# Release 1.1 ECO
include eco/eco.mk

# Release 1.2, the 1.2 GHz speed grade
include flow/grade_1200.mk

# Release 1.3, spare cells on release 1.1
include spare/spare.mk

# Release 1.4, metal revision 1 on release 1.3
include mrev/mrev.mk
include mrev/spare_report.mk
include mrev/masks.mk

# Release 1.5, the compact derivative of release 1.4
include compact/compact.mk

# Release 1.6: the compact derivative at lower power
include compact_lp/compact_lp.mk

# Tool command lines, after the stages that name their results
include tools/tools.mk
include tools/clip_eco.mk
include tools/grade_1200.mk
include tools/spare.mk
include tools/mrev.mk
include tools/compact.mk
include tools/compact_lp.mk

# Checks of our own
include scripts/checks.mk

# Hand-off views: GDS, LEF, Liberty at SS and FF, scan-inserted netlist, SPEF, and an SDC for each mode
.PHONY: handoff
handoff: gds views final_image

# Sign-off from a clean checkout. Every layout is built first, one release
# after another at the pinned thread count, so that each final DEF is the one
# that the release gives when built alone: release 1.0, the 1.1 ECO on its
# database, the 1.2 speed grade, 1.3's spare cells on 1.1's layout, 1.4's
# metal-only fix on 1.3's layout, the 1.5 compact derivative and the 1.6
# compact derivative at lower power, both laid out from synthesis. The
# sign-off runs and our own checks then read finished layouts only, so they
# go in two lanes side by side: 1.0, 1.1, 1.3 and 1.4 in one, 1.2, 1.5 and 1.6
# in the other, each lane's sign-off runs taking SIGNOFF_THREADS.
SIGNOFF_OUT ?= $(BUILD)/signoff/belluno_cfr
# Each check of our own that judges the delivered layout reads its final
# database. The chain table comes from the cloning stage, and the scan shift
# through the final netlist shows that the chains still hold.
FINAL_CHECKS = SCAN_NETLIST=$(FINAL_DIR)/belluno_cfr.v SCAN_CHAINS=$(CLONE_DIR)/chains.txt \
	SLVT_NETLIST=$(FINAL_DIR)/belluno_cfr.v CLOCK_TREE_DB=$(FINAL_DIR)/belluno_cfr.odb \
	CLOCK_TREE_SPEF=$(FINAL_DIR)/belluno_cfr.spef FANOUT_DEF=$(FINAL_DIR)/belluno_cfr.def
SIGNOFF_THREADS ?= 7

.PHONY: signoff signoff-layouts signoff-lane-block signoff-lane-derived block-signoff
signoff:
	$(MAKE) signoff-layouts
	mkdir -p $(BUILD)
	$(MAKE) THREADS=$(SIGNOFF_THREADS) signoff-lane-derived > $(BUILD)/signoff_lane_derived.log 2>&1 & \
	derived=$$!; \
	$(MAKE) THREADS=$(SIGNOFF_THREADS) signoff-lane-block; block=$$?; \
	wait $$derived; derived=$$?; \
	tail -n 20 $(BUILD)/signoff_lane_derived.log; \
	echo "sign-off lanes: 1.0, 1.1, 1.3, 1.4 exit $$block; 1.2, 1.5, 1.6 exit $$derived"; \
	[ $$block = 0 ] && [ $$derived = 0 ]

signoff-layouts:
	$(MAKE) handoff
	$(MAKE) eco-handoff
	$(MAKE) grade-handoff
	$(MAKE) spare-handoff
	$(MAKE) mrev-handoff
	$(MAKE) compact-handoff
	$(MAKE) compact-lp-handoff

signoff-lane-block: block-signoff
	$(MAKE) eco-signoff
	$(MAKE) spare-signoff
	$(MAKE) mrev-signoff

signoff-lane-derived:
	$(MAKE) grade-signoff
	$(MAKE) compact-signoff
	$(MAKE) compact-lp-signoff

block-signoff: handoff
	signoff run signoff/belluno_cfr.toml --out $(SIGNOFF_OUT) -j $(THREADS) 2>&1 | tee $(BUILD)/signoff.log
	$(MAKE) $(FINAL_CHECKS) checks check_fanout stage_table clock_tree_report equiv-clone check_views
	$(MAKE) FLOORPLAN_CHECK_DEF=$(FINAL_DIR)/belluno_cfr.def FLOORPLAN_CHECK_CHAINS=$(CLONE_DIR)/chains.txt \
		check_floorplan
