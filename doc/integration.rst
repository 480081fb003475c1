.. ----------------------------------------------------------------------------
.. integration.rst: notes for placing the router in the chip
.. ----------------------------------------------------------------------------

==============================
Glacier-ROIR Integration Notes
==============================

1 The block
===========

The region-of-interest readout router (``roir``) is one hard block with twelve SRAM banks. It
takes fragments from the 24 channels of the front-end block on its south edge, level-one accepts
from the trigger interface and register accesses on its west edge, and sends events to the
serializer block on its east edge. The chip carries one router. Ports, formats, registers and
resets are specified in the Glacier-ROIR Interface Specification. Floorplan, clocking and budgets
are derived in the Glacier-ROIR Region-of-Interest Readout Router: Implementation Specification,
cited below as the implementation specification.

The block routes signals on met1 to met4 and its power grid on met4 and met5, so the chip routes
nothing over it. Every figure of the layout below comes from the routed layout of commit 97f9ec3,
the floorplan of run record ``layout_outline``, and from the whole sign-off of the first stepping
at that commit. The figures are kept in tables so that they can be replaced when a new floorplan
lands. A figure that was not measured again on 97f9ec3 is marked as such. The layout's outline is
given below.

==================================  =========================  ==========
Figure                              Value                      Layout
==================================  =========================  ==========
outline                             3,247.14 x 2,031.84 um     97f9ec3
area                                6.598 mm²                  97f9ec3
signal pins                         1,125                      97f9ec3
supply pin shapes, VDD and VSS      66 and 66, met5            97f9ec3
==================================  =========================  ==========

The block is not signed off. The whole sign-off of the first stepping at 97f9ec3 fails on its
clock checks and leaves setup at the slow corner and the area goal open. The misses stand in
``signoff/pending`` with their causes, and those that touch the chip are named in the sections
below and in section 11.

2 Hand-off views
================

2.1 Views
---------

``make handoff`` builds the views below for each stepping from a clean checkout and the installed
tools, into ``build/handoff/roir`` for the first stepping and ``build/handoff/roir_eco`` for the
second. The views are build products and are never committed. ``sha256.txt`` in the same folder
holds their checksums.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``roir.gds``
     - the routed block, with the kit's cells and the SRAM banks merged in, pins on the pin and
       the drawing datatype of their layer, with labels
   * - ``roir.lef``
     - abstract: outline, the 1,125 signal pins, the ``VDD`` and ``VSS`` pins at the ends of the
       met5 straps, and one obstruction over the whole outline on every layer from the wells to
       met5
   * - ``roir.v``
     - routed netlist without supply pins, for timing and simulation, without fill, tap and decap
       cells
   * - ``roir.pg.v``
     - routed netlist with supply pins and every cell, for layout versus schematic
   * - ``roir_ss_100C_1v60.spef``, ``roir_tt_025C_1v80.spef``, ``roir_ff_n40C_1v95.spef``
     - parasitics at the slow, typical and fast corners
   * - ``roir_func_ss_100C_1v60.lib``, ``roir_func_tt_025C_1v80.lib``,
       ``roir_func_ff_n40C_1v95.lib``
     - Liberty views of mode ``func`` at the three corners
   * - ``roir_shift_ss_100C_1v60.lib``, ``roir_shift_tt_025C_1v80.lib``,
       ``roir_shift_ff_n40C_1v95.lib``
     - Liberty views of mode ``shift`` at the three corners
   * - ``roir_func.sdc``, ``roir_shift.sdc``
     - the block's constraints of each mode as read on the routed layout
   * - ``pin_map.txt``
     - pins by edge and interface and the ingest pins by channel, from the routed DEF
       (``handoff/pin_map.py``)

The abstract gives its pins no antenna gate area, so the chip protects its own long nets into the
block as it would any gate input. The project's router, reading the abstract, added an antenna
jumper on each of 101 nets into the block's inputs of its test parent (section 2.4).

2.2 Building
------------

