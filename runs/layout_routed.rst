.. ----------------------------------------------------------------------------
.. layout_routed.rst: clock tree, routing and GDS of the first stepping
.. ----------------------------------------------------------------------------

=====================================================
Clock tree, routing and GDS of the first stepping
=====================================================

1 Runs
======

The flow was carried from the placed database through the clock tree, global and detailed
routing, fill, extraction and the GDS merge, on the netlist of record ``layout_channels`` (RTL of
commit 03d17ca, ``INDEX_DEPTH`` 8, 78,220 cells). Each run is ``make final gds clocks`` with
``LAYOUT_THREADS=8``. On 8 threads the stages take about 30 s for placement, 30 to 60 s for the
clock tree with its repair, 30 to 45 s for global route, 75 to 220 s for detailed routing (the
longer with the repair on extracted wires), 20 s for fill and extraction, 60 s for the GDS and
2 minutes for the clock report over two modes and three corners.

2 Stock tree and estimated wires
================================

The first tree was the tree builder's, with the bank clock pins taken off the clock while it
was built and each fed afterwards one stage after the register leaf nearest to it (commit
2a41010, routed with the route and final scripts that commit a8711ee added). It gave 2.42
to 2.59 ns of insertion at the slow corner on estimated wires, and the layout routed with no
violation in 202 s. Extraction then showed the estimates wrong by half: the flow estimated wires
from the technology LEF's values, and the slow corner's extraction rules give about twice the
capacitance. The routed layout missed setup by 3.79 ns (TNS -4,043 ns). The flow now estimates
wires from those rules at every stage.

With the rules in the estimates, the stock tree grew to 12 levels and 4.2 to 4.5 ns, and after
routing 4.6 to 5.5 ns against the 4.0 ns limit. Each level halves its loads, and a stage of
clkbuf_16 costs about 0.45 ns at the slow corner. The trial of a trunk of hand-placed buffers to
twelve taps at the bank columns, with the builder below the taps, gave 0.9 to 4.4 ns: one
clkbuf_16 driving three taps a millimetre apart was too slow, and the gated branches were not
balanced against the rest.

3 Designed tree
===============

The core clock's tree is now built by the flow itself, by query. Every flop sits seven stages
from the pin: the root at the pin, a trunk buffer at the middle of all sinks, three levels of
quarters with four loads each, an item stage (the flop's clock gate, or a clkbuf_8 for a group
of ungated flops) and a clkbuf_8 leaf for at most 16 flops within 150 um. A quarter's buffer
stands beside its parent and drives one wire to the middle of its own items, so that no buffer
drives more than one long wire. A gate whose flops spread over more than four leaves drives them
through a clkbuf_16 beside it for each four. Clock gates stay sdlclkp_4 (repair had sized some
down to sdlclkp_1, which took 1.1 ns on a trigger table entry), and their nets are kept from
repair, which had buffered them as data nets with five stages. The pin's net and the trunk down
to the last quarters have a rule of twice the width and spacing on met3 and met4, and every tree
net above the leaves is routed on met3 and met4, since met1 and met2 had cost up to 0.9 ns on the
nets into the items. The register clock keeps the builder's tree of two levels.

The insertion delays are listed below, from the clock report at the slow corner, with the
constraints' 5% late derate.

=============================================  ===============  ===============  ========
Tree                                           Estimated (ns)   Routed (ns)      Mean
=============================================  ===============  ===============  ========
stock, LEF wire values                         2.42 to 2.59     not extracted
stock, extraction rules                        4.21 to 4.46     4.61 to 5.51     4.87
designed, leaves of 60 um                      2.13 to 4.86
designed, leaves of 150 um, gates beside fans  2.22 to 3.55     3.05 to 5.37     3.46
designed, upper nets on met3 and met4          2.22 to 3.55     3.03 to 5.22     3.47
spread gates fed a level higher (dropped)      2.12 to 3.24     2.90 to 4.88     3.59
root driving the first quarters (dropped)                       2.76 to 5.30     3.23
=============================================  ===============  ===============  ========

Two further changes were tried on the kept tree and dropped. Feeding the gates with a fan-out
stage from the level above, with items of half the span, cut the longest insertion by 0.34 ns
but raised the mean and left setup at -0.54 ns after routing. Letting the root drive the first
quarters' buffers, one stage less, cut the mean by 0.24 ns but not the longest, and left setup at
-0.41 ns. Neither brings the trigger table's flops under 4.0 ns.

4 Timing repair and routing
===========================

Setup and hold are repaired behind the tree with the constraints read again, on estimated wires
after the tree and again on the global routes, with hold kept 50 ps in hand at the fast corner.
Global route showed setup misses of 2 to 4 ns on estimates from its routes, which extraction did
not confirm. Three rounds of repair on extracted wires after detailed routing took setup from
-1.93 ns to +0.035 ns. Test mode is held at 0 in the flow's timing: left free, it had the flow
time the reset bypass of shift mode at the functional period (-1.5 ns on ``core_rst_n`` to the
reset pins), a path that no mode has.

