# ----------------------------------------------------------------------------
# port_skew.tcl: registers at data ports by clock arrival
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/port_registers.tcl

set stage  [setting CLOCK_STAGE]
set corner [setting CLOCK_CORNER]
read_db $flow_dir/$stage.odb
define_corners $corner
read_liberty -corner $corner [setting CELL_LIB_[string toupper $corner]]
read_liberty -corner $corner [setting SRAM_LIB_RUN]
set ::clock_tree_built 1
read_sdc constraints/roir_func.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/${stage}_$corner.spef

# Clock arrival at each register on a path from or to a data port, by clock, and each register's
# distance from its clock's mean; the sign-off holds that distance to 500 ps with banks
set arrivals [dict create]
foreach inst [port_registers] {
    set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/CLK]
    if {![llength $pin]} continue
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    dict lappend arrivals $clock [list $arrival [$inst getName]]
}
set file [open $reports_dir/port_skew_${stage}_$corner.txt w]
dict for {clock list} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}[lmap item $list { lindex $item 0 }]] / [llength $list]}]
    set spread [lsort -real -decreasing -index 0 [lmap item $list {
        list [expr {abs([lindex $item 0] - $mean)}] {*}$item
    }]]
    puts $file [format "%s, corner %s: %d registers at ports, mean arrival %.3f ns, furthest %.3f ns from it" \
        $clock $corner [llength $list] $mean [lindex $spread 0 0]]
    foreach item [lrange $spread 0 9] {
        lassign $item away arrival name
        puts $file [format "  %7.3f ns  %+.3f  %s" $arrival [expr {$arrival - $mean}] $name]
    }
    puts [format "port_skew: %s %s %d registers, mean %.3f ns, furthest %.3f ns (%s)" $clock $corner [llength $list] \
        $mean [lindex $spread 0 0] [lindex $spread 0 3]]
}
close $file
