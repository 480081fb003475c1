# ----------------------------------------------------------------------------
# final.tcl: fill and final database of the routed design
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/regions.tcl
source flow/reports.tcl

load_stage 5_8_antenna
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
save_stage 6_final
write_verilog $flow_dir/6_final.v
