# ----------------------------------------------------------------------------
# eco.mk: second stepping, an ECO on the routed first stepping
# ----------------------------------------------------------------------------

.PHONY: stepping2 hold-share-stepping2 clocks-stepping2 figures-stepping2-negative ci-stepping2

ECO_DIR    := build/eco
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LOGS   := $(ECO_DIR)/logs

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The transition repair on the router's extraction keeps ECO_DESIGN_SETUP_MARGIN of setup in
# hand, and aims a quarter under the limit of slew and a tenth under that of capacitance. On run
# I's layout the sign-off's wires read its result 0.05 to 0.16 ns worse than the router did: with
# 0.05 ns in hand setup came to -0.078 ns with 6 nets over 1.0 ns, with 0.15 ns +0.134 ns with 15,
# and with 0.25 ns +0.237 ns with 55 (run record stage_timing). The repairs on the sign-off's wires
# keep ECO_SETUP_MARGIN, take every net over 0.95 ns and pad only the hold ends under 0.02 ns, so
# that few nets are routed again.
ECO_DESIGN_SETUP_MARGIN = 0.15
ECO_SETUP_MARGIN = 0.05
ECO_SLEW_MARGIN  = 25
ECO_CAP_MARGIN   = 10
ECO_SLEW_TARGET  = 0.95
ECO_HOLD_MARGIN  = 0.02

# A repeater of a repair stage that leaves a path under the setup floor on its routed wires, by
# the router's extraction, is taken out again, in up to this many rounds. Before routing, the
# session reads the cut net with its old wires whole, which on run I's layout put two repeaters at
# the middle of their routed nets 0.2 ns under the floor that their routed wires met by 0.19 ns; a
# repeater is taken out there only where it reads more than ECO_REPEATER_DOUBT under the floor.
ECO_TAKE_BACK_ROUNDS = 2
ECO_REPEATER_DOUBT   = 0.5

# The figures of the result are held to the specification's transition limit; only the metal
# revision holds every cell as it stands
ECO_FIGURES_SLEW = 1.0
ECO_FIGURES_METAL_ONLY = 0

ECO_SETTINGS := DONT_USE_CELLS ROUTE_DONT_USE_CELLS ROUTE_LAYERS LAYOUT_THREADS \
                ECO_DESIGN_SETUP_MARGIN ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SLEW_TARGET ECO_HOLD_MARGIN \
                ECO_TAKE_BACK_ROUNDS ECO_REPEATER_DOUBT
export ECO_DESIGN_SETUP_MARGIN ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SLEW_TARGET ECO_HOLD_MARGIN ECO_TAKE_BACK_ROUNDS \
       ECO_REPEATER_DOUBT ECO_FIGURES_SLEW ECO_FIGURES_METAL_ONLY

# FLOW_DIR and the kit are set after the Makefile reads its includes, so the first stepping's
# files are named at second expansion
.SECONDEXPANSION:

ECO_START   = $(FLOW_DIR)/6_final
ECO_LIBRARY = flow/setup.tcl eco/common.tcl eco/roir_eco.sdc $(LAYOUT_HOOKS) $(ECO_HOOKS) $(SDC_FILES) $(KIT_COPIES)

