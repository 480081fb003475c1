# ----------------------------------------------------------------------------
# check_router.tcl: abstract and Liberty views placed and routed in a parent
# ----------------------------------------------------------------------------

source handoff/setup.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The kit's technology and cell LEF with the block's abstract, and the block's Liberty view of each
# corner in a corner of its own, as a chip's layout session reads them
read_lef [setting TECH_LEF]
read_lef [setting CELL_LEF]
read_lef [setting HANDOFF_LEF]
define_corners slow typical fast
foreach corner {slow typical fast} {
    lassign [corner_settings $corner] cell_lib rules
    read_liberty -corner $corner $cell_lib
    read_liberty -corner $corner [setting HANDOFF_LIB_[string toupper $corner]]
}
read_verilog [setting HANDOFF_PARENT]
link_design roir_parent

set failed 0
proc verdict {condition text} {
    global failed
    if {$condition} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failed
    }
}

# ----------------------------------------------------------------------------
# Outline and pins
# ----------------------------------------------------------------------------
set master [[ord::get_db] findMaster roir]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
lassign [setting HANDOFF_DIE] die_width die_height
verdict [expr {[$master getType] eq "BLOCK"}] "abstract class [$master getType]"
verdict [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    [format "abstract size %.3f x %.3f um, layout %.3f x %.3f um" $width $height $die_width $die_height]

# Every signal pin of the abstract is a port of the netlist and of each Liberty view, in the same
# direction, and the supplies are pins of their own on met5
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
        }
        dict set supplies [$mterm getName] [list $type [lsort -unique $layers] [llength [$mterm getMPins]]]
        continue
    }
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
verdict [expr {[dict exists $supplies VDD] && [lindex [dict get $supplies VDD] 0] eq "POWER"}] \
    "supply VDD [expr {[dict exists $supplies VDD] ? [dict get $supplies VDD] : {missing}}]"
verdict [expr {[dict exists $supplies VSS] && [lindex [dict get $supplies VSS] 0] eq "GROUND"}] \
    "supply VSS [expr {[dict exists $supplies VSS] ? [dict get $supplies VSS] : {missing}}]"

set netlist_pins {}
foreach port [get_ports *] { dict set netlist_pins [get_full_name $port] [get_property $port direction] }
set missing 0
dict for {name direction} $netlist_pins {
    if {![dict exists $lef_pins $name] || [dict get $lef_pins $name] ne $direction} { incr missing }
}
verdict [expr {$missing == 0 && [dict size $lef_pins] == [dict size $netlist_pins]}] \
    "abstract pins [dict size $lef_pins], netlist ports [dict size $netlist_pins], $missing absent or turned"

foreach corner {slow typical fast} {
    set library [setting HANDOFF_LIBRARY_[string toupper $corner]]
    set absent 0
    dict for {name direction} $netlist_pins {
        set pin [lindex [get_lib_pins -quiet $library/roir/$name] 0]
        if {$pin eq "" || [get_property $pin direction] ne $direction} { incr absent }
    }
    verdict [expr {$absent == 0}] "Liberty $library, $absent of [dict size $netlist_pins] ports absent or turned"
}

# ----------------------------------------------------------------------------
# Parent floorplan
# ----------------------------------------------------------------------------
# The parent is the block with a margin all round, its ports on the same edges and layers as the
# block's pins, so that every pin of the abstract must be reached from outside.
set margin [setting HANDOFF_PARENT_MARGIN]
set parent_width  [expr {$width + 2 * $margin}]
set parent_height [expr {$height + 2 * $margin}]
initialize_floorplan -site unithd -die_area [list 0 0 $parent_width $parent_height] \
    -core_area [list 0 0 $parent_width $parent_height]
make_tracks

set block [ord::get_db_block]
set instance [$block findInst u_roir]
$instance setOrient R0
$instance setLocation [expr {round($margin * $units)}] [expr {round($margin * $units)}]
$instance setPlacementStatus FIRM

# A parent port lies on the track of its layer nearest the block's pin, which the router then joins.
proc on_track {layer axis microns} {
    global block units
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPattern$axis 0] origin count step
    set track [expr {round(($microns * $units - $origin) / double($step))}]
    expr {($origin + $track * $step) / double($units)}
}

foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units + $margin}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units + $margin}]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    if {[$box yMin] == 0} {
        set location [list [on_track $layer X $x] 0]
    } elseif {[$box yMax] == [$master getHeight]} {
        set location [list [on_track $layer X $x] $parent_height]
    } elseif {[$box xMin] == 0} {
        set location [list 0 [on_track $layer Y $y]]
    } else {
        set location [list $parent_width [on_track $layer Y $y]]
    }
    place_pin -pin_name [$mterm getName] -layer $layer -location $location -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers -signal met1-met4
global_route -congestion_report_file [setting HANDOFF_CHECK_DIR]/parent_congestion.rpt
detailed_route -output_drc [setting HANDOFF_CHECK_DIR]/parent_drc.rpt

set unrouted 0
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr nets
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set violations 0
if {[file exists [setting HANDOFF_CHECK_DIR]/parent_drc.rpt]} {
    set file [open [setting HANDOFF_CHECK_DIR]/parent_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
verdict [expr {$nets == [dict size $netlist_pins] && $unrouted == 0}] "parent nets $nets, $unrouted without wires"
verdict [expr {$violations == 0}] "router violations $violations"

# ----------------------------------------------------------------------------
# Timing through the views
# ----------------------------------------------------------------------------
# An accept input ends on the block's setup and hold arcs and a lane output starts on its clock
# arcs, at every corner, with the clock ideal at the parent's port.
create_clock -name core_clk -period 9.26 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_input_delay  0.0 -clock core_clk [get_ports l1a_valid]
set_output_delay 0.0 -clock core_clk [get_ports {lane_tvalid[0]}]
foreach corner {slow typical fast} {
    foreach delay {max min} {
        foreach {side port} [list -from [get_ports l1a_valid] -to [get_ports {lane_tvalid[0]}]] {
            set paths [find_timing_paths -corner $corner -path_delay $delay $side $port -group_path_count 1]
            set text "$corner $delay path $side [get_full_name $port]"
            if {[llength $paths]} { append text [format ", slack %.3f ns" [expr {[[lindex $paths 0] slack] * 1e9}]] }
            verdict [llength $paths] $text
        }
    }
}

puts "checks failed $failed"
if {$failed} { exit 1 }
