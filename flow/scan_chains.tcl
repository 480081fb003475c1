# ----------------------------------------------------------------------------
# scan_chains.tcl: scan twins of flops and chains stitched by place
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------
proc scan_twin {master} {
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> base]} { return NULL }
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} { error "scan_chains.tcl: [$master getName] has no scan twin" }
    return $twin
}

proc is_scan_flop {inst} {
    string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]
}

proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} { error "scan_chains.tcl: no port $name" }
    if {[$port getNet] eq "NULL"} { $port connect [odb::dbNet_create [ord::get_db_block] $name] }
    return [$port getNet]
}

# Each flop gives way to its scan twin of the same name and connections, with the scan enable on
# the scan_en port. The scan inputs stay open until the chains are stitched. odb swaps masters
# only between cells of the same pins, so the twin is a new instance.
proc replace_flop {inst twin} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set pins  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    return $inst
}

proc replace_flops {} {
    set scan_en [port_net scan_en]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq "NULL"} continue
        set inst [replace_flop $inst $twin]
        [$inst findITerm SCE] connect $scan_en
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# A synchronizer's first stage is followed in its chain by its own second stage, so that it
# feeds that flop alone and never ends a chain. Each pair is one link placed at the first stage.
proc output_net {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL"} { return $net }
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    [$inst findITerm Q] connect $net
    return $net
}

proc second_stage {first} {
    foreach iterm [[output_net $first] getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [is_scan_flop [$iterm getInst]]} {
            return [$iterm getInst]
        }
    }
    error "scan_chains.tcl: no second stage after [$first getName]"
}

proc links {flops} {
    set paired [dict create]
    set links {}
    foreach flop $flops {
        if {[string match *first_stage* [$flop getName]]} {
            set second [second_stage $flop]
            dict set paired $second 1
            lappend links [list {*}[$flop getLocation] $flop $second]
        }
    }
    foreach flop $flops {
        if {[string match *first_stage* [$flop getName]] || [dict exists $paired $flop]} continue
        lappend links [list {*}[$flop getLocation] $flop]
    }
    return $links
}

# The links are cut into chains of equal length by x. Each chain crosses the lower bank row only
# twice, since that row is crossed in its channels alone: it runs through the west half of its
# links above the row, then those below it, then the east half above it, each part down and up
# columns of about 20 um, an even number of them, so that it starts and ends at the north edge
# where its scan ports are.
proc chain_order {links count} {
    set links [lsort -integer -index 0 $links]
    set flops 0
    foreach link $links { incr flops [expr {[llength $link] - 2}] }
    set chains {}
    set chain {}
    set taken 0
    foreach link $links {
        lappend chain $link
        incr taken [expr {[llength $link] - 2}]
        if {[llength $chains] < $count - 1 && $taken >= ([llength $chains] + 1) * double($flops) / $count} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain
    return [lmap chain $chains { by_band $chain }]
}

proc by_band {chain} {
    set body [[lindex [banks] 0] getBBox]
    set boundary [expr {([$body yMin] + [$body yMax]) / 2}]
    set upper {}
    set lower {}
    foreach link $chain {
        if {[lindex $link 1] >= $boundary} { lappend upper $link } else { lappend lower $link }
    }
    set half [expr {[llength $upper] / 2}]
    concat [serpentine [lrange $upper 0 [expr {$half - 1}]]] [serpentine $lower] \
           [serpentine [lrange $upper $half end]]
}

proc serpentine {chain} {
    if {[llength $chain] == 0} { return {} }
    set chain [lsort -integer -index 0 $chain]
    set left  [lindex $chain 0 0]
    set right [lindex $chain end 0]
    set target [expr {20.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set columns [expr {max(2, 2 * round(($right - $left) / (2 * $target)))}]
    set width [expr {max(1.0, double($right - $left + 1) / $columns)}]
    set buckets [dict create]
    foreach link $chain {
        dict lappend buckets [expr {min($columns - 1, int(([lindex $link 0] - $left) / $width))}] $link
    }
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $buckets $column]} continue
        set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
        foreach link [lsort -integer $direction -index 1 [dict get $buckets $column]] {
            lappend order {*}[lrange $link 2 end]
        }
    }
    return $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# The first flop's scan input takes the scan_in port's net and each later one the output of the
# flop before it. The last output drives the scan_out port, whose constant tie from the RTL goes.
proc stitch {flops index} {
    set previous [port_net scan_in\[$index\]]
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
    }

    set port [[ord::get_db_block] findBTerm scan_out\[$index\]]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match sky130_fd_sc_hd__conb_* [[$tie getMaster] getName]]} {
            set used 0
            foreach pin [$tie getITerms] {
                if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} { incr used }
            }
            if {!$used} { odb::dbInst_destroy $tie }
        }
    }
    $port disconnect
    if {[llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
    $port connect $previous
}

# Flops by clock domain: the core clock's are cut into the given number of chains, the register
# clock's make the last chain.
proc domain_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[is_scan_flop $inst]} { lappend flops $inst }
    }
    return $flops
}

proc stitch_chains {core_chains} {
    set index 0
    foreach chain [chain_order [links [domain_flops core_clk]] $core_chains] {
        stitch $chain $index
        lappend lengths [llength $chain]
        incr index
    }
    foreach chain [chain_order [links [domain_flops reg_clk]] 1] {
        stitch $chain $index
        lappend lengths [llength $chain]
    }
    return $lengths
}