The views and their checks are built by the targets below. On the layout of 97f9ec3,
``make handoff handoff-check`` built the first stepping's views and passed all 422 checks in
24 min 52 s, with 4 threads a session (``HANDOFF_THREADS``), while a whole sign-off ran on the
same machine. The time is therefore no measure of a build on an idle machine. Each extraction took
63 to 72 s, each Liberty view 60 to 71 s and the two constraint sessions 114 and 125 s. The log of
that run holds no negative read-back, so ``make handoff-negative`` was not run on 97f9ec3.

=========================  ==========================================================================
Target                     Result
=========================  ==========================================================================
``make handoff``           every view of every stepping, from the routed database up to date
``make handoff-check``     every view read back by the tool that consumes it (section 2.4)
``make handoff-negative``  each read-back seen to fail on a bad input of the first stepping
=========================  ==========================================================================

Each stepping is one line of ``handoff/handoff.mk``, which names the folder of its routed
database. That folder must hold ``6_final.odb`` and ``6_final.gds`` as targets of the build, and
``6_final.def`` beside them. The first stepping is
``$(eval $(call handoff_stepping,roir,build/flow))``, and the second stepping is added as
``$(eval $(call handoff_stepping,roir_eco,build/eco))``.

2.3 How the views are made
--------------------------

Every view is written from the routed DEF of the stepping, read with the flow platform's
technology and cell LEF and the banks' run-time LEF, as the sign-off reads the layout.

The SPEF is extracted by OpenROAD with the kit's RC rules of each corner (``max``, ``nom`` and
``min`` from the ``*.calibre`` rules) and the cut resistances of the kit's nominal technology LEF
(mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm), which the platform's LEF lacks. These are
the sign-off's extraction settings. On the layout of 810282a the three SPEF files were identical
to the sign-off's apart from their date line, and this comparison was not repeated on 97f9ec3.
The flow's own SPEF (``build/flow/6_final_*.spef``) is not used, since it comes from the router's
extraction for timing. On the layout of 810282a it held 2,061 pF of wire at the slow corner against
the sign-off's 1,984 pF, and it read some routed paths up to 0.2 ns faster (run record
``layout_closure``). On 97f9ec3 the sign-off's extraction holds 1,957 pF of wire at the slow
corner, and the flow's own SPEF was not compared with it.

Each Liberty view is written by ``write_timing_model`` in a process of its own, with one corner
loaded, since with several loaded the fast view takes the slow delays and hides hold misses. The
constraints of its mode are read without ``set_driving_cell`` and ``set_load``. A driving cell on
the clock ports would add its delay into every arc, and the loads would be counted once in the
arcs and again in the chip's own. The views leave out the constraints' port delays, derates and
clock uncertainty, so the chip applies its own. Setup and hold arcs are scalars. Clock-to-output
arcs are tables over the load, taken from each output's driver. The views carry the clock
insertion of each clock port as ``min_clock_tree_path`` and ``max_clock_tree_path`` (section 4).

Each mode's SDC is read on the routed layout with all three corners loaded and written back by
``write_sdc``, so that it stands alone. The port budgets count from the mean clock arrival at the
registers (section 6), which the constraints measure as they are read, so the written file names
the register nearest that mean at every corner as ``-reference_pin``.

2.4 Read-back
-------------

``make handoff-check`` reads every view back with the tool that consumes it, as below.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Views
     - Read by
     - Passes when
   * - LEF, func Liberty
     - the project's router and OpenROAD
     - the abstract is a block of the layout's size with both supplies on met5, its 1,125 signal
       pins are ports of the netlist and of each Liberty view in the same direction, all 1,125
       pins are routed from the edge of a parent 31.28 um larger on each side with no router
       violation, and an input and an output are timed through the views at each corner
   * - netlist, SPEF, SDC
     - OpenSTA, each mode at each corner
     - every net with a load has its wires in the SPEF, no warning is given, and setup and hold
       slack are found
   * - Liberty views
     - OpenSTA, in a parent netlist
     - each port arc of section 2.5 lies within 10 ps of the routed timing at the same corner
   * - GDS
     - KLayout
     - one top cell ``roir`` of the abstract's size, and every pin rectangle of the abstract on
       its layer's pin and drawing datatypes with its label