stepping2: $(ECO_DIR)/roir_eco.gds $(ECO_DIR)/reports/roir_eco_figures.txt

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The sign-off's parasitics of a routed DEF: its platform LEF, cut resistances and rules. The
# extraction runs on one thread, so each corner has a session of its own, side by side.
# Arguments: DEF, pairs of rules and SPEF, name of the logs.
define eco_extract
	@mkdir -p $(ECO_LOGS)
	@set -- $(2); failed=0; pids=""; \
	while [ $$# -gt 1 ]; do \
	    log=$(ECO_LOGS)/$(3)_$$(basename $$2 .spef | sed 's/^$(3)_//')_extract.log; \
	    EXTRACT_LEFS="$(ANTENNA_LEFS)" EXTRACT_DEF=$(1) EXTRACT_CORNERS="$$1 $$2" $(EXTRACT_RUN) eco/extract.tcl \
	        > $$log 2>&1 & pids="$$pids $$!"; \
	    shift 2; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then tail -5 $(ECO_LOGS)/$(3)_*_extract.log; exit 1; fi; \
	echo "$(3): parasitics of $(1) extracted"
endef

$(ECO_DIR)/7_0_start_slow.spef: $$(ECO_START).odb eco/extract.tcl
	$(call eco_extract,$(ECO_START).def,$(RCX_SLOW) $@ $(RCX_FAST) $(ECO_DIR)/7_0_start_fast.spef,7_0_start)

$(ECO_DIR)/%_slow.spef: $(ECO_DIR)/%.odb eco/extract.tcl
	$(call eco_extract,$(ECO_DIR)/$*.def,$(RCX_SLOW) $@ $(RCX_FAST) $(ECO_DIR)/$*_fast.spef,$*)

$(ECO_DIR)/%_fast.spef: $(ECO_DIR)/%_slow.spef ;

$(ECO_DIR)/roir_eco_slow.spef: $(ECO_DIR)/roir_eco.odb eco/extract.tcl
	$(call eco_extract,$(ECO_DIR)/roir_eco.def,$(RCX_SLOW) $@ $(RCX_FAST) $(ECO_DIR)/roir_eco_fast.spef \
	    $(RCX_TYPICAL) $(ECO_DIR)/roir_eco_typical.spef,roir_eco)

$(ECO_DIR)/roir_eco_typical.spef: $(ECO_DIR)/roir_eco_slow.spef ;

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Transition repair on the router's rounds, the repair of what is left on the sign-off's wires,
# two antenna stages on OpenROAD's antenna check of the stage before, the repair again for the
# transition and setup that the diodes' joins and antenna buffers cost, an antenna stage for the
# nets it routed again, then the same repair and antenna stage once more, and fill. Each stage
# reads the one before; the script is named by the last word of the stage. The second round of
# repair and antenna stages is the loop's fixed bound: the figures below fail if the last stage
# leaves a net over an antenna rule or a miss on the sign-off's wires.
ECO_STAGES := 7_1_design 7_2_repair 7_3_antenna 7_4_antenna 7_5_repair 7_6_antenna 7_7_repair 7_8_antenna roir_eco

$(ECO_STAMPS)/7_1_design.sum: $$(ECO_START).odb $(ECO_DIR)/7_0_start_slow.spef eco/design.tcl $$(ECO_LIBRARY) FORCE
	$(call stamp,$(ECO_SETTINGS))
$(ECO_STAMPS)/7_2_repair.sum: $(ECO_DIR)/7_1_design.odb $(ECO_DIR)/7_1_design_slow.spef eco/repair.tcl $$(ECO_LIBRARY) FORCE
	$(call stamp,$(ECO_SETTINGS))
$(ECO_STAMPS)/7_3_antenna.sum: $(ECO_DIR)/7_2_repair.odb $(ECO_DIR)/reports/7_2_repair_antenna.rpt eco/antenna.tcl \
                               $$(ECO_LIBRARY) FORCE
	$(call stamp,$(ECO_SETTINGS))
$(ECO_STAMPS)/7_4_antenna.sum: $(ECO_DIR)/7_3_antenna.odb $(ECO_DIR)/reports/7_3_antenna_antenna.rpt eco/antenna.tcl \
                               $$(ECO_LIBRARY) FORCE
	$(call stamp,$(ECO_SETTINGS))
$(ECO_STAMPS)/7_5_repair.sum: $(ECO_DIR)/7_4_antenna.odb $(ECO_DIR)/7_4_antenna_slow.spef eco/repair.tcl $$(ECO_LIBRARY) FORCE
	$(call stamp,$(ECO_SETTINGS))
$(ECO_STAMPS)/7_6_antenna.sum: $(ECO_DIR)/7_5_repair.odb $(ECO_DIR)/reports/7_5_repair_antenna.rpt eco/antenna.tcl \
                               $$(ECO_LIBRARY) FORCE
	$(call stamp,$(ECO_SETTINGS))
$(ECO_STAMPS)/7_7_repair.sum: $(ECO_DIR)/7_6_antenna.odb $(ECO_DIR)/7_6_antenna_slow.spef eco/repair.tcl $$(ECO_LIBRARY) FORCE
	$(call stamp,$(ECO_SETTINGS))
$(ECO_STAMPS)/7_8_antenna.sum: $(ECO_DIR)/7_7_repair.odb $(ECO_DIR)/reports/7_7_repair_antenna.rpt eco/antenna.tcl \
                               $$(ECO_LIBRARY) FORCE
	$(call stamp,$(ECO_SETTINGS))
$(ECO_STAMPS)/roir_eco.sum: $(ECO_DIR)/7_8_antenna.odb $(ECO_DIR)/reports/7_8_antenna_antenna.rpt eco/final.tcl \
                            $$(ECO_LIBRARY) FORCE
	$(call stamp,$(ECO_SETTINGS))

$(ECO_DIR)/7_1_design.odb:  export ECO_FROM = $(ECO_START).odb
$(ECO_DIR)/7_2_repair.odb:  export ECO_FROM = $(ECO_DIR)/7_1_design.odb
$(ECO_DIR)/7_3_antenna.odb: export ECO_FROM = $(ECO_DIR)/7_2_repair.odb
$(ECO_DIR)/7_4_antenna.odb: export ECO_FROM = $(ECO_DIR)/7_3_antenna.odb
$(ECO_DIR)/7_5_repair.odb:  export ECO_FROM = $(ECO_DIR)/7_4_antenna.odb
$(ECO_DIR)/7_6_antenna.odb: export ECO_FROM = $(ECO_DIR)/7_5_repair.odb
$(ECO_DIR)/7_7_repair.odb:  export ECO_FROM = $(ECO_DIR)/7_6_antenna.odb
$(ECO_DIR)/7_8_antenna.odb: export ECO_FROM = $(ECO_DIR)/7_7_repair.odb
$(ECO_DIR)/roir_eco.odb:    export ECO_FROM = $(ECO_DIR)/7_8_antenna.odb
$(ECO_DIR)/7_1_design.odb:  export ECO_SPEF = $(ECO_DIR)/7_0_start
$(ECO_DIR)/7_2_repair.odb:  export ECO_SPEF = $(ECO_DIR)/7_1_design
$(ECO_DIR)/7_5_repair.odb:  export ECO_SPEF = $(ECO_DIR)/7_4_antenna
$(ECO_DIR)/7_7_repair.odb:  export ECO_SPEF = $(ECO_DIR)/7_6_antenna
$(ECO_DIR)/7_3_antenna.odb: export ECO_ANTENNA_REPORT = $(ECO_DIR)/reports/7_2_repair_antenna.rpt
$(ECO_DIR)/7_4_antenna.odb: export ECO_ANTENNA_REPORT = $(ECO_DIR)/reports/7_3_antenna_antenna.rpt
$(ECO_DIR)/7_6_antenna.odb: export ECO_ANTENNA_REPORT = $(ECO_DIR)/reports/7_5_repair_antenna.rpt
$(ECO_DIR)/7_8_antenna.odb: export ECO_ANTENNA_REPORT = $(ECO_DIR)/reports/7_7_repair_antenna.rpt
export ECO_START_DEF = $(ECO_START).def

# A stage's log lines that begin with "eco" count the nets, slack and budget after each step
define eco_stage
	@mkdir -p $(ECO_LOGS)
	@start=$$(date +%s); \
	FLOW_DIR=$(ECO_DIR) ECO_STAGE=$(1) $(LAYOUT_RUN) eco/$(2).tcl > $(ECO_LOGS)/$(1).log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) took $$(( $$(date +%s) - start )) s"
	@grep -h "^eco" $(ECO_LOGS)/$(1).log || true
