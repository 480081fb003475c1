# ----------------------------------------------------------------------------
# handoff.mk: hand-off views of each stepping and their read-back
# ----------------------------------------------------------------------------

.PHONY: handoff handoff-check handoff-negative

HANDOFF_DIR     := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_RUN      = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_TIMER    = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_KLAYOUT  = klayout -zz -r

# The routed DEF is read with the flow platform's technology and cell LEF, as the sign-off reads it
HANDOFF_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
               $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF_RUN)
export HANDOFF_LEFS

HANDOFF_CORNERS   := slow typical fast
HANDOFF_MODES     := func shift
handoff_pvt_slow    := ss_100C_1v60
handoff_pvt_typical := tt_025C_1v80
handoff_pvt_fast    := ff_n40C_1v95
handoff_key_slow    := SLOW
handoff_key_typical := TYPICAL
handoff_key_fast    := FAST

# Port arcs compared between each Liberty view and the routed timing, as port and clock pairs. A
# view's arc must lie within HANDOFF_ARC_TOLERANCE_PS of the routed figure at the same corner.
HANDOFF_ARC_TOLERANCE_PS := 10
HANDOFF_ARC_LOADS_FF     := 0 20
HANDOFF_ARCS_IN_func     := ing_data[0] core_clk ing_valid[23] core_clk l1a_bcid[5] core_clk l1a_valid core_clk \
                            lane_tready[2] core_clk reg_addr[3] reg_clk reg_req reg_clk
HANDOFF_ARCS_OUT_func    := ing_ready[12] core_clk l1a_ready core_clk lane_tdata[127] core_clk lane_tvalid[0] core_clk \
                            reg_ack reg_clk reg_rdata[31] reg_clk
HANDOFF_ARCS_IN_shift    := scan_in[0] core_clk scan_in[15] core_clk scan_in[16] reg_clk ing_data[0] core_clk
HANDOFF_ARCS_OUT_shift   := scan_out[0] core_clk scan_out[15] core_clk scan_out[16] reg_clk lane_tvalid[0] core_clk

# The parent of the router's read-back leaves this margin round the block: a multiple of every
# routing layer's pitch, so that the block's pins stay on the parent's tracks
HANDOFF_PARENT_MARGIN := 31.28

# A failing session shows its log's end and leaves no product behind
define handoff_session
$(1) > $(2) 2>&1 || { tail -20 $(2); rm -f $(3); exit 1; }
endef

# ----------------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------------
# Arguments: stepping, its database folder, corner
define handoff_corner
$(HANDOFF_DIR)/$(1)/roir_$(handoff_pvt_$(3)).spef: $(2).odb handoff/extract.tcl handoff/setup.tcl $$(SRAM_LEF_RUN)
	@mkdir -p $$(@D)/logs
	@start=$$$$(date +%s); \
	$$(call handoff_session,HANDOFF_DEF=$(2).def HANDOFF_CORNER=$(3) HANDOFF_SPEF=$$@ \
	    $$(HANDOFF_RUN) handoff/extract.tcl,$$(@D)/logs/extract_$(3).log,$$@); \
	echo "$(1) extraction $(3) took $$$$(( $$$$(date +%s) - start )) s"

$$(foreach mode,$(HANDOFF_MODES),$$(eval $$(call handoff_view,$(1),$(2),$(3),$$(mode))))
endef

# Arguments: stepping, its database folder, corner, mode. One session for each view, since with
# several corners loaded the fast view would take the slow delays.
define handoff_view
$(HANDOFF_DIR)/$(1)/roir_$(4)_$(handoff_pvt_$(3)).lib: $(HANDOFF_DIR)/$(1)/roir_$(handoff_pvt_$(3)).spef \
        $(HANDOFF_DIR)/$(1)/model/roir_$(4).sdc handoff/timing_model.tcl handoff/setup.tcl $$(SRAM_LIB_RUN)
	@start=$$$$(date +%s); \
	$$(call handoff_session,HANDOFF_DEF=$(2).def HANDOFF_CORNER=$(3) HANDOFF_SPEF=$$< \
	    HANDOFF_MODEL_SDC=$(HANDOFF_DIR)/$(1)/model/roir_$(4).sdc HANDOFF_LIBRARY=roir_$(4)_$(handoff_pvt_$(3)) \
	    HANDOFF_LIB=$$@ $$(HANDOFF_RUN) handoff/timing_model.tcl,$$(@D)/logs/model_$(4)_$(3).log,$$@); \
	echo "$(1) Liberty view $(4) $(3) took $$$$(( $$$$(date +%s) - start )) s"

