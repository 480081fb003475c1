# ----------------------------------------------------------------------------
# design.tcl: second-stepping transition repair on the routed design
# ----------------------------------------------------------------------------

source flow/setup.tcl
source eco/common.tcl

set stage [setting ECO_STAGE]
read_db [setting ECO_FROM]
read_libraries
set ::clock_tree_built 1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
hook settings
set_dont_use [setting ROUTE_DONT_USE_CELLS]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
# The repair picks its nets on the sign-off's extraction of the first stepping, which reads them
# slower than the router's own does (243 nets over 1.0 ns against 216 on the layout of 810282a)
read_second_stepping slow [setting ECO_SPEF]_slow.spef fast [setting ECO_SPEF]_fast.spef
read_start_cells [setting ECO_START_DEF]
report_step $stage start

# ----------------------------------------------------------------------------
# Repeaters and drivers
# ----------------------------------------------------------------------------
# Every net over the 1.0 ns limit gets repeaters where its wires run, or a stronger driver, in
# rounds that are routed and extracted again and kept only if they gain. The first stepping's
# cells are locked, so none of them moves, and the clock tree's nets and cells are kept as built.
remove_fillers
lock_cells
set_routing_layers -signal [setting ROUTE_LAYERS] -clock met3-met4
hook eco_design_repair [setting ECO_DESIGN_SETUP_MARGIN] [setting ECO_SLEW_MARGIN] [setting ECO_CAP_MARGIN] \
    [list -ext_model_file [setting RCX_SLOW]]
report_step $stage repaired

set drc_file [setting FLOW_DIR]/reports/${stage}_drc.rpt
file delete $drc_file
detailed_route -check_only -output_drc $drc_file
puts "eco: [count_violations $drc_file] violations left"
unlock_cells
save_stage $stage
