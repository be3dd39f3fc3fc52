# Verification targets

SIGNOFF_CONFIG := signoff/dse.toml

.PHONY: test lock-check early

# Run the bench, mutant, coverage and design checks of the sign-off command
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/test

# Hold the placed design's constraints and taps to the limits
early:
	signoff run $(SIGNOFF_CONFIG) --early build/dse/place/dse.def

# Rebuild everything to GDS, then sign off and run the project's checks
# Every step runs even when an earlier one fails, and the target fails at the
# end if any did, so one run lists all the work that is left.
SIGNOFF_OUT ?= build/signoff/dse
# Flags for the sign-off command, for example --release --record
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := ci-flow layout views check-power-sources picture-final
SIGNOFF_CHECKS := scan-shift xcheck check-floorplan-final check-views equivalence-final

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
	    $(MAKE) --no-print-directory $$check SCAN_NETLIST=build/dse/final/dse.v SCAN_REFERENCE=build/dse/place/dse.v || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	tail -n 1 build/signoff.log
