# Verification targets

# The 1.2 GHz grade's configuration is the working one: the layout is built
# to its constraints. make signoff also judges the layout at 1.0625 GHz.
SIGNOFF_CONFIG := signoff/dse_1200.toml
SIGNOFF_CONFIGS := signoff/dse_1200.toml signoff/dse.toml

.PHONY: test lock-check early

# Run the bench, mutant, coverage and design checks of the sign-off command
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/test

# Hold the placed design's constraints and taps to the limits
early:
	signoff run $(SIGNOFF_CONFIG) --early build/dse/place/dse.def

# Build release 2.0 to GDS, then sign off at both grades and run the project's checks
# The layout is built once with the 1.2 GHz grade's constraints, and the
# sign-off command judges it with each configuration in a run of its own,
# into build/signoff/NAME. Every step runs even when an earlier one fails,
# and the target fails at the end if any did, so one run lists all the work
# that is left.
SIGNOFF_OUT_ROOT ?= build/signoff
# Flags for the sign-off command, for example --release or --record, one at a time
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := ci-flow layout views check-power-sources picture-final
SIGNOFF_CHECKS := scan-shift xcheck check-floorplan-final check-views equivalence-final
SIGNOFF_CHECK_VARS := SCAN_NETLIST=build/dse/final/dse.v SCAN_REFERENCE=build/dse/place/dse.v \
    FINAL_DEF=build/dse/final/dse.def EQ_FINAL_NETLIST=build/dse/final/dse.v

.PHONY: signoff
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: make $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    echo "signoff: sign-off command on $$config, results in $(SIGNOFF_OUT_ROOT)/$$name"; \
	    signoff run $$config --out $(SIGNOFF_OUT_ROOT)/$$name $(SIGNOFF_FLAGS) | tee build/signoff_$$name.log; \
	    [ "$${PIPESTATUS[0]}" -eq 0 ] || failed="$$failed sign-off:$$name"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "signoff: make $$check"; \
	    $(MAKE) --no-print-directory $$check $(SIGNOFF_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do \
	    tail -n 1 build/signoff_$$(basename $$config .toml).log; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
