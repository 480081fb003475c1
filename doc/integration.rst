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
nothing over it. Release 1.1 rebuilt the layout from the placement of 788620d with a new clock tree
and ECO (commit 7c19731; run records ``clock_tree`` and ``stage_timing``): its clock insertion
(section 7) and its second stepping's figures (section 10) are given below and name that layout
as "7c19731" and "7c19731 ECO". Its floorplan, pins, power grid and placement are those of
788620d. The other figures below come from the routed layout of commit 788620d, from the whole
sign-off of the first stepping on it (run record ``signoff_fourth``), and from the hand-off views
of both steppings built on it. The layout of 788620d keeps the floorplan, pins and power feed
points of 97f9ec3 (run record ``layout_outline``) and changes the clock tree alone (run record
``clock_tree``). The second stepping is the ECO run on the routed layout of 788620d, which the
tables name as "788620d ECO". The figures are kept in tables so that they can be replaced when a
new layout lands. A figure that was not measured again on 788620d names the layout it comes from.
The layout's outline is given below.

==================================  =========================  ==========
Figure                              Value                      Layout
==================================  =========================  ==========
outline                             3,247.14 x 2,031.84 um     788620d
area                                6.598 mm²                  788620d
signal pins                         1,125                      788620d
supply pin shapes, VDD and VSS      66 and 66, met5            788620d
==================================  =========================  ==========

The second stepping's abstract is identical to the first stepping's, byte for byte, on the layout
of 788620d and its ECO (section 2.1).

The block's present layout is run k of run record ``clock_bands`` (commit 83c2cc4) on the RTL
mended for four functional faults that change no port, format or register (run record
``rtl_faults``), and its second stepping is the ECO on it. It keeps the outline, pins and power
grid of release 1.1, with a die of 3,246.68 x 2,029.12 um (6.588 mm²) that the smaller netlist
sized 0.46 um narrower and 2.72 um lower. The tables below give the figures of this layout where
they name run k; a table or figure that names another layout (788620d, 7c19731 or release 1.1)
was not measured again on it.

The block carries 169 clusters of spare cells (3,380 instances named ``spare_*``) in its base
layers, for changes of function in metal alone (implementation specification, section 13).
Unused spares have their inputs tied low and their outputs on nets of their own, and the spare
flops sit on the core clock's scan chains, so they add no port and no path that the chip sees.

On run k the first stepping meets setup by 0.208 ns and hold by 0.059 ns by its whole sign-off,
with no pin over the transition limits and no net over an antenna rule, and its registers at data
ports are clocked within 0.331 ns of each other at the slow corner (sign-off, limit 0.5 ns). The
core clock reaches 45 of its 22,082 sinks later than 3.98 ns, up to 4.065 ns, against the 4.0 ns
insertion limit (46 sinks, up to 4.077 ns, in the second stepping; section 4 and row
``clock_insertion``). The second stepping meets setup by 0.139 ns and hold by 0.039 ns at the fast corner with 0.06 ns
of uncertainty by its whole sign-off, with no pin over 1.0 ns of transition and its banks, pins,
outline and clock tree frozen. The hand-off views of both steppings were built (``make handoff``)
and read back (``make handoff-check``) with every check passed, the Liberty views' port arcs within
1.5 ps of the routed timing against a tolerance of 10.0 ps, and ``make handoff-negative`` saw each
read-back fail on its bad input. The second stepping's metal revision (``roir_eco_metal``), which
carries the event's identity in trailer 1, missed its timing in all three of its attempts on the
layout of commit d79f44b (run record ``metal_revision``), and no view of it is delivered: a chip
that needs trailer 1's identity field needs a change of the base layers.

The block is not signed off: the whole sign-off of each stepping ends SIGNOFF OPEN on the die-area
and accept-latency goals and the record of release 1.1's figures, and the project's own checks of
the starting utilization (38.4% against 55%) and of the clock insertion fail. These stand in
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

The second stepping's constraints add ``eco/roir_eco.sdc`` to each mode's file, which sets
0.06 ns of hold uncertainty and a 1.0 ns transition limit, so its written SDC files carry both.
On the layout of 788620d and its ECO, the two steppings' ``roir.lef`` and ``pin_map.txt`` are
identical, and every other view differs.

