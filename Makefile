# ----------------------------------------------------------------------------
# Makefile: synthesis and layout of the router
# ----------------------------------------------------------------------------

include tools/tools.mk
include flow/config.mk

# Other parts of the build keep their make includes beside their sources
-include $(filter-out tools/tools.mk flow/config.mk,$(wildcard */*.mk))

TOP        := roir
BUILD      := build
SYNTH_DIR  := $(BUILD)/synth
FLOW_DIR   := $(BUILD)/flow
KIT_DIR    := $(FLOW_DIR)/kit
STAMPS     := $(FLOW_DIR)/stamps
LOGS       := $(FLOW_DIR)/logs
NETLIST    := $(SYNTH_DIR)/$(TOP).v
UNITS_MAP  := $(SYNTH_DIR)/units.tsv

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
KIT          := $(PDK_ROOT)/sky130A/libs.ref
SRAM         := sky130_sram_2kbyte_1rw1r_32x512_8
TECH_LEF     := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF     := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
CELL_LIB_SLOW:= $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LIB_FAST:= $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
CELL_LIB_TYPICAL := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CELL_GDS     := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS     := $(KIT)/sky130_sram_macros/gds/$(SRAM).gds

# Extraction rules: the largest wires for the slow corner, the smallest for the fast one
RCX          := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
RCX_SLOW     := $(RCX).max.calibre
RCX_FAST     := $(RCX).min.calibre
RCX_TYPICAL  := $(RCX).nom.calibre
SRAM_LEF     := $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
SRAM_LIB     := $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF_RUN := $(KIT_DIR)/$(SRAM).lef
SRAM_LIB_RUN := $(KIT_DIR)/$(SRAM).lib

SDC_FUNC     := constraints/roir_func.sdc
SDC_FILES    := $(wildcard constraints/*.sdc)
RTL_FILES     = $(shell sed -e 's/[#].*//' rtl/files.f)

export TOP FLOW_DIR NETLIST UNITS_MAP SDC_FUNC TECH_LEF CELL_LEF CELL_LIB_SLOW CELL_LIB_FAST SRAM_LEF SRAM_LIB
export SRAM_LEF_RUN SRAM_LIB_RUN DONT_USE_CELLS ROUTE_DONT_USE_CELLS

.PHONY: all synth floorplan scan power place spares spare-map port-skew cts groute route eco final final-negative gds clocks clocks-negative picture picture-routed \
        early check check-negative route-check route-check-negative clean-flow FORCE
.DEFAULT_GOAL := all
all: gds clocks

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the checksums of a step's inputs and the values of its settings, and is
# rewritten only when they change, so a step reruns only when what it reads has changed.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(foreach name,$(1),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_SETTINGS := SYNTH_DONT_USE_CELLS SYNTH_PARAMETERS

synth: $(NETLIST)

$(SYNTH_DIR)/synth.sum: rtl/files.f $(RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(NETLIST): $(SYNTH_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_FILES=rtl/files.f SYNTH_SDC=$(SDC_FUNC) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log || true

# The unit map comes out of the same run
$(UNITS_MAP): $(NETLIST) ;

# ----------------------------------------------------------------------------
# Run-time copies of the SRAM views
# ----------------------------------------------------------------------------
# The LEF gets an antenna gate area on every input pin, so that the router protects the nets
# into the banks, and the Liberty loses the 0.04 ns pin slew limit, which no cell meets.
$(SRAM_LEF_RUN): $(SRAM_LEF)
	@mkdir -p $(@D)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(SRAM_LIB_RUN): $(SRAM_LIB)
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

KIT_COPIES := $(SRAM_LEF_RUN) $(SRAM_LIB_RUN)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage reads the one before and writes its database, DEF, reports and log.
FLOOR_SETTINGS := DONT_USE_CELLS FLOOR_DIE_UTILIZATION FLOOR_ASPECT FLOOR_CEILING_UM2 \
                  FLOOR_MARGIN_X_UM FLOOR_MARGIN_Y_UM FLOOR_HALO_UM FLOOR_ROW_MIN_UM \
                  FLOOR_TRACK_SHARE FLOOR_LOCAL_DENSITY FLOOR_TAP_DISTANCE FLOOR_CHANNEL_DEMAND \
                  FLOOR_MIDDLE_UM FLOOR_ROW_B_CONTROL FLOOR_REGISTER_BAND FLOOR_LANE_BAND \
                  POWER_STRAP_WIDTH POWER_MET4_PITCH ROUTE_LAYERS
POWER_SETTINGS := FLOOR_HALO_UM POWER_STRAP_WIDTH POWER_MET4_PITCH POWER_MET5_PITCH
PLACE_SETTINGS := DONT_USE_CELLS FLOOR_HALO_UM PLACE_DENSITY PLACE_ROUTABILITY PLACE_MOUTH_UM PLACE_CELL_CHANNELS PLACE_BANK_REACH_UM PLACE_AT_LOADS SCAN_CORE_CHAINS \
                  ROUTE_LAYERS SLEW_MARGIN RCX_SLOW
SPARE_SETTINGS := DONT_USE_CELLS PLACE_MOUTH_UM SPARE_MIX SPARE_CLUSTER_CELLS SPARE_REACH_UM SPARE_SELECTS SPARE_PART_UM SPARE_PART_BITS SPARE_FLOP_CLEAR_UM \
                  SPARE_GATE_ROOM_UM \
                  SCAN_CORE_CHAINS
CTS_SETTINGS   := DONT_USE_CELLS FLOOR_HALO_UM CLOCK_LEAF_SIZE CLOCK_LEAF_SPAN CLOCK_SINK_SLEW CLOCK_SPLIT_CAP CLOCK_ITEM_SPLIT_CAP CLOCK_LEAF_SPLIT_SLEW CLOCK_LATE_GATES CLOCK_LATE_STAGES CLOCK_NEAR_FAR CLOCK_NEAR_DIST HOLD_MARGIN SLEW_MARGIN ROUTE_LAYERS \
                  RCX_SLOW
ROUTE_SETTINGS := DONT_USE_CELLS ROUTE_DONT_USE_CELLS FLOOR_HALO_UM HOLD_MARGIN ROUTE_HOLD_MARGIN ROUTE_SETUP_MARGIN SLEW_MARGIN ROUTE_LAYERS ANTENNA_MARGIN RCX_SLOW
FINAL_SETTINGS := DONT_USE_CELLS ROUTE_DONT_USE_CELLS FLOOR_HALO_UM ROUTE_LAYERS

export $(FLOOR_SETTINGS) $(POWER_SETTINGS) $(PLACE_SETTINGS) $(SPARE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(FINAL_SETTINGS)
export LAYOUT_THREADS RCX_SLOW RCX_FAST RCX_TYPICAL CELL_LIB_TYPICAL

LIBRARY := flow/setup.tcl flow/regions.tcl flow/reports.tcl $(LAYOUT_HOOKS) $(SDC_FILES) $(KIT_COPIES)

floorplan: $(FLOW_DIR)/1_floorplan.odb
scan:      $(FLOW_DIR)/2_scan.odb
power:     $(FLOW_DIR)/3_power.odb
place:     $(FLOW_DIR)/4_place.odb
spares:    $(FLOW_DIR)/4_1_spares.odb
cts:       $(FLOW_DIR)/5_1_cts.odb
groute:    $(FLOW_DIR)/5_2_groute.odb
route:     $(FLOW_DIR)/5_3_route.odb
eco:       $(FLOW_DIR)/5_8_antenna.odb
final:     $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/reports/6_final_figures.txt

$(STAMPS)/1_floorplan.sum: $(NETLIST) $(UNITS_MAP) flow/floorplan.tcl flow/scan_chains.tcl $(LIBRARY) FORCE
	$(call stamp,$(FLOOR_SETTINGS))
$(STAMPS)/2_scan.sum: $(FLOW_DIR)/1_floorplan.odb flow/scan.tcl flow/scan_chains.tcl $(LIBRARY) FORCE
	$(call stamp,)
$(STAMPS)/3_power.sum: $(FLOW_DIR)/2_scan.odb flow/power.tcl $(LIBRARY) FORCE
	$(call stamp,$(POWER_SETTINGS))
$(STAMPS)/4_place.sum: $(FLOW_DIR)/3_power.odb flow/place.tcl flow/scan_chains.tcl $(LIBRARY) FORCE
	$(call stamp,$(PLACE_SETTINGS))
$(STAMPS)/4_1_spares.sum: $(FLOW_DIR)/4_place.odb flow/spares.tcl flow/port_registers.tcl $(UNITS_MAP) $(LIBRARY) FORCE
	$(call stamp,$(SPARE_SETTINGS))
$(STAMPS)/5_1_cts.sum: $(FLOW_DIR)/4_1_spares.odb flow/cts.tcl flow/port_registers.tcl $(LIBRARY) FORCE
	$(call stamp,$(CTS_SETTINGS))
$(STAMPS)/5_2_groute.sum: $(FLOW_DIR)/5_1_cts.odb flow/groute.tcl $(LIBRARY) FORCE
	$(call stamp,$(ROUTE_SETTINGS) PLACE_MOUTH_UM PLACE_CELL_CHANNELS)
$(STAMPS)/5_3_route.sum: $(FLOW_DIR)/5_2_groute.odb flow/route.tcl flow/stubs.tcl $(LIBRARY) FORCE
	$(call stamp,$(ROUTE_SETTINGS) LAYOUT_THREADS)
$(STAMPS)/5_4_antenna.sum: $(FLOW_DIR)/5_3_route.odb $(FLOW_DIR)/reports/5_3_route_antenna.rpt flow/antenna.tcl $(LIBRARY) FORCE
	$(call stamp,$(ROUTE_SETTINGS) LAYOUT_THREADS)
$(STAMPS)/5_5_antenna.sum: $(FLOW_DIR)/5_4_antenna.odb $(FLOW_DIR)/reports/5_4_antenna_antenna.rpt flow/antenna.tcl $(LIBRARY) FORCE
	$(call stamp,$(ROUTE_SETTINGS) LAYOUT_THREADS)
$(STAMPS)/5_6_eco.sum: $(FLOW_DIR)/5_5_antenna.odb flow/eco.tcl $(LIBRARY) FORCE
	$(call stamp,$(ROUTE_SETTINGS) PLACE_AT_LOADS LAYOUT_THREADS)
$(STAMPS)/5_7_antenna.sum: $(FLOW_DIR)/5_6_eco.odb $(FLOW_DIR)/reports/5_6_eco_antenna.rpt flow/antenna.tcl $(LIBRARY) FORCE
	$(call stamp,$(ROUTE_SETTINGS) LAYOUT_THREADS)
$(STAMPS)/5_8_antenna.sum: $(FLOW_DIR)/5_7_antenna.odb $(FLOW_DIR)/reports/5_7_antenna_antenna.rpt flow/antenna.tcl $(LIBRARY) FORCE
	$(call stamp,$(ROUTE_SETTINGS) LAYOUT_THREADS)
$(STAMPS)/6_final.sum: $(FLOW_DIR)/5_8_antenna.odb flow/final.tcl $(LIBRARY) FORCE
	$(call stamp,$(FINAL_SETTINGS))

# The script of a stage is named by the last word of the stage
$(FLOW_DIR)/%.odb: $(STAMPS)/%.sum
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(LAYOUT_RUN) flow/$(lastword $(subst _, ,$*)).tcl > $(LOGS)/$*.log 2>&1 || { tail -30 $(LOGS)/$*.log; exit 1; }; \
	echo "$* took $$(( $$(date +%s) - start )) s"
	@grep -h "^stage " $(LOGS)/$*.log || true

# The antenna stages each read OpenROAD's antenna check of the stage before: the detailed route,
# the first antenna stage, whose new wires can break the rule again, the ECO, and the third
# antenna stage, whose repair after its antenna buffers can undo a gate it made larger (on run I's
# layout it sized the buffer at scan_in[8] back down, and that net stayed over the rule). The ECO's
# repairs come after the first two, so that the buffers that those add are timed and repaired:
# an antenna buffer added after the repairs left a bank's write data 0.10 ns late. Every stage is
# timed on the sign-off's wires below, and the final figures fail on a net left over a rule. The
# check takes the flow platform's technology and cell LEF, as the sign-off's
# antenna check does: with the kit's LEF the same layout had no net over a rule where the
# sign-off found 63.
ANTENNA_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF_RUN)

$(FLOW_DIR)/5_4_antenna.odb: export ANTENNA_FROM   = 5_3_route
$(FLOW_DIR)/5_5_antenna.odb: export ANTENNA_FROM   = 5_4_antenna
$(FLOW_DIR)/5_7_antenna.odb: export ANTENNA_FROM   = 5_6_eco
$(FLOW_DIR)/5_8_antenna.odb: export ANTENNA_FROM   = 5_7_antenna
$(FLOW_DIR)/5_4_antenna.odb: export ANTENNA_STAGE  = 5_4_antenna
$(FLOW_DIR)/5_5_antenna.odb: export ANTENNA_STAGE  = 5_5_antenna
$(FLOW_DIR)/5_7_antenna.odb: export ANTENNA_STAGE  = 5_7_antenna
$(FLOW_DIR)/5_8_antenna.odb: export ANTENNA_STAGE  = 5_8_antenna

$(FLOW_DIR)/reports/%_antenna.rpt: $(FLOW_DIR)/%.odb flow/antenna_check.tcl
	@mkdir -p $(LOGS)
	rm -f $@
	ANTENNA_LEFS="$(ANTENNA_LEFS)" ANTENNA_DEF=$(FLOW_DIR)/$*.def ANTENNA_REPORT=$@ $(ANTENNA_CHECK_RUN) flow/antenna_check.tcl \
	    > $(LOGS)/$*_antenna_check.log 2>&1 || { tail -20 $(LOGS)/$*_antenna_check.log; exit 1; }
	@test -f $@ || : > $@
	@grep -h "ANT-0002" $(LOGS)/$*_antenna_check.log || { echo "antenna check: no count of nets"; exit 1; }

# ----------------------------------------------------------------------------
# Extraction and final timing
# ----------------------------------------------------------------------------
# The final layout is extracted as the sign-off extracts it: OpenROAD's extractor reads the DEF
# with the platform's LEF and the kit's cut resistances, one corner a session with that corner's
# rules. The router's own extractor, on the same rules and cuts, read single paths up to 0.35 ns
# apart from it, chiefly on the clock trunk's double-width wires (run record timing_correlation).
FINAL_SPEFS      := $(foreach corner,slow fast typical,$(FLOW_DIR)/6_final_$(corner).spef)
EXTRACT_CORNERS  := slow:$(RCX_SLOW) fast:$(RCX_FAST) typical:$(RCX_TYPICAL)

$(FINAL_SPEFS) &: $(FLOW_DIR)/6_final.odb flow/extract.tcl $(TECH_LEF) $(SRAM_LEF_RUN)
	@mkdir -p $(LOGS)
	@rm -f $(FINAL_SPEFS)
	@start=$$(date +%s); failed=0; pids=; \
	for pair in $(EXTRACT_CORNERS); do \
	    corner=$${pair%%:*}; \
	    EXTRACT_LEFS="$(ANTENNA_LEFS)" EXTRACT_DEF=$(FLOW_DIR)/6_final.def EXTRACT_CORNER=$$corner \
	    EXTRACT_RULES=$${pair#*:} EXTRACT_SPEF=$(FLOW_DIR)/6_final_$$corner.spef \
	    $(EXTRACT_RUN) flow/extract.tcl > $(LOGS)/extract_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for spef in $(FINAL_SPEFS); do test -s $$spef || { echo "extraction: $$spef not written"; failed=1; }; done; \
	if [ $$failed -ne 0 ]; then tail -20 $(LOGS)/extract_*.log; rm -f $(FINAL_SPEFS); exit 1; fi; \
	echo "extraction took $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Every routed stage on the sign-off's wires
# ----------------------------------------------------------------------------
# Each stage from detailed routing on changes wires or cells, so each is extracted as the final
# layout is, checked for antennas and timed, and the final figures wait for all of them. The
# stages' lines make the table reports/stages.txt. The extractions and timings of different
# stages are independent, so they run side by side under make -j.
ROUTED_STAGES := 5_3_route 5_4_antenna 5_5_antenna 5_6_eco 5_7_antenna 5_8_antenna 6_final
STAGE_LINES   := $(foreach stage,$(ROUTED_STAGES),$(FLOW_DIR)/reports/$(stage)_stage.txt)

$(FLOW_DIR)/timing/%_slow.spef $(FLOW_DIR)/timing/%_fast.spef: $(FLOW_DIR)/%.odb flow/extract.tcl $(TECH_LEF) $(SRAM_LEF_RUN)
	@mkdir -p $(LOGS) $(@D)
	@failed=0; pids=; \
	for pair in slow:$(RCX_SLOW) fast:$(RCX_FAST); do \
	    corner=$${pair%%:*}; \
	    EXTRACT_LEFS="$(ANTENNA_LEFS)" EXTRACT_DEF=$(FLOW_DIR)/$*.def EXTRACT_CORNER=$$corner \
	    EXTRACT_RULES=$${pair#*:} EXTRACT_SPEF=$(@D)/$*_$$corner.spef \
	    $(EXTRACT_RUN) flow/extract.tcl > $(LOGS)/$*_extract_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in slow fast; do test -s $(@D)/$*_$$corner.spef || { echo "extraction: $*_$$corner.spef not written"; failed=1; }; done; \
	if [ $$failed -ne 0 ]; then tail -20 $(LOGS)/$*_extract_*.log; rm -f $(@D)/$*_*.spef; exit 1; fi

$(FLOW_DIR)/reports/%_stage.txt: $(FLOW_DIR)/%.odb $(FLOW_DIR)/timing/%_slow.spef $(FLOW_DIR)/reports/%_antenna.rpt \
                                 flow/stage_timing.tcl $(LIBRARY)
	@mkdir -p $(LOGS)
	@rm -f $@
	TIMING_STAGE=$* TIMING_SPEFS=$(FLOW_DIR)/timing/$* TIMING_ANTENNA_REPORT=$(FLOW_DIR)/reports/$*_antenna.rpt \
	    $(LAYOUT_RUN) flow/stage_timing.tcl > $(LOGS)/$*_stage.log 2>&1 || { tail -20 $(LOGS)/$*_stage.log; exit 1; }
	@test -s $@ || { echo "stage timing: $@ not written"; exit 1; }

# The final stage is timed on the extraction of the figures
$(FLOW_DIR)/reports/6_final_stage.txt: $(FLOW_DIR)/6_final.odb $(FINAL_SPEFS) $(FLOW_DIR)/reports/6_final_antenna.rpt \
                                       flow/stage_timing.tcl $(LIBRARY)
	@mkdir -p $(LOGS)
	@rm -f $@
	TIMING_STAGE=6_final TIMING_SPEFS=$(FLOW_DIR)/6_final TIMING_ANTENNA_REPORT=$(FLOW_DIR)/reports/6_final_antenna.rpt \
	    $(LAYOUT_RUN) flow/stage_timing.tcl > $(LOGS)/6_final_stage.log 2>&1 || { tail -20 $(LOGS)/6_final_stage.log; exit 1; }
	@test -s $@ || { echo "stage timing: $@ not written"; exit 1; }

STAGE_JOBS ?= 3

$(FLOW_DIR)/reports/stages.txt: $(foreach stage,$(ROUTED_STAGES),$(FLOW_DIR)/$(stage).odb) $(FINAL_SPEFS) \
                                flow/stage_timing.tcl flow/extract.tcl flow/antenna_check.tcl $(LIBRARY)
	@rm -f $@
	$(MAKE) --no-print-directory -j$(STAGE_JOBS) $(STAGE_LINES)
	cat $(STAGE_LINES) > $@
	@cat $@

# The figures are the last step of the first stepping: setup or hold under FINAL_SLACK_FLOOR at
# either corner on the sign-off's wires, a net over 1.5 ns that FINAL_PENDING does not list, or a
# net over an antenna rule, stops the build here
FINAL_SLACK_FLOOR ?= 0.0
FINAL_PENDING     ?= signoff/pending
export FINAL_SLACK_FLOOR FINAL_PENDING

$(FLOW_DIR)/reports/6_final_figures.txt: $(FLOW_DIR)/6_final.odb $(FINAL_SPEFS) flow/final_timing.tcl $(LIBRARY) \
                                         $(FLOW_DIR)/reports/stages.txt $(FLOW_DIR)/reports/6_final_antenna.rpt $(FINAL_PENDING)
	@mkdir -p $(LOGS)
	@rm -f $@
	FINAL_ANTENNA_REPORT=$(FLOW_DIR)/reports/6_final_antenna.rpt $(LAYOUT_RUN) flow/final_timing.tcl \
	    > $(LOGS)/6_final_timing.log 2>&1 || { tail -30 $(LOGS)/6_final_timing.log; rm -f $@; exit 1; }
	@grep -h -e "^PASS" -e "^OPEN" -e "^FAIL" $(LOGS)/6_final_timing.log

# The final timing must stop the build where the floor is set to 10 ns, which no path has in hand,
# and where the antenna report names a net
final-negative: $(FLOW_DIR)/6_final.odb $(FINAL_SPEFS) flow/final_timing.tcl $(FLOW_DIR)/reports/6_final_antenna.rpt
	@mkdir -p $(FLOW_DIR)/check/final/reports
	@for file in 6_final.odb 6_final_slow.spef 6_final_fast.spef; do \
	    ln -sf $(abspath $(FLOW_DIR))/$$file $(FLOW_DIR)/check/final/$$file; done
	@printf 'Net: final_check_net\n  Pin:   final_check/A (sky130_fd_sc_hd__buf_1)\n' > $(FLOW_DIR)/check/final/antenna.rpt
	@: > $(FLOW_DIR)/check/final/no_pending
	@if FLOW_DIR=$(FLOW_DIR)/check/final FINAL_SLACK_FLOOR=10.0 FINAL_ANTENNA_REPORT=$(FLOW_DIR)/check/final/antenna.rpt \
	    FINAL_PENDING=$(FLOW_DIR)/check/final/no_pending \
	    $(LAYOUT_RUN) flow/final_timing.tcl > $(FLOW_DIR)/check/final/timing.log 2>&1; then \
	    echo "final-negative: the final timing passed a slack floor of 10 ns and a net over an antenna rule"; exit 1; fi
	@grep "^FAIL  final_timing  slow setup WNS .*under 10.000 ns" $(FLOW_DIR)/check/final/timing.log
	@grep "^FAIL  final_timing  1 nets over an antenna rule" $(FLOW_DIR)/check/final/timing.log
	@worst=$$(sed -n 's/^FAIL  final_timing  slow setup WNS \(-*[0-9.]*\) ns.*/\1/p' $(FLOW_DIR)/check/final/timing.log); \
	echo "route_setup  setup down to $$(echo "$$worst + 0.001" | bc) ns" > $(FLOW_DIR)/check/final/row_above; \
	echo "route_setup  setup down to $$(echo "$$worst - 0.001" | bc) ns" > $(FLOW_DIR)/check/final/row_below; \
	for row in above below; do \
	    FLOW_DIR=$(FLOW_DIR)/check/final FINAL_SLACK_FLOOR=10.0 FINAL_ANTENNA_REPORT=$(FLOW_DIR)/check/final/antenna.rpt \
	    FINAL_PENDING=$(FLOW_DIR)/check/final/row_$$row \
	    $(LAYOUT_RUN) flow/final_timing.tcl > $(FLOW_DIR)/check/final/timing_$$row.log 2>&1; \
	done; \
	grep "^FAIL  final_timing  slow setup WNS .*under 10.000 ns" $(FLOW_DIR)/check/final/timing_above.log && \
	grep "^OPEN  final_timing  slow setup WNS .*listed in the pending file" $(FLOW_DIR)/check/final/timing_below.log

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The kit's layer technology file for the flow's platform maps the DEF's layers.
GDS_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/gds.py
	$(GDS_RUN) flow/gds.py -rd tech=$(GDS_TECH) -rd "lefs=$(abspath $(TECH_LEF)) $(abspath $(CELL_LEF)) $(abspath $(SRAM_LEF_RUN))" \
	    -rd design=$(FLOW_DIR)/6_final.def -rd "gds_files=$(CELL_GDS) $(SRAM_GDS)" -rd out=$@ \
	    > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(LOGS)/gds.log

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Insertion delay at every sink at the slow corner, and slew at every pin of the trees at each
# corner and mode, for the final layout or the stage named by CLOCK_STAGE.
CLOCK_STAGE            ?= 6_final
CLOCK_INSERTION_LIMIT  ?= 4.0
# The latest sink is held this far under the limit: the second stepping moved it by 6 ps on the
# layout of 788620d and by 12 ps on that of run I, and two builds of one tree from one placement
# gave the same figure (run record clock_tree)
CLOCK_INSERTION_MARGIN ?= 0.02
CLOCK_SLEW_LIMIT       ?= 1.0
CLOCK_PIN_SLEW_TYPICAL ?= 0.15
CLOCK_PENDING          ?= signoff/pending
CLOCK_REPORT = $(LAYOUT_RUN) flow/clock_report.tcl
CLOCK_SPEFS  = $(filter $(FLOW_DIR)/$(CLOCK_STAGE)_%,$(FINAL_SPEFS))
export CLOCK_STAGE CLOCK_INSERTION_LIMIT CLOCK_INSERTION_MARGIN CLOCK_SLEW_LIMIT CLOCK_PIN_SLEW_TYPICAL CLOCK_PENDING

clocks: $(FLOW_DIR)/$(CLOCK_STAGE).odb $(CLOCK_SPEFS) flow/clock_report.tcl $(CLOCK_PENDING)
	@failed=0; \
	for mode in func shift; do for corner in slow fast typical; do \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(CLOCK_REPORT) > $(LOGS)/clocks_$${mode}_$$corner.log 2>&1 \
	        || failed=1; \
	    grep -h -e "^PASS" -e "^OPEN" -e "^FAIL" -e "^Error" $(LOGS)/clocks_$${mode}_$$corner.log \
	        || { echo "FAIL  no figures in $(LOGS)/clocks_$${mode}_$$corner.log"; failed=1; }; \
	done; done; \
	test $$failed -eq 0

# The registers at data ports by their clock arrival, furthest from their mean first, at the slow
# and fast corners
port-skew: $(FLOW_DIR)/$(CLOCK_STAGE).odb $(CLOCK_SPEFS) flow/port_skew.tcl flow/port_registers.tcl
	@for corner in slow fast; do \
	    CLOCK_CORNER=$$corner $(LAYOUT_RUN) flow/port_skew.tcl > $(LOGS)/port_skew_$$corner.log 2>&1 \
	        || { tail -20 $(LOGS)/port_skew_$$corner.log; exit 1; }; \
	    grep -h "^port_skew" $(LOGS)/port_skew_$$corner.log; \
	done

# The report must fail on an insertion limit set below what the tree measures, with a pending
# list that lacks the insertion row, and with the pending list's own row, which names only some
# sinks. A row that names every sink fails 1 ps under the latest one and is open 1 ps over it.
clocks-negative: $(FLOW_DIR)/$(CLOCK_STAGE).odb $(CLOCK_SPEFS) flow/clock_report.tcl
	@mkdir -p $(FLOW_DIR)/check
	@: > $(FLOW_DIR)/check/no_pending
	@if CLOCK_REPORT_DIR=$(FLOW_DIR)/check CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_INSERTION_LIMIT=2.0 CLOCK_PENDING=$(FLOW_DIR)/check/no_pending \
	    $(CLOCK_REPORT) > $(FLOW_DIR)/check/clocks_limit.log 2>&1; then \
	    echo "clocks-negative: the clock report passed an insertion limit of 2.0 ns"; exit 1; fi
	@grep "^FAIL  clock_insertion  core_clk func slow insertion" $(FLOW_DIR)/check/clocks_limit.log
	@if CLOCK_REPORT_DIR=$(FLOW_DIR)/check CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_INSERTION_MARGIN=2.0 CLOCK_PENDING=$(FLOW_DIR)/check/no_pending \
	    $(CLOCK_REPORT) > $(FLOW_DIR)/check/clocks_margin.log 2>&1; then \
	    echo "clocks-negative: the clock report passed a margin of 2.0 ns under the 4.0 ns limit"; exit 1; fi
	@grep "^FAIL  clock_insertion  core_clk func slow insertion .*less a margin of 2.000 ns" $(FLOW_DIR)/check/clocks_margin.log
	@if CLOCK_REPORT_DIR=$(FLOW_DIR)/check CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_INSERTION_LIMIT=2.0 \
	    $(CLOCK_REPORT) > $(FLOW_DIR)/check/clocks_row.log 2>&1; then \
	    echo "clocks-negative: with $(CLOCK_PENDING) the clock report passed sinks that its rows do not name"; exit 1; fi
	@grep "^FAIL  clock_insertion  core_clk func slow insertion .* not in the pending row" $(FLOW_DIR)/check/clocks_row.log
	@latest=$$(sed -n 's/^FAIL  clock_insertion  core_clk func slow insertion up to \([0-9.]*\) ns.*/\1/p' \
	    $(FLOW_DIR)/check/clocks_limit.log); \
	echo "clock_insertion  $(CLOCK_STAGE) * <= $$(echo "$$latest - 0.001" | bc) ns" > $(FLOW_DIR)/check/row_below; \
	echo "clock_insertion  $(CLOCK_STAGE) * <= $$(echo "$$latest + 0.001" | bc) ns" > $(FLOW_DIR)/check/row_above; \
	if CLOCK_REPORT_DIR=$(FLOW_DIR)/check CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_INSERTION_LIMIT=2.0 CLOCK_PENDING=$(FLOW_DIR)/check/row_below \
	    $(CLOCK_REPORT) > $(FLOW_DIR)/check/clocks_row_below.log 2>&1; then \
	    echo "clocks-negative: a row 1 ps under the latest sink passed it"; exit 1; fi; \
	grep "^FAIL  clock_insertion  core_clk func slow insertion .* not in the pending row" $(FLOW_DIR)/check/clocks_row_below.log; \
	CLOCK_REPORT_DIR=$(FLOW_DIR)/check CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_INSERTION_LIMIT=2.0 CLOCK_PENDING=$(FLOW_DIR)/check/row_above \
	    $(CLOCK_REPORT) > $(FLOW_DIR)/check/clocks_row_above.log 2>&1; \
	grep "^OPEN  clock_insertion  core_clk func slow insertion .*within the pending row's figure" $(FLOW_DIR)/check/clocks_row_above.log

# ----------------------------------------------------------------------------
# Picture, early sign-off and floorplan check
# ----------------------------------------------------------------------------
picture: $(FLOW_DIR)/roir_placed.png
picture-routed: $(FLOW_DIR)/roir_routed.png

$(FLOW_DIR)/roir_routed.png: $(FLOW_DIR)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_FILE=$@ $(PICTURE_RUN) flow/picture.tcl > $(LOGS)/picture_routed.log 2>&1 \
	    || { tail -20 $(LOGS)/picture_routed.log; exit 1; }

# The spare clusters on the placed layout, drawn without the layout tools
spare-map: $(FLOW_DIR)/spare_map.png

$(FLOW_DIR)/spare_map.png: $(FLOW_DIR)/4_1_spares.odb flow/spare_map.py
	python3 flow/spare_map.py $(FLOW_DIR)/4_1_spares.def $(SRAM_LEF_RUN) $@

$(FLOW_DIR)/roir_placed.png: $(FLOW_DIR)/4_place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/4_place.def PICTURE_FILE=$@ $(PICTURE_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	    || { tail -20 $(LOGS)/picture.log; exit 1; }

# Both steppings' configurations on the placed layout with its spares
early: $(FLOW_DIR)/4_1_spares.odb
	$(SIGNOFF_EARLY) signoff/roir.toml --early $(FLOW_DIR)/4_1_spares.def --out $(FLOW_DIR)/early
	$(SIGNOFF_EARLY) signoff/roir_eco.toml --early $(FLOW_DIR)/4_1_spares.def --out $(FLOW_DIR)/early-eco

CHECK_FLOORPLAN = python3 flow/check_floorplan.py flow/config.mk

check: $(FLOW_DIR)/4_1_spares.odb flow/check_floorplan.py signoff/pending
	$(CHECK_FLOORPLAN) --units $(UNITS_MAP) --selects-table $(FLOW_DIR)/reports/4_1_spares_selects.txt \
	    $(FLOW_DIR)/2_scan.def $(FLOW_DIR)/4_1_spares.def $(CELL_LEF) $(SRAM_LEF_RUN)

# The check must fail on a layout whose bank 1 is turned like bank 0, its write edge away from
# its write channel, even with a pending row keyed bank_orientation (no row opens a check of
# several words but the spare checks judged item by item), on a utilization miss that no pending row lists, on a layout without spare
# cluster 007, its cells and nets, on a spare input moved from its own cluster's tie to the
# next cluster's, and on the placed layout judged against twice the bits of either polarity
# that the spare rule gives every part of a unit's registers (SPARE_PART_BITS 16 for 8): the
# shared parts alone must fail. Without the logic of the clusters that the spare stage added
# for a unit or part still short when counted as placed (named in its log, "cluster N added
# there"), those are short again. A pending row then opens neither when it names another part or
# a count above the one measured, and both when it names them at their measured counts. A
# layout to which the stage added no cluster gives no such case, and this target fails.
check-negative: $(FLOW_DIR)/4_1_spares.odb flow/check_floorplan.py
	@mkdir -p $(FLOW_DIR)/check
	sed -e '/^    - g_bank\\\[1\\\]\.u_bank\.u_sram /s/ FW ;$$/ W ;/' $(FLOW_DIR)/4_1_spares.def > $(FLOW_DIR)/check/turned_bank.def
	{ cat signoff/pending; echo "bank_orientation  a key of several words: opens nothing"; } > $(FLOW_DIR)/check/turned_bank.pending
	@if $(CHECK_FLOORPLAN) --units $(UNITS_MAP) $(FLOW_DIR)/2_scan.def $(FLOW_DIR)/check/turned_bank.def $(CELL_LEF) $(SRAM_LEF_RUN) \
	    $(FLOW_DIR)/check/turned_bank.pending > $(FLOW_DIR)/check/turned_bank.log; then \
	    echo "check-negative: the floorplan check passed a turned bank"; exit 1; fi
	@grep "^FAIL  bank orientation" $(FLOW_DIR)/check/turned_bank.log
	@: > $(FLOW_DIR)/check/no_pending
	@if $(CHECK_FLOORPLAN) --units $(UNITS_MAP) $(FLOW_DIR)/2_scan.def $(FLOW_DIR)/4_1_spares.def $(CELL_LEF) $(SRAM_LEF_RUN) \
	    $(FLOW_DIR)/check/no_pending > $(FLOW_DIR)/check/no_pending.log; then \
	    echo "check-negative: the floorplan check passed a utilization miss that no pending row lists"; exit 1; fi
	@grep "FAIL  utilization" $(FLOW_DIR)/check/no_pending.log
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text = re.sub(r"(?m)^    - spare_007_[^;]*;\n", "", text); \
	    open(sys.argv[2], "w").write(re.sub(r" \( spare_007_\S+ \S+ \)", "", text))' \
	    $(FLOW_DIR)/4_1_spares.def $(FLOW_DIR)/check/missing_cluster.def
	@if $(CHECK_FLOORPLAN) --units $(UNITS_MAP) $(FLOW_DIR)/2_scan.def $(FLOW_DIR)/check/missing_cluster.def $(CELL_LEF) $(SRAM_LEF_RUN) \
	    > $(FLOW_DIR)/check/missing_cluster.log; then \
	    echo "check-negative: the floorplan check passed a layout without spare cluster 007"; exit 1; fi
	@grep "^FAIL  spare clusters .*missing 007" $(FLOW_DIR)/check/missing_cluster.log
	sed -e 's/ ( spare_007_nand2_0 A )//' -e 's/^\(    - spare_008_tie\) /\1 ( spare_007_nand2_0 A ) /' \
	    $(FLOW_DIR)/4_1_spares.def > $(FLOW_DIR)/check/untied_input.def
	@if $(CHECK_FLOORPLAN) --units $(UNITS_MAP) $(FLOW_DIR)/2_scan.def $(FLOW_DIR)/check/untied_input.def $(CELL_LEF) $(SRAM_LEF_RUN) \
	    > $(FLOW_DIR)/check/untied_input.log; then \
	    echo "check-negative: the floorplan check passed a spare input on another cluster's tie"; exit 1; fi
	@grep "^FAIL  spare ties .*spare_007_nand2_0/A on spare_008_tie" $(FLOW_DIR)/check/untied_input.log
	sed -e 's/^SPARE_PART_BITS *=.*/SPARE_PART_BITS = 16/' flow/config.mk > $(FLOW_DIR)/check/part_bits.mk
	grep -v '^spare_parts_shared ' signoff/pending > $(FLOW_DIR)/check/part_pending
	@if python3 flow/check_floorplan.py $(FLOW_DIR)/check/part_bits.mk --units $(UNITS_MAP) $(FLOW_DIR)/2_scan.def \
	    $(FLOW_DIR)/4_1_spares.def $(CELL_LEF) $(SRAM_LEF_RUN) $(FLOW_DIR)/check/part_pending > $(FLOW_DIR)/check/part_bits.log; then \
	    echo "check-negative: the floorplan check passed spares placed for 8 bits against a rule of 16"; exit 1; fi
	@grep "^FAIL  spare parts shared .* short" $(FLOW_DIR)/check/part_bits.log
	@test "$$(grep -c '^FAIL' $(FLOW_DIR)/check/part_bits.log)" = 1 || { \
	    echo "check-negative: a rule of 16 bits failed more than the shared parts"; exit 1; }
	python3 -c 'import re, sys; added = re.findall(r"cluster (\d+) added there", open(sys.argv[1]).read()); \
	    added or sys.exit("check-negative: the spare stage added no cluster, so no layout short of spares is made"); \
	    print("clusters taken away:", " ".join(added)); text = open(sys.argv[2]).read(); \
	    cells = r"spare_(%s)_(mux2|a21o|nand2|a21oi|o21ai|buf)_\d+" % "|".join(added); \
	    text = re.sub(r"(?m)^    - %s [^;]*;\n" % cells, "", text); \
	    open(sys.argv[3], "w").write(re.sub(r" \( %s \S+ \)" % cells, "", text))' \
	    $(FLOW_DIR)/logs/4_1_spares.log $(FLOW_DIR)/4_1_spares.def $(FLOW_DIR)/check/short_spares.def
	grep -v -e '^spare_selects ' -e '^spare_parts_shared ' signoff/pending > $(FLOW_DIR)/check/short_pending
	@if $(CHECK_FLOORPLAN) --units $(UNITS_MAP) $(FLOW_DIR)/2_scan.def $(FLOW_DIR)/check/short_spares.def $(CELL_LEF) $(SRAM_LEF_RUN) \
	    $(FLOW_DIR)/check/short_pending > $(FLOW_DIR)/check/short_spares.log; then \
	    echo "check-negative: the floorplan check passed a unit and a part short of spares"; exit 1; fi
	@grep "^FAIL  spare selects .*short" $(FLOW_DIR)/check/short_spares.log
	@grep "^FAIL  spare parts shared .*short" $(FLOW_DIR)/check/short_spares.log
	@log=$(FLOW_DIR)/check/short_spares.log; \
	unit=$$(sed -n 's/^FAIL  spare selects .*short (mux2\/buf_8): \([^ ]*\) \([0-9]*\)\/.*/\1 >= \2 mux2/p' $$log); \
	part=$$(sed -n 's/^FAIL  spare parts shared .*short, first \(.*\): \([0-9]*\)\/[0-9]* \([^ ;]*\).*/\1 >= \2 \3/p' $$log); \
	test -n "$$unit" -a -n "$$part" || { echo "check-negative: no short unit and part read from $$log"; exit 1; }; \
	above() { echo "$$1" | awk '{ $$(NF - 1) += 1; print }'; }; \
	other=$$(python3 -c 'import re, sys; print(re.sub(r"\[(\d+)\]", lambda m: "[%d]" % (int(m.group(1)) + 1), sys.argv[1], 1))' "$$part"); \
	test "$$other" != "$$part" || { echo "check-negative: no other part made from $$part"; exit 1; }; \
	for case in other_part part_above measured; do \
	    case $$case in \
	        other_part) rows="$$(above "$$unit")|$$other";; \
	        part_above) rows="$$unit|$$(above "$$part")";; \
	        measured)   rows="$$unit|$$part";; \
	    esac; \
	    { cat $(FLOW_DIR)/check/short_pending; \
	      echo "spare_selects  $${rows%%|*}: $$case"; echo "spare_parts_shared  $${rows#*|}: $$case"; } > $(FLOW_DIR)/check/$$case.pending; \
	    $(CHECK_FLOORPLAN) --units $(UNITS_MAP) $(FLOW_DIR)/2_scan.def $(FLOW_DIR)/check/short_spares.def $(CELL_LEF) $(SRAM_LEF_RUN) \
	        $(FLOW_DIR)/check/$$case.pending > $(FLOW_DIR)/check/$$case.log; \
	done; \
	grep "^FAIL  spare selects .*not opened by the pending row" $(FLOW_DIR)/check/other_part.log && \
	grep "^FAIL  spare parts shared .*not opened by the pending row" $(FLOW_DIR)/check/other_part.log && \
	grep "^OPEN  spare selects .*opened by the pending row" $(FLOW_DIR)/check/part_above.log && \
	grep "^FAIL  spare parts shared .*not opened by the pending row" $(FLOW_DIR)/check/part_above.log && \
	grep "^OPEN  spare selects .*opened by the pending row" $(FLOW_DIR)/check/measured.log && \
	grep "^OPEN  spare parts shared .*opened by the pending row" $(FLOW_DIR)/check/measured.log || { \
	    echo "check-negative: a pending row opened a spare item that it does not name at or below its count,"; \
	    echo "or failed to open one that it does"; exit 1; }

# Spare cells alone on routed layouts, named in SPARE_LAYOUTS: the first stepping's
# $(FLOW_DIR)/6_final.def, the second stepping's $(ECO_DIR)/roir_eco.def or both. Neither is built
# here, and a layout that is named but missing fails. SPARE_USED names the record of the spares
# that a metal change uses, which leave their ties and stubs.
.PHONY: check-spares
check-spares: flow/check_floorplan.py
	@test -n "$(SPARE_LAYOUTS)" || { \
	    echo "check-spares: name the layouts, as SPARE_LAYOUTS=\"$(FLOW_DIR)/6_final.def $(ECO_DIR)/roir_eco.def\""; exit 1; }
	@failed=0; for layout in $(SPARE_LAYOUTS); do \
	    echo "$$layout"; \
	    reports=$$(dirname $$layout)/reports; \
	    if [ -f $$layout ]; then mkdir -p $$reports; fi; \
	    $(CHECK_FLOORPLAN) --spares-only --units $(UNITS_MAP) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	        --selects-table $$reports/$$(basename $$layout .def)_spare_selects.txt \
	        $$layout $(CELL_LEF) $(SRAM_LEF_RUN) || failed=1; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Route check
# ----------------------------------------------------------------------------
# The final layout in fresh sessions: macros, supplies, wiring and the router's rules once, then
# each mode at each corner on its extracted wires with the constraints as written. A session that
# fails leaves its figures missing, and the comparison fails on them.
ROUTE_CHECK_DIR     := $(FLOW_DIR)/check/route
ROUTE_CHECK_PARTS   := layout func_slow func_fast shift_slow shift_fast
ROUTE_FIGURES       := $(ROUTE_CHECK_DIR)/figures.txt
ROUTE_COMPARE        = python3 flow/route_check.py
export ROUTE_CHECK_STAGE := 6_final

$(ROUTE_FIGURES): $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final_slow.spef $(FLOW_DIR)/6_final_fast.spef \
                  flow/route_check.tcl flow/setup.tcl $(SDC_FILES) $(KIT_COPIES)
	@mkdir -p $(ROUTE_CHECK_DIR) $(LOGS)
	@rm -f $(ROUTE_CHECK_DIR)/*.fig $@
	@start=$$(date +%s); failed=0; \
	for part in $(ROUTE_CHECK_PARTS); do \
	    ROUTE_CHECK_PART=$$part ROUTE_CHECK_FIGURES=$(ROUTE_CHECK_DIR)/$$part.fig \
	    $(LAYOUT_RUN) flow/route_check.tcl > $(LOGS)/route_check_$$part.log 2>&1 \
	        || { echo "FAIL  figures of $$part not made, see $(LOGS)/route_check_$$part.log"; failed=1; }; \
	done; \
	cat $(ROUTE_CHECK_DIR)/*.fig > $@.new 2>/dev/null; \
	echo "route check figures took $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -eq 0 ]; then mv $@.new $@; else $(ROUTE_COMPARE) $@.new; exit 1; fi

route-check: $(ROUTE_FIGURES) flow/route_check.py signoff/pending
	$(ROUTE_COMPARE) $(ROUTE_FIGURES)

# The check must fail on a setup limit moved to 0.5 ns with no pending rows, and on figures that
# lack the slow corner's setup slack.
route-check-negative: $(ROUTE_FIGURES) flow/route_check.py
	@mkdir -p $(FLOW_DIR)/check
	@: > $(FLOW_DIR)/check/no_pending
	@if $(ROUTE_COMPARE) $(ROUTE_FIGURES) $(FLOW_DIR)/check/no_pending --slack-limit 0.5 \
	    > $(FLOW_DIR)/check/route_limit.log; then \
	    echo "route-check-negative: the route check passed a setup limit of 0.5 ns"; exit 1; fi
	@grep "^FAIL  route_setup .*func slow" $(FLOW_DIR)/check/route_limit.log
	@grep -v "^setup_func_slow " $(ROUTE_FIGURES) > $(FLOW_DIR)/check/route_missing.txt
	@if $(ROUTE_COMPARE) $(FLOW_DIR)/check/route_missing.txt > $(FLOW_DIR)/check/route_missing.log; then \
	    echo "route-check-negative: the route check passed without the slow corner's setup slack"; exit 1; fi
	@grep "^FAIL  route_setup .*cannot be read" $(FLOW_DIR)/check/route_missing.log
	@worst=$$(awk '$$1 == "setup_func_slow" { print $$2 }' $(ROUTE_FIGURES)); \
	echo "route_setup  setup down to $$(echo "$$worst + 0.001" | bc) ns" > $(FLOW_DIR)/check/route_row; \
	if $(ROUTE_COMPARE) $(ROUTE_FIGURES) $(FLOW_DIR)/check/route_row --slack-limit 0.5 \
	    > $(FLOW_DIR)/check/route_row.log; then \
	    echo "route-check-negative: the route check passed a setup slack 1 ps under its pending row"; exit 1; fi
	@grep "^FAIL  route_setup .*func slow" $(FLOW_DIR)/check/route_row.log

clean-flow:
	rm -rf $(FLOW_DIR)
