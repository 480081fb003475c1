.. ----------------------------------------------------------------------------
.. eco_second.rst: second-stepping ECO on the routed layout of 810282a
.. ----------------------------------------------------------------------------

===================================================
Second-stepping ECO on the routed layout of 810282a
===================================================

1 Starting point
================

The second stepping tightens hold uncertainty from 0.04 to 0.06 ns and the transition limit on
core nets from 1.5 to 1.0 ns (Implementation Specification, section 12). Its ECO was run on the
routed first stepping of commit 810282a, the layout of the run of record ``signoff_second``, with
the scripts of commit 19a9978 (``make stepping2 LAYOUT_THREADS=4``, the first stepping's database
taken as built). Every figure below is read on the sign-off's own parasitics: OpenROAD's
extraction of the DEF with the platform LEF and the sign-off's cut resistances, which reproduced
the sign-off's SPEF of 810282a byte for byte.

On those parasitics the first stepping had 225 nets over 1.0 ns at the slow corner in either
mode (243 in the flow's constraints, which leave the scan enable free), the worst at 1.542 ns
at the end of a 1.1 mm wire along the middle band. Most were long wires of the middle band and
the channels between the bank rows, driven by the repair buffers of the first stepping. With
0.06 ns of uncertainty, hold kept +0.009 ns at the fast corner and +0.015 ns at the typical one,
so the added 20 ps exposed no failing end, and setup stood at +0.156 ns.

2 Cause and fix
===============

The router's own extraction reads the routed first stepping faster than the sign-off's (setup
+0.227 against +0.156 ns, 216 nets over 1.0 ns against 243), so every decision of the ECO is made
or checked on the sign-off's parasitics, extracted afresh after each routed stage.

The first trials routed the repairs with the incremental global route. A repair of all 440 nets
over 0.9 ns at once (205 stronger drivers and 434 repeaters at the nets' midpoints) left 50 nets
over 1.0 ns, up to 1.86 ns, and setup at -1.35 ns once routed. The middle band has two or three
free horizontal tracks in a global-route cell, and the incremental route of some 550 nets at once
sent them round through the north channel: a net of 0.4 mm came back as 2.3 mm of wire, most of it
on met4. A trial with the router's own design repair and a plain detailed route did no better
(setup -1.27 ns, 27 nets up to 2.28 ns), since the detailed route's antenna cure hung load gates
on the nets up to 310 um away from them. The router's own routed repair rounds, which place
repeaters where the wires run and take a round back that loses, left 36 nets over the limit with
no margin and 3 (up to 1.023 ns) with a quarter of the slew limit and a tenth of the
capacitance limit in hand, for 617 cells. That is the first stage of the ECO.

The second stage works on the sign-off's parasitics alone and touches only what is left: stronger
drivers where they fit in their place, repeaters on the net's route by its global-route guides
(a repeater at the plain midpoint had landed in a channel off the route and made its net longer),
and hold buffers only at the ends under 20 ps of slack. The router's hold repair otherwise pads
every end near the margin: it added 932 buffers for two ends under it. The antenna stages then
put diodes beside the gates that OpenROAD's check names and let the router join them to the
wires that the nets keep. Routing the named nets again whole took the count from 17 to 10, 4 and
5 over three stages, since every stage moved other wires over the rule; keeping the wires took it
to 0 in one stage, the first stepping's last net at bank 0's ``addr1[5]`` included. No cell of
the first stepping moves in any stage: they are locked, and a stronger driver is taken only where
it fits in the driver's place.

3 Steps
=======

Each stage prints one line for each step, of which these are the main ones. The slack is the
worst over the slow and fast corners in the flow's constraints with the second stepping's
uncertainty, on the parasitics that the stage reads.

::

    eco 7_1_design start      setup   0.155 ns  hold   0.009 ns  over 1.0 ns  243 nets  added     0  moved   0  resized     0  budget 3116
    eco 7_1_design repaired   setup   0.195 ns  hold   0.101 ns  over 1.0 ns    0 nets  added   617  moved   0  resized     0  budget 3116
    eco 7_2_repair start      setup   0.164 ns  hold   0.010 ns  over 1.0 ns    3 nets  added   617  moved   0  resized     0  budget 3116
    eco: 6 drivers made stronger, 18 nets left over the target
    eco 7_2_repair repeaters  setup   0.164 ns  hold   0.010 ns  over 1.0 ns    0 nets  added   635  moved   0  resized     6  budget 3116
    eco 7_2_repair hold       setup   0.164 ns  hold   0.022 ns  over 1.0 ns    0 nets  added   636  moved   0  resized     6  budget 3116
    eco: 17 gate pins over the rule in the antenna report
    eco: 29 diodes and 2 buffers added
    eco roir_eco   final      added   667  moved   0  resized     6  budget 3116

The line ``7_1_design repaired`` is read on the router's extraction, and the next stage's start
line on the sign-off's, which is why 0 nets became 3.

4 Results
=========

The table below gives the figures before and after the ECO, on the sign-off's parasitics, with
0.06 ns of hold uncertainty and the 1.0 ns limit. Before, they were measured with the router's
timer on the sign-off's SPEF of 810282a, in the sign-off's modes, but for setup, which is the
sign-off's own figure of run ``signoff_second``; after, they are the sign-off's
own, from ``signoff run signoff/roir_eco.toml --only slack,electrical,frozen,equiv -j 4 --out
build/signoff/eco-check`` and ``--only placement,antenna,routing,clocks`` on the layout of the
scripts of 19a9978. Of these only ``clocks`` failed (section 6).

=====================================  ====================  ====================  ==========
Figure                                 First stepping        Second stepping       Limit
=====================================  ====================  ====================  ==========
Nets over 1.0 ns, slow corner          225 (worst 1.542 ns)  0 (worst 0.946 ns)    0
Setup WNS, slow corner                 +0.156 ns             +0.165 ns             0
Hold WNS, fast corner, func and shift  +0.009 ns             +0.022 ns             0
Hold WNS, typical corner               +0.015 ns             +0.016 ns             0
Hold WNS, slow corner                  +0.162 ns             +0.163 ns             0
Instances added                        \-                    667 (628 cells, 39    \-
                                                             diodes)
Instances moved                        \-                    0                     \-
Added and moved, of 155,813            \-                    667, 0.43%            3,116 (2%)
Instances resized                      \-                    6                     \-
Hold buffers added                     \-                    1                     \-
Hold-buffer share of cell area         0.64% (1,625)         0.64% (1,626)         2%
Antenna nets over the rule             1                     0                     0
Equivalence with the first stepping    \-                    proved                proved
=====================================  ====================  ====================  ==========

The sign-off's report lines are these.

::

    PASS  equiv        6 of 6 items passed, 84 s
    PASS  frozen       7 of 7 items passed, 151 s
    PASS  electrical   19 of 19 items passed, 313 s
    PASS  slack        48 of 48 items passed, 315 s
    figures: period_ns=9.26 setup_slack_ns=0.16475 hold_slack_ns=0.015861
    cells_added 628, cells_removed 0, cells_resized 6, cells_moved 0, nets_rerouted 3262
    slew/func/ss_100C_1v60: 0 pins over; worst g_bank[1].u_bank.u_sram/addr0[1] 0.9462 ns (at most 1)
    hold/func/tt_025C_1v80: 0.015861 ns, g_channel[15].u_ingest.in_data[7]$_DFFE_PP_/Q to
        g_channel[15].u_index.g_entry[0].bcid[7]$_DFF_P_/D
    PASS  placement    4 of 4 items passed, 99 s
    PASS  antenna      1 of 1 items passed, 180 s
    PASS  routing      6 of 6 items passed, 654 s
    FAIL  clocks       15 of 16 items passed, 994 s
            fail port_skew/func/ss_100C_1v60/core_clk: 0.57359 ns (at most 0.5)

The sign-off counts 628 added cells, since it leaves the 39 diodes out with the other cells
without logic. The project's own proof (``make equiv-stepping2``) found the second stepping's
netlist equal to the first stepping's routed netlist register by register, with scan, in 2 s, and
``make equiv-stepping2-negative`` found the changed gate. The clock report of the second stepping
(``make clocks-stepping2``) reads an insertion of 5.157 ns and a tree slew of at most 0.840 ns at
the slow corner; the first stepping reads 5.159 ns and 0.837 ns on the same parasitics.

5 Run time
==========

On 4 threads, ``make stepping2`` took 14 minutes from the routed first stepping, with the
corners extracted one after the other. Run again from an empty ``build/eco`` with the corners
side by side, the stages up to the figures took 9 minutes: 1.5 minutes for each of the three
extractions, 50 s for the routed repair, 33 s for the repair on the sign-off's parasitics, 12 to
13 s for each antenna stage, 9 s for fill and 40 s for each of the four antenna checks. The GDS
takes 2 minutes more. ``make ci-stepping2``, which stops at the figures and adds the equivalence
proof with its failing case, the figures' failing case and the hold-buffer share, took 9 minutes
20 seconds. That rerun gave the same DEF as the run that was signed off, byte for byte.

6 Not run or open
=================

The sign-off's clock check fails on the port skew of the first stepping's frozen tree, 0.574 ns
against 0.5 ns on 6 of 1,706 port registers, as in the first stepping; it stands in
``signoff/pending``. The clock insertion of 5.16 ns stays over the 4.0 ns limit for the same
reason. The whole sign-off of the second stepping was not run, so its function, power, IR, DRC
and LVS checks, its goals and its record are unmeasured, and ``make signoff`` with both steppings
has not been run. The ECO was run on the layout of 810282a, not on the new floorplan. The hold
margin at the typical corner, +0.016 ns, is the thinnest figure: the hold repair aims at the fast
and slow corners only, and the typical corner followed them.

7 Layout of 6.598 mm2
=====================

The ECO was run again on the routed first stepping of the 6.598 mm2 floorplan (commit 97f9ec3),
with ``LAYOUT_THREADS=8``. The scripts of commit 7de79fa missed setup, transition and antenna
targets on it. The router's routed repair rounds of the first stage are all taken back there,
since each round took setup from -0.131 to -0.66 ns, so the first stage adds nothing and the
repair on the sign-off's parasitics does the whole transition repair. The first stepping itself
misses setup by 0.093 ns on the register file's increment to counter paths, a ripple of seven
full adders behind a long inverter chain into a scan flop with 0.634 ns of setup time, with the
capture clock 0.34 ns earlier than the launch.

The antenna stages caused most of what was left. An antenna buffer at a bank's pin routed every
net of the bank again, because the bank was passed to the reroute with the buffer, and put 15
more pins of banks 6 and 8 over the rule. The diodes that the first antenna stage put on one
repeater's net (``eco_repeater93977``, nine loads in the trigger table) lengthened it to 0.72 pF,
1.49 ns of slew, and took setup to -0.144 ns. Nothing repaired transition or setup after the
antenna stages.

Commits bd125a5 to 43bd5ec change three things. An antenna buffer reroutes only
its own nets, and a bank's pin takes a buffer and no diodes. A repair stage on the sign-off's
parasitics (``7_5_repair``) follows the two antenna stages, and a third antenna stage
(``7_6_antenna``) follows it. A repeater that takes setup below the stage's floor is taken out
again, since one of the nine repeaters of ``7_5_repair`` took setup from -0.144 to -0.654 ns. A
setup repair step was added to the repair stage. With buffering it added 3,774 buffers for
0.027 ns, over the budget, so it runs without buffering, and then it changes nothing.

The table below compares the first run with the run of commit 43bd5ec (``make stepping2``), on
the sign-off's parasitics.

========================================  ================  ================  ==========
Figure                                    Scripts 7de79fa   Scripts 43bd5ec   Limit
========================================  ================  ================  ==========
Setup WNS, slow corner                    -0.144 ns         -0.138 ns         0
Hold WNS, fast corner                     +0.022 ns         +0.022 ns         0
Hold WNS, slow corner                     +0.221 ns         +0.221 ns         0
Nets over 1.0 ns                          11                1 (1.488 ns)      0
Antenna nets, OpenROAD's check            20                3                 0
Instances added                           238               227               \-
Instances moved                           0                 0                 \-
Added and moved, of 157,487               238               227, 0.14%        3,149 (2%)
Instances resized                         67                70                \-
========================================  ================  ================  ==========

The sign-off's report lines of ``signoff run signoff/roir_eco.toml --only
slack,electrical,antenna,frozen,equiv -j 4 --out build/signoff/eco2-check`` on that run are these.

::

    PASS  frozen       7 of 7 items passed, 187 s
    FAIL  antenna      0 of 1 items passed, 200 s
            fail nets: 3 nets break an antenna rule: g_channel[23].u_index._1189_ on met1 (ratio
            448.86, at most 400.00), net20070 on met1 (476.22), net29923 on met1 (404.22)
    PASS  equiv        6 of 6 items passed, 219 s
    FAIL  electrical   15 of 19 items passed, 354 s
            fail slew/func/ss_100C_1v60: 16 pins over; worst u_trigger_table._22339_/B1 1.485 ns
            fail slew/func/tt_025C_1v80: 6 pins over; worst u_trigger_table._22339_/B1 1.013 ns
    FAIL  slack        47 of 48 items passed, 355 s
            fail setup/func/ss_100C_1v60: -0.13598 ns, u_trigger_table.wait_head[0]$_DFFE_PP0P_/Q
            to u_trigger_table.oldest_region[1]$_DFFE_PP_/D; 3 of 44344 endpoints miss
    figures: period_ns=9.26 setup_slack_ns=-0.13598 hold_slack_ns=0.022056

8 Open on this layout
=====================

The second stepping does not meet its targets on this layout. The setup miss and the one net
over 1.0 ns have one cause: the net of ``eco_repeater93977`` (a buf_16 with nine loads in the
trigger table), which the repair stage cut and routed again, took six diodes in the first
antenna stage, and their joins raised its load to 0.72 pF. The repair after the antenna stages
cannot cut that net again without taking setup further down, so a cure must keep diodes off a
repeater's net, for example by a buffer at the pin, or size the loads' paths. Under it, the
first stepping's own increment to counter paths miss by 0.071 to 0.093 ns, which sizing alone
does not mend and buffering mends only with thousands of buffers.

The three antenna nets left are met1 segments at a flop's input with no diffusion counted, so
the diodes joined to those nets in three stages land on other pieces of met1 and do not count
for the pin. The first stage of the ECO, the router's routed repair, adds nothing on this layout
and costs two minutes and an extraction. Hold at the typical corner, clocks, routing, placement
and the whole sign-off of the second stepping were not run on this layout.

9 Layout of 788620d
===================

The same scripts (commit 43bd5ec) ran on the routed first stepping of commit 788620d, whose clock
tree splits its heavy nets and clocks the register file's fanned counter gates later (run record
``clock_tree``), with ``make stepping2`` at ``LAYOUT_THREADS=8`` in 14 minutes. The first stepping
met setup by 0.138 ns there, so the transition repair of the first stage had room: it took the
124 nets over 1.0 ns to none with 363 buffers, for 0.075 ns of setup. The stages' lines are
these.

::

    eco 7_1_design start      setup   0.138 ns  hold   0.053 ns  over 1.0 ns  124 nets  added     0
    eco 7_1_design repaired   setup   0.063 ns  hold   0.101 ns  over 1.0 ns    0 nets  added   363
    eco 7_2_repair start      setup   0.009 ns  hold   0.052 ns  over 1.0 ns    1 nets  added   363
    eco 7_2_repair repeaters  setup   0.009 ns  hold   0.052 ns  over 1.0 ns    0 nets  added   377
    eco 7_3_antenna antennas   added   407  moved   0  resized    11
    eco 7_5_repair start      setup   0.006 ns  hold   0.052 ns  over 1.0 ns    0 nets  added   407
    eco roir_eco   final      added   407  moved   0  resized    11  budget 3155
    PASS  eco_figures  no negative slack, no net over 1.0 ns, 407 of 3155 instances added or moved

The table below gives the ECO's figures on the sign-off's parasitics (``roir_eco_figures.txt``)
against those on 97f9ec3.

========================================  ================  ================  ==========
Figure                                    97f9ec3           788620d           Limit
========================================  ================  ================  ==========
Setup WNS, slow corner                    -0.138 ns         +0.001 ns         0
Hold WNS, fast corner, 0.06 ns            +0.022 ns         +0.052 ns         0
Hold WNS, slow corner, 0.06 ns            +0.221 ns         +0.298 ns         0
Nets over 1.0 ns                          1 (1.488 ns)      0                 0
Antenna nets, OpenROAD's check            3                 0                 0
Instances added                           227               407               \-
Instances moved                           0                 0                 \-
Added and moved, of the first stepping    227, 0.14%        407, 0.26%        3,155 (2%)
Instances resized                         70                11                \-
Hold buffers added                        0                 0                 \-
========================================  ================  ================  ==========

The setup slack of 0.001 ns leaves nothing in hand: the register file's increment to counter
paths bind, as in the first stepping.

The whole sign-off of that run failed its transition check on two buffers of the ``test_mode``
tree, ``load_slew83666`` and ``load_slew83667``, at 1.31 and 1.491 ns against 1.0 ns. Functional
mode holds ``test_mode`` low by case analysis, so those nets carry no slew in the ECO's sessions,
and neither its repair nor its figures saw them; the first stepping passes them under its 1.5 ns
limit. Commit 5b27ebd adds a step to the repair stages that finds the nets over the target that
only ``test_mode`` drives, with the pin free, and sizes their drivers or cuts them with a
repeater, and the figures count transition with the pin free. Its run (``make stepping2``, the
first stage kept, 8 minutes) gave these lines.

::

    eco: 1 of 2 nets behind test_mode brought under the target
    eco 7_2_repair test_mode  setup   0.009 ns  hold   0.052 ns  over 1.0 ns    1 nets  added   365
    eco: 0 of 0 nets behind test_mode brought under the target
    eco roir_eco   final      added   413  moved   0  resized    11  budget 3155
    PASS  eco_figures  no negative slack, no net over 1.0 ns, 413 of 3155 instances added or moved

The one net that the step did not bring under the target in its own count met it behind the
other's repeater. Setup, hold and the counts are those of the table above but 413 instances added
(0.26%). The whole sign-off of this run is in run record ``signoff_fourth``.