The final figures of commit 10cefc2 are listed below (``build/flow/reports/6_final_figures.txt``
and the router's report).

=================================================  ==========================
Figure                                             Value
=================================================  ==========================
router violations                                  0
setup WNS / TNS, slow corner                       +0.035 ns / 0
hold WNS, slow corner                              +0.282 ns
setup WNS, fast corner                             +2.637 ns
hold WNS / TNS, fast corner                        +0.069 ns / 0
hold ends under 20 ps at the fast corner           0
nets over 1.0 ns of transition                     103
instances without fill                             140,724
fill cells                                         228,556
clock insertion, slow corner                       3.03 to 5.22 ns, mean 3.47
clock-tree slew, every corner and mode             0.76 ns at most
clock-pin slew, typical corner                     0.150 ns at most
=================================================  ==========================

A few lines of the reports::

    route: 0 violations left
    slow   setup  WNS    0.035 ns  TNS      0.000 ns
    fast   hold   WNS    0.069 ns  TNS      0.000 ns
    FAIL  core_clk func slow insertion up to 5.223 ns (u_trigger_table.g_entry[7].id[5]$_DFF_P_/CLK), limit 4.000 ns
    gds.py: 387 masters drawn, 1259 pin shapes copied to drawing, build/flow/6_final.gds

5 On the present RTL
====================

The flow of commit 320dcf1 was then run from synthesis on the RTL of commit e8e3eed, whose
netlist has 84,208 cells (862,546 um² of standard cells). At 65% of the tracks its channels came
out narrower (436 nets across row A) and its middle band lower, and global route overflowed in
848 gcells of the middle band and 225 of the east column. At 60% the die is 3,237 x 2,024 um
(6.550 mm², 37.1% utilization), the middle band 233 um high, and global route has no overflow.
Its figures are listed below.

=================================================  ==========================
Figure                                             Value
=================================================  ==========================
router violations                                  0
setup WNS / TNS, slow corner                       -0.054 ns / -0.074 ns
hold WNS, slow corner                              +0.347 ns
setup WNS, fast corner                             +2.563 ns
hold WNS / TNS, fast corner                        +0.071 ns / 0
hold ends under 20 ps at the fast corner           0
nets over 1.0 ns of transition                     40
instances without fill                             146,464
taps, diodes, delay cells among them               36,922, 213, 294
clock insertion, slow corner                       2.96 to 4.86 ns, mean 3.44
clock-tree slew, every corner and mode             0.78 ns at most
clock-pin slew, typical corner                     0.140 ns at most
=================================================  ==========================

The setup miss lies on 35 ends inside the register file's counters (``increment`` to
``g_counter[22].low``). Detailed routing with its repair took 73 s.

6 Clock report
===============

``make clocks`` reads the final layout with its extracted wires in one session for each of the
modes func and shift and each of the slow, fast and typical corners. It reports the insertion
delay of the rising edge at every register and bank clock pin at the slow corner against
``CLOCK_INSERTION_LIMIT`` (4.0 ns), the slew at every pin of both trees (buffers, gates, clock
pins) against ``CLOCK_SLEW_LIMIT`` (1.0 ns) at every corner, and the clock pins' slew at the
typical corner against ``CLOCK_PIN_SLEW_TYPICAL`` (150 ps, the sign-off's figure), and fails where
one is over. ``make clocks-negative`` runs it with an insertion limit of 2.0 ns, below every
sink, and passes only if the report fails there. On the final layout of the present RTL it did,
with this line in ``build/flow/check/clocks_limit.log``::

    FAIL  core_clk func slow insertion up to 4.860 ns (u_trigger_table.g_entry[0].region[18]$_DFF_P_/CLK), limit 2.000 ns

The report itself fails on that layout at the real limit of 4.0 ns, as listed below.

7 Failed or unchecked
=====================

- Clock insertion after routing reaches 5.22 ns (4.86 ns on the present RTL) against the 4.0 ns
  limit, on the flops of the trigger table's entries, whose flops spread over several hundred
  microns behind one gate, and 710 sinks lie over 4.0 ns. The estimates at the tree differ from
  extraction by about 1 ns.
- Clock-pin slew at the typical corner reached the 150 ps limit on a few flops of the first
  netlist (0.140 ns on the present RTL).
- 103 nets (40 on the present RTL) exceed 1.0 ns of transition, which the second stepping must
  mend.
- Setup misses by 54 ps on the present RTL.
- Utilization is 37.1% against 55% (record ``layout_channels``).
- No sign-off run was made on this layout; KLayout's DRC and LVS, IR drop and power are
  unchecked here.
