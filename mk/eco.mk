# Release 1.2 as a metal change of release 1.1

# Take the tool commands
ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

# Release 1.1, the start of the change
# Its final DEF must come out byte for byte as the release record gives it.
BASE_COMMIT := 56472f9ed3ee7e3ac666f867d04eceaadaf1d2a7
BASE_DEF_SHA256 := 3a72971be7f42aa0a478948cd7df97741070ebd5f37bc7834f2fc742abbb0f18
BASE_DIR ?= build/release_1.1
BASE_SOURCE := $(BASE_DIR)/source
BASE_FINAL := $(BASE_SOURCE)/build/dse/final

ECO_FLOW_DIR ?= build/dse/eco_1.2
METAL_DIR := $(ECO_FLOW_DIR)/metal
ECO_SCRIPT := eco/irq_uncorrectable.tcl
ECO_SDC ?= constraints/dse_func.sdc
ECO_SETTINGS := flow/config.tcl flow/setup.tcl flow/config_layout.tcl flow/extract.tcl flow/scan.tcl tools/layout_options.tcl

# Run the later stages on the changed layout
ECO_MAKE = $(MAKE) --no-print-directory FINAL_FROM=$(METAL_DIR)/dse.odb FINAL_DIR=$(ECO_FLOW_DIR)/final \
    VIEWS_DIR=$(ECO_FLOW_DIR)/views VIEW_CHECK_DIR=$(ECO_FLOW_DIR)/views_check

.PHONY: start-1.1 eco-layout eco-views eco-inputs-changed

# Rebuild release 1.1 from its own commit
# The sources come from git into build/, and the release's own make file
# builds them there, without this checkout's settings or command line.
$(BASE_SOURCE)/commit.txt:
	@echo "eco: release 1.1 sources from commit $(BASE_COMMIT)"
	rm -rf $(BASE_SOURCE)
	mkdir -p $(BASE_SOURCE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)
	echo $(BASE_COMMIT) > $@

start-1.1: $(BASE_SOURCE)/commit.txt
	@test "$$(cat $<)" = "$(BASE_COMMIT)" || { echo "eco: $(BASE_SOURCE) holds another commit, remove it"; exit 1; }
	@echo "eco: release 1.1 layout in $(BASE_SOURCE)"
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(MAKE) -C $(BASE_SOURCE) layout
	@echo "$(BASE_DEF_SHA256)  $(BASE_FINAL)/dse.def" | sha256sum --check --quiet - || \
	    { echo "eco: release 1.1 final DEF differs from the release record ($(BASE_DEF_SHA256))"; exit 1; }
	@echo "eco: release 1.1 final DEF matches the release record, SHA-256 $(BASE_DEF_SHA256)"