$(HANDOFF_DIR)/$(1)/check/timing_$(4)_$(handoff_pvt_$(3)).txt: $(HANDOFF_DIR)/$(1)/roir.v \
        $(HANDOFF_DIR)/$(1)/roir_$(handoff_pvt_$(3)).spef $(HANDOFF_DIR)/$(1)/roir_$(4).sdc handoff/check_timing.tcl
	@mkdir -p $$(@D)
	@$$(call handoff_session,HANDOFF_CORNER=$(3) HANDOFF_MODE=$(4) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/roir.v \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/roir_$(handoff_pvt_$(3)).spef HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/roir_$(4).sdc \
	    HANDOFF_TIMING_FIGURES=$$@ $$(HANDOFF_TIMER) handoff/check_timing.tcl,$$(@D)/timing_$(4)_$(3).log,$$@)
	@if grep -q "^Warning" $$(@D)/timing_$(4)_$(3).log; then \
	    echo "FAIL  annotation $(4) $(3): warnings while reading the views"; grep "^Warning" $$(@D)/timing_$(4)_$(3).log | head -5; \
	    rm -f $$@; exit 1; fi
	@grep -h "^PASS" $$(@D)/timing_$(4)_$(3).log

$(HANDOFF_DIR)/$(1)/check/arcs_routed_$(4)_$(handoff_pvt_$(3)).txt: $(HANDOFF_DIR)/$(1)/roir.v \
        $(HANDOFF_DIR)/$(1)/roir_$(handoff_pvt_$(3)).spef handoff/arcs.tcl
	@mkdir -p $$(@D)
	@rm -f $$@.new
	@for load in $(HANDOFF_ARC_LOADS_FF); do \
	    $$(call handoff_session,HANDOFF_ARCS_DESIGN=routed HANDOFF_CORNER=$(3) HANDOFF_MODE=$(4) HANDOFF_ARCS_LOAD=$$$$load \
	        HANDOFF_ARCS_INPUTS='$(HANDOFF_ARCS_IN_$(4))' HANDOFF_ARCS_OUTPUTS='$(HANDOFF_ARCS_OUT_$(4))' \
	        HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/roir.v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/roir_$(handoff_pvt_$(3)).spef \
	        HANDOFF_ARCS_FIGURES=$$@.$$$$load $$(HANDOFF_TIMER) handoff/arcs.tcl,$$(@D)/arcs_routed_$(4)_$(3)_$$$$load.log,$$@); \
	    cat $$@.$$$$load >> $$@.new; rm -f $$@.$$$$load; \
	done
	@mv $$@.new $$@

$(HANDOFF_DIR)/$(1)/check/arcs_view_$(4)_$(handoff_pvt_$(3)).txt: $(HANDOFF_DIR)/$(1)/roir_$(4)_$(handoff_pvt_$(3)).lib \
        $(HANDOFF_DIR)/$(1)/check/roir_parent.v handoff/arcs.tcl
	@rm -f $$@.new
	@for load in $(HANDOFF_ARC_LOADS_FF); do \
	    $$(call handoff_session,HANDOFF_ARCS_DESIGN=view HANDOFF_CORNER=$(3) HANDOFF_MODE=$(4) HANDOFF_ARCS_LOAD=$$$$load \
	        HANDOFF_ARCS_INPUTS='$(HANDOFF_ARCS_IN_$(4))' HANDOFF_ARCS_OUTPUTS='$(HANDOFF_ARCS_OUT_$(4))' \
	        HANDOFF_LIB=$$< HANDOFF_PARENT=$(HANDOFF_DIR)/$(1)/check/roir_parent.v \
	        HANDOFF_ARCS_FIGURES=$$@.$$$$load $$(HANDOFF_TIMER) handoff/arcs.tcl,$$(@D)/arcs_view_$(4)_$(3)_$$$$load.log,$$@); \
	    cat $$@.$$$$load >> $$@.new; rm -f $$@.$$$$load; \
	done
	@mv $$@.new $$@

