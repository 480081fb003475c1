# ----------------------------------------------------------------------------
# clock_gates.mk: phase of every gated clock in the netlist
# ----------------------------------------------------------------------------

CLOCK_GATES_THREADS ?= 4
CLOCK_GATES_SEED    ?= 1
CLOCK_GATES_WALL_S  ?= 600
CLOCK_GATES_CUT     ?= g_channel[14].u_index.g_entry[2].u_gate.u_gate
NETLIST_SIM         ?= $(FLOW_DIR)/6_final.v
CLOCK_GATES_DIR      = $(BUILD)/clock_gates
CLOCK_GATES_BENCH   := tb/netlist/clock_gates_tb.sv

# Poppy with the kit's cell models, functional and one time unit from clock to output of each
# flop, so that the clock network's cells add no delay, and the project's SRAM model
CLOCK_GATES_SIM = timeout $(CLOCK_GATES_WALL_S) poppy sim --timescale 1ns/1ps --threads $(CLOCK_GATES_THREADS) \
                  --build-threads $(CLOCK_GATES_THREADS) --seed $(CLOCK_GATES_SEED) --top clock_gates_tb \
                  -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 \
                  $(KIT)/sky130_fd_sc_hd/verilog/primitives.v \
                  $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# One run on a netlist, with monitors made from that netlist in a folder of its own. Its status
# is Poppy's exit, or 2 where the monitors could not be made. Arguments: name, netlist.
define clock_gates_run
	mkdir -p $(CLOCK_GATES_DIR)/$(1); \
	start=$$(date +%s.%N); \
	if python3 tb/netlist/gate_monitors.py $(2) $(CLOCK_GATES_DIR)/$(1)/gate_monitors.svh; then \
	    $(CLOCK_GATES_SIM) $(2) +incdir+$(CLOCK_GATES_DIR)/$(1) $(CLOCK_GATES_BENCH) \
	        > $(CLOCK_GATES_DIR)/$(1).log 2>&1; status=$$?; \
	else status=2; : > $(CLOCK_GATES_DIR)/$(1).log; fi; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -h -e "^MISS" -e "^CLOCK GATES" $(CLOCK_GATES_DIR)/$(1).log || tail -20 $(CLOCK_GATES_DIR)/$(1).log; \
	test $$status -ne 124 || echo "clock-gates: no verdict within $(CLOCK_GATES_WALL_S) s"; \
	printf "clock gates %s: exit %d, %.1f s, log %s\n" $(1) $$status $$seconds $(CLOCK_GATES_DIR)/$(1).log
endef

.PHONY: clock-gates clock-gates-negative

# FLOW_DIR and KIT are set after the Makefile reads its includes, so the netlist is named at
# second expansion.
.SECONDEXPANSION:

# Every clock gate of the netlist opens in the run, and each of its output edges falls on the
# core clock's edge of the same direction. Only exit 0 with the bench's pass line passes.
clock-gates: $(CLOCK_GATES_BENCH) tb/netlist/gate_monitors.py | $$(NETLIST_SIM)
	@$(call clock_gates_run,netlist,$(NETLIST_SIM)); \
	test $$status -eq 0 && grep -q "^CLOCK GATES PASS" $(CLOCK_GATES_DIR)/netlist.log

# The same run must fail on a copy of the netlist in which one gate takes its clock through an
# inverter, and name that gate alone.
clock-gates-negative: $(CLOCK_GATES_BENCH) tb/netlist/gate_monitors.py tb/netlist/invert_gate_clock.py | $$(NETLIST_SIM)
	@mkdir -p $(CLOCK_GATES_DIR)
	python3 tb/netlist/invert_gate_clock.py '$(CLOCK_GATES_CUT)' $(NETLIST_SIM) $(CLOCK_GATES_DIR)/inverted_gate.v
	@$(call clock_gates_run,inverted_gate,$(CLOCK_GATES_DIR)/inverted_gate.v); \
	if [ $$status -eq 0 ]; then \
	    echo "clock-gates-negative: the check passed a gate clocked by the inverted core clock"; exit 1; fi; \
	grep -q "^CLOCK GATES FAIL" $(CLOCK_GATES_DIR)/inverted_gate.log \
	    || { echo "clock-gates-negative: no verdict, exit $$status"; exit 1; }; \
	grep -qF "MISS  $(CLOCK_GATES_CUT) rose" $(CLOCK_GATES_DIR)/inverted_gate.log \
	    || { echo "clock-gates-negative: $(CLOCK_GATES_CUT) not named"; exit 1; }; \
	test $$(grep -c "^MISS" $(CLOCK_GATES_DIR)/inverted_gate.log) -eq 1 \
	    || { echo "clock-gates-negative: other gates failed too"; exit 1; }; \
	echo "clock-gates-negative: the check failed on $(CLOCK_GATES_CUT) alone"
