# ----------------------------------------------------------------------------
# scan.tcl: replacement of every flop by its scan twin
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/regions.tcl
source flow/reports.tcl
source flow/scan_chains.tcl

load_stage 1_floorplan
read_units [setting UNITS_MAP]

set replaced [replace_flops]
puts "scan: $replaced flops replaced by their scan twins"

report_stage 2_scan
save_stage 2_scan
