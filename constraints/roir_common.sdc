# ----------------------------------------------------------------------------
# roir_common.sdc: environment, derates and crossings shared by every mode
# ----------------------------------------------------------------------------
# Sourced by the mode files once their clocks and case analysis are set. The mode file sets
# core_period, the core clock's period in that mode.

# ----------------------------------------------------------------------------
# Clock uncertainty
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold  0.04 [all_clocks]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The neighbours are on-chip blocks, so every input, the clocks included, is driven by a buf_4
# and every output sees 20 fF.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays get twice the derate of the cells.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
set_max_transition 1.5 [current_design]
set_max_transition 1.0 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Register-port crossings
# ----------------------------------------------------------------------------
# The request and acknowledge cross through two-flop synchronizers, and address, write data,
# direction and read data are held by the four-phase protocol while the other side samples
# them. The clocks are asynchronous, so these paths are bounded to one core period rather than
# timed between edges.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Same bound for the acknowledge and the read data on their way back to the register clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# No hold relation exists between the two asynchronous clocks, from register to core.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# No hold relation exists between the two asynchronous clocks, from core to register.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
