# ----------------------------------------------------------------------------
# eco.tcl: last setup fixes on the routed design
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/regions.tcl
source flow/reports.tcl

load_stage 5_5_antenna
read_units [setting UNITS_MAP]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
bar_route_cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [split [setting ROUTE_LAYERS] -] lowest highest

define_process_corner -ext_model_index 0 [setting RCX_SLOW]
hook extract [setting RCX_SLOW]

# ----------------------------------------------------------------------------
# Flops far from their loads
# ----------------------------------------------------------------------------
# Placement takes each flop named by PLACE_AT_LOADS to its loads with the buffers on its output,
# but a flop that it did not take, or whose loads repair moved later, can stand far from them, as
# the register file's increment of channel 21's header count on an earlier layout, 2.7 mm from the
# counter whose 8-bit add then missed setup. Each such flop that starts a path with less than
# ROUTE_SETUP_MARGIN of slack, which the sign-off reads up to 0.2 ns worse, goes to
# the middle of its loads with the buffers and inverters on its output, and its clock comes from
# the nearest leaf of ungated flops there.
proc functional_loads {net buffers_name} {
    upvar $buffers_name buffers
    set loads {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] in {SCD SCE}} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv)_[0-9]+$} $master] && ![$inst isDoNotTouch]} {
            set output [$inst findITerm [expr {[string match *inv_* $master] ? "Y" : "X"}]]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend buffers $inst
                lappend loads {*}[functional_loads [$output getNet] buffers]
                continue
            }
        }
        lappend loads $inst
    }
    return $loads
}

proc ungated_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_leaf_* [$inst getName]]} continue
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match clock_item_* [[$iterm getInst] getName]]} {
                lappend leaves [list {*}[$inst getLocation] [[$inst findITerm X] getNet]]
            }
        }
    }
    return $leaves
}

# Source of a net through plain buffers, so that two nets of one buffer tree are known alike
proc tree_source {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return [$net getName] }
        set inst [$driver getInst]
        if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
}

# The flop that drives a net straight or through plain buffers, or none
proc source_flop {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
}

# The reset and scan enable of a moved flop come from the nearest net of the same tree
proc nearest_tree_net {pin x y} {
    set source [tree_source [$pin getNet]]
    set name [[$pin getMTerm] getName]
    set best {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst eq [$pin getInst] || ![[$inst getMaster] isSequential]} continue
        set other [$inst findITerm $name]
        if {$other eq "NULL" || [$other getNet] eq "NULL"} continue
        lassign [$inst getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best ne "" && $distance >= [lindex $best 0]} continue
        if {[tree_source [$other getNet]] ne $source} continue
        set best [list $distance [$other getNet]]
    }
    return [lindex $best 1]
}

set far {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max [setting ROUTE_SETUP_MARGIN]] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {![string match [setting PLACE_AT_LOADS] [$inst getName]]} continue
    if {[lsearch -exact $far $inst] < 0} { lappend far $inst }
}

