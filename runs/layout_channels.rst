.. ----------------------------------------------------------------------------
.. layout_channels.rst: channels, middle band and global route at depth 8
.. ----------------------------------------------------------------------------

=====================================================
Channels, middle band and global route at depth 8
=====================================================

1 Runs
======

All runs in this record used one netlist, synthesized from the RTL of commit 03d17ca with
``INDEX_DEPTH`` 8 (78,220 cells, 824,765 um² of standard cells), kept apart in
``build/flow/synth`` so that the RTL changes made meanwhile did not move the figures. Each run is
``make groute`` with ``LAYOUT_THREADS=8``, about 45 s from the floorplan to global route. The
first four runs route the placed design before the clock tree, as the flow did at commit 03d17ca.

2 Cause
=======

At depth 8 the first global route overflowed in 2,090 gcells. The congestion report was binned by
place, and three kinds of hot spot showed.

- Horizontal rows of overflow across banks 0, 2, 10 and 11, where no signal layer is free. The
  nets were those of buffers that design repair had put where a tree of the read capture
  registers branches, inside a bank. Legalization then took the nearest row, on the bank's far
  side (``load_slew10946`` at x = 1,450 um for a flop at x = 977 um), so the net had to cross it.
- Vertical overflow in the west, first write and first read channels of row A, which carried 208,
  456 and 391 nets against the 35 to 154 that the floorplan had sized them for. The sizing counted
  only the bank edges' nets, while 483 nets join the south band's units to those of the middle
  band and the east column and must cross row A in its channels.
- Horizontal overflow in the middle band, where the gather engines spread from x = 960 to
  2,900 um with their own wires beside the read data and address buses.

Each scan chain also ran down and up columns across both bank rows, crossing row A about ten
times.

3 Fixes
=======

The floorplan now counts the nets across row A from the units' homes and shares them among the
seven channels, adds the read controls to the read channels, and takes a channel as wide as its
nets need at 70% of the tracks or its halos, whichever is more, since a halo keeps out cells and
not wires. The south band is sized to hold its units at 65%, and the height left over goes to the
middle band, 167 to 200 um. Placement moves every repair cell that lies inside a bank's halo to
the edge that its driver faces before legalization, and each scan chain crosses row A twice.

4 Results
=========

The figures are listed below. Slack is at ideal clocks, and overflow counts the gcells of the
router's congestion report, not tracks as in earlier records.

===========================================  ========  ========  ========  ========  ========
Figure                                       Start     Channels  Engines   Middle    Mouths
                                                       (kept)    (no)      (kept)    (no)
===========================================  ========  ========  ========  ========  ========
die (mm²)                                    5.796     6.268     6.268     6.268     6.268
utilization (%)                              47.9      39.4      39.4      39.4      39.4
placement WNS (ns)                           -0.570    -2.088    -6.139    -1.600    -2.517
global-route WNS (ns)                        -3.910    -5.231    -14.155   -5.462    -0.019
overflowing gcells, all                      2,090     896       2,773     0         607
overflowing gcells, middle band              385       630       1,106     0         447
===========================================  ========  ========  ========  ========  ========

"Engines" held the gather engines in the east column and the east end of the middle band by an
inclusive region. It stretched each engine over 2 mm, lost 4 ns of slack and moved the overflow
into the east column, and was dropped. "Mouths" kept placement out of the middle band above each
inner channel. It ran with the clock tree in the flow, so its global-route figures are those after
the tree. The same flow without it overflowed in 162 gcells on its first route and in none after
repair, while with it 607 gcells overflowed after repair, in the blocked mouths, and the idea was
dropped too.

The kept floorplan reports the following (``build/flow/reports/1_floorplan_regions.txt``)::

    utilization  39.4 % of 2531991 um2
    across row A 483 nets, shared among the channels
    write_1         223          -      115.9      117.0
    read_1          151          -       78.5       79.2
    middle          230      79943      167.4      199.8

5 After the clock tree
======================

With the clock tree in the flow, wire estimates taken from the slow corner's extraction rules
(record ``layout_routed``) and design repair held a third under the transition limit, the global
route after the tree overflowed again in 349 gcells: 117 vertical ones at the foot of the second
write channel, above the core clock's pin, and 232 in the middle band at the mouths of the inner
channels. The crossing nets gather at the channels nearest the trigger table and the crossbar in
the middle of the die, above the even share that the sizing gives each channel. Taking 65% of the
tracks in place of 70% widened every channel by about 8% and cleared the overflow, at 36.9%
utilization on a die of 3,209 x 2,007 um (6.442 mm²).

6 Open and unchecked
====================

- Utilization is 36.9% against the specification's 55%, and stands in ``signoff/pending``. The
  netlist of the present RTL, 84,208 cells, overflowed again at 65% in the middle band (848
  gcells), and the share is now 60%, which gives 37.1% (record ``layout_routed``).
- The crossing nets are shared evenly among the channels. Their real share follows the placement
  of the trigger table and crossbar, and a sizing by place could give the outer channels less.
- Runs of columns 1 to 4 routed before the clock tree, so their slack is at ideal clocks on
  estimated wires.
