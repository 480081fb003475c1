# ----------------------------------------------------------------------------
# floorplan.tcl: die, bank rows, channels, pins and taps of the router
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/regions.tcl
source flow/reports.tcl
source flow/scan_chains.tcl

read_lefs
read_libraries
read_verilog [setting NETLIST]
link_design [setting TOP]
read_constraints
read_units [setting UNITS_MAP]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [setting FLOOR_HALO_UM]
set banks [banks]
set bank_master [[lindex $banks 0] getMaster]

# Banks are turned 90 degrees, so their long edge runs north to south
set bank_width  [um [$bank_master getHeight]]
set bank_height [um [$bank_master getWidth]]

# ----------------------------------------------------------------------------
# Cell area by region
# ----------------------------------------------------------------------------
# Flops count at the area of their scan twins, which replace them after the floorplan.
proc master_area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set cell_area 0.0
set region_area [dict create south 0.0 middle 0.0 east 0.0 read 0.0 spread 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin $master]
    set area [master_area [expr {$twin eq "NULL" ? $master : $twin}]]
    set cell_area [expr {$cell_area + $area}]
    dict set region_area [region_of_name [$inst getName]] \
        [expr {[dict get $region_area [region_of_name [$inst getName]]] + $area}]
}

# ----------------------------------------------------------------------------
# Nets along the channels and across the middle band
# ----------------------------------------------------------------------------
# A bank's nets are counted by edge, leaving out pins tied to a constant. A write channel carries
# the write edges of its four banks and row B's write controls past row A; a read channel the
# read edges of the larger of its two bank rows.
proc signal_nets {inst pins} {
    set nets {}
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
        set tied 0
        foreach driver [$net getITerms] {
            if {[string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied} { lappend nets $net }
    }
    return [llength [lsort -unique $nets]]
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits $name\[$bit\] }
    return $bits
}

set write_edge    [concat [bus din0 32] [bus wmask0 4] addr0\[0\] addr0\[1\]]
set write_control [concat [lrange [bus addr0 9] 2 end] csb0 web0 clk0]
set read_edge     [concat [bus dout1 32] addr1\[0\] addr1\[1\] clk1]
set read_control  [concat [lrange [bus addr1 9] 2 6] csb1]

set channel_names {west write_1 read_1 write_2 read_2 write_3 east}
set channel_nets [dict create]
foreach name $channel_names { dict set channel_nets $name 0 }
for {set column 0} {$column < 6} {incr column} {
    set low  [lindex $banks $column]
    set high [lindex $banks [expr {$column + 6}]]
    set write_channel [lindex {write_1 write_1 write_2 write_2 write_3 write_3} $column]
    set read_channel  [lindex {west read_1 read_1 read_2 read_2 east} $column]
    dict incr channel_nets $write_channel [expr {[signal_nets $low $write_edge] + [signal_nets $high $write_edge] \
                                                 + [signal_nets $high $write_control]}]
    set read [expr {max([signal_nets $low $read_edge] + [signal_nets $low $read_control], \
                        [signal_nets $high $read_edge] + [signal_nets $high $read_control])}]
    dict set channel_nets $read_channel [expr {max([dict get $channel_nets $read_channel], 2 * $read)}]
}
dict set channel_nets west [expr {[dict get $channel_nets west] / 2}]
dict set channel_nets east [expr {[dict get $channel_nets east] / 2}]

# Nets between the south band's units and those of the middle band, the east column or row B's
# banks must cross row A through its channels, and are shared among the seven alike. Cells of the
# top level follow their nets and are left out.
set crossing_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set south 0
    set north 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set region [region_of_name [$inst getName]]
        if {[[$inst getMaster] isBlock]} { set region [expr {[bank_index $inst] < 6 ? "read" : "middle"}] }
        if {$region eq "south"} { set south 1 }
        if {$region in {middle east}} { set north 1 }
    }
    if {$south && $north} { incr crossing_nets }
}
foreach name $channel_names {
    dict incr channel_nets $name [expr {int(ceil($crossing_nets / 7.0))}]
}

# The middle band carries the buses between the crossbar and the gather engines along its whole
# length; the banks' own read controls and data leave it at each bank.
set middle_nets 0
foreach net [$block getNets] {
    set units {}
    foreach iterm [$net getITerms] { lappend units [unit_of_name [[$iterm getInst] getName]] }
    if {"read_crossbar" in $units && "gather_engine" in $units} { incr middle_nets }
}

