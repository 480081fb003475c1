# ----------------------------------------------------------------------------
# cts.tcl: clock trees, timing repair and detailed placement
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/regions.tcl
source flow/reports.tcl

load_stage 4_place
read_units [setting UNITS_MAP]

set block [ord::get_db_block]

# conb_1 beside some cells breaks a spacing rule of the kit, so it keeps a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the 24 SRAM clock pins on a tree of their own and clock them ahead
# of the flops. They leave the core clock while the tree is built, and each is hung afterwards on
# the leaf net of the register tree nearest to it, so that it is clocked with the flops around it.
set bank_pins {}
foreach bank [banks] {
    foreach pin {clk0 clk1} {
        set iterm [$bank findITerm $pin]
        lappend bank_pins $iterm
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The root is a clkbuf_16 at the core clock's pin, the trunk and branches clkbuf_16 and clkbuf_8,
# and the leaves clkbuf_4 and up. Register pins aim at CLOCK_SINK_SLEW at the slow corner, which
# keeps them near 150 ps at the typical one. Every clock net that reaches no register or bank
# clock pin runs on met3 and met4, at twice their width and spacing.
set clock_cells [list sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16]
set_routing_layers -signal [setting ROUTE_LAYERS] -clock met3-met4
estimate_parasitics -placement
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_cells \
    -max_sink_slew [setting CLOCK_SINK_SLEW] -apply_ndr none

# ----------------------------------------------------------------------------
# Levels of the core clock's tree
# ----------------------------------------------------------------------------
# Each net of the tree by its level below the pin, following tree buffers only, so that nets
# behind clock gates are left out.
proc tree_levels {port} {
    set levels [dict create]
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set front [list $net]
    set level 0
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            dict set levels $net $level
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set front $next
        incr level
    }
    return $levels
}

proc reaches_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && ![string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set levels [tree_levels core_clk]
set depth [lindex [lsort -integer [dict values $levels]] end]
puts "cts: core clock tree of [dict size $levels] nets in [expr {$depth + 1}] levels"

# ----------------------------------------------------------------------------
# Bank clock pins on the register tree
# ----------------------------------------------------------------------------
# Each bank clock pin is fed beside the leaf buffer of the ungated core clock tree nearest to it,
# from that buffer's own input, through a clkbuf_8 there and a clkbuf_4 beside the pin. The pin
# is then clocked one stage after the flops of that leaf, never ahead of them, with a sharp edge
# however far the leaf lies (as for row B's control pins on the north edge), and the leaf's own
# flops keep their edge.
set leaves {}
dict for {net level} $levels {
    if {![reaches_registers $net]} continue
    set driver [[$net getFirstOutput] getInst]
    lappend leaves [list {*}[$driver getLocation] $driver]
}

proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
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
    set name [string map {\\ {}} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    lassign [$driver getLocation] driver_x driver_y
    set feed [clock_buffer ${name}_feed sky130_fd_sc_hd__clkbuf_8 $driver_x $driver_y [[$driver findITerm A] getNet]]
    $iterm connect [clock_buffer $name sky130_fd_sc_hd__clkbuf_4 $x $y $feed]
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] fed beside [$driver getName],\
          [format %.0f [um $distance]] um away"
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
# The pin's net and the two levels below it carry the clock to the bank sites and bands.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
set trunk 0
dict for {net level} $levels {
    if {$level <= 2} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
}
puts "cts: $trunk trunk nets on the wide rule"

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
repair_design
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
