# ----------------------------------------------------------------------------
# route.tcl: detailed route of the globally routed design
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/regions.tcl
source flow/reports.tcl
source flow/stubs.tcl

load_stage 5_2_groute
read_units [setting UNITS_MAP]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
puts "route: [bar_route_cells] barred cells swapped for their twins"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
puts "route: [stub_spare_pins] open spare pins brought up to met1 stubs"
lassign [split [setting ROUTE_LAYERS] -] lowest highest
set drc_file $reports_dir/5_3_route_drc.rpt
file delete $drc_file
detailed_route -bottom_routing_layer $lowest -top_routing_layer $highest -output_drc $drc_file -verbose 1

# ----------------------------------------------------------------------------
# Timing repair on extracted wires
# ----------------------------------------------------------------------------
# Up to three rounds of repair on the slow corner's extracted wires, each routed again and taken
# back if it loses; setup and hold keep their margins, and design repair its slew margin.
hook routed_repair [setting ROUTE_SETUP_MARGIN] [setting ROUTE_HOLD_MARGIN] [list -ext_model_file [setting RCX_SLOW]]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Buffers that the repair adds change the nets that the global route's diodes protected, so the
# routed nets are checked again, given diodes and routed again, up to three times.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin [setting ANTENNA_MARGIN]
    detailed_route -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 0
    incr rounds
}
puts "route: antenna repair took $rounds rounds"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The router's check writes one entry a violation left, each opened by its type
file delete $drc_file
detailed_route -check_only -output_drc $drc_file
set violations 0
if {[file exists $drc_file]} {
    set file [open $drc_file]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" $line]} { incr violations }
    }
    close $file
}
puts "route: $violations violations left"
save_stage 5_3_route
