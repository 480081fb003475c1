# ----------------------------------------------------------------------------
# route_check.tcl: figures of the routed layout for the route check
# ----------------------------------------------------------------------------

source flow/setup.tcl

set stage [setting ROUTE_CHECK_STAGE]
set part  [setting ROUTE_CHECK_PART]
set out   [setting ROUTE_CHECK_FIGURES]

# Each figure is one line: its name, its value and the place or name that it comes from
set figures [open $out.new w]
proc figure {name value {where -}} {
    puts $::figures [format "%-28s %12s  %s" $name $value $where]
    puts [format "figure %-28s %12s  %s" $name $value $where]
}

read_db $flow_dir/$stage.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Layout part: macros, supplies, wiring and the router's rules
# ----------------------------------------------------------------------------
if {$part eq "layout"} {
    lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
                  [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] core_x0 core_y0 core_x1 core_y1
    set grid [$tech getManufacturingGrid]

    # macros placed, fixed, inside the core, on the grid, apart from each other
    set macros {}
    set illegal {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" \
                && [$inst getPlacementStatus] ne "COVER" && [$inst getPlacementStatus] ne "PLACED"} {
            lappend illegal "$name not placed"
            continue
        }
        if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
            lappend illegal "$name outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { lappend illegal "$name off the grid" }
        foreach other $macros {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend illegal "$name over $other_name"
            }
        }
        lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    figure macros [llength $macros] "placed"
    figure macros_illegal [llength $illegal] [expr {[llength $illegal] ? [lindex $illegal 0] : "-"}]

    # every cell's and macro's supply pins on a supply net of their kind
    set unconnected 0
    set first -
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [$iterm getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                incr unconnected
                if {$first eq "-"} { set first "[$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    figure supply_unconnected $unconnected $first

    # each supply net with a pin and a grid that reaches every cell on it
    set grid_failed 0
    set first -
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set reached [expr {[llength [$net getBTerms]] > 0 && [llength [$net getSWires]] > 0}]
        if {$reached && [catch {check_power_grid -net [$net getName]} message]} {
            puts "check_power_grid [$net getName]: $message"
            set reached 0
        }
        if {!$reached} {
            incr grid_failed
            if {$first eq "-"} { set first [$net getName] }
        }
    }
    figure supply_grid_failed $grid_failed $first

    # signal nets with two or more pins and no wire
    set unrouted 0
    set signal_nets 0
    set first -
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr signal_nets
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            if {$first eq "-"} { set first [$net getName] }
        }
    }
    figure signal_nets $signal_nets
    figure nets_unrouted $unrouted $first

    # the router's own rule check on the final database, fill included
    set drc_file [file rootname $out]_drc.rpt
    file delete $drc_file
    lassign [split [setting ROUTE_LAYERS] -] lowest highest
    detailed_route -check_only -bottom_routing_layer $lowest -top_routing_layer $highest -output_drc $drc_file
    set violations 0
    if {[file exists $drc_file]} {
        set file [open $drc_file]
        foreach line [split [read $file] "\n"] {
            if {[string match "violation type:*" $line]} { incr violations }
        }
        close $file
    }
    figure router_violations $violations $drc_file
}

# ----------------------------------------------------------------------------
# Timing part: one mode at one corner on its extracted wires
# ----------------------------------------------------------------------------
# One corner a session, as the clock report does, so that every delay is that corner's.
if {$part ne "layout"} {
    lassign [split $part _] mode corner
    define_corners $corner
    read_liberty -corner $corner [setting CELL_LIB_[string toupper $corner]]
    read_liberty -corner $corner [setting SRAM_LIB_RUN]
    set ::clock_tree_built 1

    # The port budgets count from the mean clock arrival that the constraints measure as they are
    # read, so the wires come first, and again after them for the loads that they set.
    set spef $flow_dir/${stage}_$corner.spef
    read_spef $spef

    # constraints as written, every name that matches nothing counted
    sta::redirect_string_begin
    set read_failed [catch {read_sdc constraints/roir_$mode.sdc} message]
    set text [sta::redirect_string_end]
    puts $text
    if {$read_failed} { error "route_check.tcl: constraints/roir_$mode.sdc: $message" }
    set unmatched {}
    foreach line [split $text "\n"] {
        if {[regexp {not found} $line]} { lappend unmatched [string trim $line] }
    }
    figure unmatched_${mode}_$corner [llength $unmatched] [expr {[llength $unmatched] ? [lindex $unmatched 0] : "-"}]

    set_propagated_clock [all_clocks]
    read_spef $spef

    # endpoints without a check, and registers without a clock. An input port that drives
    # nothing (the register port's unused write data bits) counts as an endpoint to the timer,
    # though its delay is set, and is left out.
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock
    set text [sta::redirect_string_end]
    set unconstrained {}
    set unloaded 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input"} {
            incr unloaded
        } else {
            lappend unconstrained $name
        }
    }
    figure unloaded_inputs_${mode}_$corner $unloaded
    figure unconstrained_${mode}_$corner [llength $unconstrained] [expr {[llength $unconstrained] ? [lindex $unconstrained 0] : "-"}]

    # worst slack and failing ends, setup and hold
    foreach {delay label} {max setup min hold} {
        set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} { error "route_check.tcl: no $label path in $mode at $corner" }
        set worst [lindex $ends 0]
        set failing [llength [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                                  -endpoint_path_count 1 -slack_max 0.0]]
        figure ${label}_${mode}_$corner [format %.3f [expr {[$worst slack] * 1e9}]] [get_full_name [$worst pin]]
        figure ${label}_failing_${mode}_$corner $failing
    }
}

close $figures
file rename -force $out.new $out
