.. ----------------------------------------------------------------------------
.. metal_revision.rst: the second stepping's metal revision, attempt 1
.. ----------------------------------------------------------------------------

Metal revision, attempt 1
=========================

The metal revision puts bits 11:0 of the event's L1 ID into bits 27:16 of trailer 1, on the
second stepping's routed layout, in metal alone (Implementation Specification, section 13.2).
This record is of its first attempt, on the spares of run record ``spare_cells``, built by the
scripts of commit c86522b from the second stepping of 539404b. The change was made, routed clean
and proved equal to the patched RTL, but the spares that it could use lie far from the gather
engines, and its new wires miss setup by 9.755 ns and leave 124 nets over 1.0 ns. The metal
revision therefore stays open in ``signoff/pending``, and the spare rule is redesigned for the
next attempt as described in section 5.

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

2 The change in metal
---------------------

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

3 Timing
--------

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

4 What was run and what was not
-------------------------------

Run: the patched copy's bench, coverage, mutants and failing case, the change list, the plan,
the stage, its extraction, antenna check, figures, paths and moved nets, the equivalence proof
and its failing case, the spare check. The sign-off command's whole run of ``roir_eco_metal``
was not made for this attempt, and its hand-off views were not built: its figures already miss.

5 Next attempt
--------------

The spare rule counts the selects within reach of each unit alone. A change to a module's RTL
reaches every instance of it, and the four engines lie together in the east half of the middle
band, where about ten clusters stand. The rule for the next attempt counts, for every module
with several instances, the clusters within reach of any instance once, and asks a word-wide
select for each instance from them, so that a change of the module can be made in all its
instances at once within reach; the stage then takes spares by distance across the engines
together, not engine by engine.
