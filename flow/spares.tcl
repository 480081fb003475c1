# ----------------------------------------------------------------------------
# spares.tcl: spare cell clusters in free sites
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/regions.tcl
source flow/reports.tcl
source flow/port_registers.tcl

load_stage 4_place
read_units [setting UNITS_MAP]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {[setting SPARE_REACH_UM] * $dbu}]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Each row keeps the gaps that placed cells and taps leave. Spares go only into those gaps, so
# that no placed cell moves.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
foreach row [$block getRows] { dict set taken $row {} }
set rows_at [dict create]
foreach row [$block getRows] { dict lappend rows_at [[$row getBBox] yMin] $row }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![dict exists $rows_at [$box yMin]]} continue
    foreach row [dict get $rows_at [$box yMin]] {
        set row_box [$row getBBox]
        if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
        dict lappend taken $row [list [$box xMin] [$box xMax]]
    }
}
# The channels' mouths, where every net into a channel turns, stay free for routing, as in
# placement, and so do the places of the clock tree's gates
set keep_free {}
set mouth [setting PLACE_MOUTH_UM]
dict for {name box} [regions] {
    lassign $box x0 y0 x1 y1
    if {![regexp {_[ab]$} $name]} continue
    lappend keep_free [list $x0 $y0 $x1 [expr {$y0 + $mouth}]] [list $x0 [expr {$y1 - $mouth}] $x1 $y1]
}
# The clock tree moves each clock gate to the middle of its flops and stands its fan-out buffers
# beside it; in a read channel, spares on those sites sent a fan-out buffer 447 um away, where
# its gate's net passed 1.5 ns of slew. So the spares keep SPARE_GATE_ROOM_UM around each such
# place.
set gate_room [setting SPARE_GATE_ROOM_UM]
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] fx fy
        lappend xs $fx
        lappend ys $fy
    }
    if {![llength $xs]} continue
    set gx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set gy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    lappend keep_free [list [expr {$gx - $gate_room}] [expr {$gy - $gate_room}] [expr {$gx + $gate_room}] [expr {$gy + $gate_room}]]
}

foreach box $keep_free {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= $y1 || [$row_box yMax] <= $y0 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
        dict lappend taken $row [list $x0 $x1]
    }
}

set gaps [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set left [$box xMin]
    set free {}
    foreach span [lsort -integer -index 0 [dict get $taken $row]] {
        if {[lindex $span 0] > $left} { lappend free [list $left [lindex $span 0]] }
        set left [expr {max($left, [lindex $span 1])}]
    }
    if {$left < [$box xMax]} { lappend free [list $left [$box xMax]] }
    dict set gaps $row $free
}
set row_list [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]

# The free place nearest to a point for a cell of this width with pad sites kept free each side,
# in rows within limit dbu. A test, given the place, can refuse it.
proc nearest_free {x y width pad limit {test ""}} {
    global gaps row_list site_width
    set best {}
    set rows [lsort -integer -index 0 [lmap item $row_list {
        set dy [expr {abs([lindex $item 0] - $y)}]
        if {$dy > $limit} continue
        list $dy [lindex $item 1]
    }]]
    foreach item $rows {
        lassign $item dy row
        if {$best ne "" && $dy >= [lindex $best 0]} break
        set origin [[$row getBBox] xMin]
        foreach gap [dict get $gaps $row] {
            lassign $gap left right
            set low  [expr {$origin + $site_width * int(ceil(double($left - $origin) / $site_width)) + $pad * $site_width}]
            set high [expr {$origin + $site_width * int(floor(double($right - $origin - $width) / $site_width)) \
                            - $pad * $site_width}]
            if {$high < $low} continue
            set want [expr {$origin + $site_width * round(double($x - $width / 2 - $origin) / $site_width)}]
            set places [list [expr {min(max($want, $low), $high)}]]
            if {$test ne ""} {
                for {set place $low} {$place <= $high} {incr place [expr {20 * $site_width}]} { lappend places $place }
            }
            foreach place $places {
                set cost [expr {$dy + abs($place + $width / 2 - $x)}]
                if {$best ne "" && $cost >= [lindex $best 0]} continue
                if {$test ne "" && ![{*}$test [expr {$place + $width / 2}] [expr {[[$row getBBox] yMin] + [[$row getBBox] dy] / 2}]]} continue
                set best [list $cost $place $row]
            }
        }
    }
    return $best
}

