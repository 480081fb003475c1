# ----------------------------------------------------------------------------
# setup.tcl: libraries, constraints and stage files of the layout flow
# ----------------------------------------------------------------------------

proc setting {name} {
    if {![info exists ::env($name)]} { error "setup.tcl: $name is not set" }
    return $::env($name)
}

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------
# Steps that the layout tool does with commands of its own, outside OpenROAD's set, are called
# by name here and defined in the file that LAYOUT_HOOKS names.
source [setting LAYOUT_HOOKS]

proc hook {name args} {
    if {[info commands hook_$name] eq ""} { error "setup.tcl: no layout hook $name" }
    hook_$name {*}$args
}

set flow_dir    [setting FLOW_DIR]
set reports_dir $flow_dir/reports
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The SRAM comes from run-time copies: its LEF with antenna gate areas, its Liberty without the
# 0.04 ns pin slew limit that no cell meets.
proc read_lefs {} {
    read_lef [setting TECH_LEF]
    read_lef [setting CELL_LEF]
    read_lef [setting SRAM_LEF_RUN]
}

# Setup is timed at the slow corner and hold at the fast one. The SRAM has a typical view alone,
# which serves both.
proc read_libraries {} {
    define_corners slow fast
    read_liberty -corner slow [setting CELL_LIB_SLOW]
    read_liberty -corner fast [setting CELL_LIB_FAST]
    read_liberty -corner slow [setting SRAM_LIB_RUN]
    read_liberty -corner fast [setting SRAM_LIB_RUN]
}

# ----------------------------------------------------------------------------
# Wires and constraints
# ----------------------------------------------------------------------------
# The scan enable is left free here, unlike in the sign-off modes, so that it is buffered as a
# net of its own and the shift paths are timed and repaired along with the functional ones.
# Test mode stays at 0: the reset bypass that it selects runs at the shift period alone, and
# timed at the functional one it would send repair after paths that no mode has.
# Shift mode times the reset ports' removal against their clocks from an outside delay of 0,
# which functional mode leaves free, so the flow times it too and hold repair covers it.
# Wire estimates follow the extraction rules of the slow corner, which give about twice the
# capacitance of the technology LEF's values and decide the final timing.
proc read_constraints {} {
    read_sdc [setting SDC_FUNC]
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -hold -from [get_ports {core_rst_n reg_rst_n}]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports core_rst_n]
    set_input_delay {*}[at_mean_arrival reg_clk]  -min 0.0 [get_ports reg_rst_n]
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock  -layers {met3 met4}
    set_extraction_rules_file [setting RCX_SLOW]
    set_dont_use [setting DONT_USE_CELLS]
}

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------
# conb_1 beside some cells breaks the kit's npc spacing rule, so every legalisation keeps a site
# free on each side of it
proc load_stage {name} {
    read_db $::flow_dir/$name.odb
    read_libraries
    read_constraints
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    hook settings
}

# Cells that the routed design bars give way to their twins of the same size and pins, and no
# later repair takes them
proc bar_route_cells {} {
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni [setting ROUTE_DONT_USE_CELLS]} continue
        $inst swapMaster [[ord::get_db] findMaster [regsub {_0$} $master _1]]
        incr swapped
    }
    set_dont_use [setting ROUTE_DONT_USE_CELLS]
    return $swapped
}

proc save_stage {name} {
    write_db  $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}
