.. ----------------------------------------------------------------------------
.. layout_closure.rst: routed closure against the sign-off's readings
.. ----------------------------------------------------------------------------

=================================================
Routed closure against the sign-off's readings
=================================================

1 Starting point
================

The whole sign-off of commit f4a172d (run ``signoff_second``, section 1) failed on a routed layout
that the flow had timed at -0.164 ns of setup and +0.051 ns of hold. The sign-off read the items
below.

======================  ===================================================================
Check                   Sign-off at f4a172d
======================  ===================================================================
setup, slow corner      -0.341 ns, 15 ends, on the register file's counter 21
hold, fast corner       -0.002 ns on one scan input of an index flop
electrical              3 pins over 1.5 ns of slew, one over its capacitance limit
antenna                 63 nets over the rule on met4
DRC                     23 npc.2 markers
port skew               0.533 ns on 6 of 1,706 port registers
======================  ===================================================================

2 Causes
========

The flow's repair reads its own extraction. Read into the flow's timer, the sign-off's SPEF gave
-0.185 ns on the path where the flow's own gave +0.045 ns, so the repairs on the routed design
now keep 0.2 ns of setup and 0.12 ns of hold in hand (the sign-off read 0.055 to 0.07 ns less hold
on scan paths).

The router's antenna check found no net over the rule. OpenROAD's check of the same DEF with the
flow platform's technology and cell LEF, which the sign-off reads, found the same 63 nets; with
the kit's LEF it found none. Antenna stages now run that check after the detailed route, after the
ECO and once more, and make each named gate larger (a buffer or inverter becomes its 8-drive twin,
with 3 to 5 times the gate area) or put a buf_8 at it. One diode for each gate left 16 of 51 nets
over the rule, since a diode raises the allowed ratio by only about 170.

All 23 npc.2 markers stood at an and2_0 cell. It is swapped for and2_1 of the same size before
detailed routing, and barred from the later repairs. Barred from placement on, it moved the
repairs enough that global routing overflowed the middle band.

The register file's increment flops that timing-driven placement had buffered stayed beside
their drivers, up to 3.4 mm from their counters. The ECO stage moves each one with under 0.2 ns
of setup to its loads, with its output repeaters, and takes its clock, reset and scan enable from
the nearest nets of the same trees.

3 Runs
======

Each run is ``make final`` from a clean build at 8 threads, then ``signoff run --only
slack,electrical,antenna`` where listed. The quick sign-offs' antenna item also failed on a stale
pending row while no net broke the rule.

======================================================  ===========  =================================
Change                                                  Flow setup   Quick sign-off
======================================================  ===========  =================================
ECO moves the one failing increment flop (353f122)      +0.029 ns    not run
hold margin 0.10 ns in every stage, diodes on inputs    overflow     not run
the same with hold margin 0.05 ns                       overflow     not run
and2_0 barred from placement on                         overflow     not run
high effort with the sign-off aim of the router         overflow     not run
and2_0 swapped before routing, antenna stage            +0.016 ns    setup -0.183, hold -0.002,
                                                                     antenna 0, electrical pass
routed hold margin 0.12 ns                              +0.035 ns    setup -0.080, hold +0.021
ECO moves every increment flop under 0.2 ns (10)        +0.203 ns    setup +0.230, hold +0.028,
                                                                     antenna 3 at bank 0
buffers at the gate's pin, not the cell's origin        +0.227 ns    setup +0.156, hold +0.029,
                                                                     antenna 1, one pin at 1.542 ns
third antenna stage (cea5a00)                           +0.227 ns    see ``signoff_second``
======================================================  ===========  =================================

The flow's routed check (``make route-check``) passes every item at cea5a00, and the clock report
reads an insertion of 5.01 ns and a clock pin slew of 147 ps at the typical corner.
