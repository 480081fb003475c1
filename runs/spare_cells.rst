.. ----------------------------------------------------------------------------
.. spare_cells.rst: spare cells in the base layers of both steppings
.. ----------------------------------------------------------------------------

Spare cells
===========

From release 1.2 the first stepping carries 170 clusters of spare cells, which the second
stepping inherits, so that a change of function after the base layers are released needs new
metal masks alone. The rule that places them is in the Implementation Specification, section
13.1; this record gives the runs that settled it (three designs), the spare map, the selects
within reach of every unit and of every part of its registers, and both steppings against
release 1.1. The layouts are those of the working tree's build at commit 10717ee (run J below,
second stepping on it); the figures of the first design, whose layouts were built by the scripts
of 539404b, are kept where this record compares them.

1 The clusters
--------------

Each cluster holds one conb_1, two inv_2, a buf_8, two nand2_1, a nor2_1, an a21o_1, an a21oi_1,
an o21ai_1, six mux2_1, an xor2_1, two sdfxtp_1 and a diode_2, 20 cells. The placed layout's
floorplan check (``make check``) read the following.

::

    PASS  spare clusters             170 clusters 000-169 of 20 cells, 3400 spares, 2.98% of 114204 cells less taps and fill
    PASS  spare names                3400 spare_* instances named by cluster, kind and index, each in a whole cluster
    PASS  spare reach                110804 cells, the furthest 180.9 um from a cluster (g_bank[11].u_bank.u_sram_24154)
    PASS  spare selects              81 units, each with 32 or more mux2 and a buf_8 within 200 um, the fewest 36 at u_reg_port (reg_port)
    PASS  spare parts shared         296 parts of the registers of 81 units, each in all instances at once with 8 bits of either polarity and a buf_8 within 200 um, the least margin 0 (g_bank[0].u_bank at read_data[8], AND-OR 8 of 8)
    PASS  spare ties                 6800 inputs on their own cluster's tie cell, alone in driving it
    PASS  spare stubs                2890 output and diode pins each alone on a net of its own, in a layout without wiring
    PASS  spare flop chains          340 of 340 spare flops on core chains 0-15 of 1375 to 1376 flops
    PASS  spare flop pins            CLK on core_clk directly, SCE on scan_en
    PASS  spare flop clearance       1773 registers at data ports, the nearest 170.1 um from spare_008_sdfxtp_0 (u_l1a_port.accept_region[9]$_DFFE_PP_)

The 3,400 spares are 2.13% of the first stepping's 159,543 standard-cell instances without fill
(taps counted), and 2.98% of its logic cells; the first design's 3,129 were 1.94% and 2.75%. The
stage made 127 clusters from the reach, the cell count and the selects of each unit (20
halvings) and 43 more at places of the logic, for the shared parts. ``make check-negative``
judged the same layout against 16 bits a part and failed the shared parts alone (245 places
short). The clock tree gives the 340 spare flops leaves of their own, fed from items that clock
no register at a port.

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

=================  =====  ===================  ==========  ===========
Unit               Count  Fewest MUX2          Most MUX2   Fewest buf_8
=================  =====  ===================  ==========  ===========
bank               12     106 (g_bank[1])      195         17
bank_writer        12     50 (g_bank[1])       132         7
channel_index      24     58 (channel 16)      196         9
ingest_channel     24     41 (channel 7)       133         7
gather_engine      4      115 (engine 3)       180         19
read_crossbar      1      113                  113         18
reg_port           1      36                   36          6
reg_file           1      616                  616         102
l1a_port           1      528                  528         84
trigger_table      1      633                  633         106
=================  =====  ===================  ==========  ===========

These counts are for each unit alone, and from any of its cells. The shared parts are the
stronger demand: the 296 parts of the units' registers (14 parts of the gather engine, 8 of the
channel index, 6 of the bank, 156 of the trigger table and so on) each find 8 AND-OR cells, 16
logic cells and a buf_8 within 200 um of their register in every instance at once, the least
margin 0 at bank 0's ``read_data[8]``. The metal revision's third attempt found its 103 spares
within 200 um of the points they serve (run record ``metal_revision``).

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

Run E, the layout of the first rule, holds the spares in place from placement on, keeps a square of
40 um free round the middle of each clock gate's flops, where the tree puts the gate, keeps the
channels' mouths free, and snaps every spare to the row's sites (an unaligned gap edge had left
42 cells off the site grid, which ``check_placement`` refused, DPL-0033). It met setup and hold
with one net at 1.50 ns, which is listed in ``signoff/pending`` (key ``slew_limit``): an inv_2
in the middle band drives 850 um of wire up to a repair buffer in the north channel, with one of
the router's antenna diodes on it. Run F added a transition repair on the routed wires to the
first stepping's ECO stage: it took setup to -1.844 ns in that stage and left the net, so it was
taken out again.

