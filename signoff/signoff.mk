# ----------------------------------------------------------------------------
# signoff.mk: sign-off of the layout and the project's own checks
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-first signoff-second signoff-metal hold-share hold-share-negative power-sources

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
# the others gave; only a sign-off PASS of both with every own check passed ends with success.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv. The metal revision's layout
# is that of commit d79f44b, on the second stepping of the earlier RTL, and signoff-metal builds
# and judges it only at that commit.
SIGNOFF_CHECKS       := utilization clocks hold-share check-spares scan-shift reset-x clock-gates
SIGNOFF_ECO_OUT      := build/signoff/roir_eco
SIGNOFF_ECO_CHECKS   := clocks-stepping2 hold-share-stepping2 equiv-stepping2 check-spares scan-shift reset-x clock-gates
SIGNOFF_METAL_OUT    := build/signoff/roir_eco_metal
SIGNOFF_METAL_CHECKS := clocks-metal hold-share-metal equiv-metal equiv-metal-negative figures-metal-negative check-spares \
                        scan-shift reset-x clock-gates

# Make settings that point the own checks at each stepping's layout, and for the metal revision
# at its patched RTL
SIGNOFF_FIRST_SETTINGS  = SPARE_LAYOUTS=$(FLOW_DIR)/6_final.def
SIGNOFF_SECOND_SETTINGS = NETLIST_SIM=$(ECO_DIR)/roir_eco.v SPARE_LAYOUTS=$(ECO_DIR)/roir_eco.def
SIGNOFF_METAL_SETTINGS  = NETLIST_SIM=$(METAL_DIR)/roir_eco_metal.v SPARE_LAYOUTS=$(METAL_DIR)/roir_eco_metal.def \
                          SPARE_USED=$(METAL_DIR)/reports/roir_eco_metal_spares.txt RESET_X_FILES=$(METAL_DIR)/files.f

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
	$(call signoff_stepping,signoff/roir.toml,$(SIGNOFF_OUT),$(SIGNOFF_CHECKS),$(SIGNOFF_FIRST_SETTINGS)); \
	echo "Second stepping"; \
	$(call signoff_stepping,signoff/roir_eco.toml,$(SIGNOFF_ECO_OUT),$(SIGNOFF_ECO_CHECKS),$(SIGNOFF_SECOND_SETTINGS)); \
	test $$failed -eq 0

# Each stepping alone, for work between layouts
signoff-first: gds final
	@failed=0; \
	$(call signoff_stepping,signoff/roir.toml,$(SIGNOFF_OUT),$(SIGNOFF_CHECKS),$(SIGNOFF_FIRST_SETTINGS)); \
	test $$failed -eq 0

signoff-second: stepping2
	@failed=0; \
	$(call signoff_stepping,signoff/roir_eco.toml,$(SIGNOFF_ECO_OUT),$(SIGNOFF_ECO_CHECKS),$(SIGNOFF_SECOND_SETTINGS)); \
	test $$failed -eq 0

signoff-metal: metal metal-source
	@failed=0; \
	$(call signoff_stepping,signoff/roir_eco_metal.toml,$(SIGNOFF_METAL_OUT),$(SIGNOFF_METAL_CHECKS),$(SIGNOFF_METAL_SETTINGS)); \
	test $$failed -eq 0

# Starting utilization of the placed layout against the floorplan's 55%
utilization: $$(FLOW_DIR)/4_1_spares.odb flow/check_floorplan.py
	$(CHECK_FLOORPLAN) --units $(UNITS_MAP) $(FLOW_DIR)/2_scan.def $(FLOW_DIR)/4_1_spares.def $(CELL_LEF) $(SRAM_LEF_RUN) \
	    $(FLOOR_PENDING)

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
