# Layout flow for dse

# Take the tool commands
# The place-and-route command comes from the tools include. Pictures and the
# floorplan check run in openroad, which reads the DEF that each stage writes.
ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif
OPENROAD_RUN ?= openroad -no_init -exit
PICTURE_RUN ?= timeout 600 openroad -no_init -gui -exit

FLOW_DIR ?= build/dse
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/dse_1200_func.sdc
# A grade's constraints read the common functional file
FLOW_SDC_COMMON := constraints/dse_func.sdc

FLOORPLAN_DIR := $(FLOW_DIR)/floorplan
PLACE_DIR := $(FLOW_DIR)/place

FLOORPLAN_INPUTS := $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SDC_COMMON) flow/config.tcl flow/setup.tcl flow/floorplan.tcl \
    flow/scan.tcl flow/pins.tcl flow/pdn.tcl $(PRODUCT_SETTINGS)
PLACE_INPUTS := $(FLOORPLAN_DIR)/dse.odb $(FLOW_SDC) $(FLOW_SDC_COMMON) flow/config.tcl flow/setup.tcl flow/scan.tcl flow/spares.tcl flow/place.tcl \
    $(PRODUCT_SETTINGS)

.PHONY: path-classes congestion-picture synth-fresh floorplan place ir power-sources check-power-sources picture check-floorplan test-floorplan-bad ci-flow flow-inputs-changed

