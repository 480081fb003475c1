# ----------------------------------------------------------------------------
# signoff.mk: sign-off of the layout and the project's own checks
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-first signoff-second hold-share hold-share-negative power-sources

SIGNOFF_CORES ?= 8
SIGNOFF_ARGS  ?=
SIGNOFF_OUT   := build/signoff/roir
POWER_SOURCES := signoff/roir.power.toml

# FLOW_DIR is set after the Makefile reads its includes, so layouts are named at second expansion
.SECONDEXPANSION:

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both steppings are rebuilt up to the GDS where their inputs changed. For each, the sign-off
# command then judges every group in both modes at every corner, and the project's own checks
# follow, each against its limit with no pending row taken into account. Every part runs whatever
# the others gave; only a sign-off PASS of both steppings with every own check passed ends with
# success. SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_CHECKS     := utilization clocks hold-share scan-shift reset-x clock-gates
SIGNOFF_ECO_OUT    := build/signoff/roir_eco
SIGNOFF_ECO_CHECKS := clocks-stepping2 hold-share-stepping2 equiv-stepping2 scan-shift reset-x clock-gates

# One stepping: configuration, output folder, own checks and the make settings that point them at
# its layout
define signoff_stepping
	mkdir -p $(2)-own; \
	: > $(2)-own/no_pending; \
	signoff run $(1) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(2) > $(2)-own/signoff.log 2>&1; \
	verdict=$$(grep -h "^SIGNOFF " $(2)-own/signoff.log | tail -1); \
	echo "$${verdict:-SIGNOFF ERROR: no verdict, see $(2)-own/signoff.log}"; \
	test "$$verdict" = "SIGNOFF PASS" || failed=1; \
	for check in $(3); do \
	    if $(MAKE) --no-print-directory $$check $(4) CLOCK_PENDING=$(2)-own/no_pending \
	        FLOOR_PENDING=$(2)-own/no_pending > $(2)-own/$$check.log 2>&1; then \
	        echo "PASS  $$check"; \
	    else \
	        echo "FAIL  $$check, see $(2)-own/$$check.log"; failed=1; \
	    fi; \
	done
endef

signoff: gds final stepping2
	@failed=0; \
	echo "First stepping"; \
	$(call signoff_stepping,signoff/roir.toml,$(SIGNOFF_OUT),$(SIGNOFF_CHECKS),); \
	echo "Second stepping"; \
	$(call signoff_stepping,signoff/roir_eco.toml,$(SIGNOFF_ECO_OUT),$(SIGNOFF_ECO_CHECKS),NETLIST_SIM=$(ECO_DIR)/roir_eco.v); \
	test $$failed -eq 0

# Each stepping alone, for work between layouts
signoff-first: gds final
	@failed=0; \
	$(call signoff_stepping,signoff/roir.toml,$(SIGNOFF_OUT),$(SIGNOFF_CHECKS),); \
	test $$failed -eq 0

signoff-second: stepping2
	@failed=0; \
	$(call signoff_stepping,signoff/roir_eco.toml,$(SIGNOFF_ECO_OUT),$(SIGNOFF_ECO_CHECKS),NETLIST_SIM=$(ECO_DIR)/roir_eco.v); \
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
