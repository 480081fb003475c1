# ----------------------------------------------------------------------------
# metal.tcl: trailer 1's event identity on spare cells, in metal
# ----------------------------------------------------------------------------

source flow/setup.tcl
source eco/common.tcl

set stage [setting ECO_STAGE]
read_db [setting ECO_FROM]
read_libraries
set ::clock_tree_built 1
hook settings
read_second_stepping
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Registers by name
# ----------------------------------------------------------------------------
# Flops keep their RTL names with a suffix for their kind ($_DFF_P_ and the like), and the
# database writes a backslash before each bracket
set register [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z0-9_]+$} $name {} name
    dict set register $name $inst
}

proc flop {name} {
    if {![dict exists $::register $name]} { error "metal.tcl: no register $name" }
    dict get $::register $name
}

proc output_of {name} { [[flop $name] findITerm Q] getNet }

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# A spare is free while its output net holds its own pin alone. Each use takes the free spare of
# one of the given kinds nearest to a point and records it.
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} continue
    lappend spares $inst
}
set used [dict create]

proc spare_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "metal.tcl: [$inst getName] has no output"
}

# The spares are chosen for all requests of the change at once (below, before any edit); each
# use then takes the spare chosen for its purpose and records it with its distance.
proc take_spare {kinds x y purpose} {
    if {![dict exists $::chosen $purpose]} { error "metal.tcl: no spare chosen for $purpose" }
    set inst [dict get $::chosen $purpose]
    set master [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
    if {$master ni $kinds} { error "metal.tcl: [$inst getName] chosen for $purpose is not one of $kinds" }
    lassign [$inst getLocation] sx sy
    dict set ::used $inst [list $purpose [expr {hypot($sx - $x, $sy - $y) / double($::dbu)}]]
    return $inst
}

# The spare's inputs leave its cluster's tie for the given nets, pin by pin; pins not named stay
# tied low. Spares and ties are kept from repair as dont_touch, which is lifted for the edit
# alone. The spare's output net, which carries its met1 stub, is returned.
proc wire_spare {inst pins} {
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "metal.tcl: [$inst getName] has no pin $pin" }
        set tie [$iterm getNet]
        mark_changed $tie lost
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        $iterm connect $net
        mark_changed $net gained
    }
    $inst setDoNotTouch 1
    set output [[spare_output $inst] getNet]
    mark_changed $output gained
    return $output
}

# Every net whose pins change is routed: one that lost a pin anew, one that only gained pins from
# its wires. All others keep their wires.
set changed [dict create]
proc mark_changed {net how} {
    if {![dict exists $::changed $net] || $how eq "lost"} { dict set ::changed $net $how }
}

proc place_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------
# Trailer 1 takes bits 11:0 of the event's L1 ID (current_id) into its bits 27:16, which were
# zero. An engine forms each word that it issues (local_word) once and loads it into one of its
# three stage registers, so each of those bits is a net that the bit's three stage registers all
# read. The plan (eco/metal_plan.py, on the second stepping's netlist) names that net for every
# bit and its value while the engine issues trailer 1, in state TRAIL1 (encoded 3'b101) with
# local_ok set. A net that is 0 then carries the bit itself and becomes
#     net | (trailer_1 & current_id[bit - 16])
# on a spare a21o, or a mux2 with the net on A0; one that is 1 carries the bit's complement and
# becomes
#     net & !(trailer_1 & current_id[bit - 16])
# on a spare NAND (nand2, or a21oi or o21ai with one input left tied low) and an AND (a21o with
# B1 left tied low, or a mux2 with A0 left tied low). Either sits beside the net's driver, and the
# net's loads move to its output. The plan also names any stage register whose select logic does
# not read that net in trailer 1. The proof against the patched RTL's synthesized netlist shows
# that the change is complete and right.
set plan [dict create]
set direct [dict create]
set file [open [setting METAL_PLAN]]
foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] kind engine bit name other value
    switch $kind {
        word     { dict lappend plan $engine [list $bit $name $other $value] }
        register { dict lappend direct $engine [list $bit $name $other $value] }
        default  { error "metal.tcl: unknown plan line $line" }
    }
}
close $file

