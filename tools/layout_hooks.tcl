# ----------------------------------------------------------------------------
# layout_hooks.tcl: layout steps that use laypnr's own commands
# ----------------------------------------------------------------------------

# High effort in every stage: with the same scripts the routed setup came to -0.16 ns against
# -0.39 ns at normal effort, for about twice the time of the clock tree stage
proc hook_settings {} {
    set_effort high
}

# Layers of the clock tree's nets above the leaves
proc hook_tree_layers {nets} {
    set_net_routing -layers met3-met4 $nets
}

# Repair on extracted wires after detailed routing, routed again each round
proc hook_routed_repair {setup_margin hold_margin extract_args} {
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_args -design_args [list -slew_margin [setting SLEW_MARGIN] -cap_margin 20]
}

# Last repair of narrow misses on the routed design: rounds are routed for any gain, and the
# clocks of late registers may move
proc hook_eco_repair {setup_margin hold_margin extract_args} {
    repair_routed_timing -rounds 3 -more_rounds -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_args -design_args [list -slew_margin [setting SLEW_MARGIN] -cap_margin 20]
}

# Extraction for timing of the routed design
proc hook_extract {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Registers that paths from the given ports end at, and those that paths to the given ports
# start from
proc hook_fanout_registers {ports} {
    get_fanout -from $ports -endpoints_only -only_cells
}

proc hook_fanin_registers {ports} {
    get_fanin -to $ports -startpoints_only -only_cells
}
