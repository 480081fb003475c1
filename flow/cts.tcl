# ----------------------------------------------------------------------------
# cts.tcl: clock trees, timing repair and detailed placement
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/regions.tcl
source flow/reports.tcl
source flow/port_registers.tcl

load_stage 4_1_spares
read_units [setting UNITS_MAP]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core clock tree
# ----------------------------------------------------------------------------
# A stage of clkbuf_16 costs about 0.45 ns at the slow corner, and a tree that halves its loads at
# each level needs twelve of them across this die, 4.5 ns. The core clock's tree is therefore
# built here with four loads a trunk buffer, and every flop sits the same six stages from the
# pin: the root at the pin, whose wire runs to the middle of all sinks, three levels of quarters,
# an item stage (a clock gate, or a clkbuf_8 in place of one for ungated flops) and a clkbuf_8
# leaf for at most CLOCK_LEAF_SIZE flops. A buffer at the middle between the root and the first
# level took 0.44 ns on the layout of 788620d; the root drives the first level's 0.24 pF itself in
# 0.50 ns, with the second stage gone.
set leaf_size   [setting CLOCK_LEAF_SIZE]
set leaf_span   [expr {[setting CLOCK_LEAF_SPAN] * $dbu}]
set item_size   [expr {3 * $leaf_size}]
set quarterings 3

proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $output
}

# Pins as {x y iterm}, at their cells' places
proc pin_place {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y $iterm
}

proc centre {places} {
    set x 0.0
    set y 0.0
    foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
}

# Bands: the bank rows divide the core into bands of logic, joined only by the channels between
# the banks and the strips at the core's sides. A place's band is the number of bank-row middles
# below it. On the layout of 7e1f757 halves equal in count mixed the bands: buffers of the tree
# stood in the channels at the middle of places in two bands, and a clock gate of the south band
# took its clock from the middle band and back down the east strip, 4.289 ns from the pin against
# at most 3.98 ns for places of one band.
set band_cuts [lsort -integer -unique [lmap bank [banks] {
    set box [$bank getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}]]
proc band {y} {
    set band 0
    foreach cut $::band_cuts { if {$y > $cut} { incr band } }
    return $band
}

# Halves of a list of places by x or by y, equal in count, but halves by y of places in more than
# one band are cut at the band boundary nearest to the middle, so that no half mixes bands
proc halves {places index} {
    set places [lsort -real -index $index $places]
    set cut [expr {[llength $places] / 2}]
    if {$index == 1} {
        set best ""
        for {set i 1} {$i < [llength $places]} {incr i} {
            if {[band [lindex $places $i-1 1]] == [band [lindex $places $i 1]]} continue
            if {$best eq "" || abs($i - $cut) < abs($best - $cut)} { set best $i }
        }
        if {$best ne ""} { set cut $best }
    }
    list [lrange $places 0 [expr {$cut - 1}]] [lrange $places $cut end]
}

# Groups of at most size places within span dbu across, by halving along x and y in turn
proc groups {places size span {index 0}} {
    set xs [lsort -real [lmap place $places { lindex $place 0 }]]
    set ys [lsort -real [lmap place $places { lindex $place 1 }]]
    set across [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {[llength $places] <= 1 || ([llength $places] <= $size && $across <= $span)} { return [list $places] }
    set found {}
    foreach half [halves $places $index] { lappend found {*}[groups $half $size $span [expr {1 - $index}]] }
    return $found
}

# Quarters of a list of places: halves by x, each halved by y
proc quarters {places} {
    set found {}
    foreach half [halves $places 0] { lappend found {*}[halves $half 1] }
    return [lmap quarter $found { if {[llength $quarter] == 0} continue; set quarter }]
}

# Bank clock pins leave the core clock while the tree is built and are fed afterwards
set bank_pins {}
foreach bank [banks] {
    foreach pin {clk0 clk1} {
        set iterm [$bank findITerm $pin]
        lappend bank_pins $iterm
        $iterm disconnect
    }
}

# Sinks of the core clock's pin: ungated flops, spare flops, and the clock gates with their flops
# behind them
set root_net [[$block findBTerm core_clk] getNet]
set gates {}
set flops {}
set spares {}
foreach iterm [$root_net getITerms] {
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [pin_place $iterm]
    } elseif {[string match spare_* [[$iterm getInst] getName]]} {
        lappend spares [pin_place $iterm]
    } else {
        lappend flops [pin_place $iterm]
    }
    $iterm disconnect
}

# Leaves: every group of at most CLOCK_LEAF_SIZE flops behind one clock gate, or behind one item
# buffer of ungated flops, gets a clkbuf_8 of its own. A gate whose flops spread over more than
# four leaves drives them through a clkbuf_16 beside it for each four, a stage that the trunk
# gives back below.
set leaf_count 0
set fan_count 0
proc add_leaves {places input} {
    global leaf_size leaf_span leaf_count
    set inputs {}
    foreach group [groups $places $leaf_size $leaf_span] {
        lassign [centre $group] x y
        set net [clock_buffer clock_leaf_$leaf_count clkbuf_8 $x $y $input]
        foreach place $group { [lindex $place 2] connect $net }
        lappend inputs [list $x $y [[[ord::get_db_block] findInst clock_leaf_$leaf_count] findITerm A]]
        incr leaf_count
    }
    return $inputs
}

set items {}
foreach gate $gates {
    set inst [[lindex $gate 2] getInst]
    set gated [[$inst findITerm GCLK] getNet]
    set behind {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} { lappend behind [pin_place $iterm]; $iterm disconnect }
    }
    set leaves [add_leaves $behind $gated]

    # the gate moves to the middle of its flops, so that its own net stays short
    lassign [centre $behind] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    set xs [lmap leaf $leaves { lindex $leaf 0 }]
    set ys [lmap leaf $leaves { lindex $leaf 1 }]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set fanned [expr {[llength $leaves] > 4 || $spread > 4 * $leaf_span}]
    lappend items [list $x $y [lindex $gate 2] $fanned]

    # its fan-out buffers stand beside it, each driving one wire to its leaves; a gate whose
    # few leaves lie far apart gets them too, since its own output reached 1.05 ns of slew
    if {$fanned} {
        foreach leaf $leaves { [lindex $leaf 2] disconnect }
        foreach group [groups $leaves 4 [expr {1e12}]] {
            set net [clock_buffer clock_fan_$fan_count clkbuf_16 $x $y $gated]
            foreach leaf $group { [lindex $leaf 2] connect $net }
            incr fan_count
        }
    }
}
set item_count 0
foreach group [groups $flops $item_size [expr {4 * $leaf_span}]] {
    lassign [centre $group] x y
    set name clock_item_$item_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    add_leaves $group $net
    lappend items [list $x $y [$inst findITerm A] 0]
    incr item_count
}

