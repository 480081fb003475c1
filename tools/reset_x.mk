# ----------------------------------------------------------------------------
# reset_x.mk: four-state reset simulation of the RTL and routed netlist
# ----------------------------------------------------------------------------

RESET_X_THREADS ?= 4
RESET_X_SEED    ?= 1
RESET_X_WALL_S  ?= 300
RESET_X_CUTS    ?= ing_ready[5] lane_tvalid[2] reg_ack
NETLIST_SIM     ?= $(FLOW_DIR)/6_final.v
RESET_X_DIR      = $(BUILD)/reset_x
RESET_X_BENCH   := tb/netlist/reset_x_tb.sv

# Poppy starts every register, latch and SRAM word at X. The RTL takes the project's clock gate
# and SRAM models; the netlist takes the kit's cell models, functional and one time unit from
# clock to output, with the project's SRAM model.
RESET_X_SIM = timeout $(RESET_X_WALL_S) poppy sim --timescale 1ns/1ps --threads $(RESET_X_THREADS) \
                  --build-threads $(RESET_X_THREADS) --seed $(RESET_X_SEED) --top reset_x_tb
RESET_X_FILES  ?= rtl/files.f
RESET_X_RTL = $(shell sed -e 's/[#].*//' $(RESET_X_FILES)) $(wildcard tb/models/*.v)
RESET_X_GATES = -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 \
                $(KIT)/sky130_fd_sc_hd/verilog/primitives.v \
                $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# One run and its verdict: it passes on exit 0 with the bench's pass line, and a time-out, a crash
# or a missing line fails. Arguments: name, design files, plusargs.
define reset_x_run
	@mkdir -p $(RESET_X_DIR)
	@start=$$(date +%s.%N); \
	$(RESET_X_SIM) $(2) $(RESET_X_BENCH) $(3) > $(RESET_X_DIR)/$(1).log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -h -e "^ERROR" -e "^MISS" -e "^INFO" -e "^RESET X" $(RESET_X_DIR)/$(1).log \
	    || tail -20 $(RESET_X_DIR)/$(1).log; \
	test $$status -ne 124 || echo "reset-x: no verdict within $(RESET_X_WALL_S) s"; \
	if [ $$status -eq 0 ] && grep -q "^RESET X PASS" $(RESET_X_DIR)/$(1).log; then verdict=PASS; \
	else verdict=FAIL; fi; \
	printf "%s  reset-x %s, %.1f s, log %s\n" $$verdict $(1) $$seconds $(RESET_X_DIR)/$(1).log; \
	test $$verdict = PASS
endef

.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-negative

# FLOW_DIR is set after the Makefile reads its includes, so the netlist is named at second
# expansion.
.SECONDEXPANSION:

reset-x: reset-x-rtl reset-x-netlist

# The resets may be released in either order, so each design runs twice
reset-x-rtl: $(RESET_X_BENCH)
	$(call reset_x_run,rtl,$(RESET_X_RTL))
	$(call reset_x_run,rtl_reg_first,$(RESET_X_RTL),+reg_first)

reset-x-netlist: $(RESET_X_BENCH) | $$(NETLIST_SIM)
	$(call reset_x_run,netlist,$(RESET_X_GATES) $(NETLIST_SIM))
	$(call reset_x_run,netlist_reg_first,$(RESET_X_GATES) $(NETLIST_SIM),+reg_first)

# For each port in RESET_X_CUTS, a copy of the netlist in which the flop driving that port has its
# reset pin tied high must fail, and the failure must name that port.
reset-x-negative: $(RESET_X_BENCH) tb/netlist/cut_reset.py | $$(NETLIST_SIM)
	@mkdir -p $(RESET_X_DIR)
	@failed=0; \
	for port in $(foreach port,$(RESET_X_CUTS),'$(port)'); do \
	    name=cut_$$(echo "$$port" | tr -c 'a-z0-9_\n' '_' | sed -e 's/_*$$//'); \
	    copy=$(RESET_X_DIR)/$$name.v; \
	    log=$(RESET_X_DIR)/$$name.log; \
	    python3 tb/netlist/cut_reset.py "$$port" $(NETLIST_SIM) $$copy || { failed=1; continue; }; \
	    $(RESET_X_SIM) $(RESET_X_GATES) $$copy $(RESET_X_BENCH) > $$log 2>&1; status=$$?; \
	    grep -h -e "^MISS" -e "^RESET X" $$log; \
	    if [ $$status -eq 0 ]; then \
	        echo "FAIL  reset-x-negative: the check passed with the reset of $$port cut"; failed=1; \
	    elif ! grep -q "^RESET X FAIL" $$log; then \
	        echo "FAIL  reset-x-negative: no verdict with $$port cut, exit $$status"; failed=1; \
	    elif ! grep -qF "MISS  $$port " $$log; then \
	        echo "FAIL  reset-x-negative: the check did not name $$port"; failed=1; \
	    else \
	        echo "PASS  reset-x-negative: the check failed on $$port"; \
	    fi; \
	done; \
	test $$failed -eq 0