proc net_of {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "metal.tcl: no net $name" }
    return $net
}

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "metal.tcl: no instance $name" }
    return $inst
}

# ----------------------------------------------------------------------------
# The choice of spares
# ----------------------------------------------------------------------------
# Every spare that the change needs is a request: the kinds that can serve it, the point that
# it serves (a word net's driver, a stage register, the middle of an engine's word drivers for
# the decode) and its purpose. The requests of all engines are matched to free spares at once,
# each spare to one request, within a radius that starts at the spare rule's reach and grows
# only if no match serves every request there (Implementation Specification, section 13.2). A
# bit whose net carries its complement takes a NAND (nand2, a21oi or o21ai) and an AND (a21o or
# mux2); where no NAND is left within the radius, it takes two mux2 instead: one forms
# trailer_1 & current_id with its A0 tied low, the other passes the net or, with that as its
# select, its tied-low A1.
proc decode_place {unit} {
    place_of [list [flop $unit.state\[0\]] [flop $unit.state\[1\]] [flop $unit.state\[2\]] [flop $unit.local_ok]]
}

set engines [setting METAL_ENGINES]
set form [dict create]
proc requests {} {
    global plan direct engines form
    set list {}
    for {set engine 0} {$engine < $engines} {incr engine} {
        set unit g_engine\[$engine\].u_engine
        if {![dict exists $plan $engine] || [llength [dict get $plan $engine]] != 12} {
            error "metal.tcl: the plan has no twelve bits for $unit"
        }
        # the decode beside the state registers that it reads, its buffer amid the word drivers
        lassign [decode_place $unit] x y
        foreach {kinds purpose} [list {inv_2} "$unit state\[1\] inverted" {nand2_1} "$unit state\[2\] and state\[0\]" \
                                      {nand2_1} "$unit local_ok and not state\[1\]" {nor2_1} "$unit trailer 1 issued"] {
            lappend list [list $kinds $x $y $purpose]
        }
        lassign [place_of [lmap item [dict get $plan $engine] { inst_of [lindex $item 2] }]] x y
        lappend list [list {buf_8} $x $y "$unit trailer 1 select line"]
        foreach item [dict get $plan $engine] {
            lassign $item bit word_name driver_name level
            lassign [[inst_of $driver_name] getLocation] dx dy
            if {$level == 0} {
                lappend list [list {a21o_1 mux2_1} $dx $dy "$unit word bit $bit, OR"]
            } elseif {[dict exists $form "$unit $bit"] && [dict get $form "$unit $bit"] eq "mux"} {
                lappend list [list {mux2_1} $dx $dy "$unit word bit $bit, NAND"]
                lappend list [list {mux2_1} $dx $dy "$unit word bit $bit, AND"]
            } else {
                lappend list [list {nand2_1 a21oi_1 o21ai_1} $dx $dy "$unit word bit $bit, NAND"]
                lappend list [list {a21o_1 mux2_1} $dx $dy "$unit word bit $bit, AND"]
            }
        }
        if {![dict exists $direct $engine]} continue
        set positions [dict create]
        foreach item [dict get $direct $engine] {
            lassign $item bit flop_name data_name position
            lassign [[inst_of $flop_name] getLocation] fx fy
            if {![dict exists $positions $position]} {
                dict set positions $position 1
                switch $position {
                    1 { lappend list [list {nor2_1} $fx $fy "$unit stage 1 free"] }
                    2 { lappend list [list {mux2_1} $fx $fy "$unit stage 2 next"] }
                }
                lappend list [list {a21o_1 mux2_1} $fx $fy "$unit trailer 1 into stage $position"]
            }
            lappend list [list {a21o_1 mux2_1} $fx $fy "$unit stage_word input, bit $bit at stage $position"]
        }
    }
    return $list
}

# Free spares of each kind with their places
set free_spares [dict create]
foreach inst $spares {
    set master [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
    if {[regexp {^(conb|diode)_} $master]} continue
    set output [[spare_output $inst] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] != 1} continue
    lassign [$inst getLocation] sx sy
    dict lappend free_spares $master [list $inst $sx $sy]
}