# Hash the change's inputs
$(METAL_DIR)/inputs.sha256: start-1.1 $(ECO_SDC) $(ECO_SETTINGS) $(ECO_SCRIPT) eco-inputs-changed
	@mkdir -p $(@D)
	@{ echo "$(PNR_RUN)"; sha256sum $(BASE_FINAL)/dse.odb $(ECO_SDC) $(ECO_SETTINGS) $(ECO_SCRIPT); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of $(@D) changed"; fi

eco-inputs-changed:

# Make the change in metal
$(METAL_DIR)/dse.odb: SHELL := /bin/bash
$(METAL_DIR)/dse.odb: .SHELLFLAGS := -o pipefail -ec
$(METAL_DIR)/dse.odb: $(METAL_DIR)/inputs.sha256
	@echo "eco: metal change from $(BASE_FINAL)/dse.odb"
	rm -f $@
	START_DB=$(BASE_FINAL)/dse.odb DSE_SDC=$(ECO_SDC) STAGE_DIR=$(@D) PYTHON_EXE=$(PYTHON_EXE) \
	    $(PNR_RUN) $(ECO_SCRIPT) 2>&1 | tee $(@D)/eco.log || { rm -f $@; exit 1; }
	@test -s $@ || { echo "eco: the metal change wrote no database"; exit 1; }

# Fill check, final database, GDS and views of the changed layout
eco-layout: $(METAL_DIR)/dse.odb
	$(ECO_MAKE) final

eco-views: eco-layout
	$(ECO_MAKE) views

# Keep the change's RTL and bench edits as a patch on release 1.1
# make eco-patch writes eco/irq_uncorrectable.patch from git, and
# eco-source applies it to a copy of release 1.1's files and fails unless
# the copy equals this checkout, so nothing else has moved since the release.
ECO_PATCH := eco/irq_uncorrectable.patch
ECO_PATCH_PATHS := rtl tb model design.json
ECO_SOURCE := $(ECO_FLOW_DIR)/source

.PHONY: eco-patch eco-source

eco-patch:
	@{ echo "Release 1.2 change to the RTL, bench and model, against release 1.1 ($(BASE_COMMIT))."; \
	   echo "Written by make eco-patch; make eco-source applies it to a copy of release 1.1."; \
	   echo; git diff $(BASE_COMMIT) -- $(ECO_PATCH_PATHS); } > $(ECO_PATCH)
	@grep -c "^diff --git" $(ECO_PATCH) | sed 's/^/eco: files in the patch: /'

eco-source: $(BASE_SOURCE)/commit.txt
	@echo "eco: applying $(ECO_PATCH) to a copy of release 1.1"
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cd $(BASE_SOURCE) && cp -r $(ECO_PATCH_PATHS) $(abspath $(ECO_SOURCE))/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	@for path in $(ECO_PATCH_PATHS); do \
	    diff -r $(ECO_SOURCE)/$$path $$path > /dev/null || \
	        { echo "eco: $$path differs from release 1.1 with the patch applied"; diff -r $(ECO_SOURCE)/$$path $$path | head -n 20; exit 1; }; \
	done
	@echo "eco: release 1.1 with $(ECO_PATCH) equals this checkout in $(ECO_PATCH_PATHS)"

# Picture of the changed layout for the README
.PHONY: eco-picture eco-masks
eco-picture: eco-layout
	$(ECO_MAKE) picture-final

# List the masks that the change costs
# Each GDS layer whose shapes differ between the two releases is a mask.
ECO_MASKS := $(ECO_FLOW_DIR)/masks.rst
eco-masks:
	@test -s $(BASE_FINAL)/dse.gds || { echo "eco: no release 1.1 GDS in $(BASE_FINAL)"; exit 1; }
	@test -s $(ECO_FLOW_DIR)/final/dse.gds || { echo "eco: no release 1.2 GDS in $(ECO_FLOW_DIR)/final"; exit 1; }
	$(PYTHON_EXE) scripts/mask_diff.py --before $(BASE_FINAL)/dse.gds --after $(ECO_FLOW_DIR)/final/dse.gds \
	    --top dse --out $(ECO_MASKS)
	@cat $(ECO_MASKS)

# Table of spare cells used and free, by cluster
# runs/spares_1.2.rst is generated by this target and committed.
.PHONY: eco-spares
eco-spares: eco-layout
	$(PYTHON_EXE) scripts/spare_usage.py --def $(ECO_FLOW_DIR)/final/dse.def --out runs/spares_1.2.rst

# Show that the mask list finds planted changes and fails on broken files
.PHONY: test-masks-bad
test-masks-bad:
	MASKS_BAD_DIR=$(ECO_FLOW_DIR)/masks_bad PYTHON_EXE=$(PYTHON_EXE) tests/masks_bad/run.sh $(BASE_FINAL)/dse.gds

# Compare the views of the two releases
# Release 1.1's views are written by its own make file in its source tree.
# Its constraints views, one file a mode, are left out: since release 2.2
# each mode has a file for each corner, so no file of one release has a
# namesake in the other.
BASE_VIEWS := $(BASE_SOURCE)/build/dse/views
ECO_VIEW_NAMES := dse.lef dse.gds dse.v dse.spef dse_SS.lib dse_TT.lib dse_FF.lib
.PHONY: views-1.1 eco-view-diff
views-1.1: start-1.1
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(MAKE) -C $(BASE_SOURCE) views

eco-view-diff: views-1.1 eco-views
	$(PYTHON_EXE) scripts/view_diff.py --before $(BASE_VIEWS) --after $(ECO_FLOW_DIR)/views --views $(ECO_VIEW_NAMES)
