# Verification targets

SIGNOFF_CONFIG := signoff/dse.toml

.PHONY: test lock-check early

# Run the bench, mutant, coverage and design checks of the sign-off command
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/test

# Hold the placed design's constraints and taps to the limits
early:
	signoff run $(SIGNOFF_CONFIG) --early build/dse/place/dse.def

# Rebuild release 1.2 to GDS, then sign off and run the project's checks
# Release 1.2 is release 1.1's layout, rebuilt from its commit, with the
# metal change of mk/eco.mk. Synthesis and placement of the 1.2 RTL run too:
# the RTL checks read that synthesis, and the feed points come from that
# placement, whose grid is release 1.1's. Every step runs even when an
# earlier one fails, and the target fails at the end if any did, so one run
# lists all the work that is left.
SIGNOFF_OUT ?= build/signoff/dse
# Flags for the sign-off command, for example --release --record
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := ci-flow eco-layout eco-views check-power-sources eco-picture
SIGNOFF_CHECKS := eco-source eco-masks scan-shift xcheck check-floorplan-final check-views equivalence-final
SIGNOFF_CHECK_VARS := SCAN_NETLIST=build/dse/eco_1.2/final/dse.v SCAN_REFERENCE=build/release_1.1/source/build/dse/place/dse.v \
    FINAL_DEF=build/dse/eco_1.2/final/dse.def VIEWS_DIR=build/dse/eco_1.2/views VIEW_CHECK_DIR=build/dse/eco_1.2/views_check \
    EQ_FINAL_NETLIST=build/dse/eco_1.2/final/dse.v

.PHONY: signoff
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: make $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "signoff: sign-off command, results in $(SIGNOFF_OUT)"; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) | tee build/signoff.log; \
	[ "$${PIPESTATUS[0]}" -eq 0 ] || failed="$$failed sign-off"; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "signoff: make $$check"; \
	    $(MAKE) --no-print-directory $$check $(SIGNOFF_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	tail -n 1 build/signoff.log
