# ----------------------------------------------------------------------------
# port_registers.tcl: registers on paths from and to data ports
# ----------------------------------------------------------------------------

# The registers that a path from a data input ends at or a path to a data output starts from,
# whose clock arrivals the port skew counts. Clocks, resets, scan and test mode are not data.
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match {scan_*} [get_name $port]] && [get_name $port] ni {test_mode core_rst_n reg_rst_n}} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match {scan_*} [get_name $port]]} { lappend outputs $port }
    }
    set found {}
    foreach cell [concat [hook fanout_registers $inputs] [hook fanin_registers $outputs]] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential]} { lappend found $inst }
    }
    return [lsort -unique $found]
}