$(HANDOFF_DIR)/$(1)/check/arcs_$(4)_$(handoff_pvt_$(3)).rpt: $(HANDOFF_DIR)/$(1)/check/arcs_routed_$(4)_$(handoff_pvt_$(3)).txt \
        $(HANDOFF_DIR)/$(1)/check/arcs_view_$(4)_$(handoff_pvt_$(3)).txt handoff/compare_arcs.py
	@python3 handoff/compare_arcs.py $$(word 1,$$^) $$(word 2,$$^) $(HANDOFF_ARC_TOLERANCE_PS) > $$@.new \
	    || { grep "^FAIL" $$@.new | head -20; tail -1 $$@.new; exit 1; }
	@mv $$@.new $$@
	@echo "PASS  arcs $(1) $(4) $(3): $$$$(tail -1 $$@)"

HANDOFF_VIEWS_$(1)  += $(HANDOFF_DIR)/$(1)/roir_$(4)_$(handoff_pvt_$(3)).lib
HANDOFF_CHECKS_$(1) += $(HANDOFF_DIR)/$(1)/check/timing_$(4)_$(handoff_pvt_$(3)).txt \
                       $(HANDOFF_DIR)/$(1)/check/arcs_$(4)_$(handoff_pvt_$(3)).rpt
endef

# ----------------------------------------------------------------------------
# Views of one stepping
# ----------------------------------------------------------------------------
# Arguments: stepping, the path of its routed database without extension (the .odb, .def and .gds
# lie beside each other), and constraints that the stepping adds to each mode's. A stepping is
# added by one call below.
define handoff_stepping
HANDOFF_STEPPINGS += $(1)

$(HANDOFF_DIR)/$(1)/roir.gds: $(2).gds
	@mkdir -p $$(@D)
	cp $$< $$@

# Pins by edge and interface, for the integration notes
$(HANDOFF_DIR)/$(1)/pin_map.txt: $(2).odb handoff/pin_map.py
	@mkdir -p $$(@D)
	python3 handoff/pin_map.py $(2).def $$@

# Abstract and netlists come out of one session
$(HANDOFF_DIR)/$(1)/roir.lef: $(2).odb handoff/views.tcl handoff/setup.tcl $$(SRAM_LEF_RUN)
	@mkdir -p $$(@D)/logs
	@$$(call handoff_session,HANDOFF_DEF=$(2).def HANDOFF_OUT=$$(@D) $$(HANDOFF_RUN) handoff/views.tcl,$$(@D)/logs/views.log,$$@)
	@echo "$(1) abstract and netlists written"
$(HANDOFF_DIR)/$(1)/roir.v $(HANDOFF_DIR)/$(1)/roir.pg.v: $(HANDOFF_DIR)/$(1)/roir.lef ;

