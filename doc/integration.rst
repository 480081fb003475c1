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
nothing over it. Every figure of the layout below comes from the routed layout of commit 810282a,
the run of record ``signoff_second``, and is kept in tables so that it can be replaced when a new
floorplan lands. The layout's outline is given below.

==================================  =========================  ==========
Figure                              Value                      Layout
==================================  =========================  ==========
outline                             3,246.22 x 2,029.12 um     810282a
area                                6.587 mm²                  810282a
signal pins                         1,125                      810282a
supply pin shapes, VDD and VSS      66 and 66, met5            810282a
==================================  =========================  ==========

The block is not signed off. The misses of the run of record stand in ``signoff/pending`` with
their causes, and those that touch the chip are named in the sections below.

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

The views and their checks are built by the targets below. From an empty ``build/handoff``,
``make -j2 handoff handoff-check handoff-negative`` took 12 min 41 s for the first stepping, with
4 threads a session (``HANDOFF_THREADS``), on the layout of 810282a and the hand-off scripts of
fcb1837. The views took about 7 min of it, the two constraint sessions 2 min each and every other
session about 1 min.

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
the sign-off's extraction settings, and on the layout of 810282a the three SPEF files are
identical to the sign-off's apart from their date line. The flow's own SPEF
(``build/flow/6_final_*.spef``) is not used, since it comes from the router's extraction for
timing: at the slow corner it holds 2,061 pF of wire against the sign-off's 1,984 pF, and it reads
some routed paths up to 0.2 ns faster (run record ``layout_closure``).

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

The timing read-back of the hand-off netlist, SPEF and SDC of 810282a gave the slack below. The
sign-off of the same layout read the same figures within 4 ps. The difference lies on port paths
only, because the written SDC names one reference register for all three corners where the
sign-off picks one at each corner.

==========  ========  ============  ===========  ==========
Mode        Corner    Setup (ns)    Hold (ns)    Layout
==========  ========  ============  ===========  ==========
func        slow      +0.156        +0.181       810282a
func        typical   +2.007        +0.034       810282a
func        fast      +2.732        +0.029       810282a
shift       slow      +10.751       +0.181       810282a
shift       typical   +16.598       +0.034       810282a
shift       fast      +19.045       +0.029       810282a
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

The comparison on the layout of 810282a gave the largest differences below, each on an output at
20 fF, where the view takes the load from its driver's table.

==========  ========  =====  =====================  ===========================  ==========
Mode        Corner    Arcs   Largest difference     At                           Layout
==========  ========  =====  =====================  ===========================  ==========
func        slow      76     1.8 ps                 ``lane_tvalid[0]``, early    810282a
func        typical   76     1.3 ps                 ``lane_tvalid[0]``, early    810282a
func        fast      76     1.1 ps                 ``lane_tvalid[0]``, late     810282a
shift       slow      48     3.1 ps                 ``scan_out[15]``, early      810282a
shift       typical   48     2.5 ps                 ``scan_out[15]``, late       810282a
shift       fast      48     2.0 ps                 ``scan_out[15]``, late       810282a
==========  ========  =====  =====================  ===========================  ==========

Some arcs of the func views are given below as the view states them, with the routed figure.
Setup and hold are the constraint at the port against the rising clock edge at ``core_clk``, and
clock-to-output is the delay from that edge at 20 fF.

=========================================  ========  =============  ===========  ==========
Arc                                        Corner    Routed (ns)    View (ns)    Layout
=========================================  ========  =============  ===========  ==========
``ing_data[0]`` setup, rising data         slow      -2.0591        -2.0591      810282a
``ing_data[0]`` hold, rising data          slow      2.1413         2.1413       810282a
``lane_tdata[127]`` clock to rising data   slow      5.1664         5.1668       810282a
``ing_data[0]`` setup, rising data         typical   -1.2141        -1.2141      810282a
``ing_data[0]`` hold, rising data          typical   1.2438         1.2438       810282a
``lane_tdata[127]`` clock to rising data   typical   2.7849         2.7847       810282a
``ing_data[0]`` setup, rising data         fast      -0.8319        -0.8319      810282a
``ing_data[0]`` hold, rising data          fast      0.8463         0.8462       810282a
``lane_tdata[127]`` clock to rising data   fast      1.7938         1.7935       810282a
=========================================  ========  =============  ===========  ==========