endef

$(ECO_DIR)/roir_eco.odb: $(ECO_STAMPS)/roir_eco.sum
	$(call eco_stage,roir_eco,final)

$(ECO_DIR)/%.odb: $(ECO_STAMPS)/%.sum
	$(call eco_stage,$*,$(lastword $(subst _, ,$*)))

$(ECO_DIR)/roir_eco.def $(ECO_DIR)/roir_eco.v: $(ECO_DIR)/roir_eco.odb ;

# OpenROAD's antenna check of a stage, with the platform's LEF as the sign-off reads it
$(ECO_DIR)/reports/%_antenna.rpt: $(ECO_DIR)/%.odb flow/antenna_check.tcl
	@mkdir -p $(ECO_LOGS) $(@D)
	rm -f $@
	ANTENNA_LEFS="$(ANTENNA_LEFS)" ANTENNA_DEF=$(ECO_DIR)/$*.def ANTENNA_REPORT=$@ $(ANTENNA_CHECK_RUN) \
	    flow/antenna_check.tcl > $(ECO_LOGS)/$*_antenna_check.log 2>&1 || { tail -20 $(ECO_LOGS)/$*_antenna_check.log; exit 1; }
	@test -f $@ || : > $@
	@grep -h "ANT-0002" $(ECO_LOGS)/$*_antenna_check.log || { echo "antenna check: no count of nets"; exit 1; }