Runs of the second and third designs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal revision's first attempt showed the first rule short where four instances of a unit
lie together (run record ``metal_revision``). The designs that followed were judged first by
trial runs of the spare stage alone on the same placed layout (``build/flow/4_place.odb``), with
scratch copies of ``flow/spares.tcl`` and the settings below, and by a transcription in Python
of the metal stage's requests (its decode, bits and masks at the word drivers of the first
attempt's plan) matched at once to the spares of each trial within 200 um. Neither the trial
scripts nor the transcription are in the repository; the figures are those that they printed.

======================================================================  ========  ======  ===============================
Trial (mix, cells a part, demand)                                       Clusters  Spares  Requests within 200 um (of 98)
======================================================================  ========  ======  ===============================
first rule: 4 MUX2, 3,000, each unit alone                              149       3,129   57
joint word-wide select, 4 MUX2, 3,000                                   286       6,006   not run
joint word-wide select, 8 MUX2, 4,500                                   168       4,200   not run
joint word-wide select, 12 MUX2, 4,500 (second design)                  134       3,886   80; 94 with two MUX2 for a mask
joint word-wide select, 16 MUX2, 10,000                                 114       3,762   not run
parts of the logic alone, 12 bits, 6 MUX2                               136       3,672   82
parts of the registers in all instances, 12 bits, 100 um                206       4,944   98
parts of the registers in all instances, 8 bits, 150 um (third design)  159       3,180   95; 98 with two MUX2 for a mask
======================================================================  ========  ======  ===============================

The second design (a word-wide select shared out to all instances of each unit at once, measured
from any cell of each instance, twelve MUX2 to a cluster) was built through the first stepping,
run G: 134 clusters, 3,886 spares, and the floorplan check passed. The first stepping missed
setup by 0.217 ns and left 24 nets over 1.5 ns, among them a clock gate's output in the trigger
table (entry 5) at 1.59 ns, whose fan-out buffer the legalizer had put 446 um away; the spares
had taken the free sites beside its other fan-out buffers. Its review (design review DR-46 to
DR-52) found it measured from the wrong place, and the metal stage was not run on it.

The third design, the rule of the specification, was built in three runs. Run H, with 30 um kept
round each clock gate's middle, met setup (+0.034 ns) and hold (+0.073 ns) but left the same
clock gate's output at 1.56 ns: the tree's copy of a fan-out buffer again stood 446 um from it.
Run I kept 60 um (``SPARE_GATE_ROOM_UM``): the copy stood beside its original and no net passed
1.5 ns, but the reset from the core's synchronizer to the trigger table's ``header_claims``
registers missed recovery by 0.048 ns, through a chain of some thirty buffers that timing repair
does not mend, since it leaves recovery checks alone. Run J, the layout of this release, adds a
step to the first stepping's ECO stage: on every recovery path with less than 0.22 ns of slack
(``ROUTE_SETUP_MARGIN``), each buffer that drives one load within 20 um is taken out and the nets
are routed again. It took out seven buffers, and setup came to +0.196 ns.

4 Both steppings against release 1.1
------------------------------------

The figures of release 1.1 are those of its run record. Those of release 1.2 are, for the first
stepping, the stage tables and the whole sign-off run below (run J, scripts of 10717ee), and for
the second, its stage table on the sign-off's wires; the first design's figures (scripts of
539404b) stand beside them.

=====================================  =========  ==========  ============  ==========  ============
Figure                                 1.1 first  first rule  1.2 first     1.1 second  1.2 second
=====================================  =========  ==========  ============  ==========  ============
setup WNS, slow corner                 +0.237 ns  +0.105 ns   +0.198 ns     +0.184 ns   +0.208 ns
hold WNS, fast corner                  +0.043 ns  +0.076 ns   +0.052 ns     +0.032 ns   +0.031 ns
nets over 1.5 ns / 1.0 ns              0 / 138    1 / 114     0 / 128       0 / 0       0 / 0
antenna nets                           0          0           0             0           0
latest core-clock sink, slow corner    3.961 ns   3.847 ns    **4.093 ns**  3.973 ns    **4.118 ns**
tree slew, slow corner                 0.735 ns   0.655 ns    0.651 ns      0.734 ns    0.648 ns
clock-pin slew, typical corner         132 ps     128 ps      136 ps        132 ps      137 ps
registers at ports, spread (function)  0.441 ns   0.360 ns    0.442 ns      n/a         not run
instances without fill                 156,793    161,464     159,543       157,114     159,753
ECO instances added, moved, resized    n/a        n/a         n/a           321, 0      210, 0, 102
=====================================  =========  ==========  ============  ==========  ============

