# ----------------------------------------------------------------------------
# config.mk: settings of synthesis and layout, by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Barred everywhere: probe, power-gating and tri-state cells, latches, and enable flops, whose
# scan twin is 0.2 ns slower than a plain scan flop on every path through it. The clock gates
# stay sdlclkp_4, which repair would otherwise size down on the clock's own paths.
DONT_USE_CELLS = \
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 \
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_* \
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_* \
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__macro_sparecell

# The routed design also bars and2_0, whose implant breaks the kit's npc spacing rule beside
# other cells: all 23 npc markers of the first whole sign-off stood at one. It is swapped for
# and2_1 of the same size before detailed routing; barred from placement on, it moved the repairs
# enough to overflow the middle band at global route.
ROUTE_DONT_USE_CELLS = sky130_fd_sc_hd__and2_0

# Synthesis also leaves scan flops and clock gates to scan replacement and the clock_gate
# wrapper, and clock and delay cells to the clock tree and hold repair.
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) \
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sdlclkp_* \
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv* sky130_fd_sc_hd__clkdlybuf* \
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Utilization counts cells and taps over the core less the banks and their halos. The
# specification's target is FLOOR_UTILIZATION, whose outline is FLOOR_MAX_AREA_UM2 at 1.6:1; three
# floorplans of kinds that differ overflowed global route at that outline (runs/layout_outline.rst),
# so the die is sized at FLOOR_DIE_UTILIZATION within the ceiling of FLOOR_CEILING_UM2: at 41% the
# layout routed but the south units spilled north of row A and their paths crossed it twice. The
# middle band takes its buses on 60% of its tracks, under the specification's 70%, and the height
# over the south band's need at FLOOR_LOCAL_DENSITY; a band of 219 um overflowed at the strap
# columns of its east end. The channels share the width beside the banks in proportion to the
# tracks that global routing used across row A in each (met2 and met4) on the routed layout of
# 810282a, whose east column holds the gather engines as there.
FLOOR_UTILIZATION   = 0.55
FLOOR_DIE_UTILIZATION = 0.384
FLOOR_ASPECT        = 1.6
FLOOR_MAX_AREA_UM2  = 5700000
FLOOR_CEILING_UM2   = 7000000
FLOOR_CHANNEL_DEMAND = west 135 write_1 254 read_1 207 write_2 313 read_2 209 write_3 208 east 254
FLOOR_MIDDLE_UM     = 0
FLOOR_ROW_B_CONTROL = north
FLOOR_REGISTER_BAND = middle
FLOOR_LANE_BAND     = middle
FLOOR_MARGIN_X_UM   = 4.6
FLOOR_MARGIN_Y_UM   = 5.44
FLOOR_HALO_UM       = 10
FLOOR_ROW_MIN_UM    = 14
FLOOR_TRACK_SHARE   = 0.60
FLOOR_LOCAL_DENSITY = 0.71
FLOOR_TAP_DISTANCE  = 14

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
POWER_STRAP_WIDTH   = 1.6
POWER_MET4_PITCH    = 40
POWER_MET5_PITCH    = 60

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# At a target density of 0.60 the mended RTL's placement left the global route's update after
# the repairs 44 gcells of the middle band two tracks over (run record rtl_faults); at 0.58 it left
# four one track over, which a whole route of the same placement cleared (groute.tcl). At 0.55 the
# trigger table's gated flops spread past the drive of a clock gate's fan-out buffer.
PLACE_DENSITY       = 0.58
PLACE_ROUTABILITY   = 1
PLACE_MOUTH_UM      = 40
PLACE_CELL_CHANNELS = east_a east_b
PLACE_BANK_REACH_UM = 60
SCAN_CORE_CHAINS    = 16

