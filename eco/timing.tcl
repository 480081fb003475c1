# ----------------------------------------------------------------------------
# timing.tcl: one stage of the second stepping timed on the sign-off's wires
# ----------------------------------------------------------------------------
# Every stage that changes cells or wires is timed here on the sign-off's extraction of its own
# DEF, so that no stage reaches the figures untimed. One line a stage: setup and hold at both
# corners with the second stepping's uncertainty, nets over 1.0 ns of transition, nets over an
# antenna rule by OpenROAD's check of the same DEF, and instances added, moved and resized against
# the first stepping. Nothing is changed.

source flow/setup.tcl
source eco/common.tcl

set flow_dir [setting FLOW_DIR]
set stage    [setting ECO_STAGE]
read_db $flow_dir/$stage.odb
read_libraries
set ::clock_tree_built 1
read_second_stepping slow $flow_dir/${stage}_slow.spef fast $flow_dir/${stage}_fast.spef
read_start_cells [setting ECO_START_DEF]
set ::slew_report $flow_dir/reports/${stage}_slew.txt

proc worst {corner delay} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "timing.tcl: no $delay path at the $corner corner" }
    return $worst
}

# The antenna check's own count of nets over a rule
set report [setting ECO_ANTENNA_REPORT]
if {![file exists $report]} { error "timing.tcl: no antenna report $report" }
set antenna 0
set file [open $report]
foreach line [split [read $file] "\n"] { if {[regexp {^Net:} $line]} { incr antenna } }
close $file

unset_case_analysis [get_ports test_mode]
set over [llength [dict keys [slow_nets 1.0]]]
set_case_analysis 0 [get_ports test_mode]
lassign [start_counts] added moved resized
set line [format "%-12s setup %7.3f %7.3f  hold %7.3f %7.3f  over1.0 %3d  antenna %3d  added %5d  moved %3d  resized %4d" \
    $stage [worst slow max] [worst fast max] [worst slow min] [worst fast min] $over $antenna $added $moved $resized]
set file [open $flow_dir/reports/${stage}_stage.txt w]
puts $file $line
close $file
puts "timing $line"
