# ----------------------------------------------------------------------------
# check_timing.tcl: hand-off netlist, SPEF and SDC read back for timing
# ----------------------------------------------------------------------------

source handoff/setup.tcl

# ----------------------------------------------------------------------------
# Views at one corner in one mode
# ----------------------------------------------------------------------------
set corner [setting HANDOFF_CORNER]
set mode   [setting HANDOFF_MODE]
read_corner_libraries $corner
read_verilog [setting HANDOFF_NETLIST]
link_design roir
read_spef [setting HANDOFF_SPEF]
read_sdc [setting HANDOFF_SDC]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Every net with a load must carry its wires from the SPEF, or it would be timed as ideal. Drivers
# whose net has no load (unread inputs, unused adder outputs, tie and antenna cells) carry none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split $annotation "\n"]
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]} {
    error "check_timing.tcl: no count of unannotated drivers in the annotation report"
}
set loaded 0
foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net in {"" NULL}} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads} { incr loaded }
}

# Worst slack over every path group, the clock gates' and the asynchronous checks included
proc worst {delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set slack [expr {[$path slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "check_timing.tcl: no $delay path" }
    format %.3f $worst
}

set setup [worst max]
set hold  [worst min]
set file [open [setting HANDOFF_TIMING_FIGURES] w]
puts $file [format "%-6s %-8s drivers without wires %d, %d of them loaded, setup %s ns, hold %s ns" \
    $mode $corner $unannotated $loaded $setup $hold]
close $file

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$loaded} {
    puts "FAIL  annotation $mode $corner: $loaded loaded nets without wires from [setting HANDOFF_SPEF]"
    exit 1
}
puts "PASS  annotation $mode $corner: every loaded net has its wires, setup $setup ns, hold $hold ns"