# The constraints of each mode without the driving cell and the loads, from which the Liberty
# views are written: the driving cell would add its delay into every arc from the clock ports, and
# the loads would be counted twice, once in the arcs and once in the chip's own.
$(HANDOFF_DIR)/$(1)/model/roir_common.sdc: constraints/roir_common.sdc
	@mkdir -p $$(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_load/d' $$< > $$@
	@! grep -h -e "set_driving_cell" -e "set_load" $$@

$(HANDOFF_DIR)/$(1)/model/roir_%.sdc: constraints/roir_%.sdc $(HANDOFF_DIR)/$(1)/model/roir_common.sdc $(3)
	sed -e 's|constraints/roir_common.sdc|$$(@D)/roir_common.sdc|' $$< $(3) > $$@
	@grep -q "$$(@D)/roir_common.sdc" $$@

# Each mode's constraints as read on the routed layout at every corner
$(HANDOFF_DIR)/$(1)/roir_%.sdc: constraints/roir_%.sdc constraints/roir_common.sdc handoff/sdc.tcl handoff/setup.tcl $(3) \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/roir_$(handoff_pvt_$(corner)).spef)
	@start=$$$$(date +%s); \
	$$(call handoff_session,HANDOFF_DEF=$(2).def HANDOFF_MODE_SDC="$$< $(3)" HANDOFF_SDC=$$@ \
	    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(handoff_key_$(corner))=$(HANDOFF_DIR)/$(1)/roir_$(handoff_pvt_$(corner)).spef) \
	    $$(HANDOFF_RUN) handoff/sdc.tcl,$$(@D)/logs/sdc_$$*.log,$$@); \
	echo "$(1) constraints $$* took $$$$(( $$$$(date +%s) - start )) s"

$$(foreach corner,$(HANDOFF_CORNERS),$$(eval $$(call handoff_corner,$(1),$(2),$$(corner))))

HANDOFF_VIEWS_$(1) += $(HANDOFF_DIR)/$(1)/pin_map.txt $(HANDOFF_DIR)/$(1)/roir.gds $(HANDOFF_DIR)/$(1)/roir.lef $(HANDOFF_DIR)/$(1)/roir.v \
                      $(HANDOFF_DIR)/$(1)/roir.pg.v \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/roir_$(handoff_pvt_$(corner)).spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/roir_$(mode).sdc)

# ----------------------------------------------------------------------------
# Read-back of one stepping
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/$(1)/check/roir_parent.v: $(HANDOFF_DIR)/$(1)/roir.v handoff/parent.py
	@mkdir -p $$(@D)
	python3 handoff/parent.py $$< $$@

# The abstract and the func views in the project's router and in OpenROAD: outline, pins and
# supplies, every pin routed from a parent, and timing through the views at each corner
$(HANDOFF_DIR)/$(1)/check/router.rpt: $(HANDOFF_DIR)/$(1)/roir.lef $(HANDOFF_DIR)/$(1)/check/roir_parent.v \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/roir_func_$(handoff_pvt_$(corner)).lib) \
        handoff/check_router.tcl handoff/setup.tcl
	@rm -f $$@
	@for router in router openroad; do \
	    mkdir -p $$(@D)/$$$$router; \
	    if [ $$$$router = router ]; then run="$$(HANDOFF_ROUTER_RUN)"; else run="$$(HANDOFF_RUN)"; fi; \
	    HANDOFF_LEF=$$< HANDOFF_PARENT=$(HANDOFF_DIR)/$(1)/check/roir_parent.v HANDOFF_CHECK_DIR=$$(@D)/$$$$router \
	    HANDOFF_DIE="$$$$(awk '/^DIEAREA/ {printf "%.3f %.3f", ($$$$7 - $$$$3) / 1000, ($$$$8 - $$$$4) / 1000; exit}' $(2).def)" \
	    HANDOFF_PARENT_MARGIN=$(HANDOFF_PARENT_MARGIN) \
	    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIB_$(handoff_key_$(corner))=$(HANDOFF_DIR)/$(1)/roir_func_$(handoff_pvt_$(corner)).lib \
	        HANDOFF_LIBRARY_$(handoff_key_$(corner))=roir_func_$(handoff_pvt_$(corner))) \
	    $$$$run handoff/check_router.tcl > $$(@D)/$$$$router.log 2>&1; status=$$$$?; \
	    grep -h -e "^PASS" -e "^FAIL" $$(@D)/$$$$router.log | sed "s/^\(....\)  /\1  $$$$router: /" >> $$@.new; \
	    grep -q "^checks failed 0$$$$" $$(@D)/$$$$router.log && [ $$$$status -eq 0 ] \
	        || { echo "FAIL  $$$$router: read-back ended with $$$$status, see $$(@D)/$$$$router.log" >> $$@.new; }; \
	done
	@cat $$@.new
	@if grep -q "^FAIL" $$@.new; then rm -f $$@.new; exit 1; fi
	@mv $$@.new $$@

