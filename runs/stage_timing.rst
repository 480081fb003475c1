.. ----------------------------------------------------------------------------
.. stage_timing.rst: every routed stage of both steppings timed on the sign-off's wires
.. ----------------------------------------------------------------------------

=====================================================
Every routed stage timed on the sign-off's wires
=====================================================

1 Starting point
================

Up to commit a83fa15 the layout was timed on the sign-off's extraction only at its end: the
first stepping's figures on ``6_final``, the second stepping's on ``roir_eco``. The stages in
between were judged by the router's own extraction or by estimates. On run I's layout (run record
``clock_tree``) the second stepping's ECO missed setup in four tries, and the record said that
in the last two the final antenna stage, which routes after the last repair, had turned a met
setup (+0.065 and +0.058 ns) into the miss. Those two figures were the repair stage's own,
read with the sign-off's parasitics of the stage before for the nets that it kept and with no
wires at all for the nets that it made.

2 Run I's last two stages on the sign-off's wires
==================================================

The fourth try's database was kept (the layout of run I, ECO scripts of 5b27ebd with 0.5% of
the period kept for fill). Its last repair stage ``7_5_repair`` was extracted as the sign-off
extracts and timed, on 2026-12-26, with the script of this change (``eco/timing.tcl``):

==============  ==========  =========  =========  ===========  ============  =======
Stage           Setup WNS   Hold slow  Hold fast  Nets over    Antenna nets  Added
                slow                              1.0 ns
==============  ==========  =========  =========  ===========  ============  =======
7_5_repair      -0.528      +0.274     +0.034     5            28            692
roir_eco        -0.527      +0.272     +0.034     5            0             723
==============  ==========  =========  =========  ===========  ============  =======

So the miss was there before the last antenna stage, whose 29 diodes and two antenna buffers
moved setup by 1 ps. The record's reading was wrong; the third try's database was not kept, so
its stages cannot be separated now.

The cause is one repeater of the last repair. ``eco_repeater86866`` (buf_16) was put halfway
along the net of ``rebuffer10052`` to four ``o22ai_1`` gates of the engines, in the channel
between banks 3 and 4 at (2169, 708) um. The placement's estimate of its output net was
0.151 pF, and with it the repair read the worst path through it at +0.303 ns. The channel north of
it was full, and the router took the output 3.3 mm round, south to the die's edge at y = 155 um,
west to x = 1,628 um and back north above bank 3: 0.683 pF, whose far end made the ``o22ai_1``
take 1.52 ns. Setup through it came to -0.528 ns. The estimate from the global route's guides
read 0.20 pF: the detour was the detailed router's.

The 28 nets that the antenna check of ``7_5_repair`` named, and that the last antenna stage
mended with diodes, all had wires changed by ``7_5_repair`` (their DEF routes differ from
``7_4_antenna``'s):

==================================================================  =====  ===================
Class                                                               Nets   Worst slack through
==================================================================  =====  ===================
input of a repeater of that stage (the cut net routed anew)         2      1.879 ns
a bank's data input (``din0``), routed anew with 150 to 180 um of   2      3.309 ns
met1 and met2 into the pin
a neighbour that the stage's routing tore up and routed again with  24     1.022 ns
``-skip_antennas``, losing the met4 jumper that had broken its long
met1 to met3 run (for example ``_01792_``: the same 235 um, the
jumper at x = 2,115 um gone)
==================================================================  =====  ===================

None of them was timing-critical: the least slack through any of the 28 was 1.022 ns
(``eco_repeater_net67663``), and none of them lay on the failing path.

3 Changes
=========

- Every routed stage of both steppings is extracted as the sign-off extracts it, checked for
  antennas by OpenROAD's check of its DEF, and timed (``flow/stage_timing.tcl``,
  ``eco/timing.tcl``); the stages' lines make ``reports/stages.txt`` of each stepping, and the
  final figures wait for all of them.
- The final figures are the last step of each stepping and fail on setup or hold under 0 at
  either corner, on a net over an antenna rule, and in the second stepping on a net over 1.0 ns
  or the 2% budget passed. ``make signoff`` needs both, so a miss stops the build before the
  sign-off. Each verdict is seen to fail on a bad input (``make final-negative``,
  ``make figures-stepping2-negative``).