# Hash a stage's inputs
# The hash file is rewritten only when the content of an input or the command
# changes, so a stage reruns on new content and never on a new date alone.
define hash_inputs
	@mkdir -p $(@D)
	@{ echo "$(PNR_RUN)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@D) changed"; fi
endef

$(FLOORPLAN_DIR)/inputs.sha256: $(FLOORPLAN_INPUTS) flow-inputs-changed
	$(call hash_inputs,$(FLOORPLAN_INPUTS))

$(PLACE_DIR)/inputs.sha256: $(PLACE_INPUTS) flow-inputs-changed
	$(call hash_inputs,$(PLACE_INPUTS))

flow-inputs-changed:

# Stop a recipe when the tool in a pipe fails
$(FLOORPLAN_DIR)/dse.odb $(PLACE_DIR)/dse.odb $(PLACE_DIR)/ir.rpt $(PLACE_DIR)/dse.png check-floorplan test-floorplan-bad: SHELL := /bin/bash
$(FLOORPLAN_DIR)/dse.odb $(PLACE_DIR)/dse.odb $(PLACE_DIR)/ir.rpt $(PLACE_DIR)/dse.png check-floorplan test-floorplan-bad: .SHELLFLAGS := -o pipefail -ec

# Copy the platform without the memory views outside the macro list
$(PLATFORM_READY): flow/platform.tcl flow/setup.tcl flow/config.tcl
	@echo "flow: run-time platform copy"
	rm -f $@
	tclsh flow/platform.tcl
	touch $@

# Synthesize after a fresh platform copy
# A planted fault runs in a copy of the project that may lack the large
# built files, so the platform copy is made again before synthesis.
synth-fresh:
	rm -f $(PLATFORM_READY)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth

# Floorplan, pins, scan flops and power grid
floorplan: $(FLOORPLAN_DIR)/dse.odb

$(FLOORPLAN_DIR)/dse.odb: $(FLOORPLAN_DIR)/inputs.sha256
	@echo "flow: floorplan from $(FLOW_NETLIST)"
	rm -f $@
	DSE_NETLIST=$(FLOW_NETLIST) DSE_SDC=$(FLOW_SDC) STAGE_DIR=$(FLOORPLAN_DIR) \
	    $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log
	@test -s $@ || { echo "flow: floorplan wrote no database"; exit 1; }

# Global placement and scan stitching
place: $(PLACE_DIR)/dse.odb

$(PLACE_DIR)/dse.odb: $(PLACE_DIR)/inputs.sha256
	@echo "flow: global placement"
	rm -f $@
	FLOORPLAN_DB=$(FLOORPLAN_DIR)/dse.odb DSE_SDC=$(FLOW_SDC) STAGE_DIR=$(PLACE_DIR) \
	    $(PNR_RUN) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log
	@test -s $@ || { echo "flow: placement wrote no database"; exit 1; }

# Static drop on the placed grid
ir: $(PLACE_DIR)/ir.rpt

$(PLACE_DIR)/ir.rpt: $(PLACE_DIR)/dse.odb flow/ir.tcl flow/config.tcl flow/setup.tcl $(PRODUCT_SETTINGS)
	@echo "flow: static drop on the placed grid"
	rm -f $@
	PLACE_DB=$< STAGE_DIR=$(PLACE_DIR) $(PNR_RUN) flow/ir.tcl 2>&1 | tee $(PLACE_DIR)/ir.log
	@test -s $@ || { echo "flow: drop analysis wrote no report"; exit 1; }

# Feed points of the sign-off drop analysis
# Each product's feed points (signoff/dse_power.toml for the L,
# signoff/dse_rect_power.toml for the derivative) are generated from its
# placed grid and committed, so check-power-sources fails when the grid or
# the bumps move without them.
power-sources: $(PLACE_DIR)/ir.rpt
	cp $(PLACE_DIR)/power_sources.toml $(POWER_SOURCES_TOML)
	@echo "flow: wrote $(POWER_SOURCES_TOML)"

check-power-sources: $(PLACE_DIR)/ir.rpt
	@cmp -s $(PLACE_DIR)/power_sources.toml $(POWER_SOURCES_TOML) || \
	    { echo "flow: $(POWER_SOURCES_TOML) differs from the placed grid's feed points (make power-sources)"; exit 1; }
	@echo "flow: $(POWER_SOURCES_TOML) matches the placed grid"

# Setup misses of the placed layout by path class
# The table goes to $(FLOW_DIR)/path_classes/classes.rst, every failing
# endpoint to endpoints.txt and each class's worst path to worst_by_class.rpt.
path-classes: SHELL := /bin/bash
path-classes: .SHELLFLAGS := -o pipefail -ec
path-classes: $(PLACE_DIR)/dse.odb
	@mkdir -p $(FLOW_DIR)/path_classes
	LAYOUT_DB=$(PLACE_DIR)/dse.odb DSE_SDC=$(FLOW_SDC) STAGE_DIR=$(FLOW_DIR)/path_classes \
	    $(PNR_RUN) flow/path_classes.tcl 2>&1 | tee $(FLOW_DIR)/path_classes/path_classes.log | grep "^path_classes:"
	@test -s $(FLOW_DIR)/path_classes/classes.rst || { echo "flow: no path class table"; exit 1; }

# Picture of the placed layout
picture: $(PLACE_DIR)/dse.png

$(PLACE_DIR)/dse.png: $(PLACE_DIR)/dse.odb flow/picture.tcl flow/setup.tcl
	@echo "flow: picture of the placed layout"
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DIR)/dse.def PICTURE_PNG=$@ \
	    $(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(PLACE_DIR)/picture.log
	@test -s $@ || { echo "flow: no picture written"; exit 1; }

# Routing congestion map and bottom-edge pin step of the placed layout
# The placed DEF is routed globally in openroad, the congestion heat map is
# saved beside it (dse_congestion.png) and the overflow and the step of the
# bottom pins on each half go to dse_congestion.txt.
congestion-picture: SHELL := /bin/bash
congestion-picture: .SHELLFLAGS := -o pipefail -ec
congestion-picture: $(PLACE_DIR)/dse.odb flow/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DIR)/dse.def \
	    $(PICTURE_RUN) flow/congestion_picture.tcl 2>&1 | tee $(PLACE_DIR)/congestion_picture.log | grep "^congestion:"
	@test -s $(PLACE_DIR)/dse_congestion.png || { echo "flow: no congestion picture written"; exit 1; }

# Hold the placed design to the floorplan and scan settings
check-floorplan: $(PLACE_DIR)/dse.odb
	@echo "flow: floorplan check of $(PLACE_DIR)/dse.def"
	CHECK_DEF=$(PLACE_DIR)/dse.def $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(PLACE_DIR)/check_floorplan.log

# Show that the checks fail on bad inputs
# FLOORPLAN_BAD_FLAGS=--flow also runs the floorplan stage on bad constraints
# and settings.
FLOORPLAN_BAD_FLAGS ?=
test-floorplan-bad: $(PLACE_DIR)/dse.odb
	CHECK_DEF=$(PLACE_DIR)/dse.def BAD_DIR=$(FLOW_DIR)/floorplan_bad DSE_NETLIST=$(FLOW_NETLIST) OPENROAD_RUN="$(OPENROAD_RUN)" \
	    PNR_RUN="$(PNR_RUN)" tests/floorplan_bad/run.sh $(FLOORPLAN_BAD_FLAGS)

# Synthesis through global placement, as CI runs it
ci-flow: synth
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) floorplan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan
