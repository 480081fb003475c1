# ----------------------------------------------------------------------------
# clock_report.tcl: insertion delay and slew of the clock trees
# ----------------------------------------------------------------------------

source flow/setup.tcl

set stage  [setting CLOCK_STAGE]
set mode   [setting CLOCK_MODE]
set corner [setting CLOCK_CORNER]
set insertion_limit [setting CLOCK_INSERTION_LIMIT]
set insertion_margin [setting CLOCK_INSERTION_MARGIN]
set slew_limit      [setting CLOCK_SLEW_LIMIT]
set pin_slew_limit  [setting CLOCK_PIN_SLEW_TYPICAL]

# ----------------------------------------------------------------------------
# Design at one corner in one mode
# ----------------------------------------------------------------------------
# One corner a session, so that every slew and arrival is that corner's. The routed layout is
# timed on its extracted wires, an earlier stage on estimates from its placement.
read_db $flow_dir/$stage.odb
define_corners $corner
read_liberty -corner $corner [setting CELL_LIB_[string toupper $corner]]
read_liberty -corner $corner [setting SRAM_LIB_RUN]
set ::clock_tree_built 1
read_sdc constraints/roir_$mode.sdc
set_propagated_clock [all_clocks]
set spef $flow_dir/${stage}_$corner.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock  -layers {met3 met4}
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# From each clock port through buffers, inverters and clock gates, every driver and load pin of
# the tree's nets; the clock pins of flops and banks end it.
proc passes_clock {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+)_} $master]} { return [expr {$pin eq "A"}] }
    if {[string match *sdlclkp* $master]} { return [expr {$pin eq "CLK"}] }
    return 0
}

proc tree_pins {port} {
    set pins {}
    set sinks {}
    set seen [dict create]
    set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set name [get_full_name_of $iterm]
                lappend pins $name
                if {![$iterm isInputSignal]} continue
                if {[passes_clock $iterm]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pins [get_full_name_of $output]
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    lappend sinks $name
                }
            }
        }
        set front $next
    }
    return [list [lsort -unique $pins] [lsort -unique $sinks]]
}

