# ----------------------------------------------------------------------------
# groute.tcl: global route, timing repair on its wires, antenna repair
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/regions.tcl
source flow/reports.tcl

load_stage 5_1_cts
read_units [setting UNITS_MAP]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals use met1 to met4. Clock nets that reach no register run on met3 and met4, where the
# trunk's wide rule applies.
set overflow_file $reports_dir/5_2_groute_overflow.rpt
set_routing_layers -signal [setting ROUTE_LAYERS] -clock met3-met4
global_route -allow_congestion
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Timing repair on the routes
# ----------------------------------------------------------------------------
# The routes of the cells that repair touches are redone at the end of the edits, and that
# route's overflow is the one judged. The first route's congestion markers stay in the database
# and would be written again, so they go first.
global_route -start_incremental
repair_design -slew_margin [setting SLEW_MARGIN]
repair_timing -setup
repair_timing -hold -hold_margin [setting HOLD_MARGIN]

# The mouths of the channels that take cells are kept free for PLACE_MOUTH_UM, since every net
# into such a channel turns there (place.tcl), but their soft blockages bind only the global
# placement: the buffers of the repairs above and of the tree's stage land in them as anywhere.
# On the layout with the spare clusters added where the spare rule was still short, 70 cells
# stood in the mouth of the east channel at bank row B's south edge, and the whole route left one
# wire over an edge at the bank's corner there. So every movable cell in a mouth, but for the
# tree's buffers and gates and the registers and latches that they clock, goes to the nearer
# side of the mouth, just outside it, before the legalizer.
set mouth_um [setting PLACE_MOUTH_UM]
set mouths {}
set cell_regions [regions]
foreach name [setting PLACE_CELL_CHANNELS] {
    lassign [dict get $cell_regions $name] x0 y0 x1 y1
    if {$mouth_um * 2 >= $y1 - $y0} continue
    lappend mouths [list $x0 $y0 $x1 [expr {$y0 + $mouth_um}]] [list $x0 [expr {$y1 - $mouth_um}] $x1 $y1]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set moved_out 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [regexp {__(clk|dlclkp|sdlclkp|tap|fill|decap|diode)} [$master getName]]
        || [string match clock_* [$inst getName]]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach mouth $mouths {
        lassign $mouth x0 y0 x1 y1
        if {$cx <= $x0 || $cx >= $x1 || $cy <= $y0 || $cy >= $y1} continue
        set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
        set y [expr {$cy - $y0 < $y1 - $cy ? $y0 - $height - 1.0 : $y1 + 1.0}]
        $inst setLocation [$box xMin] [expr {round($y * $dbu)}]
        incr moved_out
        break
    }
}
puts "groute: $moved_out cells moved out of the cell channels' mouths"
detailed_placement
file delete $overflow_file
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
global_route -end_incremental -congestion_report_file $overflow_file

# The update routes only the nets that the edits touched, round the wires of the rest, and can
# leave overflow that a whole route of the same placement does not: on one layout of the mended
# RTL it left four gcells of the middle band one track over, where routing every net again left
# none. Where the update overflows, every net is routed again.
if {[file exists $overflow_file] && [file size $overflow_file] > 0} {
    puts "groute: the update overflows, so every net is routed again"
    file delete $overflow_file
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
    global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $overflow_file
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes go where a net's ratio comes within ANTENNA_MARGIN percent of the rule, so that the
# detailed route's own changes stay inside it.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin [setting ANTENNA_MARGIN]
check_placement
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_congestion 5_2_groute $overflow_file
report_stage 5_2_groute
save_stage 5_2_groute

# Detailed routing starts only from a global route without overflow
if {[file exists $overflow_file] && [file size $overflow_file] > 0} {
    error "groute.tcl: the global route overflows, see $overflow_file"
}