The timing read-back of the hand-off netlist, SPEF and SDC of 97f9ec3 gave the slack below. The
sign-off of the same layout read the same figures within 4 ps. The written SDC names one reference
register for all three corners where the sign-off picks one at each corner, which moves port paths
only. The small differences were not traced path by path on 97f9ec3. The setup miss at the slow
corner lies on two internal ends of the register file and stands in section 11.

==========  ========  ============  ===========  ==========
Mode        Corner    Setup (ns)    Hold (ns)    Layout
==========  ========  ============  ===========  ==========
func        slow      **-0.092**    +0.243       97f9ec3
func        typical   +1.944        +0.082       97f9ec3
func        fast      +2.666        +0.039       97f9ec3
shift       slow      +11.159       +0.243       97f9ec3
shift       typical   +16.736       +0.082       97f9ec3
shift       fast      +19.119       +0.039       97f9ec3
==========  ========  ============  ===========  ==========

2.5 Liberty views against the routed timing
-------------------------------------------

The tolerance for a Liberty view is 10 ps on every port arc, against the routed netlist on its
SPEF at the same corner. The comparison is made under the conditions in which the view is
written: the mode's clocks and case analysis, propagated clocks, an ideal edge at every port, no
derate and no uncertainty, and each output at 0 fF and at the 20 fF of the constraints. For each
input the setup and hold slack are compared, and for each output the latest and the earliest
arrival, for a rising and a falling port. The ports compared are listed below.

=======  ==========================================================================================
Mode     Ports
=======  ==========================================================================================
func     inputs ``ing_data[0]``, ``ing_valid[23]``, ``l1a_bcid[5]``, ``l1a_valid``,
         ``lane_tready[2]``, ``reg_addr[3]``, ``reg_req``; outputs ``ing_ready[12]``,
         ``l1a_ready``, ``lane_tdata[127]``, ``lane_tvalid[0]``, ``reg_ack``, ``reg_rdata[31]``
shift    inputs ``scan_in[0]``, ``scan_in[15]``, ``scan_in[16]``, ``ing_data[0]``; outputs
         ``scan_out[0]``, ``scan_out[15]``, ``scan_out[16]``, ``lane_tvalid[0]``
=======  ==========================================================================================

The comparison on the layout of 97f9ec3 gave the largest differences below, each on an output at
20 fF, where the view takes the load from its driver's table. No arc failed.

==========  ========  =====  =====================  ===========================  ==========
Mode        Corner    Arcs   Largest difference     At                           Layout
==========  ========  =====  =====================  ===========================  ==========
func        slow      76     2.5 ps                 ``lane_tdata[127]``, late    97f9ec3
func        typical   76     1.9 ps                 ``lane_tdata[127]``, early   97f9ec3
func        fast      76     1.6 ps                 ``lane_tdata[127]``, early   97f9ec3
shift       slow      48     5.3 ps                 ``scan_out[0]``, early       97f9ec3
shift       typical   48     3.3 ps                 ``scan_out[0]``, early       97f9ec3
shift       fast      48     2.7 ps                 ``scan_out[0]``, early       97f9ec3
==========  ========  =====  =====================  ===========================  ==========

Some arcs of the func views are given below as the view states them, with the routed figure.
Setup and hold are the constraint at the port against the rising clock edge at ``core_clk``, and
clock-to-output is the delay from that edge at 20 fF. The comparison reports slack, so the setup
figures are the 9.26 ns period less the setup slack and the hold figures the hold slack with its
sign turned. They equal the views' scalar constraints.