The check fails when any arc lies outside the tolerance, is missing from either side or has no
path. ``make handoff-negative`` compares the fast view with the slow routed timing, which fails on
all 76 arcs by up to 3.4 ns. OpenSTA keeps the wires that it has reduced, so a load set on an
output after the first timing report does not reach that output's delay. The comparison therefore
sets every load before it asks for a figure, and a chip-level session should do the same.

3 Pins
======

3.1 Edges
---------

The pins lie by edge as below, placed by the floorplan script (``flow/floorplan.tcl``). Positions
are pin centres along the edge in um, from the south-west corner, read from the routed DEF of
810282a (``pin_map.txt``). Pins on the south and north edges are on met2, and pins on the west
and east edges on met3.

=====  ======================================  =======================  =====  ==================  =======
Edge   Pins                                    Neighbour                Count  From to (um)        Layout
=====  ======================================  =======================  =====  ==================  =======
south  ``ing_*``                               channel front-end block  816    250.01 to 2975.05   810282a
south  ``core_clk``                            front-end clock spine    1      1622.88             810282a
south  ``core_rst_n``                          chip reset               1      1627.48             810282a
west   ``l1a_*``                               trigger interface        54     343.06 to 415.14    810282a
west   ``reg_*``, ``reg_clk``, ``reg_rst_n``   register master          77     1100.58 to 1203.94  810282a
east   ``lane_*``                              serializer block         140    1111.46 to 1300.50  810282a
north  ``test_mode``, ``scan_en``, ``scan_*``  chip test logic          36     1609.77 to 1641.97  810282a
=====  ======================================  =======================  =====  ==================  =======

The accept pins sit beside the south band, where the accept registers stand within 200 um of
them. The register and lane pins sit beside the middle band. The test pins are grouped in order
near the middle of the north edge. The supply pins are the ends of the met5 straps on the west and
east edges (section 8).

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
0        250.01 to 280.37    8        2366.93 to 2397.29  16       1514.09 to 1544.45
1        281.29 to 311.65    9        2398.21 to 2428.57  17       1545.37 to 1575.73
2        796.49 to 826.85    10       2913.41 to 2943.77  18       1628.17 to 1658.53
3        827.77 to 858.13    11       2944.69 to 2975.05  19       1659.45 to 1689.81
4        1289.61 to 1319.97  12       491.97 to 522.33    20       2559.21 to 2589.57
5        1320.89 to 1351.25  13       523.25 to 553.61    21       2590.49 to 2620.85
6        1871.05 to 1901.41  14       581.21 to 611.57    22       2678.81 to 2709.17
7        1902.33 to 1932.69  15       612.49 to 642.85    23       2710.09 to 2740.45
=======  ==================  =======  ==================  =======  ==================

The positions are those of the layout of 810282a, on the south edge.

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
the slow corner. The latest sink misses it, and the miss stands in the pending list as
``clock_insertion``. The mean is the reference of the port budgets (section 6).

============  ========  ==============  =============  ==============  ==========
Clock         Corner    Earliest (ns)   Mean (ns)      Latest (ns)     Layout
============  ========  ==============  =============  ==============  ==========
``core_clk``  slow      3.025           3.519          **5.012**       810282a
``core_clk``  typical   1.679           1.925          2.750           810282a
``core_clk``  fast      1.105           1.259          1.767           810282a
``reg_clk``   slow      0.658           0.668          0.674           810282a
``reg_clk``   typical   0.362           0.368          0.372           810282a
``reg_clk``   fast      0.244           0.248          0.251           810282a
============  ========  ==============  =============  ==============  ==========

The Liberty views carry the insertion from an ideal edge at the clock pin on the sign-off's
extraction, as below, which is what a chip-level tree balances against. The chip adds its own
driver's delay to these figures. The table holds rising-edge figures.

