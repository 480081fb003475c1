# ----------------------------------------------------------------------------
# common.tcl: constraints, budget and places of the second stepping
# ----------------------------------------------------------------------------

source [setting ECO_HOOKS]

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------
# The flow's constraints with the second stepping's hold uncertainty and transition limit on
# top. As in the final stage, the constraints are read again on the extracted wires, so that the
# port budgets take the sign-off's reference pins, and the wires again for the loads they set.
proc read_second_stepping {args} {
    read_constraints
    source eco/roir_eco.sdc
    set_propagated_clock [all_clocks]
    if {![llength $args]} return
    foreach {corner spef} $args { read_spef -corner $corner $spef }
    read_constraints
    source eco/roir_eco.sdc
    set_propagated_clock [all_clocks]
    foreach {corner spef} $args { read_spef -corner $corner $spef }
}

# ----------------------------------------------------------------------------
# Cells of the first stepping
# ----------------------------------------------------------------------------
# Every cell of the first stepping's DEF but fill, with its master and place. The budget is 2% of
# their number, for cells added or moved.
proc read_start_cells {def} {
    set ::start_cells [dict create]
    set file [open $def]
    set inside 0
    while {[gets $file line] >= 0} {
        if {!$inside} {
            set inside [string match "COMPONENTS *" $line]
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {![regexp {^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)} $line -> name master x y]} continue
        if {[string match *__fill_* $master]} continue
        dict set ::start_cells $name [list $master $x $y]
    }
    close $file
    if {![dict size $::start_cells]} { error "common.tcl: no cells in $def" }
    set ::budget [expr {int(0.02 * [dict size $::start_cells])}]
    set ::session_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set ::session_cells [$inst getName] [[$inst getMaster] getName] }
}

proc is_fill {inst} { string match *__fill_* [[$inst getMaster] getName] }

proc added_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::start_cells [$inst getName]] && ![is_fill $inst]} { lappend found $inst }
    }
    return $found
}

proc resized_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::session_cells $name] && [dict get $::session_cells $name] ne [[$inst getMaster] getName]} {
            lappend found $inst
        }
    }
    return $found
}

proc start_counts {} {
    set added   0
    set moved   0
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} continue
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} {
            incr added
            continue
        }
        lassign [dict get $::start_cells $name] master x y
        lassign [$inst getLocation] now_x now_y
        if {$master ne [[$inst getMaster] getName]} { incr resized }
        if {$now_x != $x || $now_y != $y} { incr moved }
    }
    list $added $moved $resized
}

proc budget_left {} {
    lassign [start_counts] added moved
    expr {$::budget - $added - $moved}
}

# One line a step: slack at both corners, nets over the limit, and the budget's use
proc report_step {stage step} {
    lassign [start_counts] added moved resized
    set over [llength [dict keys [slow_nets 1.0]]]
    puts [format "eco %-10s %-10s setup %7.3f ns  hold %7.3f ns  over 1.0 ns %4d nets  added %5d  moved %3d  resized %5d  budget %d" \
        $stage $step [sta::worst_slack -max] [sta::worst_slack -min] $over \
        $added $moved $resized $::budget]
}

# ----------------------------------------------------------------------------
# Nets over a transition limit
# ----------------------------------------------------------------------------
# Every signal net with a pin over the limit at either corner, with its worst slew, worst first.
# The clock tree's nets are kept as built and left out.
proc slow_nets {limit} {
    set report [expr {[info exists ::slew_report] ? $::slew_report : "[setting FLOW_DIR]/reports/slew_check.txt"}]
    set_max_transition $limit [current_design]
    report_check_types -max_slew -violators -no_line_splits -digits 4 > $report
    set_max_transition $::slew_limit [current_design]
    set worst [dict create]
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> name slew]} continue
        if {$slew <= $limit} continue
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet -of_objects [get_ports -quiet $name]]}]
        if {![llength $net]} { error "common.tcl: no net at $name" }
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} continue
        if {![dict exists $worst $net] || [dict get $worst $net] < $slew} { dict set worst $net $slew }
    }
    close $file
    lsort -stride 2 -index 1 -real -decreasing $worst
}
set ::slew_limit 1.0

proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    return $worst
}

proc net_driver {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { return [sta::sta_to_db_inst [get_cells -of_objects $pin]] }
    }
    return ""
}

# Worst slew on the nets that feed a cell, or on every net of the cell
proc input_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} { set worst [expr {max($worst, [net_slew $net])}] }
    }
    return $worst
}

proc max_slew_around {inst} {
    set worst 0.0
    foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst]] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} { set worst [expr {max($worst, [net_slew $net])}] }
    }
    return $worst
}

# Stronger twins of a combinational cell with the same pins, weakest first; buffers and inverters
# of the clock kind take the plain kind
proc stronger_masters {master} {
    if {![regexp {^(sky130_fd_sc_hd__)(\w+)_(\d+)$} $master -> prefix function drive]} { return {} }
    set function [string map {clkbuf buf clkinv inv} $function]
    set found {}
    foreach cell [get_lib_cells -quiet */${prefix}${function}_*] {
        set name [get_property $cell name]
        if {![regexp "^${prefix}${function}_(\\d+)\$" $name -> strength] || $strength <= $drive} continue
        set barred 0
        foreach pattern [concat [setting DONT_USE_CELLS] [setting ROUTE_DONT_USE_CELLS]] {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {!$barred} { lappend found [list $strength $name] }
    }
    lmap pair [lsort -unique -integer -index 0 $found] { lindex $pair 1 }
}

proc repeater_master {inst target} {
    set output [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction==output"]
    set best {}
    foreach master {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16} {
        replace_cell [sta::db_to_sta_inst $inst] $master
        set slack [get_property $output slack_max]
        set meets [expr {[max_slew_around $inst] <= $target}]
        if {$meets && $slack >= 0.25} { return $master }
        if {$best eq "" || $meets > [lindex $best 0] || ($meets == [lindex $best 0] && $slack > [lindex $best 1])} {
            set best [list $meets $slack $master]
        }
    }
    lindex $best 2
}

# The cut of a net: its loads beyond half the distance to the farthest one, and the place on its
# route, by the global route's guides, that lies halfway between the driver and them, in microns.
# A place over a bank is passed over, since legalisation would take the repeater far off the
# route to the nearest row.
proc cut_point {net} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set loads {}
    set source {}
    foreach pin [get_pins -quiet -of_objects $net] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {[get_property $pin direction] eq "output"} { set source [list $x $y]; continue }
        lappend loads [list $x $y $pin]
    }
    if {$source eq ""} {
        foreach port [get_ports -quiet -of_objects $net] {
            set box [[lindex [[sta::sta_to_db_port $port] getBPins] 0] getBBox]
            set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {$source eq "" || ![llength $loads]} { return {0 0 {}} }
    lassign $source source_x source_y
    set far 0
    foreach load $loads { set far [expr {max($far, abs([lindex $load 0] - $source_x) + abs([lindex $load 1] - $source_y))}] }
    set cut {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        lassign $load x y pin
        if {abs($x - $source_x) + abs($y - $source_y) < $far / 2.0} continue
        lappend cut $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set load_x [expr {$sum_x / [llength $cut]}]
    set load_y [expr {$sum_y / [llength $cut]}]

    set guides [[sta::sta_to_db_net $net] getGuides]
    set along [along_boxes [wire_boxes [sta::sta_to_db_net $net]] $source_x $source_y $load_x $load_y]
    if {$along eq ""} {
        set along [along_boxes [guide_boxes $guides] $source_x $source_y $load_x $load_y]
    }
    if {$along ne ""} {
        return [list [expr {[lindex $along 0] / $dbu}] [expr {[lindex $along 1] / $dbu}] $cut]
    }
    set best [list [expr {($source_x + $load_x) / 2.0}] [expr {($source_y + $load_y) / 2.0}]]
    set best_gap ""
    foreach guide $guides {
        set box [$guide getBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {[over_bank $x $y]} continue
        set gap [expr {abs(abs($x - $source_x) + abs($y - $source_y) - abs($x - $load_x) - abs($y - $load_y))}]
        if {$best_gap eq "" || $gap < $best_gap} {
            set best_gap $gap
            set best [list $x $y]
        }
    }
    list [expr {[lindex $best 0] / $dbu}] [expr {[lindex $best 1] / $dbu}] $cut
}

# The middle of a net's route: the shapes of its routed wire, or else the guides of its global
# route, that touch form a graph, the shortest way through it from the shape nearest the driver to
# the shape nearest the cut loads is walked, and the shape at half its length, passing over those on
# a bank, gives the place. On a net that goes round a bank this is the middle of its wire, where
# the Manhattan middle may lie off the route in a full channel: on run I's layout a repeater put
# there had its output routed 3.3 mm round. Empty where the shapes do not join the two ends.
# A box is {x0 y0 x1 y1 layers}; an empty list of layers joins any layer.
proc wire_boxes {db_net} {
    set wire [$db_net getWire]
    if {$wire eq "NULL"} { return {} }
    set boxes {}
    set itr   [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    odb::dbWireShapeItr_begin $itr $wire
    while {[odb::dbWireShapeItr_next $itr $shape]} {
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            if {$via eq "NULL"} continue
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[odb::dbShape_getTechLayer $shape] getName]]
        }
        lappend boxes [list [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] \
                           [odb::dbShape_yMax $shape] $layers]
    }
    odb::delete_dbWireShapeItr $itr
    odb::delete_dbShape $shape
    return $boxes
}

proc guide_boxes {guides} {
    set boxes {}
    foreach guide $guides {
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
    }
    return $boxes
}

proc along_boxes {boxes source_x source_y load_x load_y} {
    set count [llength $boxes]
    if {$count < 2} { return "" }
    set start ""
    set end ""
    set start_gap ""
    set end_gap ""
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $boxes $i] x0 y0 x1 y1
        set to_start [expr {max(0, $x0 - $source_x, $source_x - $x1) + max(0, $y0 - $source_y, $source_y - $y1)}]
        set to_end   [expr {max(0, $x0 - $load_x, $load_x - $x1) + max(0, $y0 - $load_y, $load_y - $y1)}]
        if {$start_gap eq "" || $to_start < $start_gap} { set start_gap $to_start; set start $i }
        if {$end_gap eq "" || $to_end < $end_gap} { set end_gap $to_end; set end $i }
    }
    # shortest way between the two by the distance of the boxes' middles
    set dist [lrepeat $count ""]
    set from [lrepeat $count -1]
    set done [lrepeat $count 0]
    lset dist $start 0.0
    while {1} {
        set best ""
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $done $i] || [lindex $dist $i] eq ""} continue
            if {$best eq "" || [lindex $dist $i] < [lindex $dist $best]} { set best $i }
        }
        if {$best eq "" || $best == $end} break
        lset done $best 1
        lassign [lindex $boxes $best] ax0 ay0 ax1 ay1 alayers
        set acx [expr {($ax0 + $ax1) / 2.0}]
        set acy [expr {($ay0 + $ay1) / 2.0}]
        for {set j 0} {$j < $count} {incr j} {
            if {[lindex $done $j]} continue
            lassign [lindex $boxes $j] bx0 by0 bx1 by1 blayers
            if {$bx0 > $ax1 || $bx1 < $ax0 || $by0 > $ay1 || $by1 < $ay0} continue
            if {[llength $alayers] && [llength $blayers]} {
                set shared 0
                foreach layer $alayers { if {$layer in $blayers} { set shared 1 } }
                if {!$shared} continue
            }
            set through [expr {[lindex $dist $best] + abs($acx - ($bx0 + $bx1) / 2.0) + abs($acy - ($by0 + $by1) / 2.0)}]
            if {[lindex $dist $j] eq "" || $through < [lindex $dist $j]} {
                lset dist $j $through
                lset from $j $best
            }
        }
    }
    if {[lindex $dist $end] eq "" || $start == $end} { return "" }
    set way {}
    for {set i $end} {$i >= 0} {set i [lindex $from $i]} { set way [linsert $way 0 $i] }
    set half [expr {[lindex $dist $end] / 2.0}]
    set chosen ""
    foreach i $way {
        lassign [lindex $boxes $i] x0 y0 x1 y1
        if {[over_bank [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]} continue
        if {$chosen eq "" || abs([lindex $dist $i] - $half) < abs([lindex $dist $chosen] - $half)} { set chosen $i }
    }
    if {$chosen eq ""} { return "" }
    lassign [lindex $boxes $chosen] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

proc over_bank {x y} {
    if {![info exists ::bank_boxes]} {
        set ::bank_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} { lappend ::bank_boxes [$inst getBBox] }
        }
    }
    foreach box $::bank_boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# The cells of each row, as spans of sites, so that a stronger twin is taken only where it fits
