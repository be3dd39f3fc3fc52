# Layout flow after placement for dse

# Take the tool commands
ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

FLOW_DIR ?= build/dse
LAYOUT_SDC ?= constraints/dse_func.sdc
PYTHON_EXE ?= python3
VIEW_CORNERS ?= SS TT FF

PLACED_DB := $(FLOW_DIR)/place/dse.odb
CTS_DIR := $(FLOW_DIR)/cts
ROUTE_DIR := $(FLOW_DIR)/route
ECO_DIR := $(FLOW_DIR)/eco
FINAL_DIR := $(FLOW_DIR)/final
VIEWS_DIR := $(FLOW_DIR)/views
LAYOUT_NOTES := $(FLOW_DIR)/route_notes.txt

LAYOUT_SETTINGS := flow/config.tcl flow/setup.tcl flow/config_layout.tcl flow/extract.tcl tools/layout_options.tcl
CTS_INPUTS := $(PLACED_DB) $(LAYOUT_SDC) $(LAYOUT_SETTINGS) flow/cts.tcl
ROUTE_INPUTS := $(CTS_DIR)/dse.odb $(LAYOUT_SDC) $(LAYOUT_SETTINGS) flow/route.tcl
ECO_INPUTS := $(ROUTE_DIR)/dse.odb $(LAYOUT_SDC) $(LAYOUT_SETTINGS) flow/eco.tcl
FINAL_INPUTS := $(ECO_DIR)/dse.odb $(LAYOUT_SDC) $(LAYOUT_SETTINGS) flow/final.tcl flow/merge_gds.py
VIEWS_INPUTS := $(FINAL_DIR)/dse.odb $(LAYOUT_SDC) $(LAYOUT_SETTINGS) flow/views.tcl

.PHONY: cts route eco final views layout layout-notes layout-inputs-changed test-layout-bad

# Hash a stage's inputs
# The hash file is rewritten only when the content of an input or the command
# changes, so a stage reruns on new content and never on a new date alone.
define hash_layout_inputs
	@mkdir -p $(@D)
	@{ echo "$(PNR_RUN)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: inputs of $(@D) changed"; fi
endef

$(CTS_DIR)/inputs.sha256: $(CTS_INPUTS) layout-inputs-changed
	$(call hash_layout_inputs,$(CTS_INPUTS))

$(ROUTE_DIR)/inputs.sha256: $(ROUTE_INPUTS) layout-inputs-changed
	$(call hash_layout_inputs,$(ROUTE_INPUTS))

$(ECO_DIR)/inputs.sha256: $(ECO_INPUTS) layout-inputs-changed
	$(call hash_layout_inputs,$(ECO_INPUTS))

$(FINAL_DIR)/inputs.sha256: $(FINAL_INPUTS) layout-inputs-changed
	$(call hash_layout_inputs,$(FINAL_INPUTS))

$(VIEWS_DIR)/inputs.sha256: $(VIEWS_INPUTS) layout-inputs-changed
	$(call hash_layout_inputs,$(VIEWS_INPUTS))

layout-inputs-changed:

# Stop a recipe when the tool in a pipe fails
LAYOUT_TARGETS := $(CTS_DIR)/dse.odb $(ROUTE_DIR)/dse.odb $(ECO_DIR)/dse.odb $(FINAL_DIR)/dse.odb \
    $(VIEWS_DIR)/dse.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dse_$(corner).lib)
$(LAYOUT_TARGETS): SHELL := /bin/bash
$(LAYOUT_TARGETS): .SHELLFLAGS := -o pipefail -ec

# Run one stage
# A stage that fails leaves no database, so the next call runs it again.
define run_layout_stage
	@echo "layout: $(1) from $(2)"
	rm -f $@
	$(3) DSE_SDC=$(LAYOUT_SDC) STAGE_DIR=$(@D) PYTHON_EXE=$(PYTHON_EXE) \
	    $(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(@D)/$(1).log || { rm -f $@; exit 1; }
	@test -s $@ || { echo "layout: $(1) wrote no database"; exit 1; }
endef

# Clock tree and repair
cts: $(CTS_DIR)/dse.odb

$(CTS_DIR)/dse.odb: $(CTS_DIR)/inputs.sha256
	$(call run_layout_stage,cts,$(PLACED_DB),PLACE_DB=$(PLACED_DB))

# Global and detailed routing
route: $(ROUTE_DIR)/dse.odb

$(ROUTE_DIR)/dse.odb: $(ROUTE_DIR)/inputs.sha256
	$(call run_layout_stage,route,$(CTS_DIR)/dse.odb,CTS_DB=$(CTS_DIR)/dse.odb)

# Timing repair on the routed design
eco: $(ECO_DIR)/dse.odb

$(ECO_DIR)/dse.odb: $(ECO_DIR)/inputs.sha256
	$(call run_layout_stage,eco,$(ROUTE_DIR)/dse.odb,ROUTE_DB=$(ROUTE_DIR)/dse.odb)

# Fill, final database and GDS
final: $(FINAL_DIR)/dse.odb

$(FINAL_DIR)/dse.odb: $(FINAL_DIR)/inputs.sha256
	$(call run_layout_stage,final,$(ECO_DIR)/dse.odb,ECO_DB=$(ECO_DIR)/dse.odb)
	@test -s $(FINAL_DIR)/dse.gds || { echo "layout: final wrote no GDS"; rm -f $@; exit 1; }

layout: final layout-notes

# Hand-off views
# Each corner's timing view is written in a session of its own.
views: $(VIEWS_DIR)/dse.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dse_$(corner).lib)

