# ----------------------------------------------------------------------------
# scan_shift.mk: scan shift simulation of the routed netlist
# ----------------------------------------------------------------------------

SCAN_SHIFT_THREADS ?= 4
SCAN_SHIFT_SEED    ?= 1
SCAN_SHIFT_WALL_S  ?= 900
SCAN_SHIFT_CHAIN   ?= 5
NETLIST_SIM        ?= $(FLOW_DIR)/6_final.v
SCAN_REPORT        ?= $(FLOW_DIR)/reports/4_1_spares_scan.txt
SCAN_BASE_REPORT   ?= $(FLOW_DIR)/reports/4_place_scan.txt
SCAN_SHIFT_DIR      = $(BUILD)/scan_shift

# The kit's cell models, functional and one time unit from clock to output, with the project's
# clock gate model in place of the kit's sdlclkp_4
SCAN_SHIFT_MODELS = -DFUNCTIONAL -DUNIT_DELAY=\#1 -DSKY130_FD_SC_HD__SDLCLKP_4_V \
                    $(KIT)/sky130_fd_sc_hd/verilog/primitives.v \
                    $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(wildcard tb/models/*.v)

# Each chain's length as the flow stitched it, the spare stage's figure first, one plusarg a chain
SCAN_SHIFT_LENGTHS = $$(awk 'FNR > 1 && !($$1 in flops) { flops[$$1] = $$2 } \
                          END { for (chain in flops) printf "+length_%d=%d ", chain, flops[chain] }' \
                          $(SCAN_REPORT) $(SCAN_BASE_REPORT))

# Verdict lines of the bench
SCAN_SHIFT_LINES = -e "^chain  length" -e "^ *[0-9]* *-*[0-9]* *[0-9]*  \(pass\|FAIL\)" -e "SCAN SHIFT"

# Poppy on a netlist, its log
scan_shift_run = timeout $(SCAN_SHIFT_WALL_S) poppy sim --timescale 1ns/1ps --threads $(SCAN_SHIFT_THREADS) \
                 --build-threads $(SCAN_SHIFT_THREADS) --seed $(SCAN_SHIFT_SEED) -nospecify $(SCAN_SHIFT_MODELS) \
                 $(1) tb/netlist/scan_shift_tb.sv --top scan_shift_tb $(SCAN_SHIFT_LENGTHS) > $(2) 2>&1

.PHONY: scan-shift scan-shift-negative

# FLOW_DIR and KIT are set after the Makefile reads its includes, so the netlist and report are
# named at second expansion.
.SECONDEXPANSION:

# Every chain of the netlist shifts a pattern longer than itself from its scan input to its scan
# output in exactly its stitched length. Only a run that ends with the bench's pass line passes.
scan-shift: $$(NETLIST_SIM) $$(SCAN_REPORT) $$(SCAN_BASE_REPORT) tb/netlist/scan_shift_tb.sv
	@mkdir -p $(SCAN_SHIFT_DIR)
	@start=$$(date +%s); \
	$(call scan_shift_run,$(NETLIST_SIM),$(SCAN_SHIFT_DIR)/scan_shift.log); status=$$?; \
	grep $(SCAN_SHIFT_LINES) $(SCAN_SHIFT_DIR)/scan_shift.log || tail -20 $(SCAN_SHIFT_DIR)/scan_shift.log; \
	test $$status -ne 124 || echo "scan-shift: no verdict within $(SCAN_SHIFT_WALL_S) s"; \
	echo "scan shift of $(NETLIST_SIM) took $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(SCAN_SHIFT_DIR)/scan_shift.log

# The same run must fail on a copy of the netlist in which two neighbouring flops of one chain
# have their scan inputs swapped, and name that chain alone.
scan-shift-negative: $$(NETLIST_SIM) $$(SCAN_REPORT) tb/netlist/scan_shift_tb.sv tb/netlist/break_chain.py
	@mkdir -p $(SCAN_SHIFT_DIR)
	python3 tb/netlist/break_chain.py $(NETLIST_SIM) $(SCAN_SHIFT_DIR)/broken_chain.v --chain $(SCAN_SHIFT_CHAIN)
	@if $(call scan_shift_run,$(SCAN_SHIFT_DIR)/broken_chain.v,$(SCAN_SHIFT_DIR)/broken_chain.log); then \
	    echo "scan-shift-negative: the scan shift passed a broken chain $(SCAN_SHIFT_CHAIN)"; exit 1; fi
	@grep "^ *$(SCAN_SHIFT_CHAIN) .*  FAIL" $(SCAN_SHIFT_DIR)/broken_chain.log \
	    || { echo "scan-shift-negative: chain $(SCAN_SHIFT_CHAIN) not named"; tail -20 $(SCAN_SHIFT_DIR)/broken_chain.log; exit 1; }
	@grep "SCAN SHIFT FAIL: 1 of 17 chains" $(SCAN_SHIFT_DIR)/broken_chain.log \
	    || { echo "scan-shift-negative: other chains failed too"; exit 1; }
