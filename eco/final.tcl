# ----------------------------------------------------------------------------
# final.tcl: fill and hand-off files of the second stepping
# ----------------------------------------------------------------------------

source flow/setup.tcl
source eco/common.tcl

read_db [setting ECO_FROM]
read_libraries
set ::clock_tree_built 1
read_second_stepping
read_start_cells [setting ECO_START_DEF]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill is named by its row and site, so that it keeps its first-stepping name wherever no cell
# was added
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
puts "eco: [check_wiring] wiring faults"

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
lassign [start_counts] added moved resized
puts [format "eco %-10s %-10s added %5d  moved %3d  resized %5d  budget %d" roir_eco final $added $moved $resized $::budget]
save_stage roir_eco
write_verilog [setting FLOW_DIR]/roir_eco.v