=========================================  ========  =============  ===========  ==========
Arc                                        Corner    Routed (ns)    View (ns)    Layout
=========================================  ========  =============  ===========  ==========
``ing_data[0]`` setup, rising data         slow      -1.9368        -1.9368      97f9ec3
``ing_data[0]`` hold, rising data          slow      2.0685         2.0685       97f9ec3
``lane_tdata[127]`` clock to rising data   slow      5.4173         5.4148       97f9ec3
``ing_data[0]`` setup, rising data         typical   -1.2136        -1.2136      97f9ec3
``ing_data[0]`` hold, rising data          typical   1.2749         1.2749       97f9ec3
``lane_tdata[127]`` clock to rising data   typical   2.9656         2.9637       97f9ec3
``ing_data[0]`` setup, rising data         fast      -0.8462        -0.8462      97f9ec3
``ing_data[0]`` hold, rising data          fast      0.8783         0.8783       97f9ec3
``lane_tdata[127]`` clock to rising data   fast      1.9051         1.9035       97f9ec3
=========================================  ========  =============  ===========  ==========

The check fails when any arc lies outside the tolerance, is missing from either side or has no
path. ``make handoff-negative`` compares the fast view with the slow routed timing, which failed on
all 76 arcs by up to 3.4 ns on the layout of 810282a and was not run on 97f9ec3. OpenSTA keeps the
wires that it has reduced, so a load set on an output after the first timing report does not reach
that output's delay. The comparison therefore sets every load before it asks for a figure, and a
chip-level session should do the same.

3 Pins
======

3.1 Edges
---------

The pins lie by edge as below, placed by the floorplan script (``flow/floorplan.tcl``). Positions
are pin centres along the edge in um, from the south-west corner, read from the routed DEF of
97f9ec3 (``pin_map.txt``). Pins on the south and north edges are on met2, and pins on the west
and east edges on met3.

=====  ======================================  =======================  =====  ==================  =======
Edge   Pins                                    Neighbour                Count  From to (um)        Layout
=====  ======================================  =======================  =====  ==================  =======
south  ``ing_*``                               channel front-end block  816    243.57 to 2952.97   97f9ec3
south  ``core_clk``                            front-end clock spine    1      1623.34             97f9ec3
south  ``core_rst_n``                          chip reset               1      1627.94             97f9ec3
west   ``l1a_*``                               trigger interface        54     310.42 to 382.50    97f9ec3
west   ``reg_*``, ``reg_clk``, ``reg_rst_n``   register master          77     1067.94 to 1171.30  97f9ec3
east   ``lane_*``                              serializer block         140    1115.54 to 1304.58  97f9ec3
north  ``test_mode``, ``scan_en``, ``scan_*``  chip test logic          36     1599.65 to 1631.85  97f9ec3
=====  ======================================  =======================  =====  ==================  =======

The accept pins sit beside the south band, which holds the accept registers. Their distance to
those registers was not measured on 97f9ec3. The register and lane pins sit beside the middle band.
The test pins are grouped in order near the middle of the north edge. The supply pins are the ends
of the met5 straps on the west and east edges (section 8).

3.2 Ingest channels
-------------------

The ingest pins are grouped by the banks that store each channel, in three groups of eight
channels, each under its pair of bank columns. In each group row A's channels take the outer
quarters and row B's the inner ones. The chip's wiring from the front-end block must bring each
channel to its place below. Each channel has 34 pins (``ing_valid``, ``ing_ready`` and 32 bits of
``ing_data``).

=======  ==================  =======  ==================  =======  ==================
Channel  From to (um)        Channel  From to (um)        Channel  From to (um)
=======  ==================  =======  ==================  =======  ==================
0        243.57 to 273.93    8        2364.17 to 2394.53  16       1519.61 to 1549.97
1        274.85 to 305.21    9        2395.45 to 2425.81  17       1550.89 to 1581.25
2        781.77 to 812.13    10       2891.33 to 2921.69  18       1629.09 to 1659.45
3        813.05 to 843.41    11       2922.61 to 2952.97  19       1660.37 to 1690.73
4        1293.29 to 1323.65  12       460.69 to 491.05    20       2547.25 to 2577.61
5        1324.57 to 1354.93  13       491.97 to 522.33    21       2578.53 to 2608.89
6        1850.81 to 1881.17  14       605.13 to 635.49    22       2663.17 to 2693.53
7        1882.09 to 1912.45  15       636.41 to 666.77    23       2694.45 to 2724.81
=======  ==================  =======  ==================  =======  ==================

