# Power and area breakdown for dse

ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

FLOW_DIR ?= build/dse
POWER_SIGNOFF_DIR ?= build/signoff/$(PRODUCT)
POWER_DIR ?= $(FLOW_DIR)/power_breakdown

.PHONY: power-breakdown test-power-bad

# List the final layout's instances by group, then join the sign-off power
power-breakdown: SHELL := /bin/bash
power-breakdown: .SHELLFLAGS := -o pipefail -ec
power-breakdown:
	@mkdir -p $(POWER_DIR)
	@test -s $(POWER_SIGNOFF_DIR)/power/instances.tsv || { echo "power-breakdown: no $(POWER_SIGNOFF_DIR)/power/instances.tsv"; exit 1; }
	LAYOUT_DB=$(FLOW_DIR)/final/dse.odb BREAKDOWN_LIST=$(POWER_DIR)/instances.tsv \
	    $(PNR_RUN) flow/power_breakdown.tcl 2>&1 | tee $(POWER_DIR)/power_breakdown.log
	python3 flow/power_breakdown.py --list $(POWER_DIR)/instances.tsv --power $(POWER_SIGNOFF_DIR)/power/instances.tsv \
	    | tee $(POWER_DIR)/breakdown.txt

# Show the breakdown failing on altered power files
test-power-bad: power-breakdown
	POWER_DIR=$(POWER_DIR) POWER_SIGNOFF_DIR=$(POWER_SIGNOFF_DIR) tests/power_bad/run.sh
