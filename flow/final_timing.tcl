# ----------------------------------------------------------------------------
# final_timing.tcl: final timing and figures on the extracted wires
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/regions.tcl
source flow/reports.tcl

load_stage 6_final
read_units [setting UNITS_MAP]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------
# The wires come from the sign-off's extractor (extract.tcl), with the largest wires at the slow
# corner and the smallest at the fast one.
read_spef -corner slow $flow_dir/6_final_slow.spef
read_spef -corner fast $flow_dir/6_final_fast.spef

# The port budgets count from the mean clock arrival that the constraints measure as they are
# read: read again on the extracted wires, they take their reference pins from the routed tree,
# and the wires are read again after them for the loads that they set.
read_constraints
read_spef -corner slow $flow_dir/6_final_slow.spef
read_spef -corner fast $flow_dir/6_final_fast.spef

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Worst slack and total negative slack of one corner, for setup (max) or hold (min)
proc corner_slack {corner delay} {
    set worst 1.0
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [$end slack])}]
    }
    set total 0.0
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max 0.0] {
        set total [expr {$total + [$end slack]}]
    }
    list [expr {$worst * 1e9}] [expr {$total * 1e9}]
}

report_timing_files 6_final
report_paths_by_unit 6_final

set figures $reports_dir/6_final_figures.txt
set file [open $figures w]
foreach corner {slow fast} {
    foreach {delay label} {max setup min hold} {
        lassign [corner_slack $corner $delay] worst total
        puts $file [format "%-6s %-6s WNS %8.3f ns  TNS %10.3f ns" $corner $label $worst $total]
    }
}

# Second-stepping figures: hold ends under 20 ps at the fast corner, nets over 1.0 ns
set narrow [llength [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
                         -endpoint_path_count 1 -slack_max 0.020]]
set_max_transition 1.0 [current_design]
report_check_types -max_slew -violators > $reports_dir/6_final_slew.txt
set slow_nets {}
set slew_file [open $reports_dir/6_final_slew.txt]
foreach line [split [read $slew_file] "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pins [get_pins -quiet $name]
    set net [expr {[llength $pins] ? [get_full_name [get_nets -of_objects $pins]] : $name}]
    lappend slow_nets $net
}
close $slew_file

# First-stepping limit: nets over 1.5 ns of transition
set_max_transition 1.5 [current_design]
report_check_types -max_slew -violators > $reports_dir/6_final_slew_limit.txt
set over_limit {}
set slew_file [open $reports_dir/6_final_slew_limit.txt]
foreach line [split [read $slew_file] "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pins [get_pins -quiet $name]
    lappend over_limit [expr {[llength $pins] ? [get_full_name [get_nets -of_objects $pins]] : $name}]
}
close $slew_file
set over_limit [lsort -unique $over_limit]

set instances 0
set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill } else { incr instances }
}
puts $file [format "hold ends under 20 ps at the fast corner  %d" $narrow]
puts $file [format "nets over 1.0 ns of transition           %d" [llength [lsort -unique $slow_nets]]]
puts $file [format "nets over 1.5 ns of transition           %d" [llength $over_limit]]
puts $file [format "instances without fill                   %d" $instances]
puts $file [format "fill cells                               %d" $fill]
close $file
set file [open $figures]
puts [read $file]
close $file

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# The first stepping ends here: a miss of setup or hold at either corner, a net over 1.5 ns of
# transition, or a net over an antenna rule by OpenROAD's check of the final DEF, stops the build
# before the clock report, the hand-off and the sign-off read the layout.
# A setup miss that signoff/pending lists under the key route_setup, as "setup down to FIGURE ns",
# stands open down to that figure alone; a slew miss under slew_limit stands open with its figure.
set pending_slew 0
set pending_setup ""
set pending_file [open [setting FINAL_PENDING]]
foreach line [split [read $pending_file] "\n"] {
    if {[lindex $line 0] eq "slew_limit"} { set pending_slew 1 }
    if {[lindex $line 0] eq "route_setup"} { regexp {setup down to (-?[0-9.]+) ns} $line -> pending_setup }
}
close $pending_file

set floor [setting FINAL_SLACK_FLOOR]
set misses {}
foreach corner {slow fast} {
    foreach {delay label} {max setup min hold} {
        set worst [lindex [corner_slack $corner $delay] 0]
        if {$worst >= $floor} continue
        set text "$corner $label WNS [format %.3f $worst] ns, under [format %.3f $floor] ns"
        if {$label eq "setup" && $pending_setup ne "" && $worst >= $pending_setup} {
            puts "OPEN  final_timing  $text, listed in the pending file down to $pending_setup ns"
        } else {
            lappend misses $text
        }
    }
}
set antenna_report [setting FINAL_ANTENNA_REPORT]
if {![file exists $antenna_report]} { error "final_timing.tcl: no antenna report $antenna_report" }
set antenna 0
set file [open $antenna_report]
foreach line [split [read $file] "\n"] { if {[regexp {^Net:} $line]} { incr antenna } }
close $file
if {$antenna} { lappend misses "$antenna nets over an antenna rule" }
if {[llength $over_limit] && $pending_slew} {
    puts "OPEN  final_timing  [llength $over_limit] nets over 1.5 ns of transition, first [lindex $over_limit 0], listed in the pending file"
} elseif {[llength $over_limit]} {
    lappend misses "[llength $over_limit] nets over 1.5 ns of transition, first [lindex $over_limit 0]"
}
foreach miss $misses { puts "FAIL  final_timing  $miss" }
if {[llength $misses]} { error "final_timing.tcl: [llength $misses] figures miss their limits" }
puts "PASS  final_timing  setup and hold at the slow and fast corners on the sign-off's wires, antenna rules and 1.5 ns met or open"