The abstract gives its pins no antenna gate area, so the chip protects its own long nets into the
block as it would any gate input. The project's router, reading the abstract of either stepping
of 788620d, added an antenna jumper on each of 101 nets into the block's inputs of its test parent
(section 2.4).

2.2 Building
------------

The views and their checks are built by the targets below. On the layout of 788620d and its ECO
of scripts 5b27ebd, ``make -j4 handoff handoff-check HANDOFF_THREADS=2`` built the views of both
steppings and passed all 422 checks of each stepping. The time of that build was not recorded. On
the layout of 97f9ec3 the first stepping alone took 24 min 52 s, while a whole sign-off ran on the
same machine. ``make handoff-negative`` on 788620d saw every read-back fail on its bad input, in
52 s.

=========================  ==========================================================================
Target                     Result
=========================  ==========================================================================
``make handoff``           every view of every stepping, from the routed database up to date
``make handoff-check``     every view read back by the tool that consumes it (section 2.4)
``make handoff-negative``  each read-back seen to fail on a bad input of the first stepping
=========================  ==========================================================================

Each stepping is one line of ``handoff/handoff.mk``, which names the path of its routed database
without extension and the constraints that the stepping adds to each mode. The ``.odb`` and
``.gds`` at that path must be targets of the build, and the ``.def`` must lie beside them. The
first stepping is ``$(eval $(call handoff_stepping,roir,build/flow/6_final,))``, and the second
is ``$(eval $(call handoff_stepping,roir_eco,$(ECO_DIR)/roir_eco,eco/roir_eco.sdc))``, with
``ECO_DIR`` set to ``build/eco``.

2.3 How the views are made
--------------------------

Every view is written from the routed DEF of the stepping, read with the flow platform's
technology and cell LEF and the banks' run-time LEF, as the sign-off reads the layout.

The SPEF is extracted by OpenROAD with the kit's RC rules of each corner (``max``, ``nom`` and
``min`` from the ``*.calibre`` rules) and the cut resistances of the kit's nominal technology LEF
(mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm), which the platform's LEF lacks. These are
the sign-off's extraction settings. On the layout of 788620d the first stepping's three SPEF
files were identical to the sign-off's apart from their date line, and so were the flow's own
final SPEF files (``build/flow/6_final_*.spef``). The sign-off's extraction of 788620d holds
1,979 pF of wire at the slow corner. The second stepping's three SPEF files were identical to the
ECO's own final extraction (``build/eco/roir_eco_*.spef``) apart from their date line, and were
not compared with those of its sign-off.

Each Liberty view is written by ``write_timing_model`` in a process of its own, with one corner
loaded, since with several loaded the fast view takes the slow delays and hides hold misses. The
constraints of its mode are read without ``set_driving_cell`` and ``set_load``. A driving cell on
the clock ports would add its delay into every arc, and the loads would be counted once in the
arcs and again in the chip's own. The views leave out the constraints' port delays, derates and
clock uncertainty, so the chip applies its own. The two steppings' views therefore differ by
their layouts alone. Setup and hold arcs are scalars. Clock-to-output arcs are tables over the
load, taken from each output's driver. The views carry the clock insertion of each clock port as
``min_clock_tree_path`` and ``max_clock_tree_path`` (section 4).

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

The timing read-back of each stepping's hand-off netlist, SPEF and SDC gave the slack below. The
second stepping's hold slack counts 0.06 ns of uncertainty, where the first stepping's counts
0.04 ns. For the first stepping, the sign-off of 788620d read the same figures within 3 ps. The
written SDC names one reference register for all three corners where the sign-off picks one at
each corner, which moves port paths only. For the second stepping, the ECO's own timing on the
same extraction reads setup at the slow corner as +0.001 ns and hold at the fast corner as
+0.052 ns (section 10).