$(VIEWS_DIR)/dse.lef: $(VIEWS_DIR)/inputs.sha256
	@echo "layout: layout, netlist, parasitics and constraints views"
	rm -f $@
	FINAL_DB=$(FINAL_DIR)/dse.odb DSE_SDC=$(LAYOUT_SDC) STAGE_DIR=$(VIEWS_DIR) \
	    $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/views.log || { rm -f $@; exit 1; }
	@test -s $@ || { echo "layout: no LEF view written"; exit 1; }

$(VIEWS_DIR)/dse_%.lib: $(VIEWS_DIR)/inputs.sha256
	@echo "layout: timing view at $*"
	rm -f $@
	FINAL_DB=$(FINAL_DIR)/dse.odb DSE_SDC=$(LAYOUT_SDC) STAGE_DIR=$(VIEWS_DIR) VIEW_CORNER=$* \
	    $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/views_$*.log || { rm -f $@; exit 1; }
	@test -s $@ || { echo "layout: no timing view written at $*"; exit 1; }

# Collect the stage figures
layout-notes:
	@for stage in $(CTS_DIR) $(ROUTE_DIR)/global $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR); do \
	    test -s $$stage/summary.txt || { echo "layout: no figures in $$stage"; exit 1; }; \
	done
	@for stage in $(CTS_DIR) $(ROUTE_DIR)/global $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR); do \
	    cat $$stage/summary.txt; echo; \
	done > $(LAYOUT_NOTES)
	@echo "layout: stage figures in $(LAYOUT_NOTES)"

# Show that the layout checks fail on bad input
# A global route held to an overflow limit below zero must stop, and a GDS
# merge without the LVT cell layouts must refuse to write.
test-layout-bad: $(CTS_DIR)/dse.odb $(FINAL_DIR)/dse.odb
	@mkdir -p $(FLOW_DIR)/test_layout_bad
	@if CTS_DB=$(CTS_DIR)/dse.odb DSE_SDC=$(LAYOUT_SDC) STAGE_DIR=$(FLOW_DIR)/test_layout_bad ROUTE_OVERFLOW_LIMIT=-1 \
	    $(PNR_RUN) flow/route.tcl > $(FLOW_DIR)/test_layout_bad/route.log 2>&1; then \
	    echo "layout: route passed an overflow limit of -1"; exit 1; fi
	@grep -q "over the limit of -1" $(FLOW_DIR)/test_layout_bad/route.log || \
	    { echo "layout: route failed for another reason"; exit 1; }
	@echo "layout: route stopped on the overflow limit, as it must"
	@if $(PYTHON_EXE) flow/merge_gds.py --def $(FINAL_DIR)/dse.def --tech $(FLOW_DIR)/platform/asap7/KLayout/asap7.lyt \
	    $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64,--lef $(abspath $(FLOW_DIR)/platform/asap7/lef/$(lef).lef)) \
	    --gds $(abspath $(FLOW_DIR)/platform/asap7/gds/asap7sc7p5t_28_SL_220121a.gds) --empty fakeram_256x64 \
	    --out $(FLOW_DIR)/test_layout_bad/dse.gds > $(FLOW_DIR)/test_layout_bad/merge.log 2>&1; then \
	    echo "layout: GDS merge passed without the LVT layouts"; exit 1; fi
	@grep -q "no layout for" $(FLOW_DIR)/test_layout_bad/merge.log || \
	    { echo "layout: GDS merge failed for another reason"; exit 1; }
	@echo "layout: GDS merge refused missing layouts, as it must"

# Picture of the routed layout for the README
picture-final: $(FINAL_DIR)/dse.odb flow/picture.tcl
	@echo "layout: picture of the routed layout"
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/dse.def PICTURE_PNG=runs/layout/dse.png PICTURE_WIRES=1 \
	    PICTURE_WIDTH=600 $(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(FINAL_DIR)/picture.log
	@test -s runs/layout/dse.png || { echo "layout: no picture written"; exit 1; }