The positions are those of the layout of 97f9ec3, on the south edge.

4 Clocks
========

The block has two clocks, listed below. No clock leaves the block.

============  ==================  =========================================
Clock         Frequency           Source
============  ==================  =========================================
``core_clk``  108 MHz, 25 MHz     front-end block's clock spine, at the
              in shift            middle of the south edge
``reg_clk``   25 MHz              register master, west edge, asynchronous
                                  to ``core_clk``
============  ==================  =========================================

The insertion delay from each clock pin to the registers of the first stepping is given below at
each corner, from the project's clock report of the routed layout
(``build/flow/reports/clocks_6_final_func_*.txt``), which drives the clock pin with the
constraints' sky130_fd_sc_hd__buf_4 and times the flow's own extraction. The limit is 4.0 ns at
the slow corner. The latest sink, an index flop of channel 19, misses it, and the miss stands in
the pending list as ``clock_insertion``. The mean is the reference of the port budgets (section 6).
The reports of the func and shift modes give the same figures.

============  ========  ==============  =============  ==============  ==========
Clock         Corner    Earliest (ns)   Mean (ns)      Latest (ns)     Layout
============  ========  ==============  =============  ==============  ==========
``core_clk``  slow      2.933           3.578          **4.504**       97f9ec3
``core_clk``  typical   1.610           1.993          2.545           97f9ec3
``core_clk``  fast      1.056           1.302          1.644           97f9ec3
``reg_clk``   slow      0.702           0.710          0.714           97f9ec3
``reg_clk``   typical   0.390           0.394          0.396           97f9ec3
``reg_clk``   fast      0.262           0.265          0.266           97f9ec3
============  ========  ==============  =============  ==============  ==========

The Liberty views carry the insertion from an ideal edge at the clock pin on the sign-off's
extraction, as below, which is what a chip-level tree balances against. The chip adds its own
driver's delay to these figures. The table holds rising-edge figures.

============  ========  ======================  ======================  ==========
Clock         Corner    min_clock_tree_path     max_clock_tree_path     Layout
============  ========  ======================  ======================  ==========
``core_clk``  slow      2.705 ns                4.200 ns                97f9ec3
``core_clk``  typical   1.486 ns                2.377 ns                97f9ec3
``core_clk``  fast      0.976 ns                1.534 ns                97f9ec3
``reg_clk``   slow      0.563 ns                0.573 ns                97f9ec3
``reg_clk``   typical   0.314 ns                0.320 ns                97f9ec3
``reg_clk``   fast      0.213 ns                0.217 ns                97f9ec3
============  ========  ======================  ======================  ==========

The second stepping freezes the clock tree, so its insertion is expected to stay within a few
picoseconds of the first stepping's. Its clocks were not measured on 97f9ec3, and its figures are
filled in here from its own views and clock report once they are built (section 10). The
front-end and serializer blocks are balanced against the mean at the slow corner, 3.58 ns on the
layout of 97f9ec3, since their ports' budgets count from it. The sign-off, on its own extraction,
reads that mean as 3.41 ns, and the port register skew of section 6 counts from it. The chip's
tree should reach ``core_clk`` with an edge no slower than the buf_4 of the constraints gives,
because the clock pin's slew moves every figure above.

Inside the block the tree's slew reaches 1.012 ns against the 1.0 ns limit at five region gates
of the trigger table at the slow corner, and 0.153 ns against 0.150 ns at one index flop's clock
pin at the typical corner. Both misses stand in section 11.

``reg_clk`` is asynchronous to the core and needs no balance. Both clocks run at 25 MHz from their
own pins in shift.

5 Resets
========

