# ----------------------------------------------------------------------------
# regions.tcl: banks, units and floorplan regions found by query
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# The bank index is the number in the instance path of its wrapper (u_bank[7].u_sram and the
# like), so the SRAMs are taken in the order of the channels they serve.
proc bank_index {inst} {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        error "regions.tcl: no bank index in [$inst getName]"
    }
    return [scan $index %d]
}

proc banks {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sky130_sram_2kbyte_* [[$inst getMaster] getName]]} {
            lappend found [list [bank_index $inst] $inst]
        }
    }
    if {[llength $found] != 12} { error "regions.tcl: [llength $found] banks found, 12 expected" }
    return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Synthesis lists the module of every instance path; a cell belongs to the longest path that
# begins its name. The database writes brackets in names with a backslash before them.
proc read_units {file} {
    set ::unit_of [dict create]
    set map [open $file]
    foreach line [split [read $map] "\n"] {
        if {[llength [split $line "\t"]] == 2} { dict set ::unit_of {*}[split $line "\t"] }
    }
    close $map
}

proc unit_of_name {name} {
    set path [string map {\\ {}} $name]
    while {[set cut [string last . $path]] > 0} {
        set path [string range $path 0 $cut-1]
        if {[dict exists $::unit_of $path]} { return [dict get $::unit_of $path] }
    }
    return [setting TOP]
}

# The units' homes in the floorplan. A cell's home is that of the outermost unit on its path that
# the table names; the rest are spread by the placer.
set unit_region {
    ingest_channel south    bank_writer   south    channel_index south
    trigger_table  south    l1a_port      south
    read_crossbar  middle   reg_port      middle   reg_file      middle
    gather_engine  east
    bank           read
}

proc region_of_name {name} {
    set region spread
    set path [string map {\\ {}} $name]
    while {[set cut [string last . $path]] > 0} {
        set path [string range $path 0 $cut-1]
        if {[dict exists $::unit_of $path] && [dict exists $::unit_region [dict get $::unit_of $path]]} {
            set region [dict get $::unit_region [dict get $::unit_of $path]]
        }
    }
    return $region
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Regions in microns, from the placed banks: the bands across the core from south to north and
# the channels between the bank columns from west to east. Bands hold the channels' ends; the
# channels are given for each bank row.
proc um {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc regions {} {
    set core [box_um [[ord::get_db_block] getCoreArea]]
    lassign $core x0 y0 x1 y1
    set banks [banks]

    # bank rows and columns
    set row_a [box_um [[lindex $banks 0] getBBox]]
    set row_b [box_um [[lindex $banks 6] getBBox]]
    set columns {}
    for {set column 0} {$column < 6} {incr column} {
        lappend columns [box_um [[lindex $banks $column] getBBox]]
    }

    set regions [dict create]
    dict set regions south  [list $x0 $y0 $x1 [lindex $row_a 1]]
    dict set regions middle [list $x0 [lindex $row_a 3] $x1 [lindex $row_b 1]]
    dict set regions north  [list $x0 [lindex $row_b 3] $x1 $y1]

    # channels, named by the bank edges that face them
    set edges [list $x0]
    foreach column $columns { lappend edges [lindex $column 0] [lindex $column 2] }
    lappend edges $x1
    set channel_names [list west write_1 read_1 write_2 read_2 write_3 east]
    for {set channel 0} {$channel < 7} {incr channel} {
        set left  [lindex $edges [expr {2 * $channel}]]
        set right [lindex $edges [expr {2 * $channel + 1}]]
        set name  [lindex $channel_names $channel]
        dict set regions ${name}_a [list $left [lindex $row_a 1] $right [lindex $row_a 3]]
        dict set regions ${name}_b [list $left [lindex $row_b 1] $right [lindex $row_b 3]]
    }
    return $regions
}
