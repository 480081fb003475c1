Outline: floorplans at the 55% outline and the die that routed
===============================================================

The specification's goals set the die at 5.70 mm² (55% starting utilization of the frozen RTL's
1,046,828 um² of scan-replaced cells, 3,019 x 1,888 um) and its aspect at 1.6:1. The layout of
810282a stood at 6.587 mm² and 38.4%, since its channels had been sized from estimated net counts.
All runs below start from the netlist of 59f7516 (the trigger table's split region gates, 91,122
cells) and stop at global route, where each floorplan is judged by its overflow (tracks over
capacity summed over the gcells, from the flow's congestion report) and its slack. Runs took 4 to
5 minutes each on 4 threads. The global-route congestion pictures come from
flow/congestion_picture.py (banks grey, overflowed gcells red, at most the 20,000 gcells that
the router's report lists) and stand in runs/images as outline_A1.png, outline_A2.png,
outline_A3.png and outline_F14.png.

1 Demand measured on the routed layout
--------------------------------------

The congestion report of 810282a gives the share of met2 and met4 in use in each channel beside
row A. Times the channel's tracks, that is 1,579 tracks used across row A, about the 1,572 tracks
that 511 um of channels offer at the 55% outline (met2 at 0.46 um, met4 at 0.92 um with 17% taken
by straps). The bands at that outline are 510 um tall and would hold the 1.2 mm² of placed cells
at 78%, so about a fifth of the cells must go into the channels, whose tracks they then take for
their own nets. No arrangement of the two bank rows changes these sums, and the three floorplans
below test whether moving units or pins lowers the demand enough.

2 Three floorplans at the 55% outline
-------------------------------------

The table below gives the three attempts, all at 3,019.44 x 1,887.68 um (5.700 mm², 1.600:1).

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - Run
     - Floorplan
     - Overflow
     - Row A channels, met4
     - Middle band
     - WNS (ns)
   * - A1
     - the plan's arrangement, channels shared by measured demand (43.7 to 101.2 um), south band
       305 um, middle band 181.5 um, cells allowed in the channels but for 40 um at each mouth
     - 4,205
     - 132 to 141%
     - 1,039
     - -3.10
   * - A2
     - as A1, with the register port and register file moved to the south band's west end and
       their pins beside it, since 287 of the 470 nets across row A belong to the register file
     - 4,017
     - 104 to 147%
     - 1,070
     - -2.66
   * - A3
     - banks stacked: row B's RW controls face south across a 44 um band, every unit in the south
       band and the channels, register and lane pins beside the south band
     - 3,763
     - 119 to 142%
     - 1,389
     - -1.86

In A1 the channels beside row A ran at 132 to 141% of their met4 and 91 to 98% of their met2, and
the middle band overflowed where the gather engines, now without an east column, sat at 66%
density. A2 removed the register file's nets from row A, but the cells that the south band could
not hold took their place in the channels, and the total fell by 5%. A3 moved the crossings from
row A's channels to the thin band between the rows, which overflowed by 1,389 where row B's write
controls and row A's read controls meet it. None came near a route, so the 55% outline stands in
the pending list.

3 Sizing the die that routes
----------------------------

The later runs keep the plan's arrangement (A1) and grow the die at 1.6:1. Each was reasoned from
the run before it, as below.

.. list-table::
   :header-rows: 1
   :widths: 8 10 46 12 12 12

   * - Run
     - Die (mm²)
     - Change and reason
     - Overflow
     - Middle band
     - WNS (ns)
   * - F1
     - 6.153
     - channels free of cells, since A1 to A3 showed that cells there take the crossing tracks
     - 672
     - 434
     - -1.32
   * - F2
     - 6.339
     - as F1, larger; the extra height went to the south band and the middle band kept 173 um
     - 1,629
     - 619
     - -3.23
   * - F3
     - 6.153
     - A3's stacked rows with a 60 um band, at F1's size
     - 2,989
     - 1,027
     - -1.73
   * - F4 to F6
     - 6.153 to 6.407
     - row B's channels opened to cells to relieve the middle band
     - 3,418 to 4,859
     - 1,402 to 2,195
     - -2.19 to -4.25
   * - F7, F8
     - 6.272, 6.407
     - channels closed again, height beyond the south band's least size given to the middle band
     - 1,805, 173
     - 629, 173
     - -3.96, -0.91
   * - F10
     - 6.407
     - east channel taken at the west one's demand, since the engines left it (F8's east channel
       used 21% of met4 while the inner ones ran over 110%), and the freed width given to the
       inner channels
     - 67
     - 67
     - -1.53
   * - F13
     - 6.407
     - as F10 with placement density 0.55 to spread the middle band's cells
     - 115
     - 115
     - -1.05
   * - F14
     - 6.407
     - as F10 with the south band sized at 74% of its rows (368.5 um), so that the middle band
       gets 232.4 um
     - 0
     - 0
     - -1.73
   * - F15
     - 6.407
     - as F14 with placement density 0.55
     - 63
     - 63
     - -1.57

Opening row B's channels (F4 to F6) made things worse: their cells routed their own nets in met4,
which rose from 11 to 31% to 86 to 120% there, and the middle band lost the rows that it had drawn
on. The F10 overflow lay in short columns of the middle band at the corners of the bank columns,
where every net from a channel turns into the band, and a taller middle band cleared it. F12, at
6.548 mm² with F10's shares and a 238 um middle band, still overflowed by 321, and F15 by 63, so
F14 is a narrow pass and the spread of these figures from one placement to the next is about
100 gcell tracks.

F14 was routed to the end. It routed with no violations, but its final timing, on the router's
own extraction, missed setup by 0.51 ns (71.9 ns in all), and its clock tree reached 5.5 ns of
insertion and 1.26 ns of slew. The south band, sized at 74% of its rows, did not hold the south units: about a
tenth of them went north of row A, so that paths of one index crossed the bank row twice, and
clock gates stood over row A between flops on both sides of it.

4 The die of the layout
-----------------------

The last runs go back to the size of 810282a, with the south band sized for its units and the
middle band given the rest. They are listed below, each routed to the end unless it overflowed.

.. list-table::
   :header-rows: 1
   :widths: 8 46 12 17 17

   * - Run
     - Change and reason
     - Overflow
     - Global route WNS (ns)
     - Final setup, hold (ns)
   * - G1
     - 6.598 mm², south band at 65% (412 um), middle 218.6 um, channels as 810282a's demand with
       the east column closed to cells
     - 295
     - -2.17
     - not routed
   * - G2
     - as G1, east channel at the west one's demand and the engines in the middle band
     - 0
     - -3.24
     - -3.55, -0.11
   * - G2 fenced
     - as G2, the south units held in the south band by a placement region, since G2's worst
       path crossed row A twice
     - 4,278
     - -5.56
     - not routed
   * - H1
     - G1 with the east column open to cells, as at 810282a
     - 270
     - -1.50
     - not routed
   * - H2
     - H1 with the south band at 68% (394.5 um) and the middle band 236.3 um
     - 0
     - -1.50
     - -0.32, -0.02
   * - H3
     - H1 with the south band at 71% (378.2 um) and the middle band 252.5 um
     - 0
     - -0.69
     - -0.10, -0.03

G2's final miss came from one index whose logic the placer had split across row A. Holding the
south units in the south band (G2 fenced) made it far worse, since the trigger table's nets to the
engines and the register file's to the indexes then all crossed row A, at 150 to 170% of the
channels' met4. H1's overflow lay in columns of the middle band's east end at the met4 straps,
where the read data converge on the engines; the taller middle bands of H2 and H3 cleared it.
G2 also showed that the ECO stage's moves of the register file's increment flops, 2.4 to 3.5 mm
to their loads, left their logic input and scan input unbuffered at 0.6 to 0.8 pF (-13.5 ns at
first); the stage now moves a flop only when both come from flops within 500 um of its new place.

H3 is taken for the layout: 3,247.14 x 2,031.84 um (6.598 mm², 1.598:1), 38.3% starting
utilization, channels of 63.1, 118.8, 96.8, 146.3, 97.7, 97.2 and 118.8 um, south band 378.2 um,
middle band 252.5 um, north channel 24.0 um. Its small final misses came from an antenna buffer
added after the last repair, and the ECO stage now follows the first two antenna stages. The die
is 0.011 mm² larger than that of 810282a. The 55% outline and the 5.70 mm² goal stay open in the
pending list with this figure.

5 Not run
---------

A floorplan with the banks turned back to R0 does not fit (four banks take 2,732 um of the 3,010
um core), and three rows of four turned banks are 2,049 um tall against 1,877 um. Routing signals
over the banks on met5 is outside the specification's routing limits (met4 top layer). These were
judged by arithmetic and not run.
