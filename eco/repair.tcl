# ----------------------------------------------------------------------------
# repair.tcl: slew and hold repairs on the sign-off's wires
# ----------------------------------------------------------------------------

source flow/setup.tcl
source eco/common.tcl

set stage [setting ECO_STAGE]
read_db [setting ECO_FROM]
read_libraries
set ::clock_tree_built 1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
hook settings
read_second_stepping slow [setting ECO_SPEF]_slow.spef fast [setting ECO_SPEF]_fast.spef
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [split [setting ROUTE_LAYERS] -] lowest highest

read_start_cells [setting ECO_START_DEF]
report_step $stage start

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The stage before repairs by the router's own extraction, which reads some nets faster than the
# sign-off does; here the sign-off's parasitics pick the nets left over the slew target and the
# hold ends under the margin over the 0.06 ns of uncertainty. Every net that is changed is routed
# again, and in the crowded middle band a few hundred of them at once went round through the
# north channel (a net of 0.4 mm took 2.3 mm), so this stage is kept to the few that are left.
set slew_target   [setting ECO_SLEW_TARGET]
set hold_margin   [setting ECO_HOLD_MARGIN]
set setup_margin  [setting ECO_SETUP_MARGIN]
set setup_floor   [expr {min([sta::worst_slack -max], $setup_margin)}]

remove_fillers
lock_cells
fix_clock_wires
set_routing_layers -signal [setting ROUTE_LAYERS] -clock met3-met4
global_route -start_incremental
build_rows

# ----------------------------------------------------------------------------
# Nets behind the test-mode pin
# ----------------------------------------------------------------------------
# Functional mode holds test_mode low, so the nets that it alone drives carry no slew in this
# session, but the sign-off judges their transition: two buffers of its tree reached 1.49 ns on
# the layout of 788620d. These nets are found and repaired with test_mode free; setup is not
# looked at for them, since the pin is held in both modes.
unset_case_analysis [get_ports test_mode]
set free [slow_nets $slew_target]
set_case_analysis 0 [get_ports test_mode]
set held [slow_nets $slew_target]
set static {}
set stage_repeaters {}
foreach {net slew} $free { if {![dict exists $held $net]} { lappend static $net } }

unset_case_analysis [get_ports test_mode]
set static_met 0
foreach net $static {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isSequential]} continue
    set cell     [sta::db_to_sta_inst $driver]
    set original [[$driver getMaster] getName]
    set met      0
    foreach master [stronger_masters $original] {
        if {![fits_in_place $driver $master]} break
        replace_cell $cell $master
        if {[net_slew $net] <= $slew_target} {
            set met 1
            break
        }
    }
    if {$met} {
        occupy $driver
        touch $driver
    } else {
        replace_cell $cell $original
        lassign [cut_point $net] x y loads
        if {[llength $loads] && [budget_left] > 0} {
            set repeater [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads -location [list $x $y] \
                              -buffer_name eco_static -net_name eco_static_net]
            set inst [sta::sta_to_db_inst $repeater]
            replace_cell $repeater [repeater_master $inst $slew_target]
            touch $inst
            lappend stage_repeaters [$inst getName]
            set met [expr {[net_slew $net] <= $slew_target}]
        }
    }
    incr static_met $met
}
set_case_analysis 0 [get_ports test_mode]
puts "eco: $static_met of [llength $static] nets behind test_mode brought under the target"
report_step $stage test_mode

