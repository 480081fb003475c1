# ----------------------------------------------------------------------------
# synth.tcl: gatesyn script for the router at the slow corner
# ----------------------------------------------------------------------------
# The Makefile passes files and settings by environment variables (tools.mk).

proc setting {name} {
    if {![info exists ::env($name)]} { error "synth.tcl: $name is not set" }
    return $::env($name)
}

set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The cells' slow Liberty comes first, since it sets the units, and the SRAM's last.
read_liberty [setting CELL_LIB_SLOW]
read_liberty [setting SRAM_LIB]
read_lef [setting TECH_LEF]
read_lef [setting CELL_LEF]
read_lef [setting SRAM_LEF]

set_dont_use [setting DONT_USE_CELLS]
set_tie_cells -per_port -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# ----------------------------------------------------------------------------
# Registers and hierarchy
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, and none is joined or dropped for being constant or
# equal, so that the sign-off's register matching and the equivalence check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules for the cell count, while logic is still optimised across their borders.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
set files {}
set includes {}
set list [open [setting SYNTH_FILES]]
foreach line [split [read $list] "\n"] {
    set line [string trim [regsub {//.*|#.*} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+?)\+?$} $line -> folder]} {
        lappend includes -include $folder
    } else {
        lappend files $line
    }
}
close $list

# Top parameters from the command line, such as INDEX_DEPTH=12, for sizing runs
set parameters {}
foreach assignment [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}] {
    lappend parameters -parameter $assignment
}

read_rtl -top [setting SYNTH_TOP] {*}$includes {*}$parameters -ignore_assertions {*}$files
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize

report_results                     > $out/results.txt
report_cell_usage                  > $out/cells_by_module.txt
report_estimate                    > $out/estimate.txt
report_checks -group_path_count 20 > $out/paths.txt

set top [setting SYNTH_TOP]
write_netlist -flat -paths $out/$top.v
write_netlist $out/$top.hier.v

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# The hierarchical netlist gives the module of every kept instance, so that the flat netlist's
# cells, whose names begin with their instance's path, can be counted by unit and the layout can
# report by unit. Variants of a module (name$1) count as the module.
set children [dict create]
set netlist [open $out/$top.hier.v]
foreach line [split [read $netlist] "\n"] {
    if {[regexp {^module (\S+?)\(} $line -> module]} {
        dict set children $module {}
    } elseif {[regexp {^  (\S+) \\?(\S+) +\($} $line -> master instance] && [dict exists $children $master]} {
        dict lappend children $module $instance $master
    }
}
close $netlist

set unit_of [dict create]
proc walk {module path} {
    foreach {instance master} [dict get $::children $module] {
        set name [string trimleft "$path.$instance" .]
        dict set ::unit_of $name [regsub {\$.*$} $master {}]
        walk $master $name
    }
}
walk $top ""

set map [open $out/units.tsv w]
dict for {path module} $unit_of { puts $map "$path\t$module" }
close $map

# Standard cells of the flat netlist by unit; the banks are macros and are not counted
set counts [dict create]
set areas  [dict create]
set netlist [open $out/$top.v]
foreach line [split [read $netlist] "\n"] {
    if {![regexp {^  (sky130_fd_sc_hd__\S+) \\?(\S+) +\($} $line -> master name]} continue
    set unit $top
    set path $name
    while {[set cut [string last . $path]] > 0} {
        set path [string range $path 0 $cut-1]
        if {[dict exists $unit_of $path]} { set unit [dict get $unit_of $path]; break }
    }
    if {![info exists area($master)]} { set area($master) [get_property [get_lib_cells $master] area] }
    dict incr counts $unit
    if {![dict exists $areas $unit]} { dict set areas $unit 0.0 }
    dict set areas $unit [expr {[dict get $areas $unit] + $area($master)}]
}
close $netlist

set instances [dict create]
dict for {path module} $unit_of { dict incr instances $module }
set report [open $out/cells_by_unit.txt w]
puts $report [format "%-20s %9s %9s %12s" unit instances cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
    set copies [expr {$unit eq $top ? 1 : [dict get $instances $unit]}]
    puts $report [format "%-20s %9d %9d %12.1f" $unit $copies [dict get $counts $unit] [dict get $areas $unit]]
    incr total_cells [dict get $counts $unit]
    set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-20s %9s %9d %12.1f" total "" $total_cells $total_area]
close $report