# A placed cell splits the gap that it stands in
proc take {row x width} {
    global gaps
    set free {}
    foreach gap [dict get $gaps $row] {
        lassign $gap left right
        if {$x >= $right || $x + $width <= $left} { lappend free $gap; continue }
        if {$x > $left} { lappend free [list $left $x] }
        if {$x + $width < $right} { lappend free [list [expr {$x + $width}] $right] }
    }
    dict set gaps $row $free
}

# The outermost unit on a cell's path
proc unit_path {name} {
    set found ""
    set path [string map {\\ {}} $name]
    while {[set cut [string last . $path]] > 0} {
        set path [string range $path 0 $cut-1]
        if {[dict exists $::unit_of $path] && [dict exists $::unit_region [dict get $::unit_of $path]]} { set found $path }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Cells to be served
# ----------------------------------------------------------------------------
# Every placed standard cell but taps, with the unit that it belongs to
set points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                         [unit_path [$inst getName]]]
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------
# Each region that holds rows is halved across its longer side at the median of its cells until
# a part holds at most SPARE_CLUSTER_CELLS cells and every one of them lies within
# SPARE_REACH_UM of the part's centre of cells. Each part then gets a cluster at that centre, so
# that the clusters follow the logic's density and reach every cell.
proc centre_of {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc furthest {points x y} {
    set far 0.0
    foreach point $points {
        set far [expr {max($far, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
    return $far
}

proc parts {points} {
    global reach
    if {[llength $points] == 0} { return {} }
    lassign [centre_of $points] x y
    if {[llength $points] <= [setting SPARE_CLUSTER_CELLS] && [furthest $points $x $y] <= $reach} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set cut [expr {[llength $points] / 2}]
    concat [parts [lrange $points 0 [expr {$cut - 1}]]] [parts [lrange $points $cut end]]
}

set regions [regions]
set parts {}
foreach name [dict keys $regions] {
    lassign [lmap value [dict get $regions $name] { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set inside {}
    foreach point $points {
        lassign $point x y
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { lappend inside $point }
    }
    lappend parts {*}[parts $inside]
}

# ----------------------------------------------------------------------------
# Selects within reach of every unit, and of every part of its logic in all instances at once
# ----------------------------------------------------------------------------
# Two demands, both from spares within SPARE_REACH_UM:
# - each unit alone: SPARE_SELECTS two-input selects (one MUX2 each) with a buf_8 for the select
#   line, anywhere within reach of its cells;
# - each part of a unit's logic, in all instances of the unit at once: a change to a unit's RTL
#   lands on the same registers in every instance, and those may lie anywhere in each. The
#   registers of a unit's first instance are halved at the median until every part lies within
#   SPARE_PART_UM of its centre; the same registers in every instance give that part's place
#   there. Each place must get SPARE_PART_BITS bits of either polarity, an AND-OR (mux2 or a21o)
#   and a NAND (nand2, a21oi or o21ai) a bit, and a buf_8, with no spare counted for two places.
# Whether the spares can be shared out so is a flow problem (places on one side, clusters on the
# other, a cluster within reach of a place joining the two), solved exactly for each part. A part
# of the layout near a short unit or place is halved again until every demand is met.
set mix [setting SPARE_MIX]
set supply [dict create select 0 strong 0 and_or 0 nand 0 logic 0]
foreach {master count} $mix {
    if {[regexp {^mux2_} $master]}             { dict incr supply select $count }
    if {$master eq "buf_8"}                    { dict incr supply strong $count }
    if {[regexp {^(mux2|a21o)_} $master]}      { dict incr supply and_or $count }
    if {[regexp {^(nand2|a21oi|o21ai)_} $master]} { dict incr supply nand $count }
    if {[regexp {^(mux2|a21o|nand2|a21oi|o21ai)_} $master]} { dict incr supply logic $count }
}
set selects   [setting SPARE_SELECTS]
set part_bits [setting SPARE_PART_BITS]
set part_um   [expr {[setting SPARE_PART_UM] * $dbu}]
# A cluster's cells stand round its site, most within 25 um, so the plan counts a site for a
# place only that much within reach. The count on the placed cells further down settles the rule.
set spread    [expr {25 * $dbu}]

# A unit's cells as 25 um bins, measured from their middles less half a diagonal so that the
# count never exceeds what the exact distances give
set bin [expr {25 * $dbu}]
set unit_bins [dict create]
foreach point $points {
    lassign $point x y unit
    if {$unit eq ""} continue
    dict set unit_bins $unit [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] 1
}
set module_units [dict create]
foreach unit [lsort -dictionary [dict keys $unit_bins]] { dict lappend module_units [dict get $::unit_of $unit] $unit }

# The units within reach of a site, kept for each site as parts are halved
set reach_cache [dict create]
proc units_in_reach {site} {
    global unit_bins bin reach reach_cache
    if {[dict exists $reach_cache $site]} { return [dict get $reach_cache $site] }
    lassign $site x y
    set found {}
    dict for {unit keys} $unit_bins {
        foreach key [dict keys $keys] {
            lassign $key bx by
            if {hypot(($bx + 0.5) * $bin - $x, ($by + 0.5) * $bin - $y) <= $reach - $bin * 0.71} {
                lappend found $unit
                break
            }
        }
    }
    dict set reach_cache $site $found
    return $found
}

# Registers of each unit by their name within it
set unit_registers [dict create]
foreach inst [$block getInsts] {
    if {![regexp {__(s?e?df|dlx|dlr|s?dlclkp)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set unit [unit_path [$inst getName]]
    if {$unit eq ""} continue
    set name [string map {\\ {}} [$inst getName]]
    set local [string range $name [string length $unit]+1 end]
    regsub {\$_[A-Z0-9_]+$} $local {} local
    set box [$inst getBBox]
    dict set unit_registers $unit $local [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Parts of the first instance's registers, each a list of names
proc register_parts {places} {
    global part_um
    lassign [centre_of [dict values $places]] x y
    if {[dict size $places] < 2 || [furthest [dict values $places] $x $y] <= $part_um} { return [list [dict keys $places]] }
    set xs [lmap place [dict values $places] { lindex $place 0 }]
    set ys [lmap place [dict values $places] { lindex $place 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -integer -index 1 [lsort -dictionary -index 0 [lmap {name place} $places { list $name [lindex $place $axis] }]]]
    set cut [expr {[llength $order] / 2}]
    set low [dict create]
    set high [dict create]
    foreach item [lrange $order 0 [expr {$cut - 1}]] { dict set low [lindex $item 0] [dict get $places [lindex $item 0]] }
    foreach item [lrange $order $cut end] { dict set high [lindex $item 0] [dict get $places [lindex $item 0]] }
    concat [register_parts $low] [register_parts $high]
}

# Groups: for each part of each unit, the part's place in every instance
set groups {}
dict for {module units} $module_units {
    set first [lindex $units 0]
    if {![dict exists $unit_registers $first]} continue
    set common [dict get $unit_registers $first]
    foreach unit [lrange $units 1 end] {
        set others [expr {[dict exists $unit_registers $unit] ? [dict get $unit_registers $unit] : {}}]
        set common [dict filter $common script {name place} { dict exists $others $name }]
    }
    if {![dict size $common]} continue
    foreach part [register_parts $common] {
        # a part's place in an instance is its register nearest the centre of the part's
        # registers there, since an instance may lay the same registers out on both sides of a
        # bank, with their centre inside it
        set places {}
        foreach unit $units {
            set registers [dict get $unit_registers $unit]
            set at [lmap name $part { dict get $registers $name }]
            lassign [centre_of $at] cx cy
            set best {}
            foreach place $at {
                set distance [expr {hypot([lindex $place 0] - $cx, [lindex $place 1] - $cy)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$place] }
            }
            lappend places [list $unit {*}[lrange $best 1 2]]
        }
        lappend groups [list $module [llength $part] $places]
    }
}
puts "spares: [llength $groups] parts of the registers of [dict size $module_units] units"

# Largest flow from the places (each wanting demand) to the sites (each giving supply) along the
# pairs in reach. Returns each place's shortfall. Augmenting paths are found breadth first from
# a place still short: place to site, and from a full site back to a place that draws on it.
proc shortfall {units adjacency demand supply} {
    set want [dict create]
    foreach unit $units { dict set want $unit $demand }
    set left [dict create]
    set flow [dict create]
    dict for {unit sites} $adjacency { foreach site $sites { dict set left $site $supply } }
    foreach unit $units {
        while {[dict get $want $unit] > 0} {
            set came [dict create $unit {}]
            set queue [list $unit]
            set end ""
            while {[llength $queue] && $end eq ""} {
                set current [lindex $queue 0]
                set queue [lrange $queue 1 end]
                foreach site [dict get $adjacency $current] {
                    if {[dict exists $came S$site]} continue
                    dict set came S$site $current
                    if {[dict get $left $site] > 0} { set end $site; break }
                    foreach other $units {
                        if {[dict exists $came $other]} continue
                        if {![dict exists $flow $other $site] || [dict get $flow $other $site] == 0} continue
                        dict set came $other S$site
                        lappend queue $other
                    }
                }
            }
            if {$end eq ""} break
            set path {}
            set node S$end
            while {$node ne $unit} {
                set from [dict get $came $node]
                lappend path [list $from $node]
                set node $from
            }
            set amount [expr {min([dict get $want $unit], [dict get $left $end])}]
            foreach step $path {
                lassign $step from to
                if {[string index $from 0] eq "S"} {
                    set amount [expr {min($amount, [dict get $flow $to [string range $from 1 end]])}]
                }
            }
            foreach step $path {
                lassign $step from to
                if {[string index $to 0] eq "S"} {
                    set site [string range $to 1 end]
                    set before [expr {[dict exists $flow $from $site] ? [dict get $flow $from $site] : 0}]
                    dict set flow $from $site [expr {$before + $amount}]
                } else {
                    set site [string range $from 1 end]
                    dict set flow $to $site [expr {[dict get $flow $to $site] - $amount}]
                }
            }
            dict set left $end [expr {[dict get $left $end] - $amount}]
            dict set want $unit [expr {[dict get $want $unit] - $amount}]
        }
    }
    return $want
}

# The first unit or place short of its demand, as {unit x y}, x and y empty for a whole unit
proc short_place {sites} {
    global module_units selects supply groups reach part_bits
    # sites are known by their index, since two clusters may stand at one place
    set in_reach [dict create]
    set key 0
    foreach site $sites {
        foreach unit [units_in_reach $site] { dict lappend in_reach $unit $key }
        incr key
    }
    foreach module [lsort [dict keys $module_units]] {
        foreach unit [dict get $module_units $module] {
            set near [expr {[dict exists $in_reach $unit] ? [llength [dict get $in_reach $unit]] : 0}]
            if {$near * [dict get $supply select] < $selects || $near * [dict get $supply strong] < 1} {
                return [list $unit {} {}]
            }
        }
    }
    foreach group $groups {
        lassign $group module count places
        set adjacency [dict create]
        set ids {}
        foreach place $places {
            lassign $place unit px py
            set near {}
            set key 0
            foreach site $sites {
                if {hypot([lindex $site 0] - $px, [lindex $site 1] - $py) <= $reach - $::spread} { lappend near $key }
                incr key
            }
            dict set adjacency $unit $near
            lappend ids $unit
        }
        foreach {demand kind} [list $part_bits and_or [expr {2 * $part_bits}] logic 1 strong] {
            dict for {unit missing} [shortfall $ids $adjacency $demand [dict get $supply $kind]] {
                if {$missing > 0} {
                    foreach place $places { if {[lindex $place 0] eq $unit} { return $place } }
                }
            }
        }
    }
    return ""
}

# A unit short of selects gets the part of the layout nearest to its cells with the most cells
# halved again; a place short of spares gets a cluster of its own at its register.
set halvings 0
set extra {}
for {set round 0} {$round < 400} {incr round} {
    set sites [concat [lmap part $parts { centre_of $part }] $extra]
    set short [short_place $sites]
    if {$short eq ""} break
    lassign $short unit px py
    if {$px ne ""} {
        lappend extra [list $px $py]
        continue
    }
    set best {}
    foreach part $parts site $sites {
        if {[llength $part] < 2} continue
        set near 1e18
        foreach key [dict keys [dict get $unit_bins $unit]] {
            lassign $key bx by
            set near [expr {min($near, hypot(($bx + 0.5) * $bin - [lindex $site 0], ($by + 0.5) * $bin - [lindex $site 1]))}]
        }
        set score [expr {$near > $reach ? $near : $reach - [llength $part]}]
        if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $part] }
    }
    if {$best eq "" || [lindex $best 0] > $reach} { error "spares.tcl: no part of the layout within reach to halve for $unit" }
    set part [lindex $best 1]
    set index [lsearch -exact $parts $part]
    set points_sorted [lsort -integer -index 0 $part]
    set cut [expr {[llength $points_sorted] / 2}]
    set parts [lreplace $parts $index $index [lrange $points_sorted 0 [expr {$cut - 1}]] [lrange $points_sorted $cut end]]
    incr halvings
}
set sites [concat [lmap part $parts { centre_of $part }] $extra]
if {[set short [short_place $sites]] ne ""} { error "spares.tcl: [lindex $short 0] still short of spares within reach at {[lrange $short 1 2]}" }
puts "spares: [llength $sites] clusters, [llength $parts] of them for parts of the layout after $halvings halvings for selects, [llength $extra] for parts of the logic"

# ----------------------------------------------------------------------------
# Registers at ports
# ----------------------------------------------------------------------------
# Spare flops keep SPARE_FLOP_CLEAR_UM from every register on a path from or to a data port,
# whose clock arrivals the port skew counts, so that their leaves never load those registers'
# branches.
# Legalization after the clock tree and repairs moved registers at ports by up to 9 um on the
# layout of release 1.2's first run, so the flops keep 20 um more
set clear [expr {([setting SPARE_FLOP_CLEAR_UM] + 20) * $dbu}]
set port_bins [dict create]
set port_registers [port_registers]
foreach inst $port_registers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend port_bins [list [expr {int($x / $clear)}] [expr {int($y / $clear)}]] [list $x $y]
}
puts "spares: [llength $port_registers] registers at ports"

proc clear_of_ports {x y} {
    global port_bins clear
    set bx [expr {int($x / $clear)}]
    set by [expr {int($y / $clear)}]
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key [list [expr {$bx + $i}] [expr {$by + $j}]]
            if {![dict exists $port_bins $key]} continue
            foreach place [dict get $port_bins $key] {
                if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) < $clear} { return 0 }
            }
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# A cluster's cells go to the free sites nearest its centre, the largest first, and stay there
# through the later repairs. Every input is
# tied low by the cluster's own conb_1, which keeps a free site each side for the npc rule. Every
# output and diode pin gets a net of its own, brought up to met1 before detailed routing. Spare flops
# stand at the free site nearest the centre that is clear of the registers at ports, take the
# core clock and the scan enable, and are stitched into the chains below.
set scan_en   [[$block findBTerm scan_en] getNet]
set core_clk  [[$block findBTerm core_clk] getNet]
set order {}
foreach {master count} $mix {
    set width [[[ord::get_db] findMaster sky130_fd_sc_hd__$master] getWidth]
    lappend order [list $width $master $count]
}
set order [lsort -integer -decreasing -index 0 $order]

proc spare_name {cluster master index} {
    format "spare_%03d_%s_%d" $cluster [regsub {_[0-9]+$} $master {}] $index
}

set spare_flops {}
set spare_logic {}
proc place_cluster {cluster x y} {
    global block dbu order site_width scan_en core_clk spare_flops spare_logic
    set x [expr {round($x)}]
    set y [expr {round($y)}]
    set cells {}
    foreach item $order {
        lassign $item width master count
        for {set index 0} {$index < $count} {incr index} {
            set pad [expr {$master eq "conb_1" ? 1 : 0}]
            set flop [expr {[string match sdf* $master]}]
            set test [expr {$flop ? "clear_of_ports" : ""}]
            set limit [expr {$flop ? 1500 * $dbu : 400 * $dbu}]
            set place [nearest_free $x $y $width $pad $limit $test]
            if {$place eq ""} { error "spares.tcl: no free site for $master of cluster $cluster" }
            lassign $place cost site_x row
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] \
                          [spare_name $cluster $master $index]]
            $inst setOrient [$row getOrient]
            $inst setLocation $site_x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            take $row [expr {$site_x - $pad * $site_width}] [expr {$width + 2 * $pad * $site_width}]
            lappend cells $inst
        }
    }

    set tie [lsearch -inline -glob [lmap inst $cells { list [[$inst getMaster] getName] $inst }] *conb_1*]
    set tie [lindex $tie 1]
    set tie_net [odb::dbNet_create $block [format spare_%03d_tie $cluster]]
    [$tie findITerm LO] connect $tie_net

    foreach inst $cells {
        if {$inst eq $tie} { $inst setDoNotTouch 1; continue }
        set flop [[$inst getMaster] isSequential]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {$flop && $pin eq "CLK"} { $iterm connect $core_clk; continue }
            if {$flop && $pin eq "SCE"} { $iterm connect $scan_en; continue }
            if {$flop && $pin eq "SCD"} continue
            if {[$iterm isInputSignal] && ![string match *diode* [[$inst getMaster] getName]]} {
                $iterm connect $tie_net
                continue
            }
            $iterm connect [odb::dbNet_create $block [$inst getName]_$pin]
        }
        if {$flop} {
            lappend spare_flops $inst
            continue
        }
        $inst setDoNotTouch 1
        set box [$inst getBBox]
        lappend spare_logic [list [[$inst getMaster] getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                 [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    $tie_net setDoNotTouch 1
}

set cluster 0
foreach site $sites {
    place_cluster $cluster {*}$site
    incr cluster
}

# ----------------------------------------------------------------------------
# Spares counted where they stand
# ----------------------------------------------------------------------------
# The rule (Implementation Specification, section 13): every unit finds SPARE_SELECTS mux2 and a
# buf_8 within SPARE_REACH_UM of its cells, and every place of a part of a unit's registers, in
# all instances at once with no spare counted twice, finds SPARE_PART_BITS AND-OR cells, twice
# that many logic cells and a buf_8 within that reach. The sites above are only a plan: a
# cluster's cells take the free sites nearest to it, and beside dense logic and the clock gates'
# rooms those lay up to 110 um away on the layout of the mended RTL, where two clusters counted
# at their sites stood out of reach. So the rule is counted again here on each placed spare,
# centre to centre, as the floorplan check counts it, and a unit or place still short gets one
# more cluster at a time until none is.
set unit_cells [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    if {[regexp {__(tapvpwrvgnd|fill|decap)_} $master]} continue
    set unit [unit_path [$inst getName]]
    if {$unit eq ""} continue
    set box [$inst getBBox]
    dict lappend unit_cells $unit [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each unit's cells in squares as wide as the reach, so that only the nine round a spare can
# hold one within reach of it
set unit_squares [dict create]
set unit_bounds [dict create]
dict for {unit cells} $unit_cells {
    set xs [lmap cell $cells { lindex $cell 0 }]
    set ys [lmap cell $cells { lindex $cell 1 }]
    dict set unit_bounds $unit [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                                     [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    foreach cell $cells {
        lassign $cell x y
        dict lappend unit_squares [list $unit [expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]] $cell
    }
}

proc near_unit {unit x y} {
    global reach unit_squares unit_bounds
    lassign [dict get $unit_bounds $unit] x0 y0 x1 y1
    if {$x < $x0 - $reach || $x > $x1 + $reach || $y < $y0 - $reach || $y > $y1 + $reach} { return 0 }
    set column [expr {int(floor($x / $reach))}]
    set row [expr {int(floor($y / $reach))}]
    foreach i {-1 0 1} {
        foreach j {-1 0 1} {
            set key [list $unit [expr {$column + $i}] [expr {$row + $j}]]
            if {![dict exists $unit_squares $key]} continue
            foreach cell [dict get $unit_squares $key] {
                if {([lindex $cell 0] - $x) ** 2 + ([lindex $cell 1] - $y) ** 2 <= $reach * $reach} { return 1 }
            }
        }
    }
    return 0
}

# The placed spares of a kind as {x y}
proc spares_of {pattern} {
    lmap spare $::spare_logic {
        if {![regexp $pattern [lindex $spare 0]]} continue
        lrange $spare 1 2
    }
}

# A pool of spares in squares as wide as the reach, each spare known by its index
proc pool_of {spares} {
    set squares [dict create]
    set key 0
    foreach spare $spares {
        lassign $spare x y
        dict lappend squares [list [expr {int(floor($x / $::reach))}] [expr {int(floor($y / $::reach))}]] [list $key $x $y]
        incr key
    }
    return $squares
}

proc near_point {squares x y} {
    set found {}
    set column [expr {int(floor($x / $::reach))}]
    set row [expr {int(floor($y / $::reach))}]
    foreach i {-1 0 1} {
        foreach j {-1 0 1} {
            set square [list [expr {$column + $i}] [expr {$row + $j}]]
            if {![dict exists $squares $square]} continue
            foreach spare [dict get $squares $square] {
                lassign $spare key spare_x spare_y
                if {hypot($spare_x - $x, $spare_y - $y) <= $::reach} { lappend found $key }
            }
        }
    }
    return $found
}

# The first unit or place short of its spares as {unit x y count kind}, a unit at its cell
# nearest the centre of its cells. The fewest selects of any unit are kept in fewest.
proc placed_short {} {
    global unit_cells selects part_bits groups fewest
    set muxes [spares_of {__mux2_[0-9]+$}]
    set strong [spares_of {__buf_8$}]
    set fewest {}
    set short {}
    foreach unit [lsort -dictionary [dict keys $unit_cells]] {
        set count 0
        foreach spare $muxes { if {[near_unit $unit {*}$spare]} { incr count } }
        set buffers 0
        foreach spare $strong { if {[near_unit $unit {*}$spare]} { incr buffers; break } }
        if {$fewest eq "" || $count < [lindex $fewest 0]} { set fewest [list $count $unit] }
        if {$short eq "" && ($count < $selects || $buffers < 1)} {
            lassign [centre_of [dict get $unit_cells $unit]] cx cy
            set best {}
            foreach cell [dict get $unit_cells $unit] {
                set distance [expr {hypot([lindex $cell 0] - $cx, [lindex $cell 1] - $cy)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$cell] }
            }
            set short [list $unit {*}[lrange $best 1 2] $count mux2]
        }
    }
    if {$short ne ""} { return $short }

    set kinds [list and_or {__(mux2|a21o)_[0-9]+$} $part_bits \
                    logic {__(mux2|a21o|nand2|a21oi|o21ai)_[0-9]+$} [expr {2 * $part_bits}] \
                    buf_8 {__buf_8$} 1]
    set pools [dict create]
    foreach {kind pattern demand} $kinds { dict set pools $kind [pool_of [spares_of $pattern]] }
    foreach group $groups {
        lassign $group module count places
        foreach {kind pattern demand} $kinds {
            set adjacency [dict create]
            set ids {}
            foreach place $places {
                lassign $place unit px py
                dict set adjacency $unit [near_point [dict get $pools $kind] $px $py]
                lappend ids $unit
            }
            dict for {unit missing} [shortfall $ids $adjacency $demand 1] {
                if {$missing == 0} continue
                foreach place $places {
                    if {[lindex $place 0] eq $unit} { return [list {*}$place [expr {$demand - $missing}] $kind] }
                }
            }
        }
    }
    return ""
}

for {set added 0} {[set short [placed_short]] ne ""} {incr added} {
    lassign $short unit x y count kind
    puts [format "spares: %s short (%d %s) at %.1f %.1f um, cluster %03d added there" \
              $unit $count $kind [expr {$x / $dbu}] [expr {$y / $dbu}] $cluster]
    if {$added == 40} { error "spares.tcl: $unit still short of spares within reach after 40 clusters added" }
    place_cluster $cluster $x $y
    incr cluster
}
puts "spares: counted as placed, the fewest mux2 within reach [lindex $fewest 0] at [lindex $fewest 1], every part served;\
      $added clusters added"
puts "spares: $cluster clusters of [expr {[llength $order] ? [tcl::mathop::+ {*}[lmap item $order { lindex $item 2 }]] : 0}] cells"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The core clock's chains are traced from their scan_in ports. The spare flops, taken west to
# east, are shared out over the chains in the same order so that every chain ends within one flop
# of the others, and each goes into its chain just ahead of the chain's flop nearest to it.
# Repair can put buffers and inverter pairs on a link, so the search goes through them
proc next_in_chain {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf|dlygate|inv|clkinv)_} $master]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set found [next_in_chain [$output getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc chain_of {index} {
    set chain {}
    set net [[[ord::get_db_block] findBTerm scan_in\[$index\]] getNet]
    while {[set next [next_in_chain $net]] ne ""} {
        lappend chain $next
        set net [[$next findITerm Q] getNet]
    }
    return $chain
}

set core_chains [setting SCAN_CORE_CHAINS]
set chains {}
set total [llength $spare_flops]
for {set index 0} {$index < $core_chains} {incr index} {
    set chain [chain_of $index]
    lappend chains $chain
    incr total [llength $chain]
}
set spare_flops [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $spare_flops]
set next 0
for {set index 0} {$index < $core_chains} {incr index} {
    set chain [lindex $chains $index]
    set target [expr {$total / $core_chains + ($index < $total % $core_chains ? 1 : 0)}]
    set count [expr {$target - [llength $chain]}]
    for {set added 0} {$added < $count} {incr added} {
        set flop [lindex $spare_flops $next]
        incr next
        lassign [$flop getLocation] fx fy
        set best {}
        foreach member $chain {
            lassign [$member getLocation] mx my
            set distance [expr {abs($mx - $fx) + abs($my - $fy)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $member] }
        }
        set member [lindex $best 1]
        set scan_input [$member findITerm SCD]
        set before [$scan_input getNet]
        $scan_input disconnect
        [$flop findITerm SCD] connect $before
        $scan_input connect [[$flop findITerm Q] getNet]
        set position [lsearch -exact $chain $member]
        set chain [linsert $chain $position $flop]
    }
    lset chains $index $chain
}
if {$next != [llength $spare_flops]} { error "spares.tcl: $next of [llength $spare_flops] spare flops stitched" }

set report [open $reports_dir/4_1_spares_scan.txt w]
puts $report "chain  flops"
for {set index 0} {$index < $core_chains} {incr index} {
    puts $report [format "%5d  %5d" $index [llength [chain_of $index]]]
}
close $report

estimate_parasitics -placement
report_stage 4_1_spares
save_stage 4_1_spares