============  ========  ======================  ======================  ==========
Clock         Corner    min_clock_tree_path     max_clock_tree_path     Layout
============  ========  ======================  ======================  ==========
``core_clk``  slow      2.844 ns                4.840 ns                810282a
``core_clk``  typical   1.591 ns                2.703 ns                810282a
``core_clk``  fast      1.046 ns                1.735 ns                810282a
``reg_clk``   slow      0.546 ns                0.559 ns                810282a
``reg_clk``   typical   0.306 ns                0.314 ns                810282a
``reg_clk``   fast      0.208 ns                0.214 ns                810282a
============  ========  ======================  ======================  ==========

The second stepping freezes the clock tree, so its insertion is expected to stay within a few
picoseconds of the first stepping's. Its figures are filled in here from its own views and clock
report when its routed database exists. The front-end and serializer blocks are balanced against
the mean at the slow corner, 3.52 ns on the layout of 810282a, since their ports' budgets count
from it. The chip's tree should reach ``core_clk`` with an edge no slower than the buf_4 of the
constraints gives, because the clock pin's slew moves every figure above.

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
``u_trigger_table.header_equal[121]`` for ``core_clk`` and ``u_reg_port.reg_rdata[0]`` for
``reg_clk`` on the layout of 810282a. The same budget applies to the handshake signal in the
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
register stands near it. The sign-off's limit on that skew is 0.5 ns at the slow corner, and on
the layout of 810282a 6 of the 1,706 port registers miss it, the worst an ingest input register
at 0.576 ns (pending row ``roir:clocks:port_skew/*``). The sign-off's port timing includes that
spread and passes, so the budgets above hold as stated.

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
stepping are listed below from the scan report of the placed layout
(``build/flow/reports/4_place_scan.txt``). The project's scan shift simulation passes through all
17 chains on the routed netlist at these lengths.

==========================================  ==========  ==============  ==========
Chains                                      Clock       Length (flops)  Layout
==========================================  ==========  ==============  ==========
0, 4, 8, 12                                 core_clk    1,355           810282a
1 to 3, 5 to 7, 9 to 11, 13 to 15           core_clk    1,354           810282a
16                                          reg_clk     71              810282a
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
VDD      met5, 1.600 and 3244.620       33 straps, 33.420 to 1993.950    66         810282a
VSS      met5, 1.600 and 3244.620       33 straps, 38.620 to 1934.540    66         810282a
=======  =============================  ===============================  =========  ==========

The workload run of the testbench gave the power and the drop below at the typical corner, in
the whole sign-off of 810282a (run record ``signoff_second``). The drop is static.

=======================================  =====================================  ==========
Figure                                   Value                                  Run
=======================================  =====================================  ==========
power on the workload                    249.5 mW                               810282a
of it, the twelve banks                  131.8 mW                               810282a
of it, clock network                     48.1 mW                                810282a
of it, sequential and combinational      53.0 and 16.6 mW                       810282a
leakage                                  0.2 mW                                 810282a
static drop, VDD                         2.70% (48.6 mV) at bank 9              810282a
static drop, VSS                         2.25% (40.5 mV) at bank 3              810282a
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
     - no port arc of the views passes through a bank (checked on the routed netlist of 810282a),
       so the views' arcs do not rest on the typical view. The views leave out every derate, so
       the banks' 10% does not appear in them.
   * - power and IR drop
     - the banks' 131.8 mW of the workload's 249.5 mW comes from the typical view and the 5 mW a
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
balance. Both steppings are delivered. Once the second stepping's database exists and its line is
added (section 2.2), its views are built into ``build/handoff/roir_eco``. Its abstract should then
equal the first stepping's, which ``cmp build/handoff/roir/roir.lef build/handoff/roir_eco/roir.lef``
shows, and the tables of sections 2.4, 2.5 and 4 get a row for it.

11 Open items
=============

The items below touch the chip and are open on the layout of 810282a.

=======================================  ===================================================
Item                                     State
=======================================  ===================================================
clock insertion at the slow corner       5.012 ns at the latest sink against 4.0 ns,
                                         pending row ``clock_insertion``
port register skew                       0.576 ns against 0.5 ns on 6 port registers,
                                         pending row ``roir:clocks:port_skew/*``
second stepping's views                  not built, its routed database does not exist yet
antenna values in the abstract           none, the chip protects its nets into the block
=======================================  ===================================================
