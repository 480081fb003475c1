# ----------------------------------------------------------------------------
# place.tcl: scan stitching, timing-driven placement and design repair
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/regions.tcl
source flow/reports.tcl
source flow/scan_chains.tcl

load_stage 3_power
read_units [setting UNITS_MAP]

set density [setting PLACE_DENSITY]

# conb_1 beside some cells breaks a spacing rule of the kit, so it keeps a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# The channels between the banks and the west read channel are the only ways across a bank row,
# and the north channel the only way along row B's control edges. Cells placed in them fill
# their tracks with wires of their own, so global placement leaves them free; legalization and
# repair may still put cells there, such as the read capture registers beside the banks.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set regions [regions]
foreach name {west_a west_b write_1_a write_1_b read_1_a read_1_b write_2_a write_2_b read_2_a read_2_b \
               write_3_a write_3_b north} {
    lassign [lmap value [dict get $regions $name] { expr {round($value * $dbu)} }] x0 y0 x1 y1
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A first placement, by wire length alone, gives the places by which the chains are ordered.
global_placement -density $density
set lengths [stitch_chains [setting SCAN_CORE_CHAINS]]
puts "scan: [llength $lengths] chains of [join $lengths {, }] flops"

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs
set routability [expr {[setting PLACE_ROUTABILITY] ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $density -skip_initial_place
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report [open $reports_dir/4_place_scan.txt w]
puts $report "chain  flops"
set chain 0
foreach length $lengths { puts $report [format "%5d  %5d" $chain $length]; incr chain }
close $report

report_stage 4_place
save_stage 4_place