==========  ========  ============  ===========  ===============
Mode        Corner    Setup (ns)    Hold (ns)    Layout
==========  ========  ============  ===========  ===============
func        slow      +0.140        +0.347       788620d
func        typical   +1.904        +0.154       788620d
func        fast      +2.650        +0.073       788620d
shift       slow      +8.497        +0.318       788620d
shift       typical   +15.411       +0.154       788620d
shift       fast      +18.292       +0.073       788620d
func        slow      +0.003        +0.343       788620d ECO
func        typical   +1.846        +0.132       788620d ECO
func        fast      +2.630        +0.052       788620d ECO
shift       slow      +8.313        +0.298       788620d ECO
shift       typical   +15.328       +0.132       788620d ECO
shift       fast      +18.250       +0.052       788620d ECO
==========  ========  ============  ===========  ===============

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

The comparison on the layout of 788620d and its ECO gave the largest differences below, each on
an output at 20 fF, where the view takes the load from its driver's table. No arc failed.

==========  ========  =====  =====================  ===========================  ===============
Mode        Corner    Arcs   Largest difference     At                           Layout
==========  ========  =====  =====================  ===========================  ===============
func        slow      76     1.6 ps                 ``lane_tvalid[0]``, late     788620d
func        typical   76     0.9 ps                 ``lane_tvalid[0]``, late     788620d
func        fast      76     0.7 ps                 ``lane_tvalid[0]``, late     788620d
shift       slow      48     4.3 ps                 ``scan_out[16]``, late       788620d
shift       typical   48     3.1 ps                 ``scan_out[16]``, early      788620d
shift       fast      48     2.4 ps                 ``scan_out[16]``, late       788620d
func        slow      76     1.4 ps                 ``lane_tvalid[0]``, late     788620d ECO
func        typical   76     1.0 ps                 ``lane_tvalid[0]``, late     788620d ECO
func        fast      76     0.8 ps                 ``lane_tvalid[0]``, late     788620d ECO
shift       slow      48     4.4 ps                 ``scan_out[16]``, early      788620d ECO
shift       typical   48     3.0 ps                 ``scan_out[16]``, late       788620d ECO
shift       fast      48     2.4 ps                 ``scan_out[16]``, late       788620d ECO
==========  ========  =====  =====================  ===========================  ===============

Some arcs of the func views are given below as the view states them, with the routed figure.
Setup and hold are the constraint at the port against the rising clock edge at ``core_clk``, and
clock-to-output is the delay from that edge at 20 fF. The comparison reports slack, so the setup
figures are the 9.26 ns period less the setup slack, the hold figures the hold slack with its sign
turned, and the clock-to-output figures the period less the late slack. The setup and hold
figures equal the views' scalar constraints.

=========================================  ========  =============  ===========  ===============
Arc                                        Corner    Routed (ns)    View (ns)    Layout
=========================================  ========  =============  ===========  ===============
``ing_data[0]`` setup, rising data         slow      -1.6825        -1.6825      788620d
``ing_data[0]`` hold, rising data          slow      1.8093         1.8093       788620d
``lane_tdata[127]`` clock to rising data   slow      5.4556         5.4550       788620d
``ing_data[0]`` setup, rising data         typical   -1.0913        -1.0913      788620d
``ing_data[0]`` hold, rising data          typical   1.1474         1.1474       788620d
``lane_tdata[127]`` clock to rising data   typical   2.9749         2.9740       788620d
``ing_data[0]`` setup, rising data         fast      -0.7845        -0.7845      788620d
``ing_data[0]`` hold, rising data          fast      0.8125         0.8125       788620d
``lane_tdata[127]`` clock to rising data   fast      1.9213         1.9206       788620d
``ing_data[0]`` setup, rising data         slow      -1.6807        -1.6807      788620d ECO
``ing_data[0]`` hold, rising data          slow      1.8075         1.8075       788620d ECO
``lane_tdata[127]`` clock to rising data   slow      5.4677         5.4669       788620d ECO
``ing_data[0]`` setup, rising data         typical   -1.0904        -1.0904      788620d ECO
``ing_data[0]`` hold, rising data          typical   1.1464         1.1465       788620d ECO
``lane_tdata[127]`` clock to rising data   typical   2.9805         2.9796       788620d ECO
``ing_data[0]`` setup, rising data         fast      -0.7842        -0.7842      788620d ECO
``ing_data[0]`` hold, rising data          fast      0.8122         0.8122       788620d ECO
``lane_tdata[127]`` clock to rising data   fast      1.9242         1.9236       788620d ECO
=========================================  ========  =============  ===========  ===============

