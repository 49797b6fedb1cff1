# Layout stages from the clock tree to the GDS and the views

CTS_INPUT ?= $(CLONE_DIR)/belluno_cfr.odb
ROUTE_THREADS ?= 8
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
ECO_DIR := $(BUILD)/eco
FINAL_DIR := $(BUILD)/final
VIEWS_DIR := $(BUILD)/views
FINAL_DEF := $(FINAL_DIR)/belluno_cfr.def
FINAL_GDS := $(FINAL_DIR)/belluno_cfr.gds
VIEW_CORNERS := ss ff
VIEW_MODES := func shift

ROUTE_ENV = $(STAGE_ENV) CTS_INPUT=$(CTS_INPUT)

.PHONY: cts route eco final gds views final_image
cts: $(CTS_DIR)/belluno_cfr.odb
route: $(ROUTE_DIR)/belluno_cfr.odb
eco: $(ECO_DIR)/belluno_cfr.odb
final: $(FINAL_DIR)/belluno_cfr.odb
gds: $(FINAL_GDS)
final_image: $(FINAL_DIR)/layout.png
views: $(VIEWS_DIR)/belluno_cfr.lef $(VIEWS_DIR)/belluno_cfr.v \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/belluno_cfr_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/belluno_cfr_$(corner).lib $(VIEWS_DIR)/belluno_cfr_$(corner).spef)

# Clock trees and repair
$(CTS_DIR)/belluno_cfr.odb: $(CTS_INPUT) $(SDC_FILE) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/corners.tcl
	mkdir -p $(@D)
	$(ROUTE_ENV) $(PNR) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(@D)/cts.log

# Global and detailed routing
$(ROUTE_DIR)/belluno_cfr.odb: private THREADS = $(ROUTE_THREADS)
$(ROUTE_DIR)/belluno_cfr.odb: $(CTS_DIR)/belluno_cfr.odb $(FLOW_DIR)/route.tcl
	mkdir -p $(@D)
	$(ROUTE_ENV) $(PNR) $(FLOW_DIR)/route.tcl 2>&1 | tee $(@D)/route.log

# Repair on extracted wires, rerouted in place
$(ECO_DIR)/belluno_cfr.odb: private THREADS = $(ROUTE_THREADS)
$(ECO_DIR)/belluno_cfr.odb: $(ROUTE_DIR)/belluno_cfr.odb $(FLOW_DIR)/eco.tcl
	mkdir -p $(@D)
	$(ROUTE_ENV) $(PNR) $(FLOW_DIR)/eco.tcl 2>&1 | tee $(@D)/eco.log

# Fill, checks and extraction
$(FINAL_DIR)/belluno_cfr.odb: $(ECO_DIR)/belluno_cfr.odb $(FLOW_DIR)/final.tcl
	mkdir -p $(@D)
	$(ROUTE_ENV) $(PNR) $(FLOW_DIR)/final.tcl 2>&1 | tee $(@D)/final.log

$(FINAL_DEF) $(FINAL_DIR)/belluno_cfr.v $(FINAL_DIR)/belluno_cfr.spef: $(FINAL_DIR)/belluno_cfr.odb

# GDS
$(FINAL_GDS): $(FINAL_DEF) $(FLOW_DIR)/gds_merge.py
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/gds_merge.py --def $(FINAL_DEF) --out $@ \
		--tech-lef $(TECH_LEF) --cell-lefs $(CELL_LEFS) $(MACRO_LEF) \
		--gds $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty 'fakeregfile_.*' \
		2>&1 | tee $(FINAL_DIR)/gds.log

$(FINAL_DIR)/layout.png: $(FINAL_DEF) $(FINAL_GDS) $(FLOW_DIR)/final_image.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) $(FLOW_DIR)/final_image.py --def $(FINAL_DEF) \
		--gds $(FINAL_GDS) --lefs $(CELL_LEFS) $(MACRO_LEF) --out $@ $(FINAL_IMAGE_ARGS) 2>&1 \
		| tee $(FINAL_DIR)/layout_image.log

FINAL_IMAGE_ARGS ?=

# Views
# The Liberty views are timed without the SDC's driving cells, which would
# otherwise be counted into every arc of the model. A constraints file that
# reads another from its own folder (VIEWS_SDC_READS) gets that file beside
# it, also without driving cells.
VIEWS_SDC_READS ?=

$(VIEWS_DIR)/views.sdc: $(SDC_FILE) $(VIEWS_SDC_READS)
	mkdir -p $(@D)
	$(foreach read,$(VIEWS_SDC_READS),grep -v '^[[:space:]]*set_driving_cell' $(read) > $(@D)/$(notdir $(read));)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEWS_DIR)/belluno_cfr_%.lib: $(FINAL_DIR)/belluno_cfr.odb $(VIEWS_DIR)/belluno_cfr_%.spef \
		$(VIEWS_DIR)/views.sdc $(FLOW_DIR)/views.tcl
	$(STAGE_ENV) VIEW=timing VIEW_CORNER=$* VIEW_SDC=$(VIEWS_DIR)/views.sdc \
		$(PNR) $(FLOW_DIR)/views.tcl 2>&1 | tee $(VIEWS_DIR)/timing_$*.log

# The platform has one set of extraction rules, so both corners read the
# same parasitics.
$(VIEWS_DIR)/belluno_cfr_%.spef: $(FINAL_DIR)/belluno_cfr.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/belluno_cfr.lef $(VIEWS_DIR)/belluno_cfr.v &: $(FINAL_DIR)/belluno_cfr.odb $(FLOW_DIR)/views.tcl
	mkdir -p $(@D)
	$(STAGE_ENV) VIEW=abstract $(PNR) $(FLOW_DIR)/views.tcl 2>&1 | tee $(VIEWS_DIR)/abstract.log

# One SDC a mode, named by the mode
$(VIEWS_DIR)/belluno_cfr_func.sdc: $(SDC_FILE)
$(VIEWS_DIR)/belluno_cfr_shift.sdc: $(SHIFT_SDC_FILE)
$(VIEWS_DIR)/belluno_cfr_%.sdc: $(FINAL_DIR)/belluno_cfr.odb $(FINAL_DIR)/belluno_cfr.spef $(FLOW_DIR)/views.tcl
	mkdir -p $(@D)
	$(STAGE_ENV) VIEW=constraints VIEW_MODE=$* VIEW_SDC=$(filter %.sdc,$^) \
		$(PNR) $(FLOW_DIR)/views.tcl 2>&1 | tee $(VIEWS_DIR)/constraints_$*.log
