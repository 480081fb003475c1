# ----------------------------------------------------------------------------
# figures.tcl: second-stepping figures on the sign-off's wires
# ----------------------------------------------------------------------------

source flow/setup.tcl
source eco/common.tcl

set flow_dir [setting FLOW_DIR]
set design   [setting ECO_DESIGN]
read_db $flow_dir/$design.odb
read_libraries
set ::clock_tree_built 1
read_second_stepping slow $flow_dir/${design}_slow.spef fast $flow_dir/${design}_fast.spef
read_start_cells [setting ECO_START_DEF]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Slack of each corner with the second stepping's uncertainty, the nets over 1.0 ns and the hold
# ends under 20 ps, and the instances added, moved and resized against the first stepping.
set file [open $flow_dir/reports/${design}_figures.txt w]
set misses {}
foreach corner {slow fast} {
    foreach {delay label} {max setup min hold} {
        set worst ""
        foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
            set slack [expr {[$end slack] * 1e9}]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        puts $file [format "%-6s %-6s WNS %8.3f ns" $corner $label $worst]
        if {$worst < 0} { lappend misses "$corner $label WNS [format %.3f $worst] ns" }
    }
}
set narrow [llength [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
                         -endpoint_path_count 1 -slack_max 0.020]]
lassign [start_counts] added moved resized
set hold 0
foreach inst [added_cells] { if {[string match hold* [$inst getName]]} { incr hold } }
puts $file [format "hold ends under 20 ps at the fast corner  %d" $narrow]
set slew_limit [setting ECO_FIGURES_SLEW]
# nets that test_mode alone drives are judged too, with the pin free
unset_case_analysis [get_ports test_mode]
set over [llength [dict keys [slow_nets $slew_limit]]]
set_case_analysis 0 [get_ports test_mode]
puts $file [format "nets over %.1f ns of transition           %d" $slew_limit $over]
puts $file [format "instances of the first stepping          %d" [dict size $::start_cells]]
puts $file [format "instances added                          %d" $added]
puts $file [format "instances moved                          %d" $moved]
puts $file [format "instances resized                        %d" $resized]
puts $file [format "hold buffers added                       %d" $hold]
puts $file [format "budget of added and moved (2%%)           %d" $::budget]
# nets over an antenna rule by OpenROAD's check of the same DEF
set antenna_report [setting ECO_FIGURES_ANTENNA]
if {![file exists $antenna_report]} { error "figures.tcl: no antenna report $antenna_report" }
set antenna 0
set antenna_file [open $antenna_report]
foreach line [split [read $antenna_file] "\n"] { if {[regexp {^Net:} $line]} { incr antenna } }
close $antenna_file
puts $file [format "nets over an antenna rule                %d" $antenna]
close $file
set file [open $flow_dir/reports/${design}_figures.txt]
puts [read $file]
close $file

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$over} { lappend misses "$over nets over $slew_limit ns" }
if {$antenna} { lappend misses "$antenna nets over an antenna rule" }
if {$added + $moved > $::budget} { lappend misses "[expr {$added + $moved}] instances added or moved, over $::budget" }
# a change in metal alone keeps every cell as it stands
if {[setting ECO_FIGURES_METAL_ONLY] && $added + $moved + $resized > 0} {
    lappend misses "$added instances added, $moved moved and $resized resized in a change of metal alone"
}
foreach miss $misses { puts "FAIL  eco_figures  $miss" }
if {[llength $misses]} { error "figures.tcl: [llength $misses] figures miss their limits" }
puts "PASS  eco_figures  no negative slack, no net over $slew_limit ns or an antenna rule, [expr {$added + $moved}] of $::budget instances added or moved"
