# ----------------------------------------------------------------------------
# power.tcl: supply nets and power grid of the router
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/regions.tcl
source flow/reports.tcl

load_stage 2_scan
read_units [setting UNITS_MAP]

set block [ord::get_db_block]
set width [setting POWER_STRAP_WIDTH]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]]  die_x0  die_y0  die_x1  die_y1

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -power  -pin_pattern {^(VPWR|VPB|vccd1)$}
add_global_connection -net VSS -ground -pin_pattern {^(VGND|VNB|vssd1)$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap places
# ----------------------------------------------------------------------------
# Every strap is laid one by one at a place found from the banks. The grid builder keeps two
# straps a track of their layer apart beyond the layer's spacing, so a strap closer than that to
# one already taken is left out, and pairs are set that far apart. Centers lie on a 0.01 um grid,
# so that the straps' edges fall on the manufacturing grid.
proc clearance {layer} {
    set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitch]]
    expr {[setting POWER_STRAP_WIDTH] + $pitch + 0.1}
}

proc add_strap {places layer center net} {
    upvar $places taken
    set center [expr {0.01 * round($center * 100)}]
    foreach {other - } $taken { if {abs($other - $center) < [clearance $layer]} { return } }
    lappend taken $center $net
}

proc add_pair {places layer center} {
    upvar $places taken
    set half [expr {[clearance $layer] / 2 + 0.05}]
    add_strap taken $layer [expr {$center - $half}] VDD
    add_strap taken $layer [expr {$center + $half}] VSS
}

# met5 over the banks' supply stripes, which run east to west once a bank is turned: its lowest
# stripe, and the highest of the other net. The stripes of one net are joined inside the bank, and
# a stripe of each net lies too close to its neighbour for straps over both.
set met5 {}
set banks [banks]
foreach bank $banks {
    set stripes {}
    foreach iterm [$bank getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] ne "met4" || [$rect dx] < [$rect dy]} continue
            lappend stripes [list [expr {[um [$rect yMin]] / 2 + [um [$rect yMax]] / 2}] $net]
        }
    }
    set stripes [lsort -real -index 0 $stripes]
    lassign [lindex $stripes 0] low_center low_net
    add_strap met5 met5 $low_center $low_net
    foreach stripe [lreverse $stripes] {
        if {[lindex $stripe 1] ne $low_net} { add_strap met5 met5 {*}$stripe; break }
    }
}

# met5 across the die between them at about POWER_MET5_PITCH
set pitch [setting POWER_MET5_PITCH]
set count [expr {int(($core_y1 - $core_y0) / $pitch)}]
set step  [expr {($core_y1 - $core_y0) / $count}]
for {set strap 0} {$strap < $count} {incr strap} {
    add_pair met5 met5 [expr {$core_y0 + $step * ($strap + 0.5)}]
}

# met4 in every channel, a pair in each row piece between the halos and more at about
# POWER_MET4_PITCH in wide ones, and at that pitch over the bank columns, where the straps serve
# the bands and stop at the halos
set halo  [setting FLOOR_HALO_UM]
set met4  {}
set spans {}
set left  $core_x0
foreach bank [lrange $banks 0 5] {
    lassign [box_um [$bank getBBox]] bank_left - bank_right -
    lappend spans [list $left [expr {$bank_left - $halo}]] [list $bank_left $bank_right]
    set left [expr {$bank_right + $halo}]
}
lappend spans [list $left $core_x1]

set pitch [setting POWER_MET4_PITCH]
foreach span $spans {
    lassign $span left right
    set count [expr {max(1, int(($right - $left) / $pitch))}]
    set step  [expr {($right - $left) / $count}]
    for {set strap 0} {$strap < $count} {incr strap} {
        add_pair met4 met4 [expr {$left + $step * ($strap + 0.5)}]
    }
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# met1 rails along the rows, met4 upright and met5 across, joined where they cross; the banks'
# own met4 stripes join the met5 straps laid over them. A strap's offset places its centre line.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
foreach {center net} $met4 {
    add_pdn_stripe -grid core -layer met4 -width $width -nets $net \
        -pitch [expr {2 * ($core_x1 - $core_x0)}] -offset [expr {$center - $core_x0}]
}
foreach {center net} $met5 {
    add_pdn_stripe -grid core -layer met5 -width $width -nets $net -extend_to_boundary \
        -pitch [expr {2 * ($core_y1 - $core_y0)}] -offset [expr {$center - $core_y0}]
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -name banks -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo $halo -grid_over_boundary
add_pdn_connect -grid banks -layers {met4 met5}

pdngen -dont_add_pins

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# The chip's grid meets the block at the west and east ends of the met5 straps, so each end
# gets a pin of its net there, and nothing else.
set met5_layer [[ord::get_db_tech] findLayer met5]
set dbu [$block getDbUnitsPerMicron]
foreach name {VDD VSS} {
    set net  [$block findNet $name]
    set port [odb::dbBTerm_create $net $name]
    $port setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $port setIoType INOUT
    foreach {center strap_net} $met5 {
        if {$strap_net ne $name} continue
        set y0 [expr {round(($center - $width / 2) * $dbu)}]
        set y1 [expr {round(($center + $width / 2) * $dbu)}]
        foreach {x0 x1} [list [expr {round($die_x0 * $dbu)}] [expr {round(($die_x0 + 2 * $width) * $dbu)}] \
                              [expr {round(($die_x1 - 2 * $width) * $dbu)}] [expr {round($die_x1 * $dbu)}]] {
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin $met5_layer $x0 $y0 $x1 $y1
            $pin setPlacementStatus FIRM
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

report_stage 3_power
save_stage 3_power