# ----------------------------------------------------------------------------
# Every stage on the sign-off's wires
# ----------------------------------------------------------------------------
# Each stage changes cells or wires, so each is extracted as the sign-off extracts it, checked for
# antennas and timed (eco/timing.tcl), and the figures wait for all of them. The stages' lines make
# the table reports/stages.txt.
ECO_STAGE_LINES := $(foreach stage,$(ECO_STAGES),$(ECO_DIR)/reports/$(stage)_stage.txt)

$(ECO_DIR)/reports/%_stage.txt: $(ECO_DIR)/%.odb $(ECO_DIR)/%_slow.spef $(ECO_DIR)/reports/%_antenna.rpt eco/timing.tcl \
                                $$(ECO_LIBRARY)
	@mkdir -p $(ECO_LOGS)
	@rm -f $@
	FLOW_DIR=$(ECO_DIR) ECO_STAGE=$* ECO_ANTENNA_REPORT=$(ECO_DIR)/reports/$*_antenna.rpt $(LAYOUT_RUN) eco/timing.tcl \
	    > $(ECO_LOGS)/$*_stage.log 2>&1 || { tail -20 $(ECO_LOGS)/$*_stage.log; exit 1; }
	@test -s $@ || { echo "stage timing: $@ not written"; exit 1; }

$(ECO_DIR)/reports/stages.txt: $(foreach stage,$(ECO_STAGES),$(ECO_DIR)/$(stage).odb) eco/timing.tcl eco/extract.tcl \
                               flow/antenna_check.tcl $$(ECO_LIBRARY)
	@rm -f $@
	$(MAKE) --no-print-directory -j$(STAGE_JOBS) $(ECO_STAGE_LINES)
	cat $(ECO_STAGE_LINES) > $@
	@cat $@

# ----------------------------------------------------------------------------
# Figures and GDS
# ----------------------------------------------------------------------------
# The figures are the last step of the second stepping: a miss on the sign-off's wires, a net
# over an antenna rule or over the transition limit, or the budget passed stops the build here.
$(ECO_DIR)/reports/roir_eco_figures.txt: $(ECO_DIR)/roir_eco.odb $(ECO_DIR)/roir_eco_slow.spef eco/figures.tcl \
                                         $(ECO_DIR)/reports/roir_eco_antenna.rpt $(ECO_DIR)/reports/stages.txt
	@mkdir -p $(ECO_LOGS)
	@rm -f $@
	FLOW_DIR=$(ECO_DIR) ECO_DESIGN=roir_eco ECO_FIGURES_ANTENNA=$(ECO_DIR)/reports/roir_eco_antenna.rpt $(LAYOUT_RUN) eco/figures.tcl \
	    > $(ECO_LOGS)/figures.log 2>&1 \
	    || { cat $@ 2>/dev/null; grep -h -e "^FAIL" -e "^Error" $(ECO_LOGS)/figures.log; rm -f $@; exit 1; }
	@cat $@
	@grep -h "^PASS" $(ECO_LOGS)/figures.log

