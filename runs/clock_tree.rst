.. ----------------------------------------------------------------------------
.. clock_tree.rst: the core clock's tree on the layout of 97f9ec3, its heavy nets and its tail
.. ----------------------------------------------------------------------------

=====================================
Core clock tree: heavy nets and tail
=====================================

1 Starting point
================

On the routed layout of commit 97f9ec3 the core clock's insertion delay reached 4.50 ns at the
slow corner against the specification's 4.0 ns (mean 3.58 ns), its slew reached 1.012 ns at five
clock-gate pins against 1.0 ns, the clock-pin slew at the typical corner reached 153 ps against
150 ps, and the sign-off's clocks check found 45 port registers more than 0.5 ns from the mean
(run record ``signoff_third``). Two register-file ends missed setup by 0.092 ns.

The timing of the routed layout at the slow corner on its extracted wires (the flow's own
reading, identical to the sign-off's extraction) showed the cause of the tail:

- The quarter-level buffer ``clock_branch_1_2`` drove 0.612 pF: its four children and ten fanned
  trigger-table gates that hang on its net spread over its quarter. It took 1.06 ns and passed
  0.93 ns of slew to its children, which then took 1.05 ns each. The flops under it were clocked
  up to 4.50 ns, the rest of the die at 3.4 to 3.9 ns.
- The loads of the 84 trunk and quarter nets ranged from 0.035 to 0.612 pF, and their buffers'
  delays from 0.34 to 1.06 ns; the placement estimate of each load was 10 to 50% under the routed
  one, and up to 2.5 times under for nets to gates far from their buffer.
- The worst clock pin at the typical corner sat at the far end of one leaf of 16 flops
  (estimated slew 0.238 ns at the slow corner; the next leaf 0.231 ns).
- The two setup ends run from ``u_reg_file.increment`` flops, registered beside their sources in
  the south band or the middle band's east end, through an 8-bit ripple of full adders (0.77 ns
  each at the slow corner) to their counters in the middle band's west. Their counters' gates
  have fan-out buffers and hang on a trunk net, so their flops are clocked early.

2 Changes
=========

Each run below rebuilt the layout from the placement of 97f9ec3 (clock tree, routing, antenna and
ECO stages, extraction) at 8 threads unless named; all other settings as 97f9ec3.

===  ==========================================================================================
Run  Change of the clock tree stage (``flow/cts.tcl``)
===  ==========================================================================================
A    a trunk buffer with more than four loads and over 0.25 pF of estimated load gets a copy
     beside it, driven from the same net, its loads halved by place; a leaf whose furthest pin
     has over 0.20 ns of estimated slew is halved, each half with its leaf at its middle; all 29
     counter gates clocked through two clkbuf_2
B    as A, with the trunk's limit at 0.18 pF, gate fan-out buffers at 0.18 pF and item buffers at
     0.10 pF split too, and only the 24 counter gates that hang on a trunk net clocked later
     (commit 788620d)
C    as B, with the limit at 0.13 pF, trunk buffers split wherever their loads spread over
     150 um (not only with more than four loads), five rounds of splitting
D    as B, with trunk buffers also split where their loads spread over 600 um, five rounds
     (7 threads)
E    as B, with fanned gates over 400 um from their quarter's buffer, and nearer the buffer one
     level up, clocked from a clkbuf_16 beside them on that higher net (9 such buffers)
F    as B, with a split trunk buffer whose half holds clock gates alone (no buffer of the tree)
     standing at the middle of that half, fed by a branch of its parent's wire
G    as B, with the fanned gates that lie over 800 um from their second-level buffer but within
     150 um of the box of the first-level net above it clocked from a clkbuf_16 at their own
     middle on that first-level net (24 gates, as many stages from the pin as before)
H    as G, with the gates that the leaf splits left with more than four leaves given fan-out
     buffers and hung one level higher (10 gates)
I    as G, without the trunk buffer: the root at the pin drives the first-level buffers at the
     middle of all items itself, one stage fewer for every sink
