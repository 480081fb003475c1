# ----------------------------------------------------------------------------
# metal_paths.tcl: timing of the paths through the used spares
# ----------------------------------------------------------------------------

source flow/setup.tcl
source eco/common.tcl

set flow_dir [setting FLOW_DIR]
set design   [setting ECO_DESIGN]
read_db $flow_dir/$design.odb
read_libraries
set ::clock_tree_built 1
read_second_stepping slow $flow_dir/${design}_slow.spef fast $flow_dir/${design}_fast.spef

# The spares that the change used, from its record
set used {}
set file [open $flow_dir/reports/${design}_spares.txt]
foreach line [lrange [split [read $file] "\n"] 1 end] {
    if {[llength $line]} { lappend used [lindex $line 0] }
}
close $file
if {![llength $used]} { error "metal_paths.tcl: no used spare in the record" }

# Worst setup and hold through each used spare's output, by its purpose
set report [open $flow_dir/reports/${design}_paths.txt w]
puts $report [format "%-26s %-14s %9s %9s %9s %9s" spare output setup_slow setup_fast hold_slow hold_fast]
set worst_setup ""
set worst_hold ""
foreach name $used {
    set output ""
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin direction] eq "output"} { set output $pin }
    }
    if {$output eq ""} { error "metal_paths.tcl: $name has no output pin" }
    set figures {}
    foreach {corner delay} {slow max fast max slow min fast min} {
        set slack ""
        foreach path [find_timing_paths -through $output -path_delay $delay -corner $corner -group_path_count 1] {
            set slack [expr {[$path slack] * 1e9}]
        }
        if {$slack eq ""} { error "metal_paths.tcl: no $delay path through [get_full_name $output] at $corner" }
        lappend figures $slack
    }
    lassign $figures setup_slow setup_fast hold_slow hold_fast
    puts $report [format "%-26s %-14s %9.3f %9.3f %9.3f %9.3f" $name [get_name $output] {*}$figures]
    set setup [expr {min($setup_slow, $setup_fast)}]
    set hold  [expr {min($hold_slow, $hold_fast)}]
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}
close $report
puts [format "metal: paths through %d used spares, worst setup %.3f ns, worst hold %.3f ns" \
    [llength $used] $worst_setup $worst_hold]
