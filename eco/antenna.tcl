# ----------------------------------------------------------------------------
# antenna.tcl: larger gates where the antenna check names them
# ----------------------------------------------------------------------------

source flow/setup.tcl
source eco/common.tcl

set stage [setting ECO_STAGE]
read_db [setting ECO_FROM]
read_libraries
set ::clock_tree_built 1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
hook settings
set_dont_use [setting ROUTE_DONT_USE_CELLS]
read_second_stepping
set block [ord::get_db_block]
lassign [split [setting ROUTE_LAYERS] -] lowest highest
read_start_cells [setting ECO_START_DEF]

# ----------------------------------------------------------------------------
# Gates of the check's report
# ----------------------------------------------------------------------------
# The report names each net over a rule, under it each gate pin that the rule counts for, and
# under the pin each layer's ratio against what the rule allows. Each pin keeps its worst excess.
set report [setting ECO_ANTENNA_REPORT]
if {![file exists $report]} { error "antenna.tcl: no antenna report $report" }
set excess [dict create]
set file [open $report]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "antenna.tcl: no instance $inst_name in the design" }
        set pin [$inst findITerm $pin_name]
    }
    regexp {Partial area ratio:\s+([\d.]+)} $line -> ratio
    if {[regexp {Required ratio:\s+([\d.]+).*VIOLATED} $line -> allowed]} {
        set over [list $ratio $allowed]
        if {![dict exists $excess $pin] || $ratio - $allowed > [tcl::mathop::- {*}[dict get $excess $pin]]} {
            dict set excess $pin $over
        }
    }
}
close $file
puts "eco: [dict size $excess] gate pins over the rule in the antenna report"

# ----------------------------------------------------------------------------
# Diodes and buffers
# ----------------------------------------------------------------------------
# A net that has no diffusion yet is held to a side ratio of 400, which one diode beside the gate
# lifts to some 2,600; where diffusion is there already, each diode adds about 150. The net keeps
# its wires and the router only joins the diodes to them: routed again whole, the nets of one
# stage put 10 new nets over the rule on the layout of 810282a, and kept, none. A gate that would
# need more than eight diodes gets a buf_8 at its pin instead, which legalisation moves to the
# nearest free site, so that the long wire ends on the buffer's larger gate. So does a bank's pin,
# where diodes land in the rows beside the bank and their joins lengthen the wire on the pin. Only
# the buffer's nets are routed again: with the bank's own, every net of the bank was routed anew
# and put further pins of banks 6 and 8 over the rule.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_name   eco_diode_[regsub {_antenna$} $stage {}]
remove_fillers
lock_cells
fix_clock_wires
set_routing_layers -signal [setting ROUTE_LAYERS] -clock met3-met4
global_route -start_incremental
build_rows
set diodes   0
set buffered 0
set enlarged 0
set joined   {}
dict for {pin over} $excess {
    lassign $over ratio allowed
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set inst [$pin getInst]
    set box  [$pin getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$allowed <= 400} {
        set count [expr {$ratio < 2400 ? 1 : 3}]
    } else {
        set count [expr {int(ceil(($ratio - $allowed) / 150.0))}]
    }
    # a net that an earlier stage's diode did not bring under the rule: the diode's join does not
    # reach the piece of wire that the gate sees (on the layout of release 1.1 two diodes, one a
    # stage, left a buf_2's input at a side ratio of 933 against 400), so the gate grows or gets
    # a buffer of its own instead
    set had_diode 0
    foreach iterm [$net getITerms] {
        if {[string match eco_diode_* [[$iterm getInst] getName]]} { set had_diode 1 }
    }
    if {$had_diode && ![[$inst getMaster] isBlock]} {
        set larger ""
        if {[regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind drive] \
                && $drive < 8} {
            set larger [expr {[string match *inv $kind] ? "sky130_fd_sc_hd__inv_8" : "sky130_fd_sc_hd__buf_8"}]
        }
        if {$larger ne "" && ![$inst isDoNotTouch] && [fits_in_place $inst $larger]} {
            replace_cell [sta::db_to_sta_inst $inst] $larger
            occupy $inst
            touch $inst
            incr enlarged
            puts "eco: [$inst getName] made $larger for the rule on [$net getName], which a diode did not mend"
            continue
        }
        set count 9
    }
    if {$count <= 8 && ![[$inst getMaster] isBlock]} {
        for {set index 0} {$index < $count} {incr index} {
            set diode [odb::dbInst_create $block $diode_master ${diode_name}_$diodes]
            [$diode findITerm DIODE] connect $net
            lappend joined [$net getName]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr diodes
        }
        continue
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [list [sta::db_to_sta_pin $pin]] \
                    -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
                    -buffer_name eco_antenna -net_name eco_antenna_net]
    $inst setDoNotTouch $kept
    if {$buffer in {"" NULL}} {
        puts "eco: no buffer at [$inst getName]/[[$pin getMTerm] getName], on net [$net getName] kept [$net isDoNotTouch]"
        continue
    }
    touch [sta::sta_to_db_inst $buffer]
    incr buffered
}
global_connect
detailed_placement
global_route -end_incremental
puts "eco: $diodes diodes and $buffered buffers added, $enlarged gates made larger"
if {$diodes + $buffered + $enlarged} {
    route_stage_nets $lowest $highest
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
lassign [start_counts] added moved resized
puts [format "eco %-10s %-10s added %5d  moved %3d  resized %5d  budget %d" $stage antennas $added $moved $resized $::budget]
set drc_file [setting FLOW_DIR]/reports/${stage}_drc.rpt
file delete $drc_file
detailed_route -check_only -output_drc $drc_file
puts "eco: [count_violations $drc_file] violations left, [check_wiring] wiring faults"
unlock_cells
free_clock_wires
save_stage $stage