# The GDS in KLayout against the abstract: one top cell, the outline, and every pin on its layer
$(HANDOFF_DIR)/$(1)/check/gds.rpt: $(HANDOFF_DIR)/$(1)/roir.gds $(HANDOFF_DIR)/$(1)/roir.lef handoff/check_gds.py
	@mkdir -p $$(@D)
	@$$(HANDOFF_KLAYOUT) handoff/check_gds.py -rd gds=$$< -rd lef=$(HANDOFF_DIR)/$(1)/roir.lef -rd top=roir > $$@.new 2>&1; \
	status=$$$$?; grep -h -e "^PASS" -e "^FAIL" $$@.new; \
	if [ $$$$status -ne 0 ] || grep -q "^FAIL" $$@.new || ! grep -q "^checks failed 0$$$$" $$@.new; then \
	    tail -3 $$@.new; rm -f $$@.new; exit 1; fi
	@mv $$@.new $$@

HANDOFF_CHECKS_$(1) += $(HANDOFF_DIR)/$(1)/check/router.rpt $(HANDOFF_DIR)/$(1)/check/gds.rpt
endef

# ----------------------------------------------------------------------------
# Steppings
# ----------------------------------------------------------------------------
$(eval $(call handoff_stepping,roir,build/flow/6_final,))
$(eval $(call handoff_stepping,roir_eco,$(ECO_DIR)/roir_eco,eco/roir_eco.sdc))
# The metal revision has not met the second stepping's timing in any of its three attempts
# (run record metal_revision), so its views are not delivered: HANDOFF_METAL=1 builds and reads
# them back all the same
HANDOFF_METAL ?= 0
ifeq ($(HANDOFF_METAL),1)
$(eval $(call handoff_stepping,roir_eco_metal,$(METAL_DIR)/roir_eco_metal,eco/roir_eco.sdc))
endif

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
handoff: $(foreach stepping,$(HANDOFF_STEPPINGS),$(HANDOFF_VIEWS_$(stepping)))
	@for stepping in $(HANDOFF_STEPPINGS); do \
	    ( cd $(HANDOFF_DIR)/$$stepping && sha256sum roir.gds roir.lef roir.v roir.pg.v roir_*.lib roir_*.spef roir_*.sdc \
	        > sha256.txt ) || exit 1; \
	    echo "$$stepping: $$(wc -l < $(HANDOFF_DIR)/$$stepping/sha256.txt) views in $(HANDOFF_DIR)/$$stepping"; \
	done

handoff-check: $(foreach stepping,$(HANDOFF_STEPPINGS),$(HANDOFF_CHECKS_$(stepping)))
	@for stepping in $(HANDOFF_STEPPINGS); do \
	    echo "$$stepping: $$(cat $(HANDOFF_DIR)/$$stepping/check/*.rpt | grep -c '^PASS') checks passed"; \
	done

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------
# Each read-back must fail on a bad input of the first stepping: the fast corner's view compared
# with the slow corner's routed timing, routed figures that lack an arc, a SPEF without the wires
# of one lane output's net, and an abstract that lacks that output's pin, in both routers and
# against the GDS.
HANDOFF_BAD := $(HANDOFF_DIR)/roir/negative

