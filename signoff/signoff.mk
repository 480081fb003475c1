# ----------------------------------------------------------------------------
# signoff.mk: sign-off of the layout and the project's own checks
# ----------------------------------------------------------------------------

.PHONY: signoff hold-share hold-share-negative power-sources

SIGNOFF_CORES ?= 8
SIGNOFF_ARGS  ?=
SIGNOFF_OUT   := build/signoff/roir
POWER_SOURCES := signoff/roir.power.toml

# FLOW_DIR is set after the Makefile reads its includes, so layouts are named at second expansion
.SECONDEXPANSION:

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The layout is rebuilt up to the GDS where its inputs changed, then the sign-off command judges
# every group in both modes at every corner, and the project's own checks follow, each against
# its limit with no pending row taken into account. Every part runs whatever the others gave;
# only a sign-off PASS with every own check passed ends with success. SIGNOFF_ARGS=--record writes
# the run's figures to runs/signoff.csv.
SIGNOFF_CHECKS := utilization clocks hold-share scan-shift reset-x clock-gates

signoff: gds
	@mkdir -p $(SIGNOFF_OUT)-own
	@: > $(SIGNOFF_OUT)-own/no_pending
	@failed=0; \
	signoff run signoff/roir.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT)-own/signoff.log 2>&1; \
	verdict=$$(grep -h "^SIGNOFF " $(SIGNOFF_OUT)-own/signoff.log | tail -1); \
	echo "$${verdict:-SIGNOFF ERROR: no verdict, see $(SIGNOFF_OUT)-own/signoff.log}"; \
	test "$$verdict" = "SIGNOFF PASS" || failed=1; \
	for check in $(SIGNOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check CLOCK_PENDING=$(SIGNOFF_OUT)-own/no_pending \
	        FLOOR_PENDING=$(SIGNOFF_OUT)-own/no_pending > $(SIGNOFF_OUT)-own/$$check.log 2>&1; then \
	        echo "PASS  $$check"; \
	    else \
	        echo "FAIL  $$check, see $(SIGNOFF_OUT)-own/$$check.log"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# Starting utilization of the placed layout against the floorplan's 55%
utilization: $$(FLOW_DIR)/4_place.odb flow/check_floorplan.py
	$(CHECK_FLOORPLAN) $(FLOW_DIR)/2_scan.def $(FLOW_DIR)/4_place.def $(CELL_LEF) $(SRAM_LEF_RUN) $(FLOOR_PENDING)

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# Hold buffers' share of the routed cell area, at most 2%
HOLD_SHARE = python3 flow/hold_share.py

hold-share: $$(FLOW_DIR)/6_final.odb flow/hold_share.py
	$(HOLD_SHARE) $(FLOW_DIR)/6_final.def $(CELL_LEF)

# The check must fail on a layout whose rebuffers all bear hold buffers' names
hold-share-negative: $$(FLOW_DIR)/6_final.odb flow/hold_share.py
	@mkdir -p $(FLOW_DIR)/check
	sed -E 's/^    - rebuffer([0-9]+) /    - hold9\1 /' $(FLOW_DIR)/6_final.def > $(FLOW_DIR)/check/hold_renamed.def
	@if $(HOLD_SHARE) $(FLOW_DIR)/check/hold_renamed.def $(CELL_LEF) > $(FLOW_DIR)/check/hold_renamed.log; then \
	    echo "hold-share-negative: the check passed a layout of renamed buffers"; exit 1; fi
	@grep "^FAIL  hold_share" $(FLOW_DIR)/check/hold_renamed.log

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# The drop analysis's feed points, at the supply pins of the floorplan; the file is committed
power-sources: $$(FLOW_DIR)/3_power.odb flow/power_sources.py
	python3 flow/power_sources.py $(FLOW_DIR)/3_power.def $(POWER_SOURCES)