# Tracks per um that a channel (vertical) or a band (horizontal) offers, on the signal layers
proc layer_tracks {direction} {
    set tracks 0.0
    lassign [split [setting ROUTE_LAYERS] -] lowest highest
    set inside 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        if {[$layer getName] eq $lowest} { set inside 1 }
        if {$inside && [$layer getDirection] eq $direction} {
            # pin access and the regions' own wiring take 15% of met2 and met3, the rails and the
            # cells' pins two thirds of met1, and each met4 strap its width and a track on each side
            set share [dict get {met1 0.333 met2 0.85 met3 0.85 met4 1.0} [$layer getName]]
            if {[$layer getName] eq "met4"} {
                set share [expr {1 - 2 * ([setting POWER_STRAP_WIDTH] + 2 * [um [$layer getPitch]]) \
                                 / [setting POWER_MET4_PITCH]}]
            }
            set tracks [expr {$tracks + $share / [um [$layer getPitch]]}]
        }
        if {[$layer getName] eq $highest} { set inside 0 }
    }
    return $tracks
}

set track_share [setting FLOOR_TRACK_SHARE]
set density     [setting FLOOR_LOCAL_DENSITY]
set vertical    [expr {$track_share * [layer_tracks VERTICAL]}]
set horizontal  [expr {$track_share * [layer_tracks HORIZONTAL]}]

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------
# Taps take one site of every 2 x FLOOR_TAP_DISTANCE along each row. Utilization counts cells
# and taps over the core less the banks and their halos, and the die is FLOOR_ASPECT wide to 1.
set site        [[[ord::get_db] findMaster sky130_fd_sc_hd__inv_1] getSite]
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]
set tap_master  [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_share   [expr {[um [$tap_master getWidth]] / (2.0 * [setting FLOOR_TAP_DISTANCE])}]
set utilization [setting FLOOR_DIE_UTILIZATION]
set placeable   [expr {$cell_area / ($utilization - $tap_share)}]
set bank_area   [expr {12 * $bank_width * $bank_height}]
set halo_area   [expr {12 * (($bank_width + 2 * $halo) * ($bank_height + 2 * $halo) - $bank_width * $bank_height)}]
set core_area   [expr {$placeable + $bank_area + $halo_area}]

set aspect   [setting FLOOR_ASPECT]
set margin_x [setting FLOOR_MARGIN_X_UM]
set margin_y [setting FLOOR_MARGIN_Y_UM]
set linear   [expr {2 * $margin_y + 2 * $margin_x / $aspect}]
set constant [expr {4 * $margin_x * $margin_y - $core_area}]
set die_width [expr {($linear + sqrt($linear ** 2 - 4 * $constant / $aspect)) * $aspect / 2}]

# ----------------------------------------------------------------------------
# Channels and bands
# ----------------------------------------------------------------------------
# The outline is that of FLOOR_DIE_UTILIZATION. The width beside the banks is shared among the
# channels in proportion to the tracks that global routing used in each on the last routed
# layout (FLOOR_CHANNEL_DEMAND), and each channel is at least as wide as the halos of its banks.
# The north channel needs rows that get taps, the middle band its buses at FLOOR_TRACK_SHARE of
# its tracks, and the south band its units at FLOOR_LOCAL_DENSITY. Height left over goes to the
# middle band, which holds the crossbar and the engines beside the buses; height missing is taken
# from the south band, whose cells then spill into the channels.
proc least_sizes {core_width core_height} {
    global halo density vertical horizontal region_area channel_names channel_nets middle_nets
    set columns [dict create]
    foreach name $channel_names {
        set banks_beside [expr {$name in {west east} ? 1 : 2}]
        dict set columns $name [expr {max($banks_beside * $halo, [dict get $channel_nets $name] / $vertical)}]
    }

    set bands [dict create]
    dict set bands middle [expr {[setting FLOOR_MIDDLE_UM] > 0 ? [setting FLOOR_MIDDLE_UM] \
                                 : 2 * $halo + $middle_nets / $horizontal}]
    dict set bands north  [expr {$halo + [setting FLOOR_ROW_MIN_UM]}]
    dict set bands south  [expr {$halo + ([dict get $region_area south] + [dict get $region_area spread]) \
                                  / ($density * $core_width)}]
    return [list $columns $bands]
}

proc total {sizes} { tcl::mathop::+ {*}[dict values $sizes] }

set core_width  [expr {$site_width * ceil(($die_width - 2 * $margin_x) / $site_width)}]
set core_height [expr {$row_height * ceil(($die_width / $aspect - 2 * $margin_y) / $row_height)}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
if {$die_width * $die_height > [setting FLOOR_CEILING_UM2]} {
    error "floorplan.tcl: a die of [format %.0f $die_width] x [format %.0f $die_height] um is over the area limit"
}
lassign [least_sizes $core_width $core_height] column_least band_least

set demand [dict create {*}[setting FLOOR_CHANNEL_DEMAND]]
set spare  [expr {$core_width - 6 * $bank_width}]
set column_size [dict map {name size} $column_least {
    set floor [expr {($name in {west east} ? 1 : 2) * $halo}]
    expr {max($floor, $spare * [dict get $demand $name] / [total $demand])}
}]
set excess [expr {[total $column_size] - $spare}]
set shared [tcl::mathop::+ {*}[lmap name $channel_names {
    expr {[dict get $column_size $name] > ($name in {west east} ? 1 : 2) * $halo ? [dict get $column_size $name] : 0}
}]]
set column_size [dict map {name size} $column_size {
    expr {$size > ($name in {west east} ? 1 : 2) * $halo ? $size - $excess * $size / $shared : $size}
}]

set band_size $band_least
set left_over [expr {$core_height - 2 * $bank_height - [total $band_least]}]
dict set band_size middle [expr {[dict get $band_least middle] + max(0, $left_over)}]
dict set band_size south  [expr {[dict get $band_least south] + min(0, $left_over)}]

# ----------------------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------------------
initialize_floorplan -site [$site getName] \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Row A's write controls face south and row B's north. Within a row the banks are mirrored in
# pairs: the write edges of banks 0 and 1, 2 and 3, 4 and 5 face one write channel, and the read
# edges of banks 1 and 2, 3 and 4 one read channel.
proc pin_side {inst pin} {
    set box  [[$inst findITerm $pin] getBBox]
    set body [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - ([$body xMin] + [$body xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - ([$body yMin] + [$body yMax]) / 2.0}]
    if {abs($x) * [$body getDY] > abs($y) * [$body getDX]} {
        return [expr {$x > 0 ? "east" : "west"}]
    }
    return [expr {$y > 0 ? "north" : "south"}]
}

proc bank_orientation {inst write_side control_side} {
    foreach orientation {R90 R270 MXR90 MYR90} {
        $inst setOrient $orientation
        if {[pin_side $inst din0\[0\]] eq $write_side && [pin_side $inst clk0] eq $control_side} {
            return $orientation
        }
    }
    error "floorplan.tcl: no orientation puts the write edge of [$inst getName] $write_side"
}

proc snap {value pitch} { expr {$pitch * round($value / $pitch)} }

set x [expr {$margin_x + [dict get $column_size west]}]
set column_x {}
for {set column 0} {$column < 6} {incr column} {
    lappend column_x [snap $x $site_width]
    if {$column < 5} {
        set x [expr {$x + $bank_width + [dict get $column_size [lindex {write_1 read_1 write_2 read_2 write_3} $column]]}]
    }
}
set row_a_y [snap [expr {$margin_y + [dict get $band_size south]}] $row_height]
set row_b_y [snap [expr {$row_a_y + $bank_height + [dict get $band_size middle]}] $row_height]

foreach bank $banks {
    set index  [bank_index $bank]
    set column [expr {$index % 6}]
    set write_side   [expr {$column % 2 ? "west" : "east"}]
    set control_side [expr {$index < 6 ? "south" : [setting FLOOR_ROW_B_CONTROL]}]
    $bank setPlacementStatus PLACED
    $bank setLocation 0 0
    set orientation [bank_orientation $bank $write_side $control_side]
    place_macro -macro_name [$bank getName] -orientation $orientation -exact \
        -location [list [lindex $column_x $column] [expr {$index < 6 ? $row_a_y : $row_b_y}]]
    $bank setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Ingest pins lie on met2 under the write channel of their banks: of the four banks at a write
# channel, row A's channels take the outer quarters and row B's the inner ones. The accept and
# register ports go west beside the south and middle bands, the lanes east beside the middle
# band, the test ports north, and the core clock and reset at the middle of the south edge.
set regions [regions]
proc ingest_pins {channel} {
    concat ing_valid\[$channel\] ing_ready\[$channel\] \
        [lrange [bus ing_data 768] [expr {32 * $channel}] [expr {32 * $channel + 31}]]
}

for {set pair 0} {$pair < 3} {incr pair} {
    set west_bank [lindex $banks [expr {2 * $pair}]]
    set east_bank [lindex $banks [expr {2 * $pair + 1}]]
    set left  [um [[$west_bank getBBox] xMin]]
    set right [um [[$east_bank getBBox] xMax]]
    set quarter [expr {($right - $left) / 4}]
    set owners [list [expr {2 * $pair}] [expr {2 * $pair + 6}] [expr {2 * $pair + 7}] [expr {2 * $pair + 1}]]
    foreach owner $owners part {0 1 2 3} {
        set pins [concat [ingest_pins [expr {2 * $owner}]] [ingest_pins [expr {2 * $owner + 1}]]]
        set_io_pin_constraint -pin_names $pins -group -order \
            -region bottom:[format %.2f [expr {$left + $part * $quarter}]]-[format %.2f [expr {$left + ($part + 1) * $quarter}]]
    }
}

lassign [dict get $regions south]  west south_low  east south_high
set accept_pins   [concat l1a_valid l1a_ready [bus l1a_id 16] [bus l1a_bcid 12] [bus l1a_mask 24]]
set register_pins [concat reg_clk reg_rst_n reg_req reg_we reg_ack [bus reg_addr 8] [bus reg_wdata 32] [bus reg_rdata 32]]
set lane_pins     [concat [bus lane_tvalid 4] [bus lane_tready 4] [bus lane_tlast 4] [bus lane_tdata 128]]
set test_pins     {test_mode scan_en}
for {set chain 0} {$chain < 17} {incr chain} { lappend test_pins scan_in\[$chain\] scan_out\[$chain\] }

# A group of side pins centred on a band takes at least the edge that its pins need at two met3
# tracks apart: the lanes need more than the middle band's height.
proc beside {band pins} {
    lassign [dict get [regions] $band] west low east high
    set needed [expr {2 * [llength $pins] * [um [[[ord::get_db_tech] findLayer met3] getPitch]]}]
    set half   [expr {max($high - $low, $needed) / 2}]
    set centre [expr {($low + $high) / 2}]
    format %.2f-%.2f [expr {$centre - $half}] [expr {$centre + $half}]
}

set register_band [setting FLOOR_REGISTER_BAND]
set lane_band     [setting FLOOR_LANE_BAND]
if {$register_band eq "south"} {
    set split [expr {($south_low + $south_high) / 2}]
    set_io_pin_constraint -pin_names $accept_pins   -group -region left:[format %.2f-%.2f $south_low $split]
    set_io_pin_constraint -pin_names $register_pins -group -region left:[format %.2f-%.2f $split $south_high]
} else {
    set_io_pin_constraint -pin_names $accept_pins   -group -region left:[format %.2f-%.2f $south_low $south_high]
    set_io_pin_constraint -pin_names $register_pins -group -region left:[beside $register_band $register_pins]
}
set_io_pin_constraint -pin_names $lane_pins     -group -region right:[beside $lane_band $lane_pins]
set_io_pin_constraint -pin_names $test_pins     -group -order -region top:*

set middle_x [snap [expr {$die_width / 2}] 0.46]
place_pin -pin_name core_clk   -layer met2 -location [list $middle_x 1.0] -pin_size {0.28 2.0}
place_pin -pin_name core_rst_n -layer met2 -location [list [expr {$middle_x + 4.6}] 1.0] -pin_size {0.28 2.0}
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows are cut back by the halo around each bank, and row pieces under FLOOR_ROW_MIN_UM, which
# would get no tap, are dropped.
tapcell -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -distance [setting FLOOR_TAP_DISTANCE] \
    -halo_width_x $halo -halo_width_y $halo -row_min_width [setting FLOOR_ROW_MIN_UM]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The south units' density counts the rows of the south band alone, since placement keeps the
# channels free.
set taps 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { set taps [expr {$taps + [master_area [$inst getMaster]]}] }
}
set free [expr {$core_width * $core_height - $bank_area - $halo_area}]
set south_rows [expr {$core_width * ([dict get $band_size south] - $halo)}]
set south_cells [expr {[dict get $region_area south] + [dict get $region_area spread]}]

set report [open $reports_dir/1_floorplan_regions.txt w]
puts $report "die          [format %.2f $die_width] x [format %.2f $die_height] um, [format %.3f [expr {$die_width * $die_height / 1e6}]] mm2"
puts $report "core         [format %.2f $core_width] x [format %.2f $core_height] um"
puts $report "cells        [format %.0f $cell_area] um2 with scan twins, taps [format %.0f $taps] um2"
puts $report "utilization  [format %.1f [expr {100 * ($cell_area + $taps) / $free}]] % of [format %.0f $free] um2"
puts $report "south units  [format %.1f [expr {100 * $south_cells / $south_rows}]] % of the south band"
puts $report "across row A $crossing_nets nets, shared among the channels"
puts $report ""
puts $report [format "%-10s %8s %10s %10s %10s" region nets cells_um2 least_um size_um]
foreach name $channel_names {
    set cells [expr {$name eq "east" ? [format %.0f [dict get $region_area east]] : "-"}]
    puts $report [format "%-10s %8d %10s %10.1f %10.1f" $name [dict get $channel_nets $name] $cells \
        [dict get $column_least $name] [dict get $column_size $name]]
}
puts $report [format "%-10s %8s %10.0f %10.1f %10.1f" south - $south_cells \
    [dict get $band_least south] [dict get $band_size south]]
puts $report [format "%-10s %8d %10.0f %10.1f %10.1f" middle $middle_nets \
    [dict get $region_area middle] [dict get $band_least middle] [dict get $band_size middle]]
puts $report [format "%-10s %8s %10s %10.1f %10.1f" north - - [dict get $band_least north] [dict get $band_size north]]
close $report

report_stage 1_floorplan
save_stage 1_floorplan
