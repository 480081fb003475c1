.. ----------------------------------------------------------------------------
.. timing_correlation.rst: the flow's timing against the sign-off's on one layout
.. ----------------------------------------------------------------------------

=====================================================
Timing of the flow against the sign-off on one layout
=====================================================

1 Starting point
================

The repairs on the routed design keep 0.20 ns of setup and 0.12 ns of hold in hand, because the
whole sign-off of the routed layout read the worst paths up to 0.2 ns worse than the flow did
(run record ``layout_closure``). The margins were set from that gap without knowing its cause.
This record times the routed layout of commit 810282a, the layout of run ``signoff_second``, in
three ways and finds where the gap comes from.

The three readings are listed below. All three read the same DEF, and every timing session holds
one corner and one mode with the constraints as written and propagated clocks, as the route
check and the sign-off do.

==========================  ==========================================================================
Reading                     Wires and timer
==========================  ==========================================================================
Flow, own extraction        the router's extractor with the corner's rules file (max, min, nom), the
                            kit's cut resistances and one process corner, timed by the flow's timer
Flow, sign-off extraction   OpenROAD's extractor run from the DEF with the platform's LEF, the cut
                            resistances set (mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4 0.38 ohm),
                            one process corner and the same rules files, timed by the flow's timer
Sign-off                    the sign-off's own SPEF and timing reports of run ``signoff_second``
==========================  ==========================================================================

The sign-off-like extraction wrote SPEF files identical to the sign-off's at all three corners,
byte for byte but the date. The router's extractor given the sign-off's own steps (cut
resistances set by hand, one process corner, the same rules) wrote the same values as the flow's
own, since the kit's technology LEF already holds those cut resistances.

2 Worst slack per path group
============================

The worst slack of each path group in functional mode, in ns, is listed below for the three
readings. The residual is the flow's own reading less the sign-off's, so a positive residual is
a path that the flow reads better than the sign-off does.

=====  ======  ============  ==========  ==============  ========  ========
Check  Corner  Path group    Flow, own   Flow, sign-off  Sign-off  Residual
                             extraction  extraction
=====  ======  ============  ==========  ==============  ========  ========
setup  slow    core_clk      0.227       0.155           0.156     +0.071
setup  slow    asynchronous  0.394       0.421           0.421     -0.027
setup  slow    path delay    0.418       0.470           0.472     -0.054
setup  slow    reg_clk       20.208      20.324          20.326    -0.118
setup  fast    core_clk      2.740       2.729           2.729     +0.011
setup  fast    path delay    6.435       6.343           6.344     +0.091
hold   slow    core_clk      0.424       0.182           0.181     +0.243
hold   slow    asynchronous  0.463       0.455           0.455     +0.007
hold   slow    reg_clk       0.521       0.500           0.501     +0.020
hold   fast    core_clk      0.105       0.029           0.029     +0.076
hold   fast    asynchronous  0.150       0.148           0.149     +0.001
hold   fast    reg_clk       0.117       0.112           0.112     +0.005
hold   typ.    core_clk      0.188       0.035           0.034     +0.153
=====  ======  ============  ==========  ==============  ========  ========

Shift mode gives the same hold figures (fast corner, core_clk: 0.105, 0.029 and 0.029 ns). Its
slow setup of core_clk, at 18 ns of slack, is 0.206 ns worse in the flow's timer with either
extraction, on a scan output's budget (section 4). With the sign-off's SPEF the flow's timer is
within 3 ps of the sign-off on every group but that one. The flow's own stage sessions, which
hold both corners and leave the scan enable free, read the same worst slacks, but for the
asynchronous hold group, where they also time the reset ports' removal that functional mode
leaves untimed (0.276 ns slow, 0.139 ns fast).

3 Residual by endpoint
======================

The group figures hide most of the gap, since the worst endpoint differs between readings. The
spread of the sign-off's slack less the flow's, at every endpoint under 0.6 ns of setup slack at
the slow corner or under 0.3 ns of hold slack at the fast one, is listed below in ns. A negative
value is an endpoint that the flow reads better than the sign-off.

=======================================  ============  ===========  =============  ==============
Wires in the flow's timer                Setup, slow   Setup, slow  Hold, fast     Hold, fast
                                         worst         median       worst          first per cent
=======================================  ============  ===========  =============  ==============
own extraction                           -0.212        +0.045       -0.120         -0.077
own, with the sign-off's 22 trunk nets   -0.152        +0.083       -0.066         -0.034
own, with the sign-off's 4,050 clock     -0.102        +0.099       -0.026         -0.013
nets
sign-off extraction                      -0.002        +0.001       -0.001         -0.000
=======================================  ============  ===========  =============  ==============

At the slow corner the hold residual reaches -0.347 ns (g_channel[15]'s index entry 0, 0.586 ns
read as 0.239 ns), at ends with ample slack. The worst ends of the first row are these:

::

    setup slow  u_trigger_table.entry_read[123]/D                 flow 0.781  sign-off 0.569
    setup slow  u_trigger_table.g_entry[6].g_channel[23] gate     flow 0.334  sign-off 0.156
    hold fast   g_channel[15].u_index.g_entry[0].bcid[8]/D        flow 0.149  sign-off 0.029

4 Causes
========