One whole run of the sign-off on the first stepping of run J, in the working tree's build (not a
clean checkout), ended as below, with the project's own checks after it. The record check
compares with ``runs/signoff.csv``, which still holds release 1.1's figures: the spares add 2.4%
of wire and two excepted endpoints.

::

    SIGNOFF OPEN roir (not signed off): 28 passed; open: goals, record; not applicable: frozen, rebuilt, levels, faults
    fail excepted_endpoints: 4592, recorded as 4590 (within 0.02)
    fail wire_length_um: 9.1925e+06, recorded as 8.9782e+06 (within 1.8e+05)
    port_skew/func/ss_100C_1v60/core_clk 0.44221 ns (at most 0.5), g_channel[13].u_ingest.arrived$_DFF_PP0_/CLK
    drop/VDD 2.6549 % (at most 3), drop/VSS 2.2889 % (at most 3)
    FAIL  utilization, see build/signoff/roir-own/utilization.log
    FAIL  clocks, see build/signoff/roir-own/clocks.log
    PASS  hold-share
    PASS  check-spares
    PASS  scan-shift
    PASS  reset-x
    PASS  clock-gates

Setup is +0.198 ns and hold +0.052 ns there, DRC has no violation, LVS passes, and the cell area
(1.271 mm2) lies within 2% of release 1.1's. The own checks fail on the starting utilization,
which is listed, and on the core clock's latest sink:

::

    FAIL  clock_insertion  core_clk func slow insertion up to 4.093 ns (spare_124_sdfxtp_1/CLK), limit 4.000 ns less a margin of 0.020 ns

Spare flops of clusters 122 to 124 take their clock from a leaf beside them, fed from
``clock_item_319_s1``, which the tree builder chose as the nearest item that clocks no register
at a port. The same item also feeds a spare leaf 460 um away (``clock_spare_144``), whose wire
loads the item's net, so that its sinks come 4.093 ns after the pin. Run K gave each group of
spare flops whose nearest such item lay over 200 um away an item of its own on the trunk (49
groups): the sinks then came in time, but the 49 new items changed the tree and the placement's
legalization enough that setup fell to -0.198 ns with 12 nets over 1.5 ns, so run K was not
kept. The miss stands in ``signoff/pending`` (``clock_insertion``) for the next base. The spread of
the registers at ports is 0.442 ns in function mode (58 ps in hand), again set by g_channel[13]'s
ingest ``arrived`` flop. The scan shift passed through 17 chains and 22,079 flops, the spare
check on the routed layout passed its seven lines, and the hold buffers are 1.02% of the cell
area.

The second stepping's clock report (``make clocks-stepping2``) finds the same spare flops at
4.118 ns, with the tree slew at 0.648 ns and the clock pins at 137 ps. ``make equiv-stepping2`` first gave no
answer: each spare antenna diode sits alone on a net that nothing drives, which the equivalence
checker took for an open bit in both netlists. The equivalence script now leaves such diodes out
of both netlists (they hold no logic and load no other net), and the second stepping is proved
equal to the first, register by register (22,548 registers paired); ``make equiv`` (the first
stepping against its RTL) and the metal revision's proof and failing cases pass with it. The
second stepping and the metal revision had no whole sign-off run on this base, and the second
stepping's other own checks were not run. The first design's runs, for comparison: the first stepping ended
SIGNOFF FAIL with 27 passed (record on the cell area, +2.1%; one net at 1.501 ns), the second
SIGNOFF FAIL with 29 passed (record; 358 added cells, which leave out the 26 antenna diodes that
its stage table's 384 counts).

``make ci`` in a clean clone of 92c2c83 passed 12 of its 13 checks in 47.3 minutes, beside a
whole sign-off: ``ci-clocks`` failed on the same clock insertion, which no pending row then
listed. A clean clone of 0d35385, with the row, passed all 13 in 42.5 minutes, beside a rebuild
of both steppings and the metal revision, and a clean clone of 2124053 (the equivalence script
with the spare diodes left out) passed all 13 in 45.2 minutes, 21.5 of them in ``ci-flow``: over
the half hour that CI aims at.

5 Open
------

- The core clock reaches the spare flops of clusters 122 to 124 4.093 ns after the pin (4.118 ns
  in the second stepping), over 4.0 ns less the clock report's margin (``clock_insertion`` in the pending list); a tree that
  feeds distant spare leaves from items of their own is left to the next base.
- The metal revision misses timing after three attempts (run record ``metal_revision``).
- The share of spares is printed by the floorplan check but not bounded.
- Each cluster's tie net also reaches its two flops, which stand up to 500 um away where the
  cluster lies near registers at ports, so that a change that frees a tie input routes that long
  net again.