# Spare flops get leaves of their own, each fed from the nearest item buffer of their band that
# clocks no register at a port, so that a later change that uses them never loads a branch that
# the port skew counts
set at_ports [dict create]
foreach inst [port_registers] { dict set at_ports $inst 1 }
set free_items {}
foreach item $items {
    set inst [[lindex $item 2] getInst]
    if {![string match clock_item_* [$inst getName]]} continue
    set clean 1
    foreach leaf_input [[[$inst findITerm X] getNet] getITerms] {
        if {![$leaf_input isInputSignal]} continue
        foreach sink [[[[$leaf_input getInst] findITerm X] getNet] getITerms] {
            if {[$sink isInputSignal] && [dict exists $at_ports [$sink getInst]]} { set clean 0; break }
        }
        if {!$clean} break
    }
    if {$clean} { lappend free_items [list {*}[$inst getLocation] $inst] }
}
if {[llength $spares] > 0 && [llength $free_items] == 0} { error "cts.tcl: no item buffer free of registers at ports" }
set spare_count 0
foreach group [groups $spares $leaf_size $leaf_span] {
    lassign [centre $group] x y
    set best {}
    foreach item $free_items {
        lassign $item item_x item_y inst
        set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
        # an item in another band only where the spares' own band has none
        if {[band $item_y] != [band $y]} { set distance [expr {$distance + 1e12}] }
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    set net [clock_buffer clock_spare_$spare_count clkbuf_8 $x $y [[[lindex $best 1] findITerm X] getNet]]
    foreach place $group { [lindex $place 2] connect $net }
    incr spare_count
}
puts "cts: [llength $spares] spare flops on $spare_count leaves of their own, fed from [llength $free_items] items free of registers at ports"

# Trunk: the root at the pin, whose wire runs to the middle of all items, where the four
# first-level buffers stand, then quarters down to the items. A quarter's buffer stands beside its
# parent, or for the first level at the end of the root's wire, and drives one wire to the middle
# of its own items, where its four children stand in turn, so that no buffer drives more than one
# long wire.
# A gate with fan-out buffers behind it hangs one level higher, on the net of its last quarter's
# parent, so that its flops are not a stage later than the rest.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
lassign [lindex [lsort -integer -index 1 [lmap row [$block getRows] { list 0 [[$row getBBox] yMin] }]] 0] - lowest_row
set root [clock_buffer clock_root clkbuf_16 [$pin_box xMin] $lowest_row $root_net]
set trunk_nets [list $root_net $root]
lassign [centre $items] x y
set top $root

proc quarter_tree {items input name depth x y} {
    global trunk_nets
    foreach quarter [quarters $items] index {0 1 2 3} {
        if {$quarter eq ""} continue
        set net [clock_buffer ${name}_$index clkbuf_16 $x $y $input]
        if {$depth > 1} {
            lappend trunk_nets $net
            quarter_tree $quarter $net ${name}_$index [expr {$depth - 1}] {*}[centre $quarter]
        } else {
            foreach item $quarter { [lindex $item 2] connect [expr {[lindex $item 3] ? $input : $net}] }
        }
    }
}
quarter_tree $items $top clock_branch $quarterings $x $y

# Gates near the first level: a gate with fan-out buffers hangs on a second-level net, whose
# buffer stands at the middle of its first-level quarter. Such a gate that lies over
# CLOCK_NEAR_FAR um from that buffer, but beside the first-level wire above it, was clocked through
# that wire to the quarter's middle and back: 2,067 um of routed wire and 1.015 ns on the layout of
# 788620d, whose latest flops were behind five such gates. These gates take their clock from a
# clkbuf_16 at their own middle on the first-level net instead, as many stages from the pin as
# before, where they lie within CLOCK_NEAR_DIST um of the box of that net's buffer and loads, so
# that the net's new branch stays short.
set near_far  [expr {[setting CLOCK_NEAR_FAR] * $dbu}]
set near_dist [expr {[setting CLOCK_NEAR_DIST] * $dbu}]
set near_count 0
foreach first [$block getInsts] {
    if {![regexp {^clock_branch_([0-9]+)$} [$first getName] -> quarter]} continue
    lassign [$first getLocation] first_x first_y
    set first_net [[$first findITerm X] getNet]
    # the box of the first-level wire: its buffer and the second-level buffers that it feeds
    set xs [list $first_x]
    set ys [list $first_y]
    foreach second_in [$first_net getITerms] {
        if {![$second_in isInputSignal]} continue
        lassign [[$second_in getInst] getLocation] second_x second_y
        lappend xs $second_x
        lappend ys $second_y
    }
    lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
                  [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] box_x0 box_x1 box_y0 box_y1
    set near {}
    foreach second_in [$first_net getITerms] {
        if {![$second_in isInputSignal]} continue
        set second [$second_in getInst]
        lassign [$second getLocation] second_x second_y
        foreach iterm [[[$second findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal] || ![string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} continue
            lassign [[$iterm getInst] getLocation] gate_x gate_y
            set from_second [expr {abs($gate_x - $second_x) + abs($gate_y - $second_y)}]
            set from_first  [expr {max(0, $box_x0 - $gate_x, $gate_x - $box_x1) \
                                   + max(0, $box_y0 - $gate_y, $gate_y - $box_y1)}]
            if {$from_second > $near_far && $from_first < $near_dist} { lappend near [pin_place $iterm] }
        }
    }
    if {[llength $near] == 0} continue
    set index 4
    foreach group [groups $near 6 [expr {2 * $leaf_span}]] {
        if {[llength $group] == 0} continue
        lassign [centre $group] x y
        set net [clock_buffer clock_branch_${quarter}_$index clkbuf_16 $x $y $first_net]
        lappend trunk_nets $net
        foreach place $group {
            [lindex $place 2] disconnect
            [lindex $place 2] connect $net
        }
        incr index
        incr near_count [llength $group]
    }
}
puts "cts: $near_count fanned gates near their first-level buffer clocked from their own second-level buffer"
puts "cts: core clock over [llength $gates] clock gates ($fan_count fan-out buffers behind them) and $item_count item buffers to $leaf_count leaves"

# ----------------------------------------------------------------------------
# Bank clock pins on the register tree
# ----------------------------------------------------------------------------
# Each bank clock pin gets a clkbuf_8 of its own beside it, fed from the input of the leaf buffer
# nearest to it, so that the pin is clocked at the same stage as the flops of that leaf and
# never ahead of them. Only leaves of ungated flops serve, since a leaf behind a clock gate runs
# only while that gate's registers are enabled.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clock_leaf_* [$inst getName]]} continue
    set ungated 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match clock_item_* [[$iterm getInst] getName]]} { set ungated 1 }
    }
    if {$ungated} { lappend leaves [list {*}[$inst getLocation] $inst] }
}
foreach iterm $bank_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y driver
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $driver] }
    }
    lassign $best distance driver
    set name [string map {\\ {} [ _ ] {} . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    lassign [$driver getLocation] driver_x driver_y
    $iterm connect [clock_buffer ${name}_feed clkbuf_8 $x $y [[$driver findITerm A] getNet]]
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] fed from [$driver getName],\
          [format %.0f [um $distance]] um away"
}
# ----------------------------------------------------------------------------
# Heavy nets of the tree
# ----------------------------------------------------------------------------
# A trunk net that also carries fanned clock gates spread over its quarter reached 0.61 pF on the
# routed layout of 97f9ec3, where its clkbuf_16 took 1.06 ns and passed 0.93 ns of slew to the next
# stage, so that the flops below it were clocked 0.9 ns after the rest; item nets of 0.23 pF cost
# their clkbuf_8 0.8 ns. A buffer of the tree whose estimated load is over its limit therefore
# gets a copy, driven from the same net, and its loads are halved between the two by place: a
# trunk buffer or a gate's fan-out buffer over CLOCK_SPLIT_CAP (the copy beside it; for the trunk
# only with more than four loads, since the four children of a quarter stand together at the end
# of one wire, which a copy would only repeat),
# an item buffer over CLOCK_ITEM_SPLIT_CAP, and a leaf whose furthest clock pin has an estimated
# slew over CLOCK_LEAF_SPLIT_SLEW at the slow corner (each half with its buffer at its middle).
# The wide trunk rule and the router's detours made the routed load of a trunk net up to 2.5 times
# its estimate.
proc split_buffer {inst at_middle suffix} {
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [pin_place $iterm] }
    }
    if {[llength $loads] < 2} { return "" }
    set xs [lsort -real [lmap place $loads { lindex $place 0 }]]
    set ys [lsort -real [lmap place $loads { lindex $place 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    lassign [halves $loads $axis] first second
    lassign [$inst getLocation] x y
    if {$at_middle} {
        lassign [centre $first] first_x first_y
        $inst setLocation [expr {round($first_x)}] [expr {round($first_y)}]
        lassign [centre $second] x y
    }
    set master [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
    set copy [clock_buffer [$inst getName]_$suffix $master $x $y [[$inst findITerm A] getNet]]
    foreach place $second {
        set iterm [lindex $place 2]
        $iterm disconnect
        $iterm connect $copy
    }
    return $copy
}

proc load_of {inst} {
    set net [get_nets -of_objects [get_pins [$inst getName]/X]]
    expr {[sta::Net_capacitance $net [sta::find_corner slow] max] * 1e12}
}

proc worst_sink_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# estimates of the propagated tree need the constraints that come behind it
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set split_cap  [setting CLOCK_SPLIT_CAP]
set item_cap   [setting CLOCK_ITEM_SPLIT_CAP]
set split_slew [setting CLOCK_LEAF_SPLIT_SLEW]
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set split {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clock_* $name] || [string match clock_root $name]} continue
        set loads 0
        set xs {}
        set ys {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {$loads < 2} continue
        set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[string match clock_branch_* $name]} {
            if {$loads > 4 && [load_of $inst] > $split_cap} { lappend split [list $inst 0] }
        } elseif {[string match clock_fan_* $name]} {
            if {$loads > 1 && [load_of $inst] > $split_cap} { lappend split [list $inst 0] }
        } elseif {[string match clock_item_* $name]} {
            if {$loads > 1 && [load_of $inst] > $item_cap} { lappend split [list $inst 1] }
        } elseif {[string match clock_leaf_* $name]} {
            if {$loads > 1 && [worst_sink_slew $inst] > $split_slew} { lappend split [list $inst 1] }
        }
    }
    if {[llength $split] == 0} break
    foreach item $split {
        lassign $item inst at_middle
        set input [[$inst findITerm X] getNet]
        set copy [split_buffer $inst $at_middle s$round]
        if {$copy ne "" && [lsearch -exact $trunk_nets $input] >= 0} { lappend trunk_nets $copy }
    }
    puts "cts: round $round split [llength $split] heavy tree nets"
}

