# ----------------------------------------------------------------------------
# reports.tcl: timing, paths by unit, density and congestion by region
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Slow corner, with the scan flops, clock gates, derates and uncertainty of the constraints.
proc report_timing_files {stage} {
    set file $::reports_dir/${stage}_timing.txt
    report_worst_slack -max -digits 3                           >  $file
    report_tns -digits 3                                        >> $file
    report_worst_slack -min -digits 3                           >> $file
    report_check_types -max_slew -max_capacitance -violators    >> $file
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 -fields {slew cap fanout} >> $file
}

# The worst endpoint paths, grouped by the units that they start and end in
proc report_paths_by_unit {stage} {
    set groups [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [expr {[$end slack] * 1e9}]
        if {$slack > 0.5} break
        set to   [path_unit [$end pin]]
        set from [path_unit [[[$end path] start_path] pin]]
        set key "$from -> $to"
        if {![dict exists $groups $key]} {
            dict set groups $key [list $slack 0 [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
        }
        dict set groups $key [lreplace [dict get $groups $key] 1 1 [expr {[lindex [dict get $groups $key] 1] + 1}]]
    }
    set file [open $::reports_dir/${stage}_paths_by_unit.txt w]
    puts $file [format "%-44s %9s %9s  %s" "start unit -> end unit" worst_ns endpoints "worst path"]
    foreach {key value} [lsort -stride 2 -index {1 0} -real $groups] {
        lassign $value slack count from to
        puts $file [format "%-44s %9.3f %9d  %s -> %s" $key $slack $count $from $to]
    }
    close $file
}

proc path_unit {pin} {
    if {[$pin is_top_level_port]} { return port }
    return [unit_of_name [get_full_name [$pin instance]]]
}

# ----------------------------------------------------------------------------
# Density
# ----------------------------------------------------------------------------
# Standard-cell area, taps included, over the row area inside each region
proc report_density {stage} {
    set block [ord::get_db_block]
    set regions [regions]
    set cells [dict create]
    set rows  [dict create]
    dict for {name box} $regions { dict set cells $name 0.0; dict set rows $name 0.0 }

    foreach row [$block getRows] {
        set row_box [box_um [$row getBBox]]
        dict for {name box} $regions {
            dict set rows $name [expr {[dict get $rows $name] + [overlap $row_box $box]}]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [box_um [$inst getBBox]]
        dict for {name region} $regions {
            set shared [overlap $box $region]
            if {$shared > 0} { dict set cells $name [expr {[dict get $cells $name] + $shared}] }
        }
    }

    set file [open $::reports_dir/${stage}_density.txt w]
    puts $file [format "%-10s %12s %12s %8s" region cells_um2 rows_um2 density]
    dict for {name box} $regions {
        set row_area [dict get $rows $name]
        puts $file [format "%-10s %12.0f %12.0f %7.1f%%" $name [dict get $cells $name] $row_area \
            [expr {$row_area > 0 ? 100 * [dict get $cells $name] / $row_area : 0}]]
    }
    close $file
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

# ----------------------------------------------------------------------------
# Stage summary
# ----------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one, with what the second stepping will need: the
# hold endpoints under 20 ps of slack and the pins over 1.0 ns of transition. The tighter limit
# is set last, since it would steer any repair after it.
proc report_stage {stage} {
    report_timing_files $stage
    report_paths_by_unit $stage
    set placed [expr {[[ord::get_db_block] getRows] ne "" && [llength [banks]] == 12}]
    if {$placed} { report_density $stage }
    set narrow [llength [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                             -endpoint_path_count 1 -slack_max 0.020]]
    set_max_transition 1.0 [current_design]
    set slow_pins [sta::max_slew_violation_count]
    puts [format "stage %-12s WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  hold under 20 ps %d  over 1.0 ns %d" \
        $stage [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $narrow $slow_pins]
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# For each region and signal layer, the global route's wire length along the layer over the
# track length that the region offers, before straps and pins take their share, and the gcells
# that the router reports over capacity.
proc report_congestion {stage overflow_file} {
    set block   [ord::get_db_block]
    set regions [regions]
    set usage   [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            set box [box_um [$guide getBox]]
            dict for {name region} $regions {
                set length [along [$layer getDirection] $box $region]
                if {$length <= 0} continue
                set key "$name [$layer getName]"
                dict set usage $key [expr {[dict exists $usage $key] ? [dict get $usage $key] + $length : $length}]
            }
        }
    }

    set overflow [dict create]
    if {[file exists $overflow_file]} {
        set file [open $overflow_file]
        foreach line [split [read $file] "\n"] {
            if {![regexp {bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)} $line -> x0 y0 x1 y1]} continue
            dict for {name region} $regions {
                if {[overlap [list $x0 $y0 $x1 $y1] $region] > 0} { dict incr overflow $name }
            }
        }
        close $file
    }

    set file [open $::reports_dir/${stage}_congestion.txt w]
    lassign [split [setting ROUTE_LAYERS] -] lowest highest
    set tech   [ord::get_db_tech]
    set layers {}
    for {set level [[$tech findLayer $lowest] getRoutingLevel]} {$level <= [[$tech findLayer $highest] getRoutingLevel]} {incr level} {
        lappend layers [$tech findRoutingLayer $level]
    }
    puts $file [format "%-10s %s %9s" region [join [lmap layer $layers { format %8s [$layer getName] }] " "] overflow]
    dict for {name region} $regions {
        lassign $region x0 y0 x1 y1
        set row {}
        foreach layer $layers {
            set pitch [um [$layer getPitch]]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set capacity [expr {($y1 - $y0) / $pitch * ($x1 - $x0)}]
            } else {
                set capacity [expr {($x1 - $x0) / $pitch * ($y1 - $y0)}]
            }
            set used [expr {[dict exists $usage "$name [$layer getName]"] ? [dict get $usage "$name [$layer getName]"] : 0.0}]
            lappend row [format %7.1f%% [expr {100 * $used / $capacity}]]
        }
        puts $file [format "%-10s %s %9d" $name [join $row " "] [expr {[dict exists $overflow $name] ? [dict get $overflow $name] : 0}]]
    }
    close $file
}

# Wire length of a guide along its layer's direction within a region, for a guide whose middle
# lies in it. A guide is one gcell across, and a guide of one gcell only reaches a pin or a via,
# so the length counts from the middle of its first gcell to that of its last.
proc along {direction box region} {
    lassign $box x0 y0 x1 y1
    lassign $region rx0 ry0 rx1 ry1
    if {$direction eq "HORIZONTAL"} {
        set middle [expr {($y0 + $y1) / 2}]
        if {$middle < $ry0 || $middle >= $ry1} { return 0 }
        set half [expr {($y1 - $y0) / 2}]
        return [expr {max(0, min($x1 - $half, $rx1) - max($x0 + $half, $rx0))}]
    }
    set middle [expr {($x0 + $x1) / 2}]
    if {$middle < $rx0 || $middle >= $rx1} { return 0 }
    set half [expr {($x1 - $x0) / 2}]
    return [expr {max(0, min($y1 - $half, $ry1) - max($y0 + $half, $ry0))}]
}