===  ==========================================================================================

Runs F to I started from the placement of 788620d on 2026-12-26, at 8 threads; their changes
were not committed to the project's scripts.

3 Figures
=========

Routed layout, slow corner on the extracted wires unless named; the clock figures come from the
project's clock report (``make clocks``), the setup and hold figures from the flow's final timing.

=====================================  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
Figure                                 97f9ec3  A        B        C        D        E        F        G        H        I
=====================================  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
Setup WNS                              -0.093   +0.017   +0.138   -0.526   -1.864   -0.013   +0.153   +0.086   +0.163   +0.237
Hold WNS, fast corner                  +0.042   +0.077   +0.073   +0.059   n/r      +0.070   +0.073   +0.067   +0.059   +0.051
Insertion, latest sink (ns)            4.504    4.348    4.239    4.390    4.330    4.296    4.397    4.001    4.798    3.961
Insertion, mean (ns)                   3.578    3.503    3.491    3.553    n/r      3.563    3.607    3.490    3.519    3.240
Insertion, earliest sink (ns)          2.933    2.944    2.979    2.974    n/r      2.571    2.918    2.874    2.873    2.638
Tree slew, slow corner (ns)            1.012    0.759    0.757    0.893    n/r      n/r      1.052    0.662    1.571    0.735
Clock-pin slew, typical corner (ps)    153      123      128      127      n/r      n/r      127      124      n/r      133
Nets over 1.0 ns of transition         95       135      124      185      n/r      24       119      117      195      138
=====================================  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

n/r: not read; the run was set aside on its setup figure or insertion first. The latest sink of
run A was a counter flop (the late stages on every counter gate overshot, 4.35 ns), of run B a
trigger-table entry flop behind ``clock_branch_3_0_s2``, whose net to five gates 1,160 um away
reached 0.463 pF against 0.317 pF estimated, of run E an index entry flop of channel 19.

Run F came from a reading of run B's tail on its routed layout (slow corner, extracted wires).
The five late gates sit at (1,658, 734) and (2,115, 750) um, 170 um from the first-level buffer
``clock_branch_3`` at (1,635, 573) that feeds their quarter, but they were clocked through its
wire to the quarter's middle at (2,465, 1,077) and back on ``clock_branch_3_0_s2``'s net, 2,067 um
of routed wire and 1.015 ns. After them came an index entry of channel 19 (4.019 ns, its gate
stage 0.771 ns on 0.113 pF) and a trigger-table entry under ``clock_branch_3_0_s1`` (3.976 ns);
327 sinks were over 3.9 ns. Run F moved the split buffers of gates alone to their gates. It cut
the second level's worst stage to 0.902 ns, but the buffers so moved turned each first-level
wire into a tree across its quarter: ``clock_branch_1``'s net grew to 2,946 um and 0.624 pF, the
first level's worst stage to 1.069 ns, and the tree's slew to 1.052 ns at seven pins, over the
1.0 ns limit. Its latest sink, a register-file counter flop, stood at 4.397 ns; F was not taken.

Run G moved only the fanned gates that lie beside a first-level wire (within 150 um of the box
of its buffer and loads) and far from their second-level buffer (over 800 um), 24 of them, onto
a clkbuf_16 of their own on that wire. The trigger-table tail went (second level's worst stage
0.871 ns), the tree's slew fell to 0.662 ns, and the latest sink became the index entry of
channel 19 at 4.001 ns, 1 ps over: its gate drove five leaves, the fifth from a leaf split after
the gate was judged, on 0.109 pF in 0.761 ns. Run H gave such gates fan-out buffers and hung
them a level higher; channel 19 fell to 3.946 ns, but the ten gates so moved loaded their
second-level nets (an index entry of channel 4 rose to 4.051 ns), and one fan-out buffer of a
trigger-table gate was legalised 450 um from its gate, which left that gate driving 0.350 pF at
1.571 ns of slew (4.798 ns); H was not taken.