- The repair stages on the sign-off's wires put a repeater at the middle of the net's routed wire
  between the driver and the cut loads (the shortest way through the wire's shapes, else through
  the global route's guides), where they put it at the Manhattan middle of the guides. After
  routing, the router extracts the stage, and a repeater of the stage that leaves a path through
  it under the setup floor is taken out again and its net routed anew, in up to two rounds. Before
  routing, a repeater is taken out at once only where it reads more than 0.5 ns under the floor,
  since the session reads the cut net with its old wires whole.
- The repair and antenna stages of the second stepping route with the router's own antenna repair,
  where they skipped it. The detailed router tears up neighbours of the nets that it routes and
  routes them again without the jumpers that broke their long runs; with its repair it puts them
  back. On the layout of release 1.1, with the repair skipped, the repair stages left 62, 6 and 4
  nets over the rule and the antenna stages did not end at none in three rounds (section 5); with
  it, ``7_5_repair`` left none where it had left 6 (6 jumpers put in), and ``7_8_antenna`` none
  where it had left 2.
- The clock tree's nets are fixed while a stage of the second stepping routes. The detailed router
  otherwise tore up clock nets beside the nets it routed and took out the jumpers that kept them
  under the antenna rule: the first repair stage on run I's layout put two clock nets over it,
  whose diodes the kept nets then refused.
- The second stepping has one more repair stage on the sign-off's wires of the last antenna stage
  (``7_7_repair``) and an antenna stage for what it routes (``7_8_antenna``): the loop's fixed
  bound. The first stepping has a last antenna stage (``5_8_antenna``) after the one whose repair
  may undo a gate that it made larger.
- The transition repair of the second stepping keeps 0.15 ns of setup in hand by the router's
  extraction, where it kept 0.05 ns, and may run the router's further rounds (section 4).

4 Transition repair of the second stepping on run I's layout
============================================================

The first stage of the second stepping repairs the nets over the 1.0 ns transition limit on the
router's rounds, which route and extract again and undo a round that loses. Started from the
first stepping of run I on 2026-12-26, at 8 threads, each result then extracted as the sign-off
extracts and timed (``eco/timing.tcl``):

==========================  =====================  ==============================
Setup kept in hand          Router's extraction    Sign-off's wires
==========================  =====================  ==============================
0.05 ns (scripts of         +0.084 ns, 0 over,     -0.078 ns, 6 nets over 1.0 ns
5b27ebd)                    442 added
0.15 ns                     +0.185 ns, 0 over,     +0.134 ns, 15 nets over
                            300 added
0.25 ns                     +0.311 ns, 39 over,    +0.237 ns, 55 nets over
                            289 added
==========================  =====================  ==============================

At 0.05 and 0.25 ns the further rounds of the router's repair (``-rounds 6 -more_rounds``) gave
the same result as its two rounds of 5b27ebd, cell for cell; at 0.15 ns the repair ran nine rounds,
of which it undid those that lost, and brought the 367 pins over its targets to none. The two
rounds alone were not run at 0.15 ns.

With 0.05 ns in hand the later stages held the miss (-0.079 ns after ``7_5_repair``), since the
setup repair on the sign-off's wires works by sizes alone and found nothing to gain on the
failing paths, from the trigger table's ``oldest_first`` and ``group_start`` to the engines'
``info_length`` and ``info_start`` through the stage's repeaters. 0.15 ns was taken.

5 Runs toward the second stepping of release 1.1
================================================

Each run below rebuilt the second stepping from the first stepping of release 1.1 (run I's tree in
the project's scripts, section 6), at 8 threads on 2026-12-26, and timed every stage as section 3
describes. Figures at the end are those of ``roir_eco`` on the sign-off's wires (rows
``stage_eco_a`` to ``stage_eco_c`` of ``runs/runs.csv``). Runs A and B ran the scripts of commit
dcef05e with the changes named, which were not committed as they stood; run C is commit 7c19731.

===  ====================================================  ===========  ========  ==========  =======
Run  Scripts                                               Setup slow   Nets over  Antenna     Added
                                                                        1.0 ns     nets
===  ====================================================  ===========  ========  ==========  =======
A    repeaters at the Manhattan middle of the guides,      +0.225 ns    2         0           397
     repair and antenna stages routing without the
     router's antenna repair
B    A, with repeaters at the middle of the routed wire    +0.183 ns    0         2           388
     and taken out before routing only 0.5 ns under the
     floor; a buffer where an earlier diode did not serve
C    B, with the router's antenna repair in every stage    +0.184 ns    0         0           321
===  ====================================================  ===========  ========  ==========  =======

In run A the closing repair (``7_7_repair``) read the repeaters for the last two nets over the limit
0.2 and 0.4 ns under its floor, with the cut nets' old wires whole, and took them out: a net of
``rebuffer3811`` (inv_16) whose 2.46 mm of wire ran from above bank 3 round its west and south sides
to a load in the channel between banks 3 and 4 (1.332 ns), and a bank 3 address pin behind a buf_1
(1.047 ns). Tried by hand on the database of ``7_6_antenna``, the same stage with the repeaters at
the middle of their routed wires, at (1637, 211) and (1580, 606) um, met setup by 0.242 ns and left
no net over 1.0 ns by the router's extraction. In run B the antenna stages left 6, 1, 4 and 2
nets over the rule in turn: the repairs' routing took jumpers out of nets that they had not
changed, and a second diode on a net whose first had not served did not serve either. Run C is the
second stepping of release 1.1.

6 Both steppings of release 1.1, stage by stage
===============================================

Both steppings were built by the scripts of commit 7c19731 from the placement of 788620d on
2026-12-26 at 8 threads (run C for the second; rows ``stage_first`` and ``stage_eco_c``). Columns: worst setup slack at the slow and fast corners, worst
hold slack at the slow and fast corners (the second stepping's with its 0.06 ns of hold
uncertainty), nets over the transition limits, nets over an antenna rule by OpenROAD's check of
the stage's DEF, and instances (the second stepping's added, moved and resized against the first).

