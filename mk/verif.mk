# Verification targets

# A product's first configuration is its working one: the L is built to the
# 1.2 GHz grade's constraints and judged at 1.0625 GHz as well, and the
# derivative is judged at 1.2 GHz only. The Makefile names PRODUCT_CONFIGS.
SIGNOFF_CONFIG := $(firstword $(PRODUCT_CONFIGS))
SIGNOFF_CONFIGS := $(PRODUCT_CONFIGS)

.PHONY: test lock-check early

# Run the project's own benches, then the bench, mutant, coverage and design
# checks of the sign-off command
# Every step runs even when an earlier one fails, and the target fails at the
# end if any did.
UNIT_TESTS := tests/run_sram_model.sh tests/run_decode_lane.sh tests/run_directed.sh
test:
	@failed=""; \
	for script in $(UNIT_TESTS); do \
	    echo "test: $$script"; \
	    $$script || failed="$$failed $$script"; \
	done; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/test || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "test: failed:$$failed"; exit 1; fi

# Hold the placed design's constraints and taps to the limits
early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/dse.def

# Build both products to GDS, sign each off and run the project's checks
# Each product in PRODUCTS is built once with the 1.2 GHz grade's
# constraints into build/PRODUCT, and the sign-off command judges it with each
# of its configurations in a run of its own, into build/signoff/NAME: the L
# with signoff/dse_1200.toml and signoff/dse.toml, the derivative with
# signoff/dse_rect.toml. The project's checks then run on each final layout.
# Every step runs even when an earlier one fails, and the target fails at the
# end if any did, so one run lists all the work that is left. PRODUCTS=dse or
# PRODUCTS=dse_rect builds and judges one product alone.
SIGNOFF_OUT_ROOT ?= build/signoff
# Flags for the sign-off command, for example --release or --record, one at a time
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := ci-flow layout views check-power-sources picture-final
SIGNOFF_CHECKS := scan-shift xcheck check-floorplan-final check-views scan-enable-window equivalence-final

.PHONY: signoff
signoff:
	@failed=""; configs=""; \
	for product in $(PRODUCTS); do \
	    for step in $(SIGNOFF_STEPS); do \
	        echo "signoff: make PRODUCT=$$product $$step"; \
	        $(MAKE) --no-print-directory PRODUCT=$$product $$step || failed="$$failed $$product:$$step"; \
	    done; \
	    product_configs=$$($(MAKE) --no-print-directory -s PRODUCT=$$product product-configs); \
	    for config in $$product_configs; do \
	        name=$$(basename $$config .toml); configs="$$configs $$name"; \
	        echo "signoff: sign-off command on $$config, results in $(SIGNOFF_OUT_ROOT)/$$name"; \
	        signoff run $$config --out $(SIGNOFF_OUT_ROOT)/$$name $(SIGNOFF_FLAGS) | tee build/signoff_$$name.log; \
	        [ "$${PIPESTATUS[0]}" -eq 0 ] || failed="$$failed sign-off:$$name"; \
	    done; \
	    first_config=$$(basename $$(echo $$product_configs | cut -d' ' -f1) .toml); \
	    for check in $(SIGNOFF_CHECKS); do \
	        echo "signoff: make PRODUCT=$$product $$check"; \
	        $(MAKE) --no-print-directory PRODUCT=$$product $$check SCAN_NETLIST=build/$$product/final/dse.v \
	            VIEW_SIGNOFF_DIR=$(SIGNOFF_OUT_ROOT)/$$first_config WINDOW_SIGNOFF_DIR=$(SIGNOFF_OUT_ROOT)/$$first_config \
	            SCAN_REFERENCE=build/$$product/place/dse.v FINAL_DEF=build/$$product/final/dse.def \
	            EQ_FINAL_NETLIST=build/$$product/final/dse.v || failed="$$failed $$product:$$check"; \
	    done; \
	done; \
	for name in $$configs; do \
	    tail -n 1 build/signoff_$$name.log; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Name a product's sign-off configurations
.PHONY: product-configs
product-configs:
	@echo $(PRODUCT_CONFIGS)