The check fails when any arc lies outside the tolerance, is missing from either side or has no
path. ``make handoff-negative`` compares the fast view with the slow routed timing, which failed on
all 76 arcs by up to 3.4 ns on the layout of 810282a and was not run on 97f9ec3 or 788620d.
OpenSTA keeps the wires that it has reduced, so a load set on an output after the first timing
report does not reach that output's delay. The comparison therefore sets every load before it
asks for a figure, and a chip-level session should do the same.

3 Pins
======

3.1 Edges
---------

The pins lie by edge as below, placed by the floorplan script (``flow/floorplan.tcl``). Positions
are pin centres along the edge in um, from the south-west corner, read from the routed DEF of
788620d (``pin_map.txt``), whose pins the second stepping keeps. Pins on the south and north edges
are on met2, and pins on the west and east edges on met3.

=====  ======================================  =======================  =====  ==================  =======
Edge   Pins                                    Neighbour                Count  From to (um)        Layout
=====  ======================================  =======================  =====  ==================  =======
south  ``ing_*``                               channel front-end block  816    243.57 to 2952.97   788620d
south  ``core_clk``                            front-end clock spine    1      1623.34             788620d
south  ``core_rst_n``                          chip reset               1      1627.94             788620d
west   ``l1a_*``                               trigger interface        54     310.42 to 382.50    788620d
west   ``reg_*``, ``reg_clk``, ``reg_rst_n``   register master          77     1067.94 to 1171.30  788620d
east   ``lane_*``                              serializer block         140    1115.54 to 1304.58  788620d
north  ``test_mode``, ``scan_en``, ``scan_*``  chip test logic          36     1599.65 to 1631.85  788620d
=====  ======================================  =======================  =====  ==================  =======

The accept pins sit beside the south band, which holds the accept registers. Their distance to
those registers was not measured on 788620d. The register and lane pins sit beside the middle
band. The test pins are grouped in order near the middle of the north edge. The supply pins are
the ends of the met5 straps on the west and east edges (section 8).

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

The positions are those of the layout of 788620d and its ECO, on the south edge.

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

The insertion delay from each clock pin to the registers is given below at each corner for both
steppings of run k, from the project's clock report of the routed layout
(``build/flow/reports/clocks_6_final_func_*.txt`` and
``build/eco/reports/clocks_roir_eco_func_*.txt``). The report drives the clock pin with the
constraints' sky130_fd_sc_hd__buf_4 and times the final extraction, which equals the sign-off's. The
limit is 4.0 ns at the slow corner, and the report holds the latest sink 0.02 ns under it, for what
the second stepping changes around the frozen tree (12 ps on run k). The mean is the reference of
the port budgets (section 6). The reports of the func and shift modes give the same figures. The
latest sinks miss the limit: 45 sinks of the first stepping and 46 of the second are clocked later
than 3.98 ns at the slow corner, four pairs of spare flops of the north strip the latest, and each
stands in the ``clock_insertion`` row of ``signoff/pending`` at its figure (run record
``clock_bands``, section 4).

============  ========  ==============  =============  ==============  ===============
Clock         Corner    Earliest (ns)   Mean (ns)      Latest (ns)     Layout
============  ========  ==============  =============  ==============  ===============
``core_clk``  slow      2.830           3.316          **4.065**       run k
``core_clk``  typical   1.539           1.847          2.293           run k
``core_clk``  fast      1.003           1.210          1.487           run k
``reg_clk``   slow      0.676           0.681          0.684           run k
``reg_clk``   typical   0.374           0.377          0.379           run k
``reg_clk``   fast      0.252           0.254          0.256           run k
``core_clk``  slow      2.830           3.316          **4.077**       run k ECO
``core_clk``  typical   1.540           1.847          2.300           run k ECO
``core_clk``  fast      1.003           1.210          1.491           run k ECO
``reg_clk``   slow      0.676           0.681          0.684           run k ECO
``reg_clk``   typical   0.374           0.377          0.379           run k ECO
``reg_clk``   fast      0.252           0.254          0.256           run k ECO
============  ========  ==============  =============  ==============  ===============