handoff-negative: $(HANDOFF_CHECKS_roir)
	@mkdir -p $(HANDOFF_BAD)
	@if python3 handoff/compare_arcs.py $(HANDOFF_DIR)/roir/check/arcs_routed_func_ss_100C_1v60.txt \
	    $(HANDOFF_DIR)/roir/check/arcs_view_func_ff_n40C_1v95.txt $(HANDOFF_ARC_TOLERANCE_PS) > $(HANDOFF_BAD)/arcs_corner.log; then \
	    echo "handoff-negative: the arc comparison passed the fast view against the slow timing"; exit 1; fi
	@tail -1 $(HANDOFF_BAD)/arcs_corner.log
	@grep -v "^lane_tvalid\[0\] .* late  rise  20.0" $(HANDOFF_DIR)/roir/check/arcs_view_func_ss_100C_1v60.txt \
	    > $(HANDOFF_BAD)/arcs_missing.txt
	@if python3 handoff/compare_arcs.py $(HANDOFF_DIR)/roir/check/arcs_routed_func_ss_100C_1v60.txt \
	    $(HANDOFF_BAD)/arcs_missing.txt $(HANDOFF_ARC_TOLERANCE_PS) > $(HANDOFF_BAD)/arcs_missing.log; then \
	    echo "handoff-negative: the arc comparison passed a view's figures without one arc"; exit 1; fi
	@grep "^FAIL .*missing from the view" $(HANDOFF_BAD)/arcs_missing.log
	python3 handoff/drop_net.py $(HANDOFF_DIR)/roir/roir_ss_100C_1v60.spef 'lane_tvalid[0]' $(HANDOFF_BAD)/roir_ss_100C_1v60.spef
	@if HANDOFF_CORNER=slow HANDOFF_MODE=func HANDOFF_NETLIST=$(HANDOFF_DIR)/roir/roir.v \
	    HANDOFF_SPEF=$(HANDOFF_BAD)/roir_ss_100C_1v60.spef HANDOFF_SDC=$(HANDOFF_DIR)/roir/roir_func.sdc \
	    HANDOFF_TIMING_FIGURES=$(HANDOFF_BAD)/timing.txt $(HANDOFF_TIMER) handoff/check_timing.tcl > $(HANDOFF_BAD)/timing.log 2>&1; then \
	    echo "handoff-negative: the timing read-back passed a SPEF without one net"; exit 1; fi
	@grep "^FAIL  annotation" $(HANDOFF_BAD)/timing.log
	sed -e '/^  PIN lane_tvalid\[0\]$$/,/^  END lane_tvalid\[0\]$$/d' $(HANDOFF_DIR)/roir/roir.lef > $(HANDOFF_BAD)/roir.lef
	@for router in router openroad; do \
	    if [ $$router = router ]; then run="$(HANDOFF_ROUTER_RUN)"; else run="$(HANDOFF_RUN)"; fi; \
	    mkdir -p $(HANDOFF_BAD)/$$router; \
	    if HANDOFF_LEF=$(HANDOFF_BAD)/roir.lef HANDOFF_PARENT=$(HANDOFF_DIR)/roir/check/roir_parent.v \
	        HANDOFF_CHECK_DIR=$(HANDOFF_BAD)/$$router HANDOFF_PARENT_MARGIN=$(HANDOFF_PARENT_MARGIN) \
	        HANDOFF_DIE="$$(awk '/^DIEAREA/ {printf "%.3f %.3f", ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' build/flow/6_final.def)" \
	        $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIB_$(handoff_key_$(corner))=$(HANDOFF_DIR)/roir/roir_func_$(handoff_pvt_$(corner)).lib \
	            HANDOFF_LIBRARY_$(handoff_key_$(corner))=roir_func_$(handoff_pvt_$(corner))) \
	        $$run handoff/check_router.tcl > $(HANDOFF_BAD)/$$router.log 2>&1; then \
	        echo "handoff-negative: the $$router read-back passed an abstract without one pin"; exit 1; fi; \
	    grep "^FAIL  abstract pins" $(HANDOFF_BAD)/$$router.log || exit 1; \
	done
	@if $(HANDOFF_KLAYOUT) handoff/check_gds.py -rd gds=$(HANDOFF_DIR)/roir/roir.gds -rd lef=$(HANDOFF_BAD)/roir.lef -rd top=roir \
	    > $(HANDOFF_BAD)/gds.log 2>&1; then \
	    echo "handoff-negative: the GDS check passed an abstract without one pin"; exit 1; fi
	@grep "^FAIL  GDS labels without an abstract pin" $(HANDOFF_BAD)/gds.log
	@echo "handoff-negative: every read-back failed on its bad input"
