# ----------------------------------------------------------------------------
# place.tcl: scan stitching, timing-driven placement and design repair
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/regions.tcl
source flow/reports.tcl
source flow/scan_chains.tcl

load_stage 3_power
read_units [setting UNITS_MAP]

set density [setting PLACE_DENSITY]


# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# The channels between the banks and the west read channel are the only ways across a bank row,
# and the north channel the only way along row B's control edges. The bands cannot hold every
# cell at this outline, so the channels take cells along their length, but their mouths, where
# every net into the channel turns, are left free for PLACE_MOUTH_UM, and so is the north
# channel. Only the channels named in PLACE_CELL_CHANNELS (each for one bank row) take cells:
# the east column, beside the lane pins, holds the gather engines.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set regions [regions]
set mouth   [setting PLACE_MOUTH_UM]
proc soft_blockage {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    [odb::dbBlockage_create [ord::get_db_block] {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]] setSoft
}
foreach name {west_a west_b write_1_a write_1_b read_1_a read_1_b write_2_a write_2_b read_2_a read_2_b \
               write_3_a write_3_b east_a east_b} {
    lassign [dict get $regions $name] x0 y0 x1 y1
    if {$name ni [setting PLACE_CELL_CHANNELS] || $mouth * 2 >= $y1 - $y0} {
        soft_blockage $x0 $y0 $x1 $y1
        continue
    }
    soft_blockage $x0 $y0 $x1 [expr {$y0 + $mouth}]
    soft_blockage $x0 [expr {$y1 - $mouth}] $x1 $y1
}
soft_blockage {*}[dict get $regions north]


# ----------------------------------------------------------------------------
# Read capture registers
# ----------------------------------------------------------------------------
# The SRAM's read data settles half a cycle after the edge, so each bank's capture register
# stands beside its read edge, every bit in the row of its own pin, at the first free site out
# from the halo. They stay fixed, and the placer arranges the rest around them.
proc rows_at {y} {
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} { lappend found $row }
    }
    return $found
}

# The piece of row at this height that reaches nearest to the given x
proc row_beside {y x} {
    set best {}
    foreach row [rows_at $y] {
        set box [$row getBBox]
        set gap [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $row] }
    }
    return [lindex $best 1]
}

proc free_site {row x width step} {
    set box [$row getBBox]
    for {set tries 0} {$tries < 40} {incr tries} {
        set clear 1
        foreach {left right} [dict get $::taken $row] {
            if {$x < $right && $x + $width > $left} { set clear 0; break }
        }
        if {$clear && $x >= [$box xMin] && $x + $width <= [$box xMax]} { return $x }
        set x [expr {$x + $step}]
    }
    error "place.tcl: no free site beside the read edge in [$row getName]"
}

set halo_dbu [expr {round([setting FLOOR_HALO_UM] * $dbu)}]
set taken [dict create]
foreach row [$block getRows] { dict set taken $row {} }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    foreach row [rows_at [$box yMin]] { dict lappend taken $row [$box xMin] [$box xMax] }
}

set captured 0
foreach bank [banks] {
    set body [$bank getBBox]
    for {set bit 0} {$bit < 32} {incr bit} {
        set pin [[$bank findITerm dout1\[$bit\]] getBBox]
        foreach load [[[$bank findITerm dout1\[$bit\]] getNet] getITerms] {
            if {[[$load getMTerm] getName] ne "D"} continue
            set flop [$load getInst]
            set width [[$flop getMaster] getWidth]
            set site  [[[$flop getMaster] getSite] getWidth]
            set east  [expr {[$pin xMin] > ([$body xMin] + [$body xMax]) / 2}]
            set row   [row_beside [expr {([$pin yMin] + [$pin yMax]) / 2}] \
                                  [expr {$east ? [$body xMax] + $halo_dbu : [$body xMin] - $halo_dbu}]]
            if {$east} {
                set origin [[$row getBBox] xMin]
                set x [free_site $row [expr {$origin + $site * int(ceil(double([$body xMax] + $halo_dbu - $origin) / $site))}] \
                           $width $site]
            } else {
                set origin [[$row getBBox] xMin]
                set x [free_site $row [expr {$origin + $site * int(floor(double([$body xMin] - $halo_dbu - $width - $origin) / $site))}] \
                           $width [expr {-$site}]]
            }
            $flop setOrient [$row getOrient]
            $flop setLocation $x [[$row getBBox] yMin]
            $flop setPlacementStatus FIRM
            dict lappend taken $row $x [expr {$x + $width}]
            incr captured
        }
    }
}
puts "place: $captured read capture flops beside their banks"

# ----------------------------------------------------------------------------
# Repair cells inside the banks
# ----------------------------------------------------------------------------
# Repair puts a buffer where its net's tree branches, which can lie inside a bank, and the
# legalizer then takes the nearest row, often on the bank's far side: the net must cross the bank,
# where no signal layer is free. Such a cell goes to the edge of the bank's halo that its driver
# faces.
proc driver_point {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { return [[$other getInst] getLocation] }
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            return [list [$box xMin] [$box yMin]]
        }
    }
    return {}
}