# beside its neighbours without moving. A tie cell keeps a site free on each side.
proc build_rows {} {
    set ::row_spans [dict create]
    set ::site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict set ::row_ends [$box yMin] [list [$box xMin] [$box xMax]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst] || [[$inst getMaster] isBlock]} continue
        occupy $inst
    }
}

proc occupy {inst} {
    set box [$inst getBBox]
    set pad [expr {[string match *__conb_1 [[$inst getMaster] getName]] ? $::site_width : 0}]
    dict set ::row_spans [$box yMin] [$inst getName] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
}

proc fits_in_place {inst master} {
    set width [[[ord::get_db] findMaster $master] getWidth]
    lassign [$inst getLocation] x y
    set right [expr {$x + $width}]
    if {![dict exists $::row_ends $y]} { return 0 }
    lassign [dict get $::row_ends $y] row_left row_right
    if {$x < $row_left || $right > $row_right} { return 0 }
    set own [$inst getName]
    dict for {name span} [dict get $::row_spans $y] {
        if {$name eq $own} continue
        lassign $span left end
        if {$left < $right && $end > $x} { return 0 }
    }
    return 1
}

# A resized cell that no longer fits in its place goes back to its size
proc restore_misfits {} {
    set restored 0
    foreach inst [resized_cells] {
        if {[fits_in_place $inst [[$inst getMaster] getName]]} {
            occupy $inst
            continue
        }
        replace_cell [sta::db_to_sta_inst $inst] [dict get $::session_cells [$inst getName]]
        incr restored
    }
    puts "eco: $restored resized cells restored to their size, which did not fit in place"
}