# ----------------------------------------------------------------------------
# Late clock gates
# ----------------------------------------------------------------------------
# The register file's counters add each increment, registered beside its source in the south band
# or the middle band's east end, into a low byte by an 8-bit ripple of full adders (0.77 ns each
# at the slow corner) across the middle band: 2 ends missed setup by 0.092 ns on the routed layout
# of 97f9ec3, both on counters whose gate has fan-out buffers and hangs on a trunk net, and whose
# clock comes earlier still once the trunk's heavy nets are split. Those of the gates named by
# CLOCK_LATE_GATES that hang on a trunk net take their clock through CLOCK_LATE_STAGES clkbuf_2
# beside them, so that their counters capture later. Their flops launch only into their own
# counters and the register read path, which the timing repair sees with the same clock.
set late 0
foreach inst [$block getInsts] {
    if {![string match [setting CLOCK_LATE_GATES] [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {[lsearch -exact $trunk_nets $net] < 0} continue
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < [setting CLOCK_LATE_STAGES]} {incr stage} {
        set name clock_late_${late}_$stage
        $clock disconnect
        set net [clock_buffer $name clkbuf_2 $x $y $net]
        $clock connect $net
    }
    incr late
}
puts "cts: $late clock gates clocked [setting CLOCK_LATE_STAGES] stages later"

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Register clock tree
# ----------------------------------------------------------------------------
# 71 flops beside the register port: the tree builder's own small tree
estimate_parasitics -placement
clock_tree_synthesis -clk_nets reg_clk -root_buf sky130_fd_sc_hd__clkbuf_8 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} -max_sink_slew [setting CLOCK_SINK_SLEW]

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
# The pin's net and the trunk down to the last quarters carry the clock across the die on met3 and
# met4, at twice their width and spacing.
set_routing_layers -signal [setting ROUTE_LAYERS] -clock met3-met4
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }
puts "cts: [llength $trunk_nets] trunk nets on the wide rule"

