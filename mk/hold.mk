# Hold repair records for dse

ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

FLOW_DIR ?= build/dse
HOLD_DIR ?= $(FLOW_DIR)/hold
HOLD_SIGNOFF_DIR ?= build/signoff/$(PRODUCT)

.PHONY: hold-timing hold-correlation hold-groups

hold-timing: SHELL := /bin/bash
hold-timing: .SHELLFLAGS := -o pipefail -ec
hold-timing:
	@mkdir -p $(HOLD_DIR)
	LAYOUT_DB=$(FLOW_DIR)/final/dse.odb STAGE_DIR=$(HOLD_DIR) \
	    $(PNR_RUN) flow/hold_timing.tcl 2>&1 | tee $(HOLD_DIR)/hold_timing.log
	@test -s $(HOLD_DIR)/hold_FF.end -a -s $(HOLD_DIR)/hold_SS.end || { echo "hold: no endpoint reports"; exit 1; }

# Set the flow's hold slack beside a sign-off run's
# HOLD_SIGNOFF_DIR is the --out folder of a sign-off run of the same layout.
hold-correlation: hold-timing
	python3 flow/hold_correlation.py --flow $(HOLD_DIR) --signoff $(HOLD_SIGNOFF_DIR) | tee $(HOLD_DIR)/correlation.txt

# Sort the hold buffers by the endpoints they feed
# Both the final layout's and those that the routed ECO added are listed.
hold-groups: SHELL := /bin/bash
hold-groups: .SHELLFLAGS := -o pipefail -ec
hold-groups:
	@mkdir -p $(HOLD_DIR)
	LAYOUT_DB=$(FLOW_DIR)/route/dse.odb BASE_NAMES=$(HOLD_DIR)/route_names.txt WRITE_NAMES=1 \
	    $(PNR_RUN) flow/hold_groups.tcl > $(HOLD_DIR)/hold_groups_route.log 2>&1
	LAYOUT_DB=$(FLOW_DIR)/final/dse.odb BASE_NAMES=$(HOLD_DIR)/route_names.txt HOLD_GROUPS=$(HOLD_DIR)/eco_hold.tsv \
	    $(PNR_RUN) flow/hold_groups.tcl > $(HOLD_DIR)/hold_groups_eco.log 2>&1
	LAYOUT_DB=$(FLOW_DIR)/final/dse.odb HOLD_GROUPS=$(HOLD_DIR)/all_hold.tsv \
	    $(PNR_RUN) flow/hold_groups.tcl > $(HOLD_DIR)/hold_groups_all.log 2>&1
	@echo "hold buffers added by the routed ECO:"
	@python3 flow/hold_groups.py $(HOLD_DIR)/eco_hold.tsv
	@echo "hold buffers in the final layout:"
	@python3 flow/hold_groups.py $(HOLD_DIR)/all_hold.tsv