The tail that G left is spread over many branches (the latest sinks of the next nine branches
lay within 0.1 ns of it), so run I took the same time from every sink instead: the trunk buffer at the
middle of the die took 0.438 ns on a net of 0.129 pF, and the root's wire to it 0.366 ns. In I
the root drives the first-level buffers itself, 0.237 pF in 0.496 ns with 0.371 ns of slew,
which costs the first level 0.07 ns (0.802 ns mean) and saves every sink about 0.25 ns: mean
3.240 ns, latest 3.961 ns (an index entry of channel 19 behind a first-level net of 0.461 pF),
setup +0.237 ns, hold +0.051 ns at the fast corner, tree slew 0.735 ns and clock pins 133 ps at
the typical corner.

Stage delay by level of run B, from a stage's input to its loads' inputs (``make clocks``, the
table at the end of ``clocks_6_final_func_slow.txt``):

=========================  ======  ========  ========  ==========
Level                      Stages  Mean ns   Max ns    Slew ns
=========================  ======  ========  ========  ==========
Root at the pin            1       0.365     0.365     0.213
Trunk                      1       0.436     0.436     0.217
Quarter level 1            14      0.735     0.796     0.621
Quarter level 2            63      0.692     1.047     0.707
Quarter level 3            111     0.512     0.663     0.455
Late stage                 48      0.241     0.312     0.100
Clock gate                 469     0.478     0.771     0.522
Item buffer                405     0.396     0.598     0.353
Gate fan-out               373     0.355     0.660     0.552
Bank feed                  24      0.283     0.355     0.065
Leaf                       3235    0.313     0.486     0.206
=========================  ======  ========  ========  ==========

The sign-off's clocks check alone on the layout of run B (``signoff run --only clocks``, 1,063 s)
found no port register more than 0.5 ns from the mean and no clock pin over 150 ps at the typical
corner: both pending rows were reported as matching nothing.

4 Result
========

Run B is the layout of record from commit 788620d on. It met setup (+0.138 ns), the tree's slew
(0.757 ns), the clock-pin slew (128 ps) and the port skew, and took the insertion from 4.50 to
4.24 ns. 88 of 21,692 sinks stay over 4.0 ns, the flops of three trigger-table entries whose gates
lie near the middle of the die, on the net of a quarter-level buffer that stands 1,160 um away.

The two runs that split more (C, D) loaded the four first-level buffers with the copies below
them (0.825 ns mean at level 1 in run C) and lost 0.5 to 1.9 ns of setup. Run E, which clocks
far gates from a buffer beside them one level up, cut the second level's worst stage from 1.047
to 0.863 ns, but the tail moved to an index entry (4.296 ns), the earliest sink fell to 2.571 ns
and setup missed by 0.013 ns; it was not taken. Run F, which moved buffers of gates alone to
their gates, lost more on the first level than it gained on the second (4.397 ns).

Run I met the limit on the first stepping (3.961 ns) with more setup in hand (+0.237 ns), but the
second stepping's ECO (``make stepping2``) on it did not close, in four tries:

=========================================================  ==========  ==========  ===========  =========
ECO on run I                                               Setup WNS   Fast hold   Nets over    Added
                                                                                   1.0 ns
=========================================================  ==========  ==========  ===========  =========
scripts of 5b27ebd (0.05 ns of setup in hand)              -0.079      +0.042      0            490
0.25 ns in hand in every stage                             +0.170      +0.033      7            426
0.25 ns in the transition repair, 0.05 ns after            -0.337      +0.039      3            440
scripts of 5b27ebd, transition repair keeping 0.5% of the    -0.527      +0.034      5            723
period in hand for fill
=========================================================  ==========  ==========  ===========  =========