# Flops that copy another flop and stand at their loads (place.tcl)
PLACE_AT_LOADS      = u_reg_file.increment*

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Clusters of a fixed mix (master and count) in free sites after placement, one for each part of
# a region that holds at most SPARE_CLUSTER_CELLS cells within SPARE_REACH_UM of its centre, with
# more until every unit has SPARE_SELECTS two-input selects within that reach, and until every
# part of a unit's registers (at most SPARE_PART_UM from its centre) in all instances of the unit
# at once has SPARE_PART_BITS bits of either polarity within that reach, no spare counted twice.
# Spares keep SPARE_GATE_ROOM_UM round the places of the clock gates, and spare flops
# SPARE_FLOP_CLEAR_UM from every register at a port (Implementation Specification, section 13).
SPARE_MIX           = conb_1 1 inv_2 2 buf_8 1 nand2_1 2 nor2_1 1 a21o_1 1 a21oi_1 1 o21ai_1 1 \
                      mux2_1 6 xor2_1 1 sdfxtp_1 2 diode_2 1
SPARE_CLUSTER_CELLS = 3000
SPARE_REACH_UM      = 200
SPARE_SELECTS       = 32
SPARE_PART_UM       = 150
SPARE_PART_BITS     = 8
SPARE_FLOP_CLEAR_UM = 150
SPARE_GATE_ROOM_UM  = 60

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------
# A clkbuf_8 leaf drives at most CLOCK_LEAF_SIZE flops of the core clock within CLOCK_LEAF_SPAN
# um (width and height added), which keeps their clock pins under the sign-off's 150 ps at the
# typical corner. The register clock's small tree
# aims at 4/5 of CLOCK_SINK_SLEW at the slow corner for the same reason. Hold repair keeps
# HOLD_MARGIN in hand for the second stepping's 20 ps of added uncertainty and the change from
# estimated to extracted wires. The repairs on the routed design keep ROUTE_HOLD_MARGIN, since the
# router's extraction read fast-corner hold up to 0.120 ns better than the sign-off's on one end
# of 810282a (runs/timing_correlation.rst); a margin of 0.10 ns in every stage overflowed the
# middle band at global route.
CLOCK_LEAF_SIZE     = 16
CLOCK_LEAF_SPAN     = 150
CLOCK_SINK_SLEW     = 0.25

# A buffer of the core clock's tree is copied and its loads halved by place where its estimated
# load passes CLOCK_SPLIT_CAP (trunk and fan-out buffers, clkbuf_16) or CLOCK_ITEM_SPLIT_CAP (item
# buffers, clkbuf_8), or where its leaf's furthest clock pin passes CLOCK_LEAF_SPLIT_SLEW at the
# slow corner (cts.tcl). The register file's counter gates that hang on a trunk net can be clocked
# CLOCK_LATE_STAGES clkbuf_2 later, for increments placed beside their sources; with every
# increment placed at its counter (place.tcl) none is, and their sinks keep the insertion of the
# rest of the tree.
CLOCK_SPLIT_CAP       = 0.18
CLOCK_ITEM_SPLIT_CAP  = 0.10
CLOCK_LEAF_SPLIT_SLEW = 0.20
CLOCK_LATE_GATES      = u_reg_file.g_counter*.u_gate.u_gate
CLOCK_LATE_STAGES     = 0
# A fanned gate over CLOCK_NEAR_FAR um from its second-level buffer but within CLOCK_NEAR_DIST um
# of the box of its first-level wire takes its clock from a buffer of its own on that wire.
CLOCK_NEAR_FAR        = 800
CLOCK_NEAR_DIST       = 150
HOLD_MARGIN         = 0.05
ROUTE_HOLD_MARGIN   = 0.13

# Design repair keeps every net a third under the 1.5 ns transition limit, at the second
# stepping's 1.0 ns, which that ECO could not reach within its 2% of instances.
SLEW_MARGIN         = 34

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
ROUTE_LAYERS        = met1-met4
ANTENNA_MARGIN      = 30

# Repair on the routed design keeps ROUTE_SETUP_MARGIN of setup in hand, since the router's
# extraction read slow-corner setup up to 0.212 ns better than the sign-off's on one end of
# 810282a, most of it from the wide-rule clock trunk (runs/timing_correlation.rst).
ROUTE_SETUP_MARGIN  = 0.22