# A largest match of requests to spares within radius (dbu): augmenting paths, each request's
# candidates nearest first. Returns the indexes of requests left unserved.
proc match {requests radius} {
    global free_spares candidates holder served
    set candidates [dict create]
    set index 0
    foreach request $requests {
        lassign $request kinds x y
        set near {}
        foreach kind $kinds {
            if {![dict exists $free_spares $kind]} continue
            foreach item [dict get $free_spares $kind] {
                lassign $item inst sx sy
                set distance [expr {hypot($sx - $x, $sy - $y)}]
                if {$distance <= $radius} { lappend near [list $distance $inst] }
            }
        }
        dict set candidates $index [lmap item [lsort -real -index 0 $near] { lindex $item 1 }]
        incr index
    }
    set holder [dict create]
    set served [dict create]
    set unserved {}
    for {set index 0} {$index < [llength $requests]} {incr index} {
        set ::seen [dict create]
        if {![augment $index]} { lappend unserved $index }
    }
    return $unserved
}

proc augment {index} {
    global candidates holder served
    foreach inst [dict get $candidates $index] {
        if {[dict exists $::seen $inst]} continue
        dict set ::seen $inst 1
        if {![dict exists $holder $inst] || [augment [dict get $holder $inst]]} {
            dict set holder $inst $index
            dict set served $index $inst
            return 1
        }
    }
    return 0
}

set reach_um [setting SPARE_REACH_UM]
set chosen [dict create]
foreach radius_um [list 50 75 100 125 150 $reach_um [expr {1.25 * $reach_um}] [expr {1.5 * $reach_um}] [expr {2 * $reach_um}] \
                        [expr {3 * $reach_um}]] {
    # each radius starts again from the NAND forms, so that a bit put on two mux2 at a smaller
    # radius takes no mux2 that a larger one could give to another bit
    set form [dict create]
    while 1 {
        set list [requests]
        set unserved [match $list [expr {$radius_um * $dbu}]]
        # a complemented bit without a NAND within the radius takes two mux2
        set switched 0
        foreach index $unserved {
            set purpose [lindex $list $index 3]
            if {[regexp {^(.*) word bit (\d+), (NAND|AND)$} $purpose -> unit bit]} {
                if {![dict exists $form "$unit $bit"]} { dict set form "$unit $bit" mux; incr switched }
            }
        }
        if {!$switched} break
    }
    puts "metal: [llength $list] requests, [expr {[llength $list] - [llength $unserved]}] served within $radius_um um, [dict size $form] complemented bits on two mux2"
    if {![llength $unserved]} break
}
if {[llength $unserved]} {
    error "metal.tcl: no spares for [lmap index $unserved { lindex $list $index 3 }]"
}
set request_radius_um $radius_um
dict for {index inst} $served { dict set chosen [lindex $list $index 3] $inst }

# The edits are made inside the global router's incremental session, so that every net that
# they touch gets its new route at the session's end
global_route -start_incremental

# The engines draw on clusters that they share, so each round of requests goes to every engine in
# turn: first the select lines, then bit by bit, then the stage registers. The engine that came
# first no longer takes the nearest spares of all four (on the first attempt's layout, engines 2
# and 3 then took theirs up to 597 um away).
set trailer_of [dict create]
for {set engine 0} {$engine < $engines} {incr engine} {
    set unit g_engine\[$engine\].u_engine
    if {![dict exists $plan $engine] || [llength [dict get $plan $engine]] != 12} {
        error "metal.tcl: the plan has no twelve bits for $unit"
    }
    set drivers [lmap item [dict get $plan $engine] { inst_of [lindex $item 2] }]
    lassign [place_of $drivers] x y

    # trailer 1 issued: state 101 and local_ok, buffered for the twelve bits
    lassign [decode_place $unit] sx sy
    set state0 [output_of $unit.state\[0\]]
    set state1 [output_of $unit.state\[1\]]
    set state2 [output_of $unit.state\[2\]]
    set ok     [output_of $unit.local_ok]
    set not_state1 [wire_spare [take_spare {inv_2} $sx $sy "$unit state\[1\] inverted"] [list A $state1]]
    set state_low  [wire_spare [take_spare {nand2_1} $sx $sy "$unit state\[2\] and state\[0\]"] [list A $state0 B $state2]]
    set ok_low     [wire_spare [take_spare {nand2_1} $sx $sy "$unit local_ok and not state\[1\]"] [list A $ok B $not_state1]]
    set issue      [wire_spare [take_spare {nor2_1} $sx $sy "$unit trailer 1 issued"] [list A $state_low B $ok_low]]
    dict set trailer_of $engine [wire_spare [take_spare {buf_8} $x $y "$unit trailer 1 select line"] [list A $issue]]
}