The tree has no trunk stage: the root at the pin drives the four first-level buffers at the middle
of all sinks, its halves by y are cut at the band boundaries between the bank rows, the fanned
gates beside a first-level wire take their clock from a buffer of their own on it, heavy nets are
split by place, and the register file's counter gates that hang on a quarter-level net take their
clock through two clkbuf_2 (Implementation Specification, section 9.1). The clock report gives the
stage delay of each level of the tree at the slow corner, which the Implementation Specification,
section 9.2, sets against each level's budget.

The Liberty views carry the insertion from an ideal edge at the clock pin on the sign-off's
extraction, as below, which is what a chip-level tree balances against. The chip adds its own
driver's delay to these figures. The table holds rising-edge figures of the views of both
steppings.

============  ========  ======================  ======================  ===============
Clock         Corner    min_clock_tree_path     max_clock_tree_path     Layout
============  ========  ======================  ======================  ===============
``core_clk``  slow      2.444 ns                3.702 ns                7c19731
``core_clk``  typical   1.324 ns                2.060 ns                7c19731
``core_clk``  fast      0.865 ns                1.328 ns                7c19731
``reg_clk``   slow      0.561 ns                0.572 ns                7c19731
``reg_clk``   typical   0.313 ns                0.320 ns                7c19731
``reg_clk``   fast      0.213 ns                0.218 ns                7c19731
``core_clk``  slow      2.444 ns                3.714 ns                7c19731 ECO
``core_clk``  typical   1.324 ns                2.066 ns                7c19731 ECO
``core_clk``  fast      0.865 ns                1.330 ns                7c19731 ECO
``reg_clk``   slow      0.561 ns                0.572 ns                7c19731 ECO
``reg_clk``   typical   0.313 ns                0.320 ns                7c19731 ECO
``reg_clk``   fast      0.213 ns                0.218 ns                7c19731 ECO
``core_clk``  slow      2.769 ns                3.970 ns                788620d
``core_clk``  typical   1.519 ns                2.208 ns                788620d
``core_clk``  fast      1.001 ns                1.437 ns                788620d
``reg_clk``   slow      0.554 ns                0.561 ns                788620d
``reg_clk``   typical   0.310 ns                0.314 ns                788620d
``reg_clk``   fast      0.210 ns                0.214 ns                788620d
``core_clk``  slow      2.767 ns                3.975 ns                788620d ECO
``core_clk``  typical   1.518 ns                2.212 ns                788620d ECO
``core_clk``  fast      1.001 ns                1.439 ns                788620d ECO
``reg_clk``   slow      0.554 ns                0.561 ns                788620d ECO
``reg_clk``   typical   0.310 ns                0.314 ns                788620d ECO
``reg_clk``   fast      0.210 ns                0.214 ns                788620d ECO
============  ========  ======================  ======================  ===============

The views of 7c19731 were built and read back on 2026-12-26 (``make -j2 handoff handoff-check``,
422 checks passed for each stepping; ``make handoff-negative`` saw every read-back fail on its bad
input). The second stepping freezes the clock tree, and its views' insertion lies within 12 ps of
the first stepping's at every corner on 7c19731 (within 6 ps on 788620d). On 788620d the second
stepping's clock report (``make clocks-stepping2`` on its ECO of 5b27ebd) gave ``core_clk`` from
2.977 to 4.245 ns with a mean of 3.497 ns at the slow corner.

The front-end and serializer blocks are balanced against the mean at the slow corner, since their
ports' budgets count from it: 3.24 ns in the clock report of 7c19731, where it was 3.49 ns on
788620d, so the chip's balance moves by 0.25 ns with release 1.1. On 788620d the sign-off read
that mean as 3.32 ns on the same extracted wires, and the port register skew of section 6 counts
from it. The 0.17 ns between the two readings was not traced. The chip's tree should reach
``core_clk`` with an edge no slower than the buf_4 of the constraints gives, because the clock
pin's slew moves every figure above.

