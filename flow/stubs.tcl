# ----------------------------------------------------------------------------
# stubs.tcl: met1 stubs on open spare pins
# ----------------------------------------------------------------------------

# The largest li1 shape of a pin, in the design's coordinates, for each of the orientations that
# rows and legalization give standard cells
proc pin_shape {iterm} {
    set li1  [[ord::get_db_tech] findLayer li1]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set flip_x [expr {[$inst getOrient] in {MY R180}}]
    set flip_y [expr {[$inst getOrient] in {MX R180}}]
    set best {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $li1} continue
            set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
            if {$best ne "" && $area <= [lindex $best 0]} continue
            set x0 [expr {$flip_x ? $width - [$box xMax] : [$box xMin]}]
            set x1 [expr {$flip_x ? $width - [$box xMin] : [$box xMax]}]
            set y0 [expr {$flip_y ? $height - [$box yMax] : [$box yMin]}]
            set y1 [expr {$flip_y ? $height - [$box yMin] : [$box yMax]}]
            set best [list $area [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
    }
    if {$best eq ""} { error "stubs.tcl: no li1 shape on [$inst getName]/[[$iterm getMTerm] getName]" }
    lrange $best 1 end
}

# Each open output and diode pin of a spare, on a net of its own without wires, gets an mcon at
# the middle of its largest li1 shape and a short met1 wire from it toward the middle of the row,
# so that a later metal change reaches the pin from met1 and adds no contact. The stubs go in
# after global routing, which would take each for a whole track of its gcell, and the detailed
# router keeps them and routes around them.
proc stub_spare_pins {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set li1   [[ord::get_db_tech] findLayer li1]
    set mcon  [[ord::get_db_tech] findVia L1M1_PR]
    set rise  [expr {round(0.27 * $dbu)}]
    set grid  5
    set count 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} continue
        set diode [string match *__diode_* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || (!$diode && ![$iterm isOutputSignal])} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [$net getWire] ne "NULL"} continue
            lassign [pin_shape $iterm] x0 y0 x1 y1
            set x [expr {$grid * round(($x0 + $x1) / 2.0 / $grid)}]
            set y [expr {$grid * round(($y0 + $y1) / 2.0 / $grid)}]
            set middle [expr {[lindex [$inst getLocation] 1] + [[$inst getMaster] getHeight] / 2}]
            set up [expr {$y <= $middle ? $rise : -$rise}]
            set wire [odb::dbWire_create $net]
            set encoder [odb::dbWireEncoder]
            $encoder begin $wire
            $encoder newPath $li1 ROUTED
            $encoder addPoint $x $y
            $encoder addTechVia $mcon
            $encoder addPoint $x [expr {$y + $up}]
            $encoder end
            incr count
        }
    }
    return $count
}
