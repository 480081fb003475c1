# ----------------------------------------------------------------------------
# setup.tcl: layout, corners and constraints of the hand-off sessions
# ----------------------------------------------------------------------------

proc setting {name} {
    if {![info exists ::env($name)]} { error "setup.tcl: $name is not set" }
    return $::env($name)
}

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------
# The stepping's final DEF is read with the flow platform's technology and cell LEF and the banks'
# run-time LEF, the views that the sign-off reads the layout with.
proc read_layout {} {
    foreach lef [setting HANDOFF_LEFS] { read_lef $lef }
    read_def [setting HANDOFF_DEF]
}

# Masters without a signal pin: fill, taps and decaps
proc physical_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
            }
            if {!$signals} { lappend names [$master getName] }
        }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# HANDOFF_CORNER names one of slow, typical or fast, each with its cell Liberty and the RC rules
# that the sign-off extracts it with. The banks have a typical view only, which serves all three.
proc corner_settings {corner} {
    set key [string toupper $corner]
    return [list [setting CELL_LIB_$key] [setting RCX_$key]]
}

proc read_corner_libraries {corner} {
    lassign [corner_settings $corner] cell_lib rules
    read_liberty $cell_lib
    read_liberty [setting SRAM_LIB_RUN]
}
