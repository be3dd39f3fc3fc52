# Otterburn-DSE build

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Products
# dse is release 2.0's L, judged at both grades; dse_rect is its rectangular
# derivative at 1.2 GHz. Both come from the same netlist. Each layout lives in
# build/PRODUCT, and the flow reads flow/product_PRODUCT.tcl over the common
# settings for any product but dse. make PRODUCT=dse_rect TARGET builds or
# checks the derivative.
PRODUCTS ?= dse dse_rect
PRODUCT ?= dse
ifeq ($(filter $(PRODUCT),dse dse_rect),)
$(error PRODUCT must be dse or dse_rect, not $(PRODUCT))
endif
export DSE_PRODUCT := $(PRODUCT)
FLOW_DIR := build/$(PRODUCT)
PRODUCT_SETTINGS := $(wildcard flow/product_$(PRODUCT).tcl)
ifeq ($(PRODUCT),dse)
PRODUCT_CONFIGS := signoff/dse_1200.toml signoff/dse.toml
# The L's constraints views of the 1.0625 GHz grade, and its sign-off run
VIEW_GRADES := 941
VIEW_GRADE_SDC_941 := constraints/dse_func.sdc
VIEW_GRADE_SIGNOFF_DIR_941 = $(SIGNOFF_OUT_ROOT)/dse
VIEW_SHIFT_GRADES := 1.2 GHz (833 ps) and 1.0625 GHz (941 ps)
POWER_SOURCES_TOML := signoff/dse_power.toml
PICTURE_NAME := dse
else
PRODUCT_CONFIGS := signoff/$(PRODUCT).toml
POWER_SOURCES_TOML := signoff/$(PRODUCT)_power.toml
PICTURE_NAME := $(PRODUCT)
endif
PRODUCT_SIGNOFF_DIR := build/signoff/$(basename $(notdir $(firstword $(PRODUCT_CONFIGS))))

include tools/tools.mk
-include mk/flow.mk
-include mk/layout.mk
-include mk/eco.mk
-include mk/model.mk
include mk/verif.mk
-include mk/checks.mk
-include mk/hold.mk
-include mk/power.mk

.PHONY: help
help:
	@echo "PRODUCT=dse (default) or PRODUCT=dse_rect selects the layout that a target builds or checks"
	@echo "make test             bench and design checks (the CI test command)"
	@echo "make model-test       reference model against its vectors"
	@echo "make model            protocol models (outside CI)"
	@echo "make synth            synthesis of dse"
	@echo "make ci-flow          synthesis, floorplan, placement and the floorplan check"
	@echo "make path-classes     setup misses of the placed layout by path class"
	@echo "make path-classes-final  setup slack of the final layout by path class (CLASS_SIGNOFF_DIR)"
	@echo "make equivalence      equivalence of the placed netlist with the RTL"
	@echo "make equivalence-final  equivalence of the final netlist with the RTL"
	@echo "make early            early sign-off of the placed DEF"
	@echo "make ir               static drop on the placed grid"
	@echo "make congestion-picture  congestion map and bottom pin step of the placed layout"
	@echo "make layout           clock tree, routing, ECO, final database and GDS"
	@echo "make views            hand-off views: LEF, Liberty by corner, netlist, SPEF, SDC by mode and corner"
	@echo "make check-views      every view read back, and its timing against sign-off's (VIEW_SIGNOFF_DIR)"
	@echo "make test-views-bad   the view check on bad views, which must fail"
	@echo "make test-view-correlation-bad  the correlation with sign-off on bad inputs, which must fail"
	@echo "make scan-shift       shift simulation through every scan chain"
	@echo "make xcheck           four-state check of the control outputs after reset"
	@echo "make checks-bad       each project check on a bad input, which must fail"
	@echo "make hold-groups        hold buffers of the final layout by endpoint group"
	@echo "make hold-correlation   flow against sign-off hold slack (HOLD_SIGNOFF_DIR)"
	@echo "make power-breakdown    power and area of the final layout by group (POWER_SIGNOFF_DIR)"
	@echo "make test-power-bad     power breakdown on altered power files, which must fail"
	@echo "make start-1.1        release 1.1's layout, rebuilt from its commit"
	@echo "make eco-layout       release 1.2: the metal change on release 1.1's layout"
	@echo "make eco-views        hand-off views of release 1.2"
	@echo "make eco-masks        GDS layers that differ between releases 1.1 and 1.2"
	@echo "make eco-spares       spare cells used and free, by cluster"
	@echo "make eco-view-diff    hand-off views of release 1.2 against those of release 1.1"
	@echo "make view-diff        abstract of this layout against release 1.2's: outline and pins equal"
	@echo "make test-view-diff-bad  the abstract comparison on a moved pin, a missing pin, a taller outline"
	@echo "make PRODUCT=dse_rect view-diff-rect  the derivative's abstract against the L's: pin set, direction, use, layer class, order"
	@echo "make PRODUCT=dse_rect test-view-diff-rect-bad  that comparison on a missing pin, swapped pins, a changed direction, a wrong layer"
	@echo "make eco-source       release 1.1 with eco/irq_uncorrectable.patch against this checkout"
	@echo "make test-masks-bad   mask list on planted changes and broken files"
	@echo "make signoff          both products to GDS, sign-off with dse_1200, dse and dse_rect, and the project checks"
	@echo "                      (PRODUCTS=dse or PRODUCTS=dse_rect: one product alone)"