# ----------------------------------------------------------------------------
# Stronger drivers
# ----------------------------------------------------------------------------
# Each net over the target, worst first, gets the smallest stronger twin of its driver that brings
# it under the target without taking the driver's own inputs over it or setup below its floor.
# The twin must fit in the driver's place, since no cell of the first stepping moves.
set sized   0
set unsized {}
foreach {net slew} [slow_nets $slew_target] {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isSequential]} {
        lappend unsized $net
        continue
    }
    set cell        [sta::db_to_sta_inst $driver]
    set original    [[$driver getMaster] getName]
    set input_limit [expr {max($slew_target, [input_slew $driver])}]
    set best_slew   $slew
    set best_master $original
    foreach master [stronger_masters $original] {
        if {![fits_in_place $driver $master]} break
        replace_cell $cell $master
        if {[input_slew $driver] > $input_limit || [sta::worst_slack -max] < $setup_floor} continue
        set now [net_slew $net]
        if {$now < $best_slew - 0.01} {
            set best_slew   $now
            set best_master $master
        }
        if {$now <= $slew_target} break
    }
    replace_cell $cell $best_master
    if {$best_master ne $original} {
        occupy $driver
        touch $driver
        incr sized
    }
    if {$best_slew > $slew_target} { lappend unsized $net }
    puts [format "eco: driver %s of %s from %s to %s, %.3f to %.3f ns" [$driver getName] [get_full_name $net] \
        $original $best_master $slew $best_slew]
}
puts "eco: $sized drivers made stronger, [llength $unsized] nets left over the target"
report_step $stage drivers

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
# A net that a stronger driver does not bring under the target is cut where it is longest: its
# loads beyond half the distance to the farthest one go behind a repeater at the middle of its
# routed wire between the driver and them (common.tcl, cut_point), which legalisation moves to the
# nearest free site. The repeater takes the smallest drive that serves both halves and leaves the
# paths through it a quarter of a nanosecond of setup, else the drive that leaves them the most.
# A repeater that reads setup more than ECO_REPEATER_DOUBT below its floor is taken out at once:
# after the antenna stages, one of nine took it from -0.144 to -0.654 ns on the layout of
# 6.598 mm2. The others are judged again on their routed wires below.
set repeaters 0
set late      {}
foreach net $unsized {
    if {[net_slew $net] <= $slew_target} continue
    lassign [cut_point $net] x y loads
    if {![llength $loads]} continue
    if {$repeaters >= [budget_left]} {
        puts "eco: budget spent, [llength $unsized] nets not cut"
        break
    }

    # a clock gate's enable is a data pin, so the gate is opened for the change alone
    set kept {}
    foreach load $loads {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend kept $inst
        }
    }
    set repeater [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads -location [list $x $y] \
                      -buffer_name eco_repeater -net_name eco_repeater_net]
    foreach inst $kept { $inst setDoNotTouch 1 }
    set inst [sta::sta_to_db_inst $repeater]
    replace_cell $repeater [repeater_master $inst $slew_target]
    if {[sta::worst_slack -max] < $setup_floor - [setting ECO_REPEATER_DOUBT]} {
        puts [format "eco: repeater on %s taken out, setup %.3f ns" [get_full_name $net] [sta::worst_slack -max]]
        remove_buffers [list $repeater]
        lappend late $net
        continue
    }
    touch $inst
    lappend stage_repeaters [$inst getName]
    incr repeaters
    puts [format "eco: repeater %s (%s) at %.0f, %.0f um on %s for %d loads" [$inst getName] [[$inst getMaster] getName] \
        $x $y [get_full_name $net] [llength $loads]]
}
puts "eco: [llength $late] repeaters taken out again, which took setup over [setting ECO_REPEATER_DOUBT] ns below [format %.3f $setup_floor] ns"
puts "eco: $repeaters repeaters added"
report_step $stage repeaters

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# The transition repair only keeps setup from getting worse. Late paths that the first stepping
# brings with it, or that the antenna stage before made late, are repaired here on the sign-off's
# wires, without moving a cell or changing the clock tree.
set before [added_cells]
if {[sta::worst_slack -max] < $setup_margin} {
    hook eco_setup_repair $setup_margin
}
foreach inst [added_cells] { if {$inst ni $before} { touch $inst } }
report_step $stage setup

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Only the ends under the margin are padded, since the router's repair would otherwise give every
# end near it some slack in hand (932 buffers for 2 ends under the margin on the layout of
# 810282a). Hold buffers may take what the repeaters left of the budget, and no cell of the clock
# tree changes, since its nets and cells are kept as built.
set before [added_cells]
set limit  [expr {max(0, [budget_left])}]
if {[sta::worst_slack -min] < $hold_margin && $limit > 0} {
    set share [expr {100.0 * $limit / [llength [$block getInsts]]}]
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_last_gasp -skip_size_down \
        -skip_cell_moves -skip_placing_again -max_buffer_percent $share
}
foreach inst [added_cells] { if {$inst ni $before} { touch $inst } }
foreach inst [resized_cells] { touch $inst }
report_step $stage hold

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
# A resized cell that no longer fits in its place, which hold repair can leave, goes back to its
# size; the added cells then take the nearest free sites.
restore_misfits
detailed_placement
global_connect
global_route -end_incremental
route_stage_nets $lowest $highest
report_step $stage routed

# ----------------------------------------------------------------------------
# Repeaters on their routed wires
# ----------------------------------------------------------------------------
# A repeater is judged above on the session's parasitics, which hold the cut net's old wires whole
# and estimate the new net, but the router may take its nets far round a bank or through a crowded
# channel between banks: on run I's layout the output of one repeater of the last repair ran
# 3.3 mm for loads 0.7 mm away, 0.68 pF against the 0.15 pF estimated, and took setup from +0.24
# to -0.53 ns. So the routed stage is extracted by the router, and each repeater of this stage that
# leaves a path through it under the setup floor is taken out again and its net routed anew, in up
# to ECO_TAKE_BACK_ROUNDS rounds. Its net is then left over the slew target, which the stage's
# timing line counts.
set taken_back 0
define_process_corner -ext_model_index 0 [setting RCX_SLOW]
for {set round 1} {$round <= [setting ECO_TAKE_BACK_ROUNDS]} {incr round} {
    hook extract [setting RCX_SLOW]
    set late {}
    foreach name $stage_repeaters {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set output [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction==output"]
        if {[get_property $output slack_max] < $setup_floor - 0.005} {
            puts [format "eco: repeater %s at %.3f ns on its routed wires" $name [get_property $output slack_max]]
            lappend late $inst
        }
    }
    report_step $stage extracted
    puts "eco: round $round, [llength $late] repeaters of this stage under the setup floor on their routed wires"
    if {![llength $late]} break
    global_route -start_incremental
    foreach inst $late {
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        remove_buffers [list [sta::db_to_sta_inst $inst]]
        if {$driver ne "" && [$driver getNet] ne "NULL" && [[$driver getNet] getWire] ne "NULL"} {
            odb::dbWire_destroy [[$driver getNet] getWire]
        }
        incr taken_back
    }
    global_route -end_incremental
    route_stage_nets $lowest $highest
}
puts "eco: $taken_back repeaters taken out again on their routed wires"

set drc_file [setting FLOW_DIR]/reports/${stage}_drc.rpt
file delete $drc_file
detailed_route -check_only -output_drc $drc_file
puts "eco: [count_violations $drc_file] violations left"
unlock_cells
free_clock_wires
save_stage $stage
