# ----------------------------------------------------------------------------
# eco_hooks.tcl: laypnr steps of the second stepping's ECO
# ----------------------------------------------------------------------------

# Second stepping's repair of slew and capacitance on the routed design, routed again and taken
# back if it loses; hold is left to the ECO's own repair on the sign-off's wires. With 0.15 ns of
# setup in hand on run I's layout it ran nine rounds, undid those that lost and left no pin over
# its targets; at 0.05 and 0.25 ns these further rounds gave the same result as two.
proc hook_eco_design_repair {setup_margin slew_margin cap_margin extract_args} {
    repair_routed_timing -rounds 6 -more_rounds -skip_hold -setup_margin $setup_margin -extract_args $extract_args \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}

# Setup repair of the second stepping on the sign-off's wires, by sizes and copies of gates alone:
# no cell moves, no buffer goes in or out, no cone is rebuilt and the clock tree stays. With
# buffering, on the layout of 6.598 mm2 it added 3,774 buffers for 0.027 ns, over the budget.
proc hook_eco_setup_repair {setup_margin} {
    set_opt_config -area_per_period 30
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_buffering \
        -skip_buffer_removal -skip_remap -skip_last_gasp
}