The timers agree. Given the same SPEF, the flow's timer and the sign-off's read every register
path within 3 ps, so the derates and OCV of the constraints, the clock reconvergence credit, the
propagated clocks and the Liberty views act alike in both. The SRAM's Liberty differs only in the
removed 0.04 ns pin slew limit, and the SRAM pins' slacks agree within 3 ps. The one difference of
the timers is at the ports. For an output budget with a reference pin, the flow's timer takes the
reference register's early clock arrival for setup and its late one for hold, and the sign-off's
timer the reverse (the two also pick different registers of about the same latency), so the
flow reads the ingest ready outputs 0.26 ns worse on both sides and
the scan outputs' shift budget 0.21 ns worse. That gap never makes the flow optimistic.

The extractors differ, although both read the same rules, corners and cut resistances. The total
capacitance is 2,060.9 pF in the flow's extraction and 1,984.5 pF in the sign-off's, but nets
differ in both directions, and the resistance of the clock trunk differs by half.

- The clock trunk (root, trunk and the first two branch levels, 22 nets) is routed on met3 and
  met4 at 0.6 um, twice the default width. The kit's rules file has one width for each layer,
  and the sign-off's extractor gives such a wire the resistance of that width, twice the
  resistance that the flow's extractor gives it. clock_branch_1 reads 309 ohm in the flow and
  509 ohm at sign-off, and its wires alone come to 194 ohm at 0.6 um and 386 ohm at 0.3 um. The
  branches of the trunk differ in length, so the sign-off's trunk moves the slow corner's clock
  arrival at the 3,256 leaf buffers by -0.10 to +0.07 ns, a skew of up to 0.17 ns between
  branches, which moves setup and hold of the paths between them in opposite directions. All
  clock nets from the sign-off's extraction move the leaves by -0.11 to +0.19 ns.
- The sign-off reads about 7% more capacitance per length on met3 and 10% more on met4 (a fit
  over all nets), so the long clock nets above the leaves (clock_branch_1_2_1: 382 fF in the flow,
  436 fF at sign-off) and the long data nets are slower there.
- The flow's extractor counts about 0.14 fF more at each via, so nets under 2 fF read 26% less
  at sign-off, and short data paths are slower in the flow. With the sign-off's clock nets in
  place the flow reads the median setup end 0.1 ns worse than the sign-off.
- Long nets with wire over the banks read a median 3 to 4% more at sign-off, which moves no
  group.

So the gap is almost all clock skew: the trunk's resistance makes half of it, the met3 and met4
capacitance of the other clock nets most of the rest. The data nets make the flow pessimistic.

None of the router's own extraction settings closed the gap. Dropping the faster hand-over to the
timer or setting the cut resistances by hand changed no value, an older extraction engine
moved the worst setup end away from the sign-off's (+0.310 ns against +0.155 ns), and reading the
banks as solid metal or widening wires changed it by under 5 ps.

5 Change
========

The final layout is now extracted as the sign-off extracts it (``flow/extract.tcl``). OpenROAD's
extractor reads the DEF with the platform's technology and cell LEF and the run-time SRAM LEF,
takes each cut layer's resistance from the kit's technology LEF, defines one process corner and
extracts with that corner's rules file, one corner a session. The three corners run side by side
in 69 s. The final figures (``flow/final_timing.tcl``, moved out of ``final.tcl``), the route
check and the clock report read those files. The figures of the final layout change as below.

=====================================  ===============  ===============
Figure                                 Own extraction   Sign-off's
=====================================  ===============  ===============
Setup WNS, slow corner                 +0.227 ns        +0.155 ns
Hold WNS, fast corner                  +0.105 ns        +0.029 ns
Route check, functional, slow setup    +0.227 ns        +0.155 ns
Clock insertion, slow corner           5.012 ns         5.159 ns
Clock tree slew, slow corner           0.777 ns         0.837 ns
Nets over 1.0 ns of transition         216              243
=====================================  ===============  ===============

The route check passes its 21 items with them, and the clock report its items with the
insertion row open as before. The stages from the detailed route on were run again with the
change on 4 threads, and the final DEF came out identical to that of 810282a. The routed repair
is unchanged and still runs on the router's extraction. The detailed route stage with its repair
took 121 s, and one more round of repair on a copy of the routed database took 11 s.

6 Repair margins
================

The repairs on the routed design still read the router's extraction, so their margins must cover
the largest amount by which it reads an endpoint better than the sign-off. On this layout that
is 0.212 ns of setup at the slow corner (0.183 ns among ends under 0.4 ns) and 0.120 ns of hold
at the fast corner. The proposed margins are listed below. They are not yet set in the flow's
configuration.

===================  =======  ========  =================================================
Setting              Now      Proposed  Reason
===================  =======  ========  =================================================
ROUTE_SETUP_MARGIN   0.20 ns  0.22 ns   worst optimistic setup residual 0.212 ns, plus 8 ps
ROUTE_HOLD_MARGIN    0.12 ns  0.13 ns   worst optimistic hold residual 0.120 ns, plus 10 ps
===================  =======  ========  =================================================

Drawn at the default width, the trunk would read alike in both extractors, and the residual
would fall to about 0.15 ns of setup and 0.07 ns of hold (the second row of section 3), which
would allow margins of 0.16 ns and 0.08 ns. Its wires would then also be as slow as the sign-off
already reads them, so the insertion that the sign-off measures would not change.

7 Open and unchecked
====================

The repairs' own extraction still differs from the sign-off's, because the sign-off's extractor
cannot run inside the repair rounds. The residual is measured on one layout and depends on the
clock tree, so a changed tree needs the comparison again. The proposed margins and the default
trunk width were not run through the flow. The repair rounds extract the nets near a limit
exactly and the rest by a quicker estimate, which this record did not measure apart. The port
reference-pin difference of section 4 leaves the flow up to 0.26 ns pessimistic on port paths.