proc move_out_of_banks {} {
    set halo [expr {round([setting FLOOR_HALO_UM] * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set boxes {}
    foreach bank [banks] {
        set body [$bank getBBox]
        lappend boxes [list [expr {[$body xMin] - $halo}] [expr {[$body yMin] - $halo}] \
                            [expr {[$body xMax] + $halo}] [expr {[$body yMax] + $halo}]]
    }
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} continue
            set driver [driver_point $inst]
            if {$driver eq ""} break
            lassign $driver dx dy
            set gaps [list [expr {$x0 - $dx}] west [expr {$dx - $x1}] east [expr {$y0 - $dy}] south [expr {$dy - $y1}] north]
            set side [lindex [lsort -stride 2 -index 0 -integer -decreasing $gaps] 1]
            switch $side {
                west  { set x [expr {$x0 - $width}] }
                east  { set x $x1 }
                south { set y [expr {$y0 - $height}] }
                north { set y $y1 }
            }
            $inst setLocation $x $y
            incr moved
            break
        }
    }
    return $moved
}

# ----------------------------------------------------------------------------
# Pipeline flops at their loads
# ----------------------------------------------------------------------------
# A flop whose input comes straight from another flop has the whole period for the wire before
# it, and the logic after it may have little. The placer leaves such a flop anywhere along the
# wire, often beside its source: the register file's increment of a channel's header count stood
# 2.7 mm from its counter, whose 8-bit add then missed setup. Each flop named by the pattern whose
# input is a flop's output goes to the middle of its functional loads, and design repair buffers
# the long wire before it. Timing-driven placement leaves buffers and inverters of its own on the
# flop's input and output, so the source is found through them, and the loads too, the output's
# buffers going with the flop: left behind, they held the increments of eight channels' header
# counts beside their sources on the mended RTL's first layout.
proc plain_buffer {inst} {
    expr {[regexp {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv)_[0-9]+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

# Whether a net is driven by a flop's output, straight or through plain buffers and inverters
proc flop_output {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[plain_buffer $inst]} {
            set input [$inst findITerm A]
            return [expr {$input ne "NULL" && [$input getNet] ne "NULL" && [flop_output [$input getNet]]}]
        }
        return [expr {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "Q"}]
    }
    return 0
}

# The loads of a net through plain buffers and inverters, which are gathered into the named list;
# scan inputs are left out, since the chains are stitched by place
proc functional_loads {net buffers_name} {
    upvar $buffers_name buffers
    set loads {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] in {SCD SCE}} continue
        set inst [$load getInst]
        if {[plain_buffer $inst]} {
            set output [$inst findITerm [expr {[string match *inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend buffers $inst
                lappend loads {*}[functional_loads [$output getNet] buffers]
                continue
            }
        }
        lappend loads $inst
    }
    return $loads
}

proc place_stages_at_loads {pattern} {
    set moved 0
    set carried 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        set input  [$inst findITerm D]
        set output [$inst findITerm Q]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
        if {![flop_output [$input getNet]]} continue

        set buffers {}
        set loads [functional_loads [$output getNet] buffers]
        if {[llength $loads] == 0} continue
        set xs {}
        set ys {}
        foreach load $loads {
            lassign [$load getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
        set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
        foreach cell [list $inst {*}$buffers] { $cell setLocation $x $y }
        incr moved
        incr carried [llength $buffers]
    }
    return [list $moved $carried]
}

# ----------------------------------------------------------------------------
# Output buffers at their ports
# ----------------------------------------------------------------------------
# Each output port gets a buffer of its own, which the placer leaves anywhere along the wire from
# its source: the buffer of scan_out[0] stood 1.1 mm from its pin on the layout of 7e1f757, so
# that the port's load came at the far end of a long wire, and the hand-off view's slow-corner
# arc at 20 fF read 10.0 ps off the routed timing. Each buffer that drives an output port alone
# goes to the core's edge beside its pin, and design repair buffers the wire before it.
proc outputs_to_ports {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "OUTPUT" || [set net [$port getNet]] eq "NULL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} continue
        set inst [[lindex $iterms 0] getInst]
        if {![plain_buffer $inst]} continue
        set box [$port getBBox]
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        $inst setLocation $x $y
        incr moved
    }
    return $moved
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A first placement, by wire length alone, gives the places by which the chains are ordered.
global_placement -density $density
set lengths [stitch_chains [setting SCAN_CORE_CHAINS]]
puts "scan: [llength $lengths] chains of [join $lengths {, }] flops"

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs
set routability [expr {[setting PLACE_ROUTABILITY] ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $density -skip_initial_place
lassign [place_stages_at_loads [setting PLACE_AT_LOADS]] staged carried
puts "place: $staged pipeline flops moved to their loads with $carried buffers on their outputs"
puts "place: [outputs_to_ports] output buffers moved beside their ports"
estimate_parasitics -placement
repair_design -slew_margin [setting SLEW_MARGIN]
set moved [move_out_of_banks]
puts "place: $moved repair cells moved out of the banks to their drivers' side"
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report [open $reports_dir/4_place_scan.txt w]
puts $report "chain  flops"
set chain 0
foreach length $lengths { puts $report [format "%5d  %5d" $chain $length]; incr chain }
close $report

report_stage 4_place
save_stage 4_place