proc get_full_name_of {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Keys of the project's own open items in the pending list: those without a colon. A miss whose
# key is listed is reported OPEN with its figure and does not fail.
set pending {}
set insertion_rows {}
if {[file exists [setting CLOCK_PENDING]]} {
    set pending_file [open [setting CLOCK_PENDING]]
    foreach line [split [read $pending_file] "\n"] {
        set key [lindex [regexp -inline {^\S+} $line] 0]
        if {$key ne "" && ![string match "#*" $key] && [string first : $key] < 0} { lappend pending $key }
        if {$key eq "clock_insertion"} { lappend insertion_rows $line }
    }
    close $pending_file
}

# An insertion row covers only the sinks that it names, each as "STAGE PIN <= FIGURE ns" (a * in
# PIN stands for any text, every other character for itself), up to that figure and in that
# stage's layout; any other sink over the limit fails.
set insertion_open {}
foreach line $insertion_rows {
    foreach {-> row_stage row_pin row_figure} [regexp -all -inline {(\S+) (\S+) <= ([0-9.]+) ns} $line] {
        set pattern "^[string map {\\* .*} [regsub -all {[][\\.^$+?(){}|*]} $row_pin {\\&}]]\$"
        if {$row_stage eq $stage} { lappend insertion_open [list $pattern $row_figure] }
    }
}

proc insertion_covered {name delay} {
    global insertion_open
    foreach item $insertion_open {
        lassign $item pattern figure
        if {[regexp $pattern $name] && [format %.3f $delay] <= $figure} { return 1 }
    }
    return 0
}

set failed 0
# Checks on a bad input write their reports elsewhere, so that the layout's own stay
if {[info exists ::env(CLOCK_REPORT_DIR)]} { set reports_dir $::env(CLOCK_REPORT_DIR) }
set file [open $reports_dir/clocks_${stage}_${mode}_$corner.txt w]
proc verdict {key condition text} {
    global failed file pending
    if {$condition} {
        set state PASS
    } elseif {$key in $pending} {
        set state OPEN
    } else {
        set state FAIL
        incr failed
    }
    set line [format "%s  %-16s %s" $state $key $text]
    puts $line
    puts $file $line
}

foreach port {core_clk reg_clk} {
    lassign [tree_pins $port] pins sinks

    # insertion delay of the rising edge at every sink
    set delays {}
    foreach name $sinks {
        set pin [get_pins $name]
        if {[get_property $pin is_register_clock]} {
            lappend delays [list [get_property $pin arrival_max_rise] $name]
        }
    }
    if {[llength $delays] == 0} { error "clock_report.tcl: no register clock pin found on $port" }
    set delays [lsort -real -index 0 $delays]
    set total 0.0
    foreach delay $delays { set total [expr {$total + [lindex $delay 0]}] }
    lassign [lindex $delays 0] earliest earliest_pin
    lassign [lindex $delays end] latest latest_pin
    set mean [expr {$total / max(1, [llength $delays])}]

    # slew at every pin of the tree, and at the clock pins alone
    set slews {}
    set clock_pin_slews {}
    foreach name $pins {
        set slew [get_property [get_pins $name] slew_max]
        lappend slews [list $slew $name]
        if {$name in $sinks} { lappend clock_pin_slews [list $slew $name] }
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    set clock_pin_slews [lsort -real -decreasing -index 0 $clock_pin_slews]
    set over 0
    foreach slew $slews { if {[lindex $slew 0] > $slew_limit} { incr over } }

    puts $file "$port, mode $mode, corner $corner"
    puts $file [format "  sinks %d, insertion %.3f to %.3f ns, mean %.3f ns" [llength $delays] $earliest $latest $mean]
    puts $file "  earliest $earliest_pin"
    puts $file "  latest   $latest_pin"
    puts $file [format "  tree pins %d, slew up to %.3f ns at %s" [llength $slews] {*}[lindex $slews 0]]
    puts $file "  worst slews"
    foreach slew [lrange $slews 0 9] { puts $file [format "    %.3f  %s" {*}$slew] }

    if {$corner eq "slow"} {
        # the latest sink keeps a margin under the limit for what the second stepping's cells,
        # wires and fill change around the frozen tree
        set over_pins {}
        set uncovered {}
        foreach delay $delays {
            lassign $delay value name
            if {$value <= $insertion_limit - $insertion_margin} continue
            lappend over_pins $name
            if {![insertion_covered $name $value]} { set uncovered $delay }
        }
        set listed [expr {min(100, [llength $over_pins])}]
        foreach delay [lrange $delays [expr {[llength $delays] - $listed}] end] {
            puts $file [format "  over the limit %.3f  %s" {*}$delay]
        }
        set text [format "%s %s %s insertion up to %.3f ns (%s), limit %.3f ns less a margin of %.3f ns, %d sinks over" \
            $port $mode $corner $latest $latest_pin $insertion_limit $insertion_margin [llength $over_pins]]
        if {[llength $uncovered] > 0} {
            append text [format ", %.3f ns at %s not in the pending row" {*}$uncovered]
            set state FAIL
            incr failed
        } elseif {[llength $over_pins] > 0} {
            append text ", each within the pending row's figure"
            set state OPEN
        } else {
            set state PASS
        }
        set line [format "%s  %-16s %s" $state clock_insertion $text]
        puts $line
        puts $file $line
    }
    verdict clock_slew [expr {$over == 0}] [format "%s %s %s slew up to %.3f ns over %d tree pins (%s), %d over the %.3f ns limit" \
        $port $mode $corner [lindex $slews 0 0] [llength $slews] [lindex $slews 0 1] $over $slew_limit]
    if {$corner eq "typical"} {
        verdict clock_pin_slew [expr {[lindex $clock_pin_slews 0 0] <= $pin_slew_limit}] [format "%s %s %s clock pin slew up to %.3f ns (%s), limit %.3f ns" \
            $port $mode $corner {*}[lindex $clock_pin_slews 0] $pin_slew_limit]
    }
}
# ----------------------------------------------------------------------------
# Levels of the core clock's tree
# ----------------------------------------------------------------------------
# Each stage's delay runs from its input pin to the latest input pin of its loads, its cell and
# its wire together; the stages are grouped into the levels that cts.tcl builds, by name.
proc level_of {name master} {
    set base [regsub -all {_s[0-9]+} $name {}]
    if {[string match *sdlclkp* $master]}             { return "6 clock gate" }
    if {$base eq "clock_root"}                        { return "0 root at the pin" }
    if {$base eq "clock_trunk"}                       { return "1 trunk" }
    if {[regexp {^clock_branch((_[0-9]+)+)$} $base -> indices]} {
        return "[expr {1 + [llength [split [string trim $indices _] _]]}] quarter level [llength [split [string trim $indices _] _]]"
    }
    if {[string match clock_late_* $base]}            { return "5 late stage" }
    if {[string match clock_fan_* $base]}             { return "7 gate fan-out" }
    if {[string match clock_item_* $base]}            { return "6 item buffer" }
    if {[string match clock_leaf_* $base]}            { return "8 leaf" }
    if {[string match *_feed $base]}                  { return "8 bank feed" }
    return "9 other"
}

proc tree_stages {port} {
    set stages {}
    set seen [dict create]
    set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![passes_clock $iterm]} continue
                lappend stages $iterm
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set front $next
    }
    return $stages
}

if {$corner eq "slow"} {
    set levels [dict create]
    foreach input [tree_stages core_clk] {
        set inst [$input getInst]
        set input_arrival [get_property [get_pins [get_full_name_of $input]] arrival_max_rise]
        set latest $input_arrival
        set output_slew 0.0
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set output_slew [get_property [get_pins [get_full_name_of $output]] slew_max]
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal] || [$load getSigType] in {POWER GROUND}} continue
                set latest [expr {max($latest, [get_property [get_pins [get_full_name_of $load]] arrival_max_rise])}]
            }
        }
        set level [level_of [$inst getName] [[$inst getMaster] getName]]
        dict lappend levels $level [list [expr {$latest - $input_arrival}] $output_slew]
    }
    puts $file "core_clk levels, mode $mode, corner $corner: stage delay from a stage's input to its loads' inputs"
    puts $file [format "  %-22s %6s %10s %10s %10s" level stages "mean ns" "max ns" "slew ns"]
    foreach level [lsort [dict keys $levels]] {
        set stages [dict get $levels $level]
        set total 0.0
        foreach stage $stages { set total [expr {$total + [lindex $stage 0]}] }
        puts $file [format "  %-22s %6d %10.3f %10.3f %10.3f" [string range $level 2 end] [llength $stages] \
            [expr {$total / [llength $stages]}] [tcl::mathfunc::max {*}[lmap stage $stages { lindex $stage 0 }]] \
            [tcl::mathfunc::max {*}[lmap stage $stages { lindex $stage 1 }]]]
    }
}
close $file
if {$failed} { exit 1 }