Inside the block the tree's slew reaches 0.735 ns against the 1.0 ns limit at the slow corner on
7c19731 (0.757 ns on 788620d), at the input of a second-level buffer's copy. The slew at the clock
pins reaches 0.133 ns against 0.150 ns at the typical corner on 7c19731; on 788620d it reached
0.128 ns, and the sign-off read the same 128 ps with none of the 21,739 clock pins over.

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
``u_trigger_table.g_entry[1].g_region[0].row_a[1]`` for ``core_clk`` and
``u_reg_port.reg_rdata[31]`` for ``reg_clk``, in both steppings on the layout of 788620d. The
same budget applies to the handshake signal in the other direction. The chip must deliver inputs
and take outputs within it, its own repeaters included. Minimum delays are 0, and hold at the port
registers is closed inside the block.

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
788620d none of the 1,706 port registers misses it. The worst, at each corner, is the accept
port's ``u_l1a_port.accept_id[8]``, clocked at 3.73 ns against a mean of 3.32 ns at the slow
corner (0.405 ns), and 0.260 ns and 0.166 ns from the mean at the typical and fast corners. The
sign-off's port timing includes that spread and passes at every corner, so the budgets above hold
as stated for the first stepping. The second stepping keeps the frozen tree, and its port register
skew follows from run record ``signoff_fourth``.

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
of 788620d, in the own checks of its whole sign-off. It passes through all 17 chains at these
lengths.

==========================================  ==========  ==============  ==========
Chains                                      Clock       Length (flops)  Layout
==========================================  ==========  ==============  ==========
0, 4, 8, 12                                 core_clk    1,355           788620d
1 to 3, 5 to 7, 9 to 11, 13 to 15           core_clk    1,354           788620d
16                                          reg_clk     71              788620d
==========================================  ==========  ==============  ==========

The chains hold 21,739 flops in all. The second stepping's ECO adds no flop. Its own scan shift
simulation runs on its routed netlist with its whole sign-off, and its result follows from run
record ``signoff_fourth``. In function ``scan_out`` carries no data. The shift views
(``roir_shift_*.lib``) carry the setup, hold and clock-to-output arcs of the scan ports. The func
views have no setup arc on the scan inputs, which the constraints leave untimed in function.
Neither view has an arc on ``test_mode`` or ``scan_en``, which each mode holds constant, so the
chip must hold them static within a mode.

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
VDD      met5, 1.600 and 3245.540       33 straps, 33.460 to 1996.670    66         788620d
VSS      met5, 1.600 and 3245.540       33 straps, 38.660 to 1937.140    66         788620d
=======  =============================  ===============================  =========  ==========

The workload run of the testbench gave the power and the drop below at the typical corner, in
the whole sign-off of the first stepping on 788620d. The drop is static. The second stepping's
power and drop follow from run record ``signoff_fourth``.

=======================================  =====================================  ==========
Figure                                   Value                                  Run
=======================================  =====================================  ==========
power on the workload                    257.8 mW                               788620d
of it, the twelve banks                  131.8 mW                               788620d
of it, clock network                     56.0 mW                                788620d
of it, sequential and combinational      53.0 and 17.0 mW                       788620d
leakage                                  0.2 mW                                 788620d
static drop, VDD                         2.63% (47.3 mV) at bank 9              788620d
static drop, VSS                         2.27% (40.8 mV) at bank 3              788620d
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
       and not checked again on 97f9ec3 or 788620d), so the views' arcs do not rest on the
       typical view. The views leave out every derate, so the banks' 10% does not appear in them.
   * - power and IR drop
     - the banks' 131.8 mW of the workload's 257.8 mW on 788620d comes from the typical view and
       the 5 mW a bank that the sign-off configuration states, at any corner. The drop of
       section 8 follows it.
   * - banks' address and mask pins
     - the typical view limits their slew to 0.04 ns, which no cell meets. They are held to the
       block's transition limit (1.5 ns, 1.0 ns in the second stepping) and listed with that
       reason. On 788620d the worst of them reaches 1.072 ns at the slow corner.

10 Second stepping
==================

