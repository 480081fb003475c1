# ----------------------------------------------------------------------------
# arcs.tcl: port arcs of the routed netlist or of its Liberty view
# ----------------------------------------------------------------------------

source handoff/setup.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The routed netlist on its extracted wires, or the parent netlist that holds the Liberty view
set corner [setting HANDOFF_CORNER]
set design [setting HANDOFF_ARCS_DESIGN]
if {$design eq "routed"} {
    read_corner_libraries $corner
    read_verilog [setting HANDOFF_NETLIST]
    link_design roir
    read_spef [setting HANDOFF_SPEF]
} else {
    read_liberty [setting HANDOFF_LIB]
    read_verilog [setting HANDOFF_PARENT]
    link_design roir_parent
}

# ----------------------------------------------------------------------------
# Conditions of the view
# ----------------------------------------------------------------------------
# The view of each mode is written from that mode's constraints without a driving cell or loads,
# and its arcs leave out port delays, derates and clock uncertainty, so both designs are timed
# here under those conditions, with each port's delay at 0 on its clock.
set mode [setting HANDOFF_MODE]
set held [dict get {func 0 shift 1} $mode]
create_clock -name core_clk -period [dict get {func 9.26 shift 40.0} $mode] [get_ports core_clk]
create_clock -name reg_clk  -period 40.0 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_case_analysis $held [get_ports scan_en]
set_case_analysis $held [get_ports test_mode]

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------
# Setup and hold slack from each input, and the latest and earliest arrival at each output, for
# each transition at the port. Every port delay and load is set before the first figure is asked
# for: the timer keeps the wires it has reduced, and a load set after them does not reach the
# delays.
set load [setting HANDOFF_ARCS_LOAD]
foreach {port clock} [setting HANDOFF_ARCS_INPUTS] {
    set_input_delay 0.0 -clock $clock [get_ports $port]
}
foreach {port clock} [setting HANDOFF_ARCS_OUTPUTS] {
    set_output_delay 0.0 -clock $clock [get_ports $port]
    set_load [expr {$load / 1000.0}] [get_ports $port]
}

proc slack {delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1]
    if {![llength $paths]} { return "none" }
    format %.4f [expr {[[lindex $paths 0] slack] * 1e9}]
}

# The inputs' arcs do not depend on the outputs' load, so they are taken at no load alone
set file [open [setting HANDOFF_ARCS_FIGURES] w]
foreach {port clock} [expr {$load == 0 ? [setting HANDOFF_ARCS_INPUTS] : {}}] {
    foreach transition {rise fall} {
        foreach {check delay} {setup max hold min} {
            puts $file [format "%-16s %-8s %-5s %-4s %5.1f %s" $port $clock $check $transition $load \
                [slack $delay -${transition}_from [get_ports $port]]]
        }
    }
}
foreach {port clock} [setting HANDOFF_ARCS_OUTPUTS] {
    foreach transition {rise fall} {
        foreach {check delay} {late max early min} {
            puts $file [format "%-16s %-8s %-5s %-4s %5.1f %s" $port $clock $check $transition $load \
                [slack $delay -${transition}_to [get_ports $port]]]
        }
    }
}
close $file
