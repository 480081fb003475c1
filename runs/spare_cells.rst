.. ----------------------------------------------------------------------------
.. spare_cells.rst: spare cells in the base layers of both steppings
.. ----------------------------------------------------------------------------

Spare cells
===========

From release 1.2 the first stepping carries 149 clusters of spare cells, which the second
stepping inherits, so that a change of function after the base layers are released needs new
metal masks alone. The rule that places them is in the Implementation Specification, section
13.1; this record gives the runs that settled it, the spare map, the selects within reach of
every unit, and both steppings against release 1.1. The layouts are those of the working tree's
build at commit 539404b (scripts of the first and second steppings; the metal revision's of c86522b) (first stepping run E below, second stepping on it).

1 The clusters
--------------

Each cluster holds one conb_1, two inv_2, a buf_8, two nand2_1, two nor2_1, two a21o_1, an
a21oi_1, an o21ai_1, four mux2_1, an xor2_1, two sdfxtp_1 and two diode_2, 21 cells. The
placed layout's floorplan check (``make check``) read the following.

::

    PASS  spare clusters     149 clusters 000-148 of 21 cells, 3129 spares, 2.75% of 113933 cells less taps and fill
    PASS  spare reach        110804 cells, the furthest 179.4 um from a cluster (rebuffer7455)
    PASS  spare selects      81 units, each with 32 or more mux2 and a buf_8 within 200 um, the fewest 32 at u_reg_port (reg_port)
    PASS  spare ties         5811 inputs on their own cluster's tie cell, alone in driving it
    PASS  spare stubs        2682 output and diode pins each alone on a net of its own, in a layout without wiring
    PASS  spare flop chains  298 of 298 spare flops on core chains 0-15 of 1372 to 1373 flops
    PASS  spare flop clearance  1773 registers at data ports, the nearest 170.1 um from spare_011_sdfxtp_0

The 3,129 spares are 1.94% of the first stepping's 161,464 standard-cell instances without fill
(taps counted), and 2.75% of its logic cells. The count is set by the selects: regions halved
until every part holds 3,000 cells or fewer within 200 um gave 107 clusters, and 42 more
halvings brought every unit to eight clusters within reach. The clock tree gives the 298 spare
flops 150 leaves of their own, fed from 213 item buffers that clock no register at a port.

The spare map below is drawn by ``make spare-map`` (``flow/spare_map.py``) from the placed DEF:
banks grey, placed cells green, spare clusters red and spare flops blue. The flops stand apart
from their clusters where these lie within 170 um of a register at a port, which holds for most
of the south band's ingest registers and the middle band's lane registers.

.. image:: ../doc/images/roir_spare_map.png
   :width: 640

2 Selects within reach of every unit
------------------------------------

The MUX2 and buf_8 spares within 200 um of any cell of each unit are listed in
``build/flow/reports/4_1_spares_selects.txt``; the table below gives the fewest of each kind of
unit. Every unit has at least the 32 MUX2 of a word-wide select and a buf_8 for its select line.

=================  =====  =================  ==========  ===========
Unit               Count  Fewest MUX2        Most MUX2   Fewest buf_8
=================  =====  =================  ==========  ===========
bank               12     59 (g_bank[1])     124         15
bank_writer        12     34 (g_bank[1])     88          8
channel_index      24     33 (channel 16)    113         8
ingest_channel     24     35 (channel 3)     72          9
gather_engine      4      39 (engine 3)      70          10
read_crossbar      1      36                 36          8
reg_port           1      32                 32          8
reg_file           1      372                372         92
l1a_port           1      302                302         76
trigger_table      1      364                364         92
=================  =====  =================  ==========  ===========

The count is per unit, so neighbouring units share the same clusters. The four gather engines
lie together in the east half of the middle band, where about ten clusters stand: a change that
touches all four engines at once draws on one pool of about 40 MUX2 and 20 a21o there. The
metal revision (run record ``metal_revision``) needed 103 spares across the four engines and
took some from up to 597 um away; the rule does not count demand jointly, which stands as a
weakness.

3 Runs that settled the rule
----------------------------

Run A put the met1 stubs in at placement. Global routing then took each stub for a whole track
of its gcell: 32,945 gcell tracks stood over 115% of their capacity, against 13,720 without the
stubs and 7,667 for release 1.1, and 4,272 of overflow were left. The stubs moved to the route
stage, after global routing, where the detailed router keeps them and routes round them.

Run B held the spares in place from placement on. Setup came to +0.074 ns and hold at the fast
corner to +0.068 ns, but one clock net passed 1.51 ns of slew: a cluster in the read channel
between banks 3 and 4 had taken the sites where the clock tree puts a clock gate's fan-out
buffers, and the legalizer placed one of them 447 um from its gate.

Run C let the spares move in every later legalization, so that the tree's buffers could take
their sites. The stub script then read the pins of flipped cells from the wrong side, and the
router found no access point for 137 spare inputs (DRT-0073); with that mended, setup came to
-0.338 ns on a path from the register file's increment registers and on paths from bank 0's
read data to engine 0's lane.

Run D held the spares again but let them move during the clock tree's legalization alone, and
moved each cluster up to 60 um toward the freest rows near its centre: setup -0.094 ns and two
nets over 1.5 ns, one of them the same clock gate's net.

Run E, the layout of this release, holds the spares in place from placement on, keeps a square of
40 um free round the middle of each clock gate's flops, where the tree puts the gate, keeps the
channels' mouths free, and snaps every spare to the row's sites (an unaligned gap edge had left
42 cells off the site grid, which ``check_placement`` refused, DPL-0033). It met setup and hold
with one net at 1.50 ns, which is listed in ``signoff/pending`` (key ``slew_limit``): an inv_2
in the middle band drives 850 um of wire up to a repair buffer in the north channel, with one of
the router's antenna diodes on it. Run F added a transition repair on the routed wires to the
first stepping's ECO stage: it took setup to -1.844 ns in that stage and left the net, so it was
taken out again.

4 Both steppings against release 1.1
------------------------------------

The figures of release 1.1 are those of its run record; those of release 1.2 are the stage
tables and clock reports of the build named above, on the sign-off's wires.

=======================================  ==========  ==========  ==========  ==========
Figure                                   1.1 first   1.2 first   1.1 second  1.2 second
=======================================  ==========  ==========  ==========  ==========
setup WNS, slow corner                   +0.237 ns   +0.105 ns   +0.184 ns   +0.105 ns
hold WNS, fast corner                    +0.043 ns   +0.076 ns   +0.032 ns   +0.056 ns
nets over 1.5 ns / 1.0 ns                0 / 138     1 / 114     0 / 0       0 / 0
antenna nets                             0           0           0           0
latest core-clock sink, slow corner      3.961 ns    3.847 ns    3.973 ns    3.848 ns
mean core-clock sink, slow corner        3.240 ns    3.260 ns    3.242 ns    3.260 ns
tree slew, slow corner                   0.735 ns    0.655 ns    0.734 ns    0.655 ns
clock-pin slew, typical corner           132 ps      128 ps      132 ps      128 ps
registers at ports, furthest from mean   0.496 ns    0.405 ns    0.488 ns    0.407 ns
instances without fill                   156,793     161,464     157,114     161,848
ECO instances added, moved               n/a         n/a         321, 0      384, 0
=======================================  ==========  ==========  ==========  ==========

The port registers' spread is ``make port-skew`` (``flow/port_skew.tcl``), at the slow corner
without the sign-off's OCV: it reads the same 1,706 registers as the sign-off's clocks check, and
on release 1.1's layout it named the same register as the sign-off, g_channel[13]'s ingest
``arrived`` flop, which sets the spread in both releases and both steppings. The sign-off's own
figure of release 1.1 at the slow corner was 0.441 ns in function, and 0.489 ns the largest of
its items.

One whole run of the sign-off on the first stepping, in the working tree's build (not a clean
checkout), ended as below. The record check compares with ``runs/signoff.csv``, which still holds
release 1.1's figures: the spares raise the cell area by 2.1%, over its 2%.

