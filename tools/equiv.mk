# ----------------------------------------------------------------------------
# equiv.mk: equivalence of the flow's last netlist with the RTL
# ----------------------------------------------------------------------------

EQUIV_THREADS ?= 8
EQUIV_WALL_S  ?= 1800
EQUIV_STAGE   ?= auto
EQUIV_NET     ?= u_reg_file.read_register_pick

# The netlist is the routed 6_final.v, else that of the last stage that the flow reached, else
# the synthesized one; EQUIV_STAGE names one (synth, 4_place, 6_final ..). Scan is held off and
# scan_out, which layout alone drives, leaves both sides. Top parameters follow synthesis.
EQUIV_RUN = python3 tools/equiv.py --top $(TOP) --files rtl/files.f \
                --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB) \
                $(foreach parameter,$(SYNTH_PARAMETERS),--parameter $(parameter)) \
                --flow-dir $(FLOW_DIR) --synth-netlist $(NETLIST) --stage $(EQUIV_STAGE) \
                --stage-writer "$(LAYOUT_RUN) tools/equiv_stage.tcl" \
                --clock core_clk --clock reg_clk --hold scan_en=0 --hold test_mode=0 \
                --remove-port scan_out --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)

.PHONY: equiv equiv-negative equiv-stepping2 equiv-stepping2-negative

equiv:
	@$(EQUIV_RUN) --out $(BUILD)/equiv/proof

# The same proof must find the difference where one AND on the register file's read select, one
# of its named registers, is turned into an OR. EQUIV_NET names another net.
equiv-negative:
	@$(EQUIV_RUN) --out $(BUILD)/equiv/negative --swap-gate-on $(EQUIV_NET) --expect different

# ----------------------------------------------------------------------------
# Second stepping
# ----------------------------------------------------------------------------
# The ECO's netlist against the first stepping's routed netlist, register by register and with
# scan as it stands, since both have the same registers and chains
EQUIV_STEPPING2_RUN = python3 tools/equiv.py --top $(TOP) --golden $(FLOW_DIR)/6_final.v --netlist $(ECO_DIR)/roir_eco.v \
                          --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB) --clock core_clk --clock reg_clk \
                          --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)

equiv-stepping2: $$(FLOW_DIR)/6_final.odb $(ECO_DIR)/roir_eco.v
	@$(EQUIV_STEPPING2_RUN) --out $(BUILD)/equiv/stepping2

# The same proof must find the difference where one AND on the register file's read select is
# turned into an OR in the ECO's netlist
equiv-stepping2-negative: $$(FLOW_DIR)/6_final.odb $(ECO_DIR)/roir_eco.v
	@$(EQUIV_STEPPING2_RUN) --out $(BUILD)/equiv/stepping2-negative --swap-gate-on $(EQUIV_NET) --expect different

# ----------------------------------------------------------------------------
# Metal revision
# ----------------------------------------------------------------------------
# The released synthesized netlist against the patched RTL's finds the registers whose next
# state the change alters; the difference is expected, and its points are listed
METAL_EQUIV_LIBS = --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB) --clock core_clk --clock reg_clk \
                   --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)

.PHONY: metal-changes equiv-metal equiv-metal-negative

metal-changes: $(NETLIST) $(METAL_NETLIST)
	@python3 tools/equiv.py --top $(TOP) --golden $(METAL_NETLIST) --netlist $(NETLIST) $(METAL_EQUIV_LIBS) \
	    --expect different --differences $(METAL_DIR)/changed_registers.txt --out $(BUILD)/equiv/metal-changes

# The metal revision's netlist against the patched RTL's synthesized netlist, register by
# register with scan held off, scan_out, which layout alone drives, taken off both and the spare
# flops, which no register of the synthesized netlist pairs with, left out
EQUIV_METAL_RUN = python3 tools/equiv.py --top $(TOP) --golden $(METAL_NETLIST) --netlist $(METAL_DIR)/roir_eco_metal.v \
                      $(METAL_EQUIV_LIBS) --hold scan_en=0 --hold test_mode=0 --remove-port scan_out \
                      --drop-spare-flops

equiv-metal: $(METAL_NETLIST) $(METAL_DIR)/roir_eco_metal.v
	@$(EQUIV_METAL_RUN) --out $(BUILD)/equiv/metal

# The same proof must find the difference where one AND on the register file's read select is
# turned into an OR in the metal revision's netlist
equiv-metal-negative: $(METAL_NETLIST) $(METAL_DIR)/roir_eco_metal.v
	@$(EQUIV_METAL_RUN) --out $(BUILD)/equiv/metal-negative --swap-gate-on $(EQUIV_NET) --expect different