# each bit of the word, engine by engine within a bit
for {set index 0} {$index < 12} {incr index} {
    for {set engine 0} {$engine < $engines} {incr engine} {
        set unit g_engine\[$engine\].u_engine
        set trailer [dict get $trailer_of $engine]
        lassign [lindex [dict get $plan $engine] $index] bit word_name driver_name level
        set word     [net_of $word_name]
        set driver   [inst_of $driver_name]
        set identity [output_of $unit.current_id\[[expr {$bit - 16}]\]]
        set loads {}
        foreach iterm [$word getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
        lassign [$driver getLocation] dx dy
        if {$level == 0} {
            set cell [take_spare {a21o_1 mux2_1} $dx $dy "$unit word bit $bit, OR"]
            if {[string match *a21o* [[$cell getMaster] getName]]} {
                set new [wire_spare $cell [list A1 $trailer A2 $identity B1 $word]]
            } else {
                set new [wire_spare $cell [list S $trailer A1 $identity A0 $word]]
            }
        } elseif {[dict exists $form "$unit $bit"]} {
            # trailer_1 & current_id on a mux2 with A0 tied low, then the net or, in trailer 1
            # with the identity bit set, the second mux2's tied-low A1
            set both [wire_spare [take_spare {mux2_1} $dx $dy "$unit word bit $bit, NAND"] [list S $trailer A1 $identity]]
            set new  [wire_spare [take_spare {mux2_1} $dx $dy "$unit word bit $bit, AND"] [list S $both A0 $word]]
        } else {
            set cell [take_spare {nand2_1 a21oi_1 o21ai_1} $dx $dy "$unit word bit $bit, NAND"]
            switch -glob [[$cell getMaster] getName] {
                *nand2*  { set pins [list A $trailer B $identity] }
                *a21oi*  { set pins [list A1 $trailer A2 $identity] }
                *o21ai*  { set pins [list A1 $trailer B1 $identity] }
            }
            set mask [wire_spare $cell $pins]
            set cell [take_spare {a21o_1 mux2_1} $dx $dy "$unit word bit $bit, AND"]
            if {[string match *a21o* [[$cell getMaster] getName]]} {
                set new [wire_spare $cell [list A1 $word A2 $mask]]
            } else {
                set new [wire_spare $cell [list S $mask A1 $word]]
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $new
        }
        mark_changed $word lost
    }
}

# Stage registers whose select logic holds the bit's known zero in trailer 1 take the
# identity at their own input, in trailer 1 and their own position alone:
#     input = input_released | (trailer_1 & position & current_id[bit - 16])
for {set engine 0} {$engine < $engines} {incr engine} {
    if {![dict exists $direct $engine]} continue
    set unit g_engine\[$engine\].u_engine
    set trailer [dict get $trailer_of $engine]
    set valid2 [output_of $unit.stage_valid\[2\]]
    set valid3 [output_of $unit.stage_valid\[3\]]
    set selects [dict create]
    foreach item [dict get $direct $engine] {
        lassign $item bit flop_name data_name position
        set flop [inst_of $flop_name]
        set input [$flop findITerm D]
        if {[[$input getNet] getName] ne $data_name} { error "metal.tcl: $flop_name reads [[$input getNet] getName], not $data_name" }
        lassign [$flop getLocation] fx fy
        if {![dict exists $selects $position]} {
            switch $position {
                1 { set place [wire_spare [take_spare {nor2_1} $fx $fy "$unit stage 1 free"] [list A $valid3 B $valid2]] }
                2 { set place [wire_spare [take_spare {mux2_1} $fx $fy "$unit stage 2 next"] [list S $valid3 A0 $valid2]] }
                3 { set place $valid3 }
            }
            set cell [take_spare {a21o_1 mux2_1} $fx $fy "$unit trailer 1 into stage $position"]
            if {[string match *a21o* [[$cell getMaster] getName]]} {
                dict set selects $position [wire_spare $cell [list A1 $trailer A2 $place]]
            } else {
                dict set selects $position [wire_spare $cell [list S $place A1 $trailer]]
            }
        }
        set identity [output_of $unit.current_id\[[expr {$bit - 16}]\]]
        set released [$input getNet]
        set cell [take_spare {a21o_1 mux2_1} $fx $fy "$unit stage_word input, bit $bit at stage $position"]
        if {[string match *a21o* [[$cell getMaster] getName]]} {
            set new [wire_spare $cell [list A1 [dict get $selects $position] A2 $identity B1 $released]]
        } else {
            set new [wire_spare $cell [list S [dict get $selects $position] A1 $identity A0 $released]]
        }
        mark_changed $released lost
        $input disconnect
        $input connect $new
    }
}

# Every register that the comparison of the released and the patched synthesized netlists found
# different must be one whose word bit the change patches
set patched [dict create]
for {set engine 0} {$engine < $engines} {incr engine} {
    for {set position 1} {$position <= 3} {incr position} {
        for {set bit 16} {$bit <= 27} {incr bit} {
            dict set patched "g_engine\[$engine\].u_engine.stage_word\[[expr {32 * ($position - 1) + $bit}]\]" 1
        }
    }
}
set file [open [setting METAL_CHANGES]]
set listed 0
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    regsub {\$_[A-Z0-9_]+:data$} $line {} name
    if {![dict exists $patched $name]} { error "metal.tcl: $line differs in the patched netlist but is not patched" }
    incr listed
}
close $file
if {!$listed} { error "metal.tcl: no register listed in [setting METAL_CHANGES]" }
puts "metal: all $listed registers that the netlists' comparison lists are among the [dict size $patched] patched"

puts "metal: [dict size $used] spares used, [dict size $changed] nets changed"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# The clock nets are held as fixed wiring. With every unchanged net held, the router routed the
# changed nets over one another and stopped after no round of repair (1,915 violations on the
# layout of the first run), so the signal nets beside the change may make way; each keeps its
# pins, and the metal revision's record counts those moved. Antenna violations are cured by metal
# bridges alone, so that no cell is added.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed $net] || [$net getWire] eq "NULL"} continue
    if {[setting METAL_HOLD] eq "clock" && [$net getSigType] ne "CLOCK"} continue
    $net setWireType FIXED
    incr held
}
dict for {net how} $changed {
    if {$how eq "lost" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set drc_file [setting FLOW_DIR]/reports/${stage}_drc.rpt
file delete $drc_file
# A further call of the router goes on from the wires that the last one left
for {set call 1} {$call <= 3} {incr call} {
    file delete $drc_file
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas -output_drc $drc_file -verbose 1
    set violations [count_violations $drc_file]
    puts "metal: $held nets held, $violations violations left after routing call $call"
    if {!$violations} break
}
if {$violations} { error "metal.tcl: $violations routing violations left" }
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWireType] eq "FIXED" && ![dict exists $changed $net]} { $net setWireType ROUTED }
}

# ----------------------------------------------------------------------------
# Record of the spares used
# ----------------------------------------------------------------------------
set file [open [setting FLOW_DIR]/reports/${stage}_spares.txt w]
puts $file [format "%-28s %-18s %10s %10s %8s  %s" spare master x_um y_um away_um purpose]
dict for {inst record} $used {
    lassign [$inst getLocation] x y
    lassign $record purpose distance
    puts $file [format "%-28s %-18s %10.2f %10.2f %8.1f  %s" [$inst getName] \
        [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] $distance $purpose]
}
close $file
set file [open [setting FLOW_DIR]/reports/${stage}_nets.txt w]
foreach net [lsort [lmap net [dict keys $changed] { $net getName }]] { puts $file $net }
close $file

save_stage $stage
write_verilog [setting FLOW_DIR]/$stage.v
