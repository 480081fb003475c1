# ----------------------------------------------------------------------------
# groute.tcl: global route of the placed design, for congestion and wire timing
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/regions.tcl
source flow/reports.tcl

load_stage 4_place
read_units [setting UNITS_MAP]

# The clocks have no tree yet, so their nets, the only ones of over a thousand sinks after repair,
# are left out rather than routed as single nets.
set_routing_layers -signal [setting ROUTE_LAYERS] -clock [setting ROUTE_LAYERS]
file delete $reports_dir/5_groute_overflow.rpt
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_report_file $reports_dir/5_groute_overflow.rpt
estimate_parasitics -global_routing

report_congestion 5_groute $reports_dir/5_groute_overflow.rpt
report_stage 5_groute
save_stage 5_groute