global_route -start_incremental
set leaves [ungated_leaves]
set moved 0
foreach inst $far {
    set buffers {}
    set loads [functional_loads [[$inst findITerm Q] getNet] buffers]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex [$load getLocation] 0 }]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex [$load getLocation] 1 }]] / double([llength $loads]))}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) < 500 * $dbu} continue

    # The flop moves only as a pipeline stage whose input and scan input come from flops near its
    # new place: the first layout of the 6.6 mm2 floorplan moved flops with a logic input and a
    # scan neighbour 2.4 to 3.5 mm away, and left those nets unbuffered at 0.6 to 0.8 pF.
    set stays 0
    foreach name {D SCD} {
        set pin [$inst findITerm $name]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set source [source_flop [$pin getNet]]
        if {$source eq ""} { set stays 1; break }
        lassign [$source getLocation] source_x source_y
        if {abs($x - $source_x) + abs($y - $source_y) > 500 * $dbu} { set stays 1; break }
    }
    if {$stays} {
        puts "eco: [$inst getName] stays, its input or scan input would be over 500 um away"
        continue
    }

    foreach item [list $inst {*}$buffers] {
        $item setLocation $x $y
        $item setPlacementStatus PLACED
    }

    set best {}
    foreach leaf $leaves {
        set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [lindex $leaf 2]] }
    }
    # the tree's nets are kept from repair, so they are opened for the change alone
    set clock [$inst findITerm CLK]
    set old_clock [$clock getNet]
    set new_clock [lindex $best 1]
    foreach net [list $old_clock $new_clock] { $net setDoNotTouch 0 }
    $clock disconnect
    $clock connect $new_clock
    foreach net [list $old_clock $new_clock] { $net setDoNotTouch 1 }
    if {[$old_clock getWire] ne "NULL"} { odb::dbWire_destroy [$old_clock getWire] }

    foreach name {RESET_B SET_B SCE} {
        set pin [$inst findITerm $name]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set net [nearest_tree_net $pin $x $y]
        if {$net eq "" || $net eq [$pin getNet]} continue
        set old_net [$pin getNet]
        if {[$old_net getWire] ne "NULL"} { odb::dbWire_destroy [$old_net getWire] }
        $pin disconnect
        $pin connect $net
    }

    # every net at the flop and its repeaters is routed again
    foreach item [list $inst {*}$buffers] {
        foreach iterm [$item getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    puts "eco: [$inst getName] moved [format %.0f [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]] um to its loads\
          with [llength $buffers] repeaters"
    incr moved
}
detailed_placement
global_route -end_incremental
puts "eco: $moved flops moved"
if {$moved} { detailed_route -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 0 }

# ----------------------------------------------------------------------------
# Repeaters off the way of their nets
# ----------------------------------------------------------------------------
# A repeater that a repair puts where its net's tree branches over a bank goes to the nearest
# free row, which can lie on the bank's far side: on the layout of the mended RTL a buffer of the
# trigger table's group results stood in the north channel, 865 um above its driver and loads in
# the middle band and row A, and its ends missed setup by 0.049 ns on the sign-off's wires, which
# read them 0.28 ns worse than the router's extraction here. Each plain buffer or inverter on a
# path with less than twice ROUTE_SETUP_MARGIN of slack whose way from its driver through it to
# the middle of its loads is over 300 um longer than the straight way goes to the middle of its
# driver and loads, unless that lies over a bank, and its nets are routed again.
proc pin_point {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_ends {net} {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [pin_point $iterm] } elseif {[$iterm isInputSignal]} { lappend loads [pin_point $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver [pin_point $bterm] } else { lappend loads [pin_point $bterm] }
    }
    list $driver $loads
}

proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

set off_way {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max [expr {2 * [setting ROUTE_SETUP_MARGIN]}]] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {![regexp {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv)_[0-9]+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        if {[lsearch -exact $off_way $inst] < 0} { lappend off_way $inst }
    }
}

set halo [expr {round([setting FLOOR_HALO_UM] * $dbu)}]
set bank_boxes [lmap bank [banks] {
    set body [$bank getBBox]
    list [expr {[$body xMin] - $halo}] [expr {[$body yMin] - $halo}] [expr {[$body xMax] + $halo}] [expr {[$body yMax] + $halo}]
}]
global_route -start_incremental
set shifted 0
foreach inst $off_way {
    set input  [$inst findITerm A]
    set output [$inst findITerm [expr {[string match *inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
    set driver [lindex [net_ends [$input getNet]] 0]
    set loads  [lindex [net_ends [$output getNet]] 1]
    if {$driver eq "" || [llength $loads] == 0} continue
    set middle [list [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / [llength $loads]}] \
                     [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]]
    set here [pin_point $output]
    set extra [expr {[distance $driver $here] + [distance $here $middle] - [distance $driver $middle]}]
    if {$extra <= 300 * $dbu} continue
    set x [expr {([lindex $driver 0] + [lindex $middle 0]) / 2}]
    set y [expr {([lindex $driver 1] + [lindex $middle 1]) / 2}]
    set over_bank 0
    foreach box $bank_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set over_bank 1 }
    }
    if {$over_bank} {
        puts "eco: [$inst getName] stays, the middle of its way lies over a bank"
        continue
    }
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach net [list [$input getNet] [$output getNet]] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [$inst getName] moved from [expr {$old_x / $dbu}], [expr {$old_y / $dbu}] um to the way of its net,\
          [format %.0f [expr {$extra / double($dbu)}]] um off it"
    incr shifted
}
detailed_placement
global_route -end_incremental
puts "eco: $shifted repeaters moved to the way of their nets"
if {$shifted} { detailed_route -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 0 }

# ----------------------------------------------------------------------------
# Repair of narrow misses
# ----------------------------------------------------------------------------
# Rounds that are routed for any gain, and that move the clocks of late registers at the end
hook eco_repair [setting ROUTE_SETUP_MARGIN] [setting ROUTE_HOLD_MARGIN] [list -ext_model_file [setting RCX_SLOW]]

# ----------------------------------------------------------------------------
# Buffers that only add delay on late reset paths
# ----------------------------------------------------------------------------
# Timing repair mends setup paths, not the recovery checks of the asynchronous resets. The reset
# from the core's synchronizer reaches the trigger table through some thirty buffers, among them
# buffers of earlier repairs that drive one load beside them: with the spare rule of
# Implementation Specification section 13.1 that path missed recovery by 0.048 ns on the
# sign-off's wires. On every recovery path with less than ROUTE_SETUP_MARGIN of slack, each
# buffer that drives a single load within 20 um is taken out, and the nets are routed again.
set single {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max [setting ROUTE_SETUP_MARGIN]] {
    if {![regexp {/(RESET_B|SET_B)$} [get_full_name [get_property $path endpoint]]]} continue
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![regexp {^sky130_fd_sc_hd__buf_[0-9]+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} continue
        lassign [$inst getLocation] bx by
        lassign [[[lindex $loads 0] getInst] getLocation] lx ly
        if {abs($lx - $bx) + abs($ly - $by) > 20 * $dbu} continue
        if {[lsearch -exact $single [$inst getName]] < 0} { lappend single [$inst getName] }
    }
}
puts "eco: [llength $single] buffers with one load beside them on late reset paths: $single"
if {[llength $single]} {
    global_route -start_incremental
    remove_buffers {*}$single
    global_route -end_incremental
    detailed_route -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 0
}

# ----------------------------------------------------------------------------
# Antennas and reports
# ----------------------------------------------------------------------------
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin [setting ANTENNA_MARGIN]
    detailed_route -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 0
    incr rounds
}
puts "eco: antenna repair took $rounds rounds"

set drc_file $reports_dir/5_6_eco_drc.rpt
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
puts "eco: $violations violations left"
save_stage 5_6_eco