Each clock domain has its own active-low reset, asserted asynchronously and released through a
two-stage synchronizer inside the block. The requirements on the chip are listed below, from the
Glacier-ROIR Interface Specification, section 8.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Requirement on the chip
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles, with the clock running
     - A core reset makes every ingest channel expect a header, so every front-end channel must
       abandon the fragment it is sending when ``core_rst_n`` is asserted, and send a header as
       its first word after the reset (Interface Specification, section 3.3). The chip meets this
       by resetting the front-end block's channel logic with the same reset. An event in progress
       on a lane is cut off without ``lane_tlast``, so the serializer must drop a partial event
       when the router's core is reset (section 8.1).
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - The register master is reset with it and starts again with ``reg_req`` low. The port takes
       a new request within 8 ``reg_clk`` cycles of the release (section 8.2).

The two resets may overlap and may be released in either order, and each keeps its minimum
length when they overlap. While ``core_rst_n`` is low, ``ing_ready``, ``l1a_ready`` and
``lane_tvalid`` are 0, and while ``reg_rst_n`` is low ``reg_ack`` is 0. With ``test_mode`` high
the synchronizers are bypassed, and the resets act directly from their pins. In function the
path from each reset pin to its synchronizer is bounded to one period of its clock and has no
hold check. In shift each reset pin has the 16 ns budget of the other ports.

6 Port budgets
==============

Each interface has the budget below outside the block, as the constraints and the
specification's limits (``signoff/roir.limits.toml``) give it. A budget counts from the mean clock
arrival at the block's registers, which the written SDC names as the register
``g_channel[3].u_index.hit_start[7]`` for ``core_clk`` and ``u_reg_port.reg_rdata[1]`` for
``reg_clk`` on the layout of 97f9ec3. The same budget applies to the handshake signal in the
other direction. The chip must deliver inputs and take outputs within it, its own repeaters
included. Minimum delays are 0, and hold at the port registers is closed inside the block.

=================  =========================  ================  ==============================
Interface          Neighbour                  Budget in / out   Clock
=================  =========================  ================  ==============================
ingest             front-end block            3.5 / 3.5 ns      ``core_clk``
L1 accept          trigger interface          5.0 / 5.0 ns      ``core_clk``
register port      register master            16 / 16 ns        ``reg_clk``
lanes              serializer block           4.0 / 4.0 ns      ``core_clk``
every port         chip test logic            16 / 16 ns        its chain's clock, in shift
=================  =========================  ================  ==============================

The L1 accept crosses the die from the trigger interface, so its 5.0 ns must cover that wire. The
scan inputs keep their shift budget in function too, where no path starts at them, and the scan
outputs are not timed in function. The block assumes that each input is driven as by
sky130_fd_sc_hd__buf_4 and that each output sees 20 fF. A weaker driver or a larger load at the
chip level must be timed again with the Liberty views. The register port's address and data are
held stable by its four-phase protocol, as the Interface Specification, section 7.2, requires.