::

    SIGNOFF FAIL roir (not signed off): 27 passed; failed: record; open: electrical, goals
    fail cell_area_um2: 1.2822e+06, recorded as 1.2552e+06 (within 2.51e+04)
    fail excepted_endpoints: 4592, recorded as 4590 (within 0.02)
    port_skew/func/ss_100C_1v60/core_clk 0.35961 ns (at most 0.5), g_channel[13].u_ingest.arrived$_DFF_PP0_/CLK
    drop/VDD 2.6517 % (at most 3), drop/VSS 2.2888 % (at most 3)

Setup is +0.105 ns and hold +0.075 ns there, DRC has no violation and LVS passes. The sign-off's
figure ``port_skew_ns`` is the largest of its items, which is the shift mode's at its limit of
1.2 ns (0.423 ns here); in function mode, against 0.5 ns, the spread is 0.360 ns. The 0.489 ns
that release 1.1's README gave against 0.5 ns was that figure too, and its function-mode spread
was 0.441 ns, so release 1.1 had 59 ps in hand, not 11. The second stepping's whole run in the
working tree ended SIGNOFF FAIL with 29 passed, the record failed for the same reason (and 358
ECO cells against 304) and the die-area goal open; setup +0.105 ns, hold +0.055 ns with 0.06 ns
of uncertainty, DRC 0, LVS pass, IR 2.65% and 2.29%, port-register spread 0.361 ns in function
mode. Its 358 added cells leave out the 26 antenna diodes that the stage table's 384 counts. The
metal revision has not had a whole sign-off run.

``make ci`` in a clean clone of 7b0942a passed its 13 checks in 39.8 minutes, beside a whole
sign-off that ran at the same time; an earlier clone of bcc1a98 failed only the early sign-off of
the metal revision on its synthesized netlist, which 7b0942a moved to the placed layout.

5 Open
------

- One net of the first stepping is at 1.50 ns against 1.5 ns (``slew_limit`` in the pending
  list); the second stepping's ECO takes it under 1.0 ns.
- The selects are counted for each unit alone, and the gather engines share one pool.
- Each cluster's tie net also reaches its two flops, which stand up to 500 um away where the
  cluster lies near registers at ports, so that a change that frees a tie input routes that long
  net again. Tying the flops from the conb_1's other output would keep the tie nets short.
