# ----------------------------------------------------------------------------
# metal.mk: metal revision of the second stepping
# ----------------------------------------------------------------------------

.PHONY: metal metal-synth hold-share-metal clocks-metal figures-metal-negative ci-metal

METAL_DIR     := build/metal
METAL_LOGS    := $(METAL_DIR)/logs
METAL_NETLIST := $(METAL_DIR)/synth/roir.v
METAL_STAGE   := roir_eco_metal

# The gather engines whose trailer 1 changes
METAL_ENGINES = 4
export METAL_ENGINES

METAL_LIBRARY = flow/setup.tcl eco/common.tcl eco/roir_eco.sdc $(LAYOUT_HOOKS) $(ECO_HOOKS) $(SDC_FILES) $(KIT_COPIES)

metal: $(METAL_DIR)/$(METAL_STAGE).gds $(METAL_DIR)/reports/$(METAL_STAGE)_figures.txt $(METAL_DIR)/reports/$(METAL_STAGE)_paths.txt \
       $(METAL_DIR)/reports/$(METAL_STAGE)_rerouted.txt

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The patched copy's file list, and its netlist by the released synthesis script and settings
metal-synth: $(METAL_NETLIST)

$(METAL_DIR)/files.f: rtl/files.f $$(METAL_SOURCES)
	@mkdir -p $(@D)
	sed -e 's|^rtl/|$(METAL_SOURCE_DIR)/rtl/|' rtl/files.f > $@