First stepping (``build/flow/reports/stages.txt``):

::

    stage        setup (slow, fast)  hold (slow, fast)  over1.5  over1.0  antenna  instances
    5_3_route     0.021   2.741       0.305   0.063        12      177       80     156397
    5_4_antenna   0.240   2.741       0.293   0.048         0      163       13     156563
    5_5_antenna   0.239   2.741       0.297   0.051         0      138        5     156778
    5_6_eco       0.239   2.741       0.297   0.051         0      138        5     156778
    5_7_antenna   0.237   2.740       0.297   0.051         0      138        1     156793
    5_8_antenna   0.237   2.740       0.297   0.043         0      138        0     156793
    6_final       0.237   2.740       0.297   0.043         0      138        0     156793

Second stepping (``build/eco/reports/stages.txt``):

::

    stage        setup (slow, fast)  hold (slow, fast)  over1.0  antenna  added  moved  resized
    7_1_design    0.234   2.742       0.278   0.031        79        3    193      0        0
    7_2_repair    0.180   2.741       0.268   0.032         7        5    297      0       57
    7_3_antenna   0.181   2.740       0.269   0.032         7        0    305      0       57
    7_4_antenna   0.181   2.740       0.269   0.032         7        0    305      0       57
    7_5_repair    0.184   2.740       0.268   0.032         0        0    321      0       58
    7_6_antenna   0.184   2.740       0.268   0.032         0        0    321      0       58
    7_7_repair    0.184   2.740       0.268   0.032         0        0    321      0       58
    7_8_antenna   0.184   2.740       0.268   0.032         0        0    321      0       58
    roir_eco      0.184   2.740       0.268   0.032         0        0    321      0       58

The first stepping's last antenna stage (``5_8_antenna``) mended the one net that ``5_7_antenna``
had left (the input buffer of ``scan_in[8]``, which the repair after that stage's antenna buffers
had sized back down) and took hold at the fast corner from +0.051 to +0.043 ns. In the second
stepping no antenna stage moved setup or hold by more than 1 ps, and from ``7_5_repair`` on no
stage left a net over either limit, so the loop's second round changed nothing. The second
stepping's figures (``make stepping2``): setup +0.184 ns, hold +0.032 ns at the fast corner, no net
over 1.0 ns or an antenna rule, 321 instances added (1.0% of the 2% budget; 17 of them diodes, 7 from
the antenna stages and 10 from the router's antenna repair), none moved, 58 resized. Hold buffers take 1.00% of the cell area in the first
stepping and 0.99% in the second (``make hold-share hold-share-stepping2``), against 2%.