The second stepping, for the radiation-qualified modules, is an ECO inside the block. It adds
hold margin (60 ps) and a tighter transition limit (1.0 ns) to the first stepping's layout.
Macros, pins and the clock tree are frozen, so the outline, pin positions and abstract LEF are the
same in both steppings, and only cells inside the block are added or resized. The chip takes the
second stepping's GDS, netlists, Liberty views and SPEF, and keeps its floorplan and clock
balance. Both steppings are delivered.

The second stepping is the ECO on run k (``make stepping2``). Its figures on the sign-off's
extraction are listed below from the ECO's report (``build/eco/reports/roir_eco_figures.txt``)
and its table of stages (``build/eco/reports/stages.txt``). It meets every target in the table.

==========================================  ==================  ==============  ===============
Figure                                      Value               Limit           Layout
==========================================  ==================  ==============  ===============
setup, slow corner                          +0.140 ns           0               run k ECO
hold with 0.06 ns, fast corner              +0.038 ns           0               run k ECO
hold with 0.06 ns, slow corner              +0.280 ns           0               run k ECO
hold ends under 20 ps, fast corner          0                   \-              run k ECO
nets over 1.0 ns of transition              0                   0               run k ECO
nets over an antenna rule                   0                   0               run k ECO
instances added, moved and resized          521, 0 and 11       \-              run k ECO
added and moved, of 159,362                 521 (0.33%)         3,187 (2%)      run k ECO
hold buffers added                          0                   \-              run k ECO
==========================================  ==================  ==============  ===============

The ECO adds buffers and antenna diodes and resizes cells, and its hand-off netlist holds as many
flops of each cell as the first stepping's. Its views are built into ``build/handoff/roir_eco`` and
pass all 422 read-back checks (sections 2.4 and 2.5). Its abstract equals the first stepping's,
which ``cmp build/handoff/roir/roir.lef build/handoff/roir_eco/roir.lef`` shows. The
second stepping's whole sign-off ended SIGNOFF OPEN with 29 checks passed, open on the die-area and
latency goals and the record (run record ``clock_bands``): setup +0.139 ns, hold +0.039 ns at the
fast corner with 0.06 ns of uncertainty, no pin over 1.0 ns (worst 0.931 ns at a bank address
pin), frozen ports, pins, outline, clock tree, logic and placement, 508 cells changed against its
goal of 3,116, port register skew 0.331 ns, clock-pin slew 140 ps, drop 2.65% and 2.28%,
260.6 mW, DRC and LVS clean; its equivalence with the first stepping was proved.
The project's clock report of the second stepping (``make clocks-stepping2``) gives an insertion
of up to 4.077 ns at the slow corner on 46 sinks over 3.98 ns (section 4) and a tree slew of
0.906 ns.

11 Open items
=============

The items below are open on run k and its ECO. Each names its row of the pending list
(``signoff/pending``).

=======================================  ============================================================
Item                                     State
=======================================  ============================================================
outline and area                         3,247 x 2,029 um (6.588 mm², 38.4% starting utilization)
                                         against the specification's 5.70 mm² goal at 55%, rows
                                         ``outline``, ``utilization`` and the ``goals:die_area_um2``
                                         rows of both steppings
clock insertion at the slow corner       45 sinks of the first stepping up to 4.065 ns and 46 of the
                                         second up to 4.077 ns against 4.0 ns less a margin of
                                         0.02 ns, row ``clock_insertion``: the registers at ports
                                         are not among them, and their skew is 0.331 ns at the
                                         slow corner by the sign-off (limit 0.5 ns)
accept to first payload word             8 cycles from the accept's transfer to the first payload
                                         word's transfer with no contention, against 7 (Interface
                                         Specification, section 6.4): a trigger or readout budget
                                         at the chip level must allow 8. Rows
                                         ``roir:goals:bench_l1a_latency`` and the same row of
                                         ``roir_eco`` and ``roir_eco_metal``.
record of release 1.1's figures          the sign-off's record holds release 1.1's figures; run k's
                                         wire and latency differ, rows ``roir:record`` and
                                         ``roir_eco:record``
metal revision                           missed setup by 2.002 ns on the layout of d79f44b; no view
                                         is delivered, rows ``roir_eco_metal:*`` and
                                         ``metal_figures``
antenna values in the abstract           none, the chip protects its nets into the block
=======================================  ============================================================