The port registers' clocks spread about the mean, so the budget holds only as far as each port
register stands near it. The sign-off's limit on that skew is 0.5 ns in function. On the layout of
97f9ec3, 45 of the 1,706 port registers miss it at the slow corner, the worst the accept port's
``u_l1a_port.index_bcid[29]``, clocked at 4.27 ns against a mean of 3.41 ns (0.86 ns). At the
typical corner 2 of them miss it by up to 0.51 ns, and at the fast corner none does. The misses
stand as pending row ``roir:clocks:port_skew/*``. The sign-off's port timing includes that spread
and passes at every corner, since its only setup miss lies on two internal ends of the register
file, so the budgets above hold as stated.

7 Scan and test
===============

The block has full scan and clock gating. Its two modes are set by two pins, as below.

=========  =============  ===========  =====================================================
Mode       ``test_mode``  ``scan_en``  Use
=========  =============  ===========  =====================================================
func       0              0            operation, both pins held at 0 by the chip
shift      1              1            scan shift, both clocks at 25 MHz from their own pins
=========  =============  ===========  =====================================================

Chain n shifts from ``scan_in[n]`` to ``scan_out[n]``. Each chain lies in one clock domain, so no
lock-up latch is needed, and every flop captures on the rising edge. The chains of the first
stepping are listed below as the project's scan shift simulation found them on the routed netlist
of 97f9ec3, in the sign-off's own checks. It passes through all 17 chains at these lengths.

==========================================  ==========  ==============  ==========
Chains                                      Clock       Length (flops)  Layout
==========================================  ==========  ==============  ==========
0, 4, 8, 12                                 core_clk    1,355           97f9ec3
1 to 3, 5 to 7, 9 to 11, 13 to 15           core_clk    1,354           97f9ec3
16                                          reg_clk     71              97f9ec3
==========================================  ==========  ==============  ==========

The chains hold 21,739 flops in all. In function ``scan_out`` carries no data. The shift views
(``roir_shift_*.lib``) carry the setup, hold and clock-to-output arcs of the scan ports. The func
views have no setup arc on the scan inputs, which the constraints leave untimed in function. Neither
view has an arc on ``test_mode`` or ``scan_en``, which each mode holds constant, so the chip must
hold them static within a mode.

8 Power and IR drop
===================

The power and ground nets are ``VDD`` and ``VSS``, and the banks' ``vccd1`` and ``vssd1`` join
them inside the block. The block's met5 straps run east to west across the die, and the chip's
grid connects to them at their west and east ends, which are the block's supply pins. The drop
analysis assumed ideal supplies at those ends and nowhere else. The feed points are listed below
(``signoff/roir.power.toml``, written from the floorplan's supply pins).

=======  =============================  ===============================  =========  ==========
Rail     Layer and x (um)               y (um)                           Points     Layout
=======  =============================  ===============================  =========  ==========
VDD      met5, 1.600 and 3245.540       33 straps, 33.460 to 1996.670    66         97f9ec3
VSS      met5, 1.600 and 3245.540       33 straps, 38.660 to 1937.140    66         97f9ec3
=======  =============================  ===============================  =========  ==========

The workload run of the testbench gave the power and the drop below at the typical corner, in
the whole sign-off of the first stepping at 97f9ec3. The drop is static.

=======================================  =====================================  ==========
Figure                                   Value                                  Run
=======================================  =====================================  ==========
power on the workload                    250.4 mW                               97f9ec3
of it, the twelve banks                  131.8 mW                               97f9ec3
of it, clock network                     48.2 mW                                97f9ec3
of it, sequential and combinational      53.0 and 17.4 mW                       97f9ec3
leakage                                  0.2 mW                                 97f9ec3
static drop, VDD                         2.61% (47.1 mV) at bank 9              97f9ec3
static drop, VSS                         2.22% (40.0 mV) at bank 3              97f9ec3
=======================================  =====================================  ==========

The block keeps its static drop to 3% of the supply on each rail, measured from the strap ends.
The chip's own drop up to the strap ends adds to it, since drops at the two levels add. The chip
must therefore meet the block's edges within its own share of the supply tolerance, and must feed
every strap end at both edges, since a strap fed at one end drops up to four times as much as one
fed at both. The activity of the workload comes from a simulation without cell delays, so
glitch power is left out.

9 Figures that rest on the SRAM's typical view
==============================================

The banks have a typical Liberty view only (1.8 V, 25 C), which every corner uses. The figures
below therefore remain estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - What rests on the typical view
   * - timing inside the block at the slow and fast corners
     - the banks' read access, setup and hold are typical values. The sign-off derates the banks'
       own delays by 10% (0.90 early, 1.10 late) in place of slow and fast data.
   * - Liberty views
     - no port arc of the views passes through a bank (checked on the routed netlist of 810282a
       and not checked again on 97f9ec3), so the views' arcs do not rest on the typical view.
       The views leave out every derate, so the banks' 10% does not appear in them.
   * - power and IR drop
     - the banks' 131.8 mW of the workload's 250.4 mW comes from the typical view and the 5 mW a
       bank that the sign-off configuration states, at any corner. The drop of section 8
       follows it.
   * - banks' address and mask pins
     - the typical view limits their slew to 0.04 ns, which no cell meets. They are held to the
       block's 1.5 ns and listed with that reason.

10 Second stepping
==================

The second stepping, for the radiation-qualified modules, is an ECO inside the block. It adds
hold margin (60 ps) and a tighter transition limit (1.0 ns) to the first stepping's layout.
Macros, pins and the clock tree are frozen, so the outline, pin positions and abstract LEF are the
same in both steppings, and only cells inside the block are added or resized. The chip takes the
second stepping's GDS, netlists, Liberty views and SPEF, and keeps its floorplan and clock
balance. Both steppings are delivered.

The second stepping was run on the first stepping's layout of 97f9ec3 with the ECO scripts of
43bd5ec (run record ``eco_second``, sections 7 and 8), and it does not yet meet its targets. Its
figures on the sign-off's parasitics are listed below. The sign-off's frozen and equivalence
checks pass on that run. Hold at the typical corner, its clocks and its whole sign-off were not
run, and its views are not built.

==================================  ==================  ==========  ==========
Figure                              Value               Limit       Layout
==================================  ==================  ==========  ==========
setup, slow corner                  **-0.138 ns**       0           97f9ec3
hold, fast corner                   +0.022 ns           0           97f9ec3
hold, slow corner                   +0.221 ns           0           97f9ec3
nets over 1.0 ns of transition      **1 (1.488 ns)**    0           97f9ec3
nets over an antenna rule           **3**               0           97f9ec3
instances added and resized         227 and 70          \-          97f9ec3
==================================  ==================  ==========  ==========

The setup miss and the slow net come from one repeater's net in the trigger table, whose load the
antenna diodes raised to 0.72 pF. Under it lie the first stepping's own misses on the register
file's increment to counter paths (section 11). Once the second stepping meets its targets and its
line is added (section 2.2), its views are built into ``build/handoff/roir_eco``. Its abstract
should then equal the first stepping's, which
``cmp build/handoff/roir/roir.lef build/handoff/roir_eco/roir.lef`` shows, and the tables of
sections 2.4, 2.5 and 4 get a row for it.

11 Open items
=============

The items below are open on the layout of 97f9ec3. Each names its row of the pending list
(``signoff/pending``) where it has one.

=======================================  ============================================================
Item                                     State
=======================================  ============================================================
outline and area                         3,247 x 2,032 um (6.598 mm², 38.3% starting utilization)
                                         against the specification's 5.70 mm² goal at 55%, rows
                                         ``outline``, ``utilization`` and ``roir:goals:die_area_um2``
clock insertion at the slow corner       4.504 ns at the latest sink against 4.0 ns (mean 3.58 ns),
                                         row ``clock_insertion``
clock tree slew at the slow corner       1.012 ns against 1.0 ns at 5 region gates of the trigger
                                         table, row ``clock_slew``
clock pin slew at the typical corner     0.153 ns against 0.150 ns at one index flop in the clock
                                         report, and 152 ps on 14 of 21,739 clock pins in the
                                         sign-off, rows ``clock_pin_slew`` and ``roir:clocks:slew/*``
port register skew                       0.86 ns against 0.5 ns on 45 of 1,706 port registers at
                                         the slow corner, row ``roir:clocks:port_skew/*``
setup at the slow corner                 -0.092 ns on 2 of 44,344 ends, from the register file's
                                         increment flops to their counters, row
                                         ``roir:slack:setup/func/ss_100C_1v60``
second stepping's port register skew     not measured on 97f9ec3. Row
                                         ``roir_eco:clocks:port_skew/*`` gives 0.574 ns on 6 port
                                         registers, a figure of the floorplan before 97f9ec3
second stepping                          misses setup, transition and antenna targets (section 10),
                                         views not built
antenna values in the abstract           none, the chip protects its nets into the block
=======================================  ============================================================
