# ----------------------------------------------------------------------------
# ci.mk: checks run on every landing
# ----------------------------------------------------------------------------

.PHONY: ci ci-function ci-model ci-flow ci-route ci-clocks ci-early ci-check ci-equiv ci-hold ci-scan ci-reset \
        ci-gates

CI_DIR      := build/ci
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_CHECKS   := ci-function ci-model ci-flow ci-route ci-clocks ci-early ci-check ci-equiv ci-hold ci-scan \
               ci-reset ci-gates

# Each check runs on its own, logs to build/ci and counts as passed or failed; the last line
# gives the totals.
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$check > $(CI_DIR)/$$check.log 2>&1; then \
	        verdict=PASS; passed=$$((passed + 1)); \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); tail -25 $(CI_DIR)/$$check.log; \
	    fi; \
	    echo "$$verdict  $$check  $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Specification lock, design description, every testbench run on the RTL, coverage and mutants
ci-function:
	signoff run signoff/roir.toml --only $(CI_FUNCTION) --out build/signoff/ci-function

# Reference model on its hand cases and illegal inputs, then against the testbench
ci-model:
	$(MAKE) --no-print-directory model

# Full-size flow through detailed routing, fill and extraction, every routed stage timed on the
# sign-off's wires, and the final timing's own failing case
ci-flow:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory final-negative

# Routed layout against its gate: router violations, slack, supplies, nets and constraints
ci-route: ci-flow
	$(MAKE) --no-print-directory route-check
	$(MAKE) --no-print-directory route-check-negative

# Clock insertion and tree slew of the routed layout, and the report's own failing case
ci-clocks: ci-flow
	$(MAKE) --no-print-directory clocks
	$(MAKE) --no-print-directory clocks-negative

# Constraints and taps of every configuration, every mode and corner
ci-early: ci-flow
	$(MAKE) --no-print-directory early

# Floorplan, scan and spare cell targets of the placed layout, the check's own failing cases, and
# the spares' ties, stubs and flops on the routed layout
ci-check: ci-flow
	$(MAKE) --no-print-directory check
	$(MAKE) --no-print-directory check-negative
	$(MAKE) --no-print-directory check-spares SPARE_LAYOUTS=build/flow/6_final.def

# Routed netlist proved equal to the RTL, and a changed gate found
ci-equiv: ci-flow
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory equiv-negative

# Hold buffers' share of the routed cell area, and the check's own failing case
ci-hold: ci-flow
	$(MAKE) --no-print-directory hold-share
	$(MAKE) --no-print-directory hold-share-negative

# Scan shift through every chain of the routed netlist, and a broken chain found
ci-scan: ci-flow
	$(MAKE) --no-print-directory scan-shift
	$(MAKE) --no-print-directory scan-shift-negative

# No control output unknown after reset, on the RTL and the routed netlist, and cut resets found
ci-reset: ci-flow
	$(MAKE) --no-print-directory reset-x
	$(MAKE) --no-print-directory reset-x-negative

# Every gated clock of the routed netlist in phase with the core clock, and an inverted one found
ci-gates: ci-flow
	$(MAKE) --no-print-directory clock-gates
	$(MAKE) --no-print-directory clock-gates-negative