# Every cell that the session found stays locked through the repairs, which may otherwise push
# their neighbours aside, and through legalisation, while the added cells take free sites
proc lock_cells {} {
    set ::locked_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend ::locked_cells $inst
    }
}

proc unlock_cells {} {
    foreach inst $::locked_cells { $inst setPlacementStatus PLACED }
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
# The clock tree's wires are fixed while a stage routes: the detailed router otherwise tears up
# the nets beside the ones it routes, clock nets included, and routes them again without the
# jumpers that broke their long runs for the antenna rules (on run I's layout the first repair
# stage put two clock nets over the rule that way, whose diodes the kept nets then refused).
proc fix_clock_wires {} {
    set ::fixed_clock_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getWireType] ne "ROUTED"} continue
        $net setWireType FIXED
        lappend ::fixed_clock_nets $net
    }
}

proc free_clock_wires {} {
    foreach net $::fixed_clock_nets { $net setWireType ROUTED }
}

# The stage's nets are routed with the router's own antenna repair, which puts back the jumpers
# that it takes out of the neighbours it tears up: with it skipped, on the layout of release 1.1
# each repair and antenna stage put 4 to 62 nets over the rule, most of them nets that the stage
# had not changed, and three rounds of diodes did not end.
proc route_stage_nets {lowest highest} {
    detailed_route -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 0
}

# The signal nets of a changed cell are routed again; the clock tree's are kept
proc touch {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
}

proc count_violations {drc_file} {
    set violations 0
    if {[file exists $drc_file]} {
        set file [open $drc_file]
        foreach line [split [read $file] "\n"] {
            if {[string match "violation type:*" $line]} { incr violations }
        }
        close $file
    }
    return $violations
}
