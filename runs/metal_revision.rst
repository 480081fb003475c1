.. ----------------------------------------------------------------------------
.. metal_revision.rst: the second stepping's metal revision, attempts 1 to 3
.. ----------------------------------------------------------------------------

Metal revision, attempts 1 to 3
===============================

The metal revision puts bits 11:0 of the event's L1 ID into bits 27:16 of trailer 1, on the
second stepping's routed layout, in metal alone (Implementation Specification, section 13.2).
It was tried three times, each on a base of its own spare rule:

==========  =========================================  =====================================
Attempt     Base (spare rule, commit)                  Result
==========  =========================================  =====================================
1           first rule, 539404b; stage of c86522b      routed clean, proved equal; setup
                                                       -9.755 ns, 124 nets over 1.0 ns
2           second rule (working tree, not committed)  the first stepping missed setup by
                                                       0.217 ns and 24 nets passed 1.5 ns;
                                                       the change was not made on it
3           third rule, de865c6 and 10717ee; stage     routed clean, 103 spares all within
            of 543b160                                 200 um; setup -2.002 ns, 38 nets
                                                       over 1.0 ns
==========  =========================================  =====================================

None meets the second stepping's timing, so the metal revision stays open in
``signoff/pending`` after its third attempt, with what limits it (section 6), and release 1.2
goes ahead with the two steppings and the third attempt's spare rule. Sections 2 and 3 are of the
first attempt, section 4 of the second and section 5 of the third.

1 Function
----------

The patch ``eco/trailer_id.patch`` changes one line of the gather engine, the reference model's
trailer word and the testbench, which checks the new field on every event of every run and
counts the events it checked. The patched copy's runs, by the sign-off command:

====================================================  ============================================
Run                                                   Result
====================================================  ============================================
lock, design, bench on the patched copy               pass: 12 runs, accept interval 65, latency 7
coverage, mutants on the patched copy                 lines 100% (970 of 970), branches 99.46%;
                                                      mutants 93.3% of all, 90% of control
patched testbench on the released RTL                 every one of the 12 runs fails on the
(``make metal-bench-negative``)                       trailer 1 check alone
patched model on its hand cases and the testbench     pass (``make metal-model``)
====================================================  ============================================