In the first, the transition repair on the router's extraction left setup at +0.084 ns, which
the sign-off's wires read as -0.079 ns, on a path from ``u_trigger_table.oldest_first`` to an
engine's ``info_length`` through two of its repeaters (buf_16 on 0.378 and 0.327 pF); the setup
step, by sizes alone, found nothing to gain. In the second, the later stages took out the
repeaters that cost setup below 0.25 ns and left seven nets over the limit. In the third, the
last repair stage read +0.065 ns with one net over, and the figures -0.337 ns after the last
antenna stage's 15 diodes. In the fourth, which read the wires heavier while repairing, the last
repair stage read +0.058 ns and the figures -0.527 ns. The repair stage's own reading took no
wires for the nets that it made; timed afterwards on the sign-off's wires, the fourth try's last
repair stage was already at -0.528 ns, made by one of its repeaters whose output the router took
3.3 mm round bank 3, and the last antenna stage moved setup by 1 ps (run record
``stage_timing``). The earlier reading of these two tries, that the last antenna stage decided
them, was wrong for the fourth; the third's stages were not kept. Run G's ECO closed with the scripts of 5b27ebd (setup
+0.090 ns, hold +0.033 ns at the fast corner, no net over 1.0 ns, 421 instances added, 0 moved).

Up to release 1.0, neither G nor I became the layout of record: I needed an ECO that holds setup
on its layout, and
G, whose insertion stays 1 ps over the limit, would have meant building and signing off both
steppings again for a figure that still misses. Their changes, as the table of section 2 gives
them, were not in release 1.0's scripts. With the
clock-gate split of the RTL (section 2.3
of the Implementation Specification, 5.01 to 4.50 ns), these are the attempts at the 4.0 ns
insertion on this die; up to release 1.1 the row ``clock_insertion`` in ``signoff/pending`` held
the figure of run B and named run I. What limited it: the first two quarter levels carry the clock 1.3 to 1.6 mm from the
middle of the die on single clkbuf_16 stages of 0.7 to 1.0 ns at the slow corner, whose loads the
placement estimate reads 1.5 to 2.5 times low. The routed wires of those levels carry about
0.24 fF per um. By the slow corner's Liberty table (input slew 0.22 ns), a clkbuf_16 takes about
0.29 ns plus 1.03 ns per pF, so a repeater at the middle of a long wire costs more than it saves:
two stages of 0.18 pF take 0.95 ns, one of 0.36 pF 0.66 ns. What served was to shorten the
wires that run to a quarter's middle and back to gates near their parent (run G) and to take the
trunk stage out of every path (run I); what is left is a second-stepping ECO that keeps setup on
that layout.

5 Run I in the project's scripts
================================

Run I's tree is the clock tree stage of the project's scripts from release 1.1 on (``flow/cts.tcl``
with ``CLOCK_NEAR_FAR`` = 800 um and ``CLOCK_NEAR_DIST`` = 150 um). Rebuilt by them from the
placement of 788620d on 2026-12-26, at 8 threads, the first stepping came out as run I had:
latest sink 3.961 ns, mean 3.240 ns, tree slew 0.735 ns at the slow corner, setup +0.237 ns and
hold +0.051 ns on the sign-off's wires. The last antenna stage that the first stepping gained
(run record ``stage_timing``) then moved hold at the fast corner to +0.043 ns and left the tree as
it was.

The flow's clock report holds the latest sink to 4.0 ns less 0.02 ns. The margin is for what the
second stepping changes around the frozen tree, and for the spread between builds of one tree:
on the layout of 788620d the latest sink moved from 4.239 to 4.245 ns between the steppings
(6 ps), on that of release 1.1 from 3.961 to 3.973 ns (12 ps, the second stepping of run C in run
record ``stage_timing``), and the two builds of run I's tree from one placement gave the same
3.961 ns. 0.02 ns covers the larger spread with 8 ps to spare. Release 1.1 keeps 0.039 ns under
4.0 ns in the first stepping and 0.027 ns in the second.

The clock reports of release 1.1 (``make clocks clocks-stepping2``, slow corner): latest sink 3.961
and 3.973 ns, mean 3.240 and 3.242 ns, tree slew 0.735 and 0.734 ns; at the typical corner the
clock pins reach 133 ps in both steppings, against 150 ps. Every check of both reports passed in
both modes at the three corners.