# The tree is kept as built by every later repair, the gates' own nets included, which repair
# would otherwise take for data nets and buffer
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_* $name] || [string match *_feed $name] || [string match *_buffer $name]
        || [string match *sdlclkp* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
                $net setSigType CLOCK
                $net setDoNotTouch 1
            }
        }
    }
}
$root_net setDoNotTouch 1

# Every net of the tree above the leaves runs on met3 and met4, whose resistance is a sixth of
# met1's and met2's: left to them, the nets from the last quarters to the items cost up to 0.9 ns
foreach inst [$block getInsts] {
    if {![string match clock_* [$inst getName]] && ![string match *_feed [$inst getName]]
        && ![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    if {[string match clock_leaf_* [$inst getName]] || [string match clock_spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
            lappend upper_nets [get_nets [string map {\\ {}} [$net getName]]]
        }
    }
}
hook tree_layers $upper_nets
puts "cts: [llength $upper_nets] tree nets above the leaves on met3 and met4"

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival of the clock at the registers, which the
# constraints find once the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one, in one pass over both. Hold keeps
# HOLD_MARGIN in hand, so that the second stepping's 20 ps of added uncertainty leaves every
# end met.
repair_design -slew_margin [setting SLEW_MARGIN]
repair_timing -setup
repair_timing -hold -hold_margin [setting HOLD_MARGIN]
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew -digits 3                   >  $reports_dir/5_1_cts_clocks.txt
report_clock_latency -clock core_clk -digits 3 >> $reports_dir/5_1_cts_clocks.txt
report_stage 5_1_cts
save_stage 5_1_cts