The four surviving mutants are those of release 1.1, none in the changed logic. The mutant
draw did not land on the changed line, so four faults of it were tried by hand in a scratch
copy (bit 27 and bit 25 stuck at 0, bit 16 stuck at 1, the next event's ID); every run caught
each. The accepts of the patched testbench are numbered from 0xFFE0, so that every run wraps
the L1 ID: numbered from 1, the runs never set bits 10 and 11, and a stuck bit 27 passed them.

2 The first attempt's change in metal
-------------------------------------

The comparison of the released and the patched synthesized netlists (``make metal-changes``)
listed its first 16 differences, all stage registers of bits 27:16 of engine 3; the stage found
each among the 144 that it patches. ``eco/metal_plan.py`` read the second stepping's netlist:

::

    metal_plan.py: 48 word bits, 30 of them inverted, 3 stage registers patched at their input

Three stage registers of engine 3 (bits 25 to 27 at stage 1) hold the bit's known zero in their
select logic, so they take the identity at their own input. The stage then used 103 spares and
changed 232 nets:

::

    metal: all 16 registers that the netlists' comparison lists are among the 144 patched
    metal: 103 spares used, 232 nets changed
    metal: 4932 nets held, 0 violations left after routing call 1
    metal_nets.py: 232 nets of the change, 4116 other nets made way, 0 of them clock nets

The spares used, their places and their distance from the logic that each serves are in
``build/metal/reports/roir_eco_metal_spares.txt``. 62 of the 103 lie over 200 um from it and 50
over 300 um, the furthest 597 um (spare_082_nand2_1, for bit 27 of engine 3): the clusters beside
the engines were used first, by engine 0 and 1, and engines 2 and 3 took spares from the read
channels of bank row A. No cell was added, moved or resized, and no net is left over an antenna
rule:

::

    instances added                          0
    instances moved                          0
    instances resized                        0
    nets over an antenna rule                0

``make equiv-metal`` proved the result equal to the patched RTL's synthesized netlist, register
by register with scan held off and the spare flops left out (22,208 registers paired), and
``make equiv-metal-negative`` found one changed gate. The spare check on the routed layout
(``make check-spares`` with the record of used spares) passed its seven lines.

Holding every unchanged net as fixed wiring, as the plan asked, did not route: the router laid
the changed nets over one another and stopped after no round of repair, with 4,218 violations
when the edits came before the global router's incremental session and 2,013 when they came
inside it. With the clock nets alone held, 4,116 signal nets made way, which the ``[frozen]``
table allows on met1 to met4; a trial of the sign-off's ``frozen`` check with li1 held failed
on 1,634 li1 landings of new mcon contacts, so the table holds via4 and met5 alone.

3 The first attempt's timing
----------------------------

``eco/metal_paths.tcl`` times the paths through every used spare on the sign-off's wires:
28 of the 103 meet setup. The worst:

::

    spare                      output        setup_slow setup_fast hold_slow hold_fast
    spare_083_mux2_1           X                 -9.755     3.941     4.742     1.282
    spare_130_mux2_2           X                 -9.755     3.941     4.514     1.164
    spare_083_a21o_1           X                 -8.961     4.148     3.530     0.902
    spare_084_buf_0            X                 -8.961     4.148     4.842     1.479

The cause is the wire: a word net's driver, an o21ai_0 or a22oi_1 sized for its local loads,
now drives up to 600 um to a far spare and back, and the slew reaches 5.67 ns at
spare_135_mux2_3/S. The figures of the result against the second stepping:

=====================================  =================  =================
Figure                                 Second stepping    Metal revision
=====================================  =================  =================
setup WNS, slow corner                 +0.105 ns          -9.755 ns
hold WNS, fast corner (0.06 ns)        +0.056 ns          +0.056 ns
nets over 1.0 ns                       0                  124
antenna nets                           0                  0
instances added, moved, resized        384, 0, 4          0, 0, 0 more
registers at ports, furthest           0.407 ns           0.400 ns
=====================================  =================  =================

4 The second attempt
--------------------

The second spare rule shared a word-wide select out to all instances of each unit at once,
measured from any cell of each instance, with twelve MUX2 to a cluster: 134 clusters, 3,886
spares (run record ``spare_cells``, run G). Its first stepping missed setup by 0.217 ns and left
24 nets over 1.5 ns, a clock gate's output among them, so no second stepping or metal stage was
built on it. A review of the rule and of the stage before that (design review DR-46 to DR-52)
found, by a transcription of the stage's requests matched to that layout's spares, that 18 of the
98 requests at the word drivers (all of them NAND masks of engines 1 to 3) had no spare within
200 um: the rule measured from any cell of an engine, whose cells spread over 1.5 mm, and counted
MUX2 alone. The cells that were missing were NAND-type cells within 200 um of the word drivers of
engines 1 to 3, in the east half of the middle band.

5 The third attempt
-------------------

The third rule gives every part of a unit's registers, in all instances at once, 8 bits of either
polarity within 200 um (Implementation Specification, section 13.1): 170 clusters, 3,400 spares.
The first stepping met every target on it (setup +0.196 ns) and so did the second (setup
+0.208 ns, hold +0.031 ns, 0 nets over 1.0 ns, 210 instances added, 0 moved, 102 resized). The
stage, at commit 543b160, now matches the requests of all four engines at once within the
smallest radius that serves them all:

::

    metal: 103 requests, 51 served within 50 um, 17 complemented bits on two mux2
    metal: 103 requests, 78 served within 75 um, 7 complemented bits on two mux2
    metal: 103 requests, 91 served within 100 um, 5 complemented bits on two mux2
    metal: 103 requests, 101 served within 125 um, 4 complemented bits on two mux2
    metal: 103 requests, 102 served within 150 um, 6 complemented bits on two mux2
    metal: 103 requests, 103 served within 200 um, 2 complemented bits on two mux2
    metal: all 16 registers that the netlists' comparison lists are among the 144 patched
    metal: 103 spares used, 229 nets changed
    metal: 4944 nets held, 0 violations left after routing call 1
    metal_nets.py: 229 nets of the change, 2004 other nets made way, 0 of them clock nets

The spares used (``build/metal/reports/roir_eco_metal_spares.txt``): 46 mux2_1, 18 nand2_1,
9 a21oi_1, 9 o21ai_1, 8 a21o_1, 5 nor2_1, 4 inv_2 and 4 buf_8; 31 lie within 50 um of the point
they serve, 51 more within 100 um, 13 within 150 um and 8 within 200 um, the furthest
spare_168_nand2_0 at 194.9 um (engine 3's decode). Holding every unchanged net as fixed wiring
was tried again on this layout and left 2,745 violations after three routing calls, so the clock
nets alone are held, as before. The figures, on the sign-off's wires:

::

    slow   setup  WNS   -2.002 ns
    fast   hold   WNS    0.033 ns
    nets over 1.0 ns of transition           38
    instances added                          0
    instances moved                          0
    instances resized                        0
    nets over an antenna rule                0
    FAIL  eco_figures  slow setup WNS -2.002 ns
    FAIL  eco_figures  38 nets over 1.0 ns

``make equiv-metal`` proved the third attempt's netlist equal to the patched RTL's synthesized
netlist, register by register with scan held off and the 340 spare flops left out (22,208
registers paired). 25 of the 103 spares lie on a path that misses setup. The worst, -2.002 ns, runs through engine
3's decode (spare_158_inv_1, spare_063_nand2_1, spare_158_nor2_0, spare_168_buf_0), whose spares
stand up to 195 um from the state registers that they read. The transition misses are on nets
whose drivers were sized for a few local loads and now also drive a wire to a spare: word nets
(``g_engine[0].u_engine._2514_`` at 2.57 ns, an inverting AND-OR of the lowest drive), the
``stage_valid`` registers' outputs that select the patched stage registers (1.97 ns), the
``current_id`` registers' outputs (up to 1.32 ns) and spare masks driving their AND across a
cluster or two (up to 2.25 ns). An earlier run of the same stage with the decode at the middle of
the word drivers and a fixed radius of 200 um gave -2.101 ns and the same 38 nets.

6 What limits the metal revision
--------------------------------

The spares lie within the rule's reach, but the change's inputs come from cells that the base
sized for their own loads: scan flops of drive 1 and inverting gates of drive 0 or 1. A wire of
100 to 200 um and one more pin take them over 1.0 ns of transition, and a metal change can
neither make them larger nor add a buffer; the spare buffers (one buf_8 and two inv_2 a cluster)
are too few beside the 48 word drivers, 48 identity bits and eight stage selects of the four
engines. Meeting the second stepping's limits would take spares within some 30 to 50 um of every
changed driver, or a strong buffer beside each, which 2% of the instances cannot give at the
engines' density, or the change in base layers. The metal revision therefore stays open in
``signoff/pending`` (``roir_eco_metal:slack``, ``roir_eco_metal:electrical``,
``metal_figures``), as the requirements allow after three attempts.

7 What was run and what was not
-------------------------------

First attempt: the patched copy's bench, coverage, mutants and failing case, the change list,
the plan, the stage, its extraction, antenna check, figures, paths and moved nets, the
equivalence proof and its failing case, the spare check. Second attempt: the first stepping
alone. Third attempt: the plan, the stage (with every unchanged net held, and with the clock
nets alone held), its extraction, antenna check, figures, paths and moved nets, and the equivalence
proof. The proof's failing case, the scan shift and spare check of the third attempt's layout,
and the sign-off command's whole run of ``roir_eco_metal`` were not run for this record, and no hand-off views
of the metal revision were built: its figures already miss.