# The figures must fail where the transition limit is set to 0.5 ns, which some nets exceed, and
# where the antenna report names a net
figures-stepping2-negative: $(ECO_DIR)/roir_eco.odb $(ECO_DIR)/roir_eco_slow.spef eco/figures.tcl \
                            $(ECO_DIR)/reports/roir_eco_antenna.rpt
	@mkdir -p $(ECO_DIR)/check/reports
	@for file in roir_eco.odb roir_eco_slow.spef roir_eco_fast.spef; do ln -sf $(abspath $(ECO_DIR))/$$file $(ECO_DIR)/check/$$file; done
	@if FLOW_DIR=$(ECO_DIR)/check ECO_DESIGN=roir_eco ECO_FIGURES_SLEW=0.5 ECO_FIGURES_ANTENNA=$(ECO_DIR)/reports/roir_eco_antenna.rpt $(LAYOUT_RUN) eco/figures.tcl > $(ECO_DIR)/check/figures.log 2>&1; then \
	    echo "figures-stepping2-negative: the figures passed a transition limit of 0.5 ns"; exit 1; fi
	@grep "^FAIL  eco_figures .*nets over 0.5 ns" $(ECO_DIR)/check/figures.log
	@printf 'Net: eco_check_net\n  Pin:   eco_check/A (sky130_fd_sc_hd__buf_1)\n' > $(ECO_DIR)/check/antenna.rpt
	@if FLOW_DIR=$(ECO_DIR)/check ECO_DESIGN=roir_eco ECO_FIGURES_ANTENNA=$(ECO_DIR)/check/antenna.rpt $(LAYOUT_RUN) eco/figures.tcl \
	    > $(ECO_DIR)/check/figures_antenna.log 2>&1; then \
	    echo "figures-stepping2-negative: the figures passed an antenna report with a net over a rule"; exit 1; fi
	@grep "^FAIL  eco_figures  1 nets over an antenna rule" $(ECO_DIR)/check/figures_antenna.log

$(ECO_DIR)/roir_eco.gds: $(ECO_DIR)/roir_eco.odb flow/gds.py
	$(GDS_RUN) flow/gds.py -rd tech=$(GDS_TECH) -rd "lefs=$(abspath $(TECH_LEF)) $(abspath $(CELL_LEF)) $(abspath $(SRAM_LEF_RUN))" \
	    -rd design=$(ECO_DIR)/roir_eco.def -rd "gds_files=$(CELL_GDS) $(SRAM_GDS)" -rd out=$@ \
	    > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_LOGS)/gds.log

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Hold buffers' share of the second stepping's cell area, at most 2%
hold-share-stepping2: $(ECO_DIR)/roir_eco.odb flow/hold_share.py
	$(HOLD_SHARE) $(ECO_DIR)/roir_eco.def $(CELL_LEF)

# Insertion delay and clock-tree slew of the second stepping, whose tree is the first's
clocks-stepping2: $(ECO_DIR)/roir_eco_slow.spef flow/clock_report.tcl
	@mkdir -p $(ECO_LOGS)
	@failed=0; \
	for mode in func shift; do for corner in slow fast typical; do \
	    FLOW_DIR=$(ECO_DIR) CLOCK_STAGE=roir_eco CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(CLOCK_REPORT) \
	        > $(ECO_LOGS)/clocks_$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -h -e "^PASS" -e "^OPEN" -e "^FAIL" -e "^Error" $(ECO_LOGS)/clocks_$${mode}_$$corner.log \
	        || { echo "FAIL  no figures in $(ECO_LOGS)/clocks_$${mode}_$$corner.log"; failed=1; }; \
	done; done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Gate for CI
# ----------------------------------------------------------------------------
# The ECO from the routed first stepping to its figures, without the GDS, held to its limits, with
# the own equivalence proof, the hold-buffer share and the failing cases of both
ci-stepping2:
	$(MAKE) --no-print-directory $(ECO_DIR)/reports/roir_eco_figures.txt
	$(MAKE) --no-print-directory figures-stepping2-negative
	$(MAKE) --no-print-directory equiv-stepping2
	$(MAKE) --no-print-directory equiv-stepping2-negative
	$(MAKE) --no-print-directory hold-share-stepping2