$(METAL_DIR)/synth/synth.sum: $(METAL_DIR)/files.f $$(METAL_SOURCES) tools/synth.tcl $(SDC_FILES) FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(METAL_NETLIST): $(METAL_DIR)/synth/synth.sum
	@mkdir -p $(@D)
	SYNTH_OUT=$(METAL_DIR)/synth SYNTH_TOP=$(TOP) SYNTH_FILES=$(METAL_DIR)/files.f SYNTH_SDC=$(SDC_FUNC) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
	$(SYNTH_RUN) > $(METAL_DIR)/synth/synth.log 2>&1 || { tail -20 $(METAL_DIR)/synth/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# The change on the second stepping's routed layout
# ----------------------------------------------------------------------------
# One stage connects spare cells and routes the changed nets alone; it reads the released
# second stepping's final database and writes the metal revision's
$(METAL_DIR)/changed_registers.txt: $(NETLIST) $(METAL_NETLIST) tools/equiv.py
	$(MAKE) --no-print-directory metal-changes

# The word nets and their value in trailer 1, read from the second stepping's netlist
$(METAL_DIR)/plan.tsv: $(ECO_DIR)/roir_eco.v eco/metal_plan.py
	@mkdir -p $(@D)
	python3 eco/metal_plan.py $(ECO_DIR)/roir_eco.v $(CELL_LIB_SLOW) $(METAL_ENGINES) $@

# Only the clock nets are held as fixed wiring: with every unchanged net held (METAL_HOLD=all)
# the router left 2,013 violations and stopped after no round of repair
METAL_HOLD = clock
export METAL_HOLD

$(METAL_DIR)/stamps/$(METAL_STAGE).sum: $(ECO_DIR)/roir_eco.odb $(METAL_DIR)/changed_registers.txt $(METAL_DIR)/plan.tsv \
                                        eco/metal.tcl $$(METAL_LIBRARY) FORCE
	$(call stamp,METAL_ENGINES METAL_HOLD SPARE_REACH_UM LAYOUT_THREADS)

$(METAL_DIR)/$(METAL_STAGE).odb: $(METAL_DIR)/stamps/$(METAL_STAGE).sum
	@mkdir -p $(METAL_LOGS) $(METAL_DIR)/reports
	@start=$$(date +%s); \
	FLOW_DIR=$(METAL_DIR) ECO_STAGE=$(METAL_STAGE) ECO_FROM=$(ECO_DIR)/roir_eco.odb METAL_CHANGES=$(METAL_DIR)/changed_registers.txt \
	    METAL_PLAN=$(METAL_DIR)/plan.tsv \
	    $(LAYOUT_RUN) eco/metal.tcl \
	    > $(METAL_LOGS)/$(METAL_STAGE).log 2>&1 || { tail -30 $(METAL_LOGS)/$(METAL_STAGE).log; exit 1; }; \
	echo "$(METAL_STAGE) took $$(( $$(date +%s) - start )) s"
	@grep -h "^metal" $(METAL_LOGS)/$(METAL_STAGE).log || true

$(METAL_DIR)/$(METAL_STAGE).def $(METAL_DIR)/$(METAL_STAGE).v: $(METAL_DIR)/$(METAL_STAGE).odb ;

# ----------------------------------------------------------------------------
# Extraction, antennas and figures
# ----------------------------------------------------------------------------
$(METAL_DIR)/$(METAL_STAGE)_slow.spef: $(METAL_DIR)/$(METAL_STAGE).odb eco/extract.tcl
	$(call eco_extract,$(METAL_DIR)/$(METAL_STAGE).def,$(RCX_SLOW) $@ $(RCX_FAST) $(METAL_DIR)/$(METAL_STAGE)_fast.spef \
	    $(RCX_TYPICAL) $(METAL_DIR)/$(METAL_STAGE)_typical.spef,$(METAL_STAGE))

$(METAL_DIR)/$(METAL_STAGE)_fast.spef $(METAL_DIR)/$(METAL_STAGE)_typical.spef: $(METAL_DIR)/$(METAL_STAGE)_slow.spef ;

$(METAL_DIR)/reports/%_antenna.rpt: $(METAL_DIR)/%.odb flow/antenna_check.tcl
	@mkdir -p $(METAL_LOGS) $(@D)
	rm -f $@
	ANTENNA_LEFS="$(ANTENNA_LEFS)" ANTENNA_DEF=$(METAL_DIR)/$*.def ANTENNA_REPORT=$@ $(ANTENNA_CHECK_RUN) \
	    flow/antenna_check.tcl > $(METAL_LOGS)/$*_antenna_check.log 2>&1 || { tail -20 $(METAL_LOGS)/$*_antenna_check.log; exit 1; }
	@test -f $@ || : > $@
	@grep -h "ANT-0002" $(METAL_LOGS)/$*_antenna_check.log || { echo "antenna check: no count of nets"; exit 1; }

# The figures hold the second stepping's limits, and no cell may be added, moved or resized
$(METAL_DIR)/reports/$(METAL_STAGE)_figures.txt: $(METAL_DIR)/$(METAL_STAGE).odb $(METAL_DIR)/$(METAL_STAGE)_slow.spef \
                                                 eco/figures.tcl $(METAL_DIR)/reports/$(METAL_STAGE)_antenna.rpt
	@mkdir -p $(METAL_LOGS)
	@rm -f $@
	FLOW_DIR=$(METAL_DIR) ECO_DESIGN=$(METAL_STAGE) ECO_START_DEF=$(ECO_DIR)/roir_eco.def ECO_FIGURES_METAL_ONLY=1 \
	ECO_FIGURES_ANTENNA=$(METAL_DIR)/reports/$(METAL_STAGE)_antenna.rpt $(LAYOUT_RUN) eco/figures.tcl \
	    > $(METAL_LOGS)/figures.log 2>&1 \
	    || { cat $@ 2>/dev/null; grep -h -e "^FAIL" -e "^Error" $(METAL_LOGS)/figures.log; rm -f $@; exit 1; }
	@cat $@
	@grep -h "^PASS" $(METAL_LOGS)/figures.log

# Nets that made way for the change, against the second stepping's DEF; no clock net may move
$(METAL_DIR)/reports/$(METAL_STAGE)_rerouted.txt: $(METAL_DIR)/$(METAL_STAGE).odb eco/metal_nets.py
	python3 eco/metal_nets.py $(ECO_DIR)/roir_eco.def $(METAL_DIR)/$(METAL_STAGE).def \
	    $(METAL_DIR)/reports/$(METAL_STAGE)_nets.txt $@ || { rm -f $@; exit 1; }

# Setup and hold of the paths through every used spare, on the sign-off's wires
$(METAL_DIR)/reports/$(METAL_STAGE)_paths.txt: $(METAL_DIR)/$(METAL_STAGE).odb $(METAL_DIR)/$(METAL_STAGE)_slow.spef \
                                               eco/metal_paths.tcl
	@mkdir -p $(METAL_LOGS)
	FLOW_DIR=$(METAL_DIR) ECO_DESIGN=$(METAL_STAGE) $(LAYOUT_RUN) eco/metal_paths.tcl > $(METAL_LOGS)/paths.log 2>&1 \
	    || { tail -20 $(METAL_LOGS)/paths.log; rm -f $@; exit 1; }
	@grep -h "^metal" $(METAL_LOGS)/paths.log

# The figures must fail on a layout that moved a cell: the start given is the first stepping's,
# whose cells the second stepping added to
figures-metal-negative: $(METAL_DIR)/$(METAL_STAGE).odb $(METAL_DIR)/$(METAL_STAGE)_slow.spef eco/figures.tcl \
                        $(METAL_DIR)/reports/$(METAL_STAGE)_antenna.rpt
	@mkdir -p $(METAL_DIR)/check
	@if FLOW_DIR=$(METAL_DIR) ECO_DESIGN=$(METAL_STAGE) ECO_START_DEF=$(FLOW_DIR)/6_final.def ECO_FIGURES_METAL_ONLY=1 \
	    ECO_FIGURES_ANTENNA=$(METAL_DIR)/reports/$(METAL_STAGE)_antenna.rpt $(LAYOUT_RUN) eco/figures.tcl \
	    > $(METAL_DIR)/check/figures.log 2>&1; then \
	    echo "figures-metal-negative: the figures passed added cells in a change of metal alone"; exit 1; fi
	@grep "^FAIL  eco_figures .*in a change of metal alone" $(METAL_DIR)/check/figures.log

$(METAL_DIR)/$(METAL_STAGE).gds: $(METAL_DIR)/$(METAL_STAGE).odb flow/gds.py
	$(GDS_RUN) flow/gds.py -rd tech=$(GDS_TECH) -rd "lefs=$(abspath $(TECH_LEF)) $(abspath $(CELL_LEF)) $(abspath $(SRAM_LEF_RUN))" \
	    -rd design=$(METAL_DIR)/$(METAL_STAGE).def -rd "gds_files=$(CELL_GDS) $(SRAM_GDS)" -rd out=$@ \
	    > $(METAL_LOGS)/gds.log 2>&1 || { tail -20 $(METAL_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(METAL_LOGS)/gds.log

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
hold-share-metal: $(METAL_DIR)/$(METAL_STAGE).odb flow/hold_share.py
	$(HOLD_SHARE) $(METAL_DIR)/$(METAL_STAGE).def $(CELL_LEF)

clocks-metal: $(METAL_DIR)/$(METAL_STAGE)_slow.spef flow/clock_report.tcl
	@mkdir -p $(METAL_LOGS)
	@failed=0; \
	for mode in func shift; do for corner in slow fast typical; do \
	    FLOW_DIR=$(METAL_DIR) CLOCK_STAGE=$(METAL_STAGE) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(CLOCK_REPORT) \
	        > $(METAL_LOGS)/clocks_$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -h -e "^PASS" -e "^OPEN" -e "^FAIL" -e "^Error" $(METAL_LOGS)/clocks_$${mode}_$$corner.log \
	        || { echo "FAIL  no figures in $(METAL_LOGS)/clocks_$${mode}_$$corner.log"; failed=1; }; \
	done; done; \
	test $$failed -eq 0
