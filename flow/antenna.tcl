# ----------------------------------------------------------------------------
# antenna.tcl: larger gates where the antenna check names them
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/regions.tcl
source flow/reports.tcl

load_stage [setting ANTENNA_FROM]
read_units [setting UNITS_MAP]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
bar_route_cells
set block [ord::get_db_block]
lassign [split [setting ROUTE_LAYERS] -] lowest highest

# ----------------------------------------------------------------------------
# Gates of the check's report
# ----------------------------------------------------------------------------
# The report names each net over a rule and under it each gate pin that the rule counts for
set report $reports_dir/[setting ANTENNA_FROM]_antenna.rpt
if {![file exists $report]} { error "antenna.tcl: no antenna report $report" }
set pins {}
set file [open $report]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "antenna.tcl: no instance $inst_name in the design" }
        lappend pins [$inst findITerm $pin_name]
    }
}
close $file
puts "antenna: [llength $pins] gate pins in the report"

# ----------------------------------------------------------------------------
# Larger gates
# ----------------------------------------------------------------------------
# A diode raises the allowed ratio by about 170 for each, where the report's gates are over by up
# to 900, so the gate area grows instead: a buffer or inverter of the report becomes its 8-drive
# twin, with 3 to 5 times the gate area, and any other gate, such as a bank's data input, gets a
# buf_8 at its pin, which legalisation moves to the nearest free site, so that it drives the gate
# over a short wire.
proc larger_master {master} {
    if {[regexp {^sky130_fd_sc_hd__(clkbuf|buf)_([0-9]+)$} $master -> kind drive] && $drive < 8} {
        return sky130_fd_sc_hd__buf_8
    }
    if {[regexp {^sky130_fd_sc_hd__(clkinv|inv)_([0-9]+)$} $master -> kind drive] && $drive < 8} {
        return sky130_fd_sc_hd__inv_8
    }
    return ""
}

global_route -start_incremental
set resized 0
set buffered 0
foreach pin [lsort -unique $pins] {
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set inst [$pin getInst]
    set master [larger_master [[$inst getMaster] getName]]
    if {$master ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr resized
    } else {
        set name   antenna_buffer_[regsub {_antenna$} [setting ANTENNA_STAGE] {}]_$buffered
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] $name]
        set output [odb::dbNet_create $block ${name}_net]

        # a clock gate keeps its place and cell, but its enable may take the buffer
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $pin disconnect
        $pin connect $output
        $inst setDoNotTouch $kept
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set box [$pin getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        incr buffered
    }
    foreach iterm [$inst getITerms] {
        set wired [$iterm getNet]
        if {$wired ne "NULL" && ![$wired isSpecial] && [$wired getWire] ne "NULL"} { odb::dbWire_destroy [$wired getWire] }
    }
}
global_connect
detailed_placement
global_route -end_incremental
puts "antenna: $resized gates made larger, $buffered buffers added"
if {$resized + $buffered} { detailed_route -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 0 }

# A buffer at a bank input adds 0.3 ns to a path that the last repair may have left with less, so
# the paths are repaired again on the new wires, as after the detailed route
if {$buffered} {
    hook routed_repair [setting ROUTE_SETUP_MARGIN] [setting ROUTE_HOLD_MARGIN] [list -ext_model_file [setting RCX_SLOW]]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set drc_file $reports_dir/[setting ANTENNA_STAGE]_drc.rpt
file delete $drc_file
detailed_route -check_only -output_drc $drc_file
set violations 0
if {[file exists $drc_file]} {
    set file [open $drc_file]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" $line]} { incr violations }
    }
    close $file
}
puts "antenna: $violations violations left"
report_stage [setting ANTENNA_STAGE]
save_stage [setting ANTENNA_STAGE]
