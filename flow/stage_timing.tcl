# ----------------------------------------------------------------------------
# stage_timing.tcl: one routed stage timed on the sign-off's wires
# ----------------------------------------------------------------------------
# Every stage from detailed routing on changes wires or cells (antenna reroutes, diodes and
# buffers, repairs, fill), so each is timed here on the sign-off's extraction of its own DEF
# before the final figures are taken. One line a stage: setup and hold at both corners, nets over
# the 1.5 ns transition limit and over the second stepping's 1.0 ns, nets over an antenna rule by
# OpenROAD's check of the same DEF, and instances without fill. Nothing is changed.

source flow/setup.tcl
source flow/regions.tcl
source flow/reports.tcl

set stage [setting TIMING_STAGE]
set spefs [setting TIMING_SPEFS]
load_stage $stage
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# As in the final timing, the constraints are read again on the extracted wires, so that the port
# budgets take their reference pins from the routed tree, and the wires again for their loads
foreach corner {slow fast} { read_spef -corner $corner ${spefs}_$corner.spef }
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner ${spefs}_$corner.spef }

proc worst {corner delay} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "stage_timing.tcl: no $delay path at the $corner corner" }
    return $worst
}

# Nets with a pin over a transition limit, by the timer's own list of violators
proc nets_over {limit} {
    set_max_transition $limit [current_design]
    set report $::reports_dir/${::stage}_stage_slew.txt
    report_check_types -max_slew -violators -no_line_splits > $report
    set nets {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pins [get_pins -quiet $name]
        lappend nets [expr {[llength $pins] ? [get_full_name [get_nets -of_objects $pins]] : $name}]
    }
    close $file
    llength [lsort -unique $nets]
}

set antenna_report [setting TIMING_ANTENNA_REPORT]
if {![file exists $antenna_report]} { error "stage_timing.tcl: no antenna report $antenna_report" }
set antenna 0
set file [open $antenna_report]
foreach line [split [read $file] "\n"] { if {[regexp {^Net:} $line]} { incr antenna } }
close $file

set instances 0
foreach inst [$block getInsts] { if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr instances } }

set line [format "%-12s setup %7.3f %7.3f  hold %7.3f %7.3f  over1.5 %3d  over1.0 %3d  antenna %3d  instances %6d" \
    $stage [worst slow max] [worst fast max] [worst slow min] [worst fast min] [nets_over 1.5] [nets_over 1.0] \
    $antenna $instances]
set file [open $reports_dir/${stage}_stage.txt w]
puts $file $line
close $file
puts "timing $line"
