# Project checks beside sign-off

# Take the tool commands
ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif
OPENROAD_RUN ?= openroad -no_init -exit

# Name the layouts under check
# The chain order comes from the netlist written when the chains were
# stitched. SCAN_NETLIST moves to the final netlist once routing exists. The
# product's layout is in FLOW_DIR; both products share the synthesized netlist.
FLOW_DIR ?= build/dse
SCAN_NETLIST ?= $(FLOW_DIR)/place/dse.v
SCAN_REFERENCE ?= $(FLOW_DIR)/place/dse.v
SCAN_DIR ?= $(FLOW_DIR)/scan_shift
XCHECK_NETLIST ?= build/dse/synth/dse.v
FINAL_DEF ?= $(FLOW_DIR)/final/dse.def
CHECK_LOG_DIR ?= $(FLOW_DIR)/checks
CHECK_THREADS ?= 4

.PHONY: scan-shift xcheck xcheck-netlist check-floorplan-final checks-bad

# Stop a recipe when the tool in a pipe fails
check-floorplan-final: SHELL := /bin/bash
check-floorplan-final: .SHELLFLAGS := -o pipefail -ec

# Shift a pattern through every scan chain
scan-shift:
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_REFERENCE=$(SCAN_REFERENCE) SCAN_DIR=$(SCAN_DIR) \
	    SCAN_THREADS=$(CHECK_THREADS) OPENROAD_RUN="$(OPENROAD_RUN)" scripts/scan_shift/run.sh

# Check that no one-bit output is unknown after reset
xcheck:
	SIM_EXE=$(SIM_EXE) XCHECK_THREADS=$(CHECK_THREADS) tools/xcheck/run.sh

# Repeat the reset check on a netlist
xcheck-netlist:
	SIM_EXE=$(SIM_EXE) XCHECK_THREADS=$(CHECK_THREADS) XCHECK_NETLIST=$(XCHECK_NETLIST) \
	    XCHECK_DIR=$(FLOW_DIR)/xcheck_netlist tools/xcheck/run.sh

# Hold the final layout to the floorplan, SLVT share and utilization over the core
check-floorplan-final:
	@echo "checks: floorplan check of $(FINAL_DEF)"
	@mkdir -p $(CHECK_LOG_DIR)
	CHECK_DEF=$(FINAL_DEF) $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_LOG_DIR)/check_floorplan_final.log

# Show each check failing on its bad input
checks-bad:
	SCAN_NETLIST=$(SCAN_NETLIST) SIM_EXE=$(SIM_EXE) SCAN_THREADS=$(CHECK_THREADS) \
	    OPENROAD_RUN="$(OPENROAD_RUN)" tests/checks_bad/run.sh
