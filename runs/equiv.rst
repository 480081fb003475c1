.. ----------------------------------------------------------------------------
.. equiv.rst: equivalence of the synthesized and routed netlists
.. ----------------------------------------------------------------------------

=====================================================
Equivalence of the synthesized and routed netlists
=====================================================

1 What is proved
================

``make equiv`` proves the last netlist of the flow equal to the RTL of ``rtl/files.f``. That
netlist is the routed ``6_final.v`` where it exists, else one written from the database of the last
stage that the flow reached, else the synthesized netlist. The target prints its choice, and
``EQUIV_STAGE`` (``synth``, ``4_place``, ``6_final`` and so on) names another. Both clocks are
named, ``scan_en`` and ``test_mode`` are held at 0, and ``scan_out``, which layout alone drives, is
removed from the reference and from a copy of the netlist. Registers are matched by behaviour, and
the twelve banks are compared at their 708 pins beside the 194 outputs. With two clocks, glitches
on clocks and resets and the crossings between the domains are not judged here. The check leaves
fill and tap cells out of the netlist and takes antenna diodes as loads alone, and the target fails
if it leaves out anything else. Only a proof passes: a difference, a refusal or a proof that runs
out of time fails.

``make equiv-negative`` runs the same proof on a copy of the netlist in which the first AND that
reads the register file's read select (``u_reg_file.read_register_pick``, through any buffers
that layout added) is made an OR of the same drive. It passes only where a difference is found.
Every run below used 8 threads.

2 Runs
======

The synthesized netlist was made by ``make synth`` from the RTL of commit 10cefc2, and the
committed flow was run on it into a build folder of its own. Global route overflowed (9,270
tracks) and the stage stopped, but its database stayed in place, so a second ``make final`` went
on from it through detailed routing, which ended with 24 violations. That routed netlist serves
this check only. The routed netlist of the earlier run in ``build/flow`` was also proved, against
the RTL of commit 03d17ca from which it was synthesized. The results are listed below. The
whole target takes 1 to 2 s more than the proof, for the reference, the netlist copy and, for a
stage that left only its database, the netlist written from it.

=================================  ===========  ========================  ==========
Netlist                            Cells        Result                    Proof
=================================  ===========  ========================  ==========
synthesized, 10cefc2               84,208       equivalent                10 s
placed, 10cefc2                    102,683      equivalent                13 s
clock tree, 10cefc2                \-           4 bank clock pins differ  8 s
routed, 10cefc2                    109,871      4 bank clock pins differ  9 s
routed, earlier run, 03d17ca       103,888      8 bank clock pins differ  12 s
=================================  ===========  ========================  ==========

Cells are counted without fill, tap and diode cells, of which the placed netlist holds 34,653 and
the routed ones about 264,000 and 272,000.

3 Bank clocks behind clock gates
================================

Each failing point is a bank clock pin, different in the first cycle. The clock tree script
(``flow/cts.tcl``, section "Bank clock pins on the register tree") feeds every bank clock pin from
the input of the leaf buffer nearest to it. Where that leaf sits behind a clock gate, the bank
takes the gated clock, so it is clocked only while that gate's registers are enabled. The pins of
the routed netlist of 10cefc2 and the nets that feed them are listed below.

=====================  =========================================================
Bank pin               Fed from
=====================  =========================================================
``g_bank[3]`` clk0     fan-out buffer ``clock_fan_42`` behind a clock gate
``g_bank[5]`` clk0     fan-out buffer ``clock_fan_103`` behind a clock gate
``g_bank[7]`` clk1     output of the trigger table's gate ``g_entry[0].g_channel[18]``
``g_bank[11]`` clk1    fan-out buffer ``clock_fan_177`` behind a clock gate
=====================  =========================================================

The earlier routed netlist has eight such pins, in banks 1, 2, 3, 5, 6 and 8. With the feeding
buffer of each such pin moved by hand to the ungated branch net above its gate, both routed
netlists are proved equivalent, in 15 s and 16 s. The bank clocks are therefore the only
difference. The fix belongs to the clock tree script, which should take a leaf only where its
input is ungated, or else the gate's own clock input. Until then ``make equiv`` fails on every
netlist from the clock tree stage on.

4 Negative case
===============

On the synthesized netlist the changed gate was ``u_reg_file._04562_`` (and3_1 made or3_1, on
``read_register_pick[4]``), and the difference was found at ``reg_rdata[2]`` after 20 cycles in
10 s. On the routed netlist with its bank clocks reconnected it was ``u_reg_file._04615_`` (and2_2
made or2_2, on ``read_register_pick[2]``), found at ``reg_rdata[10]`` after 20 cycles in 11 s.
Both runs named the changed cell as the one to suspect.

A first version took the first AND on any named net of the register file. On the earlier run's
routed netlist, with its bank clocks reconnected, that was a gate of a counter's upper half
(``g_counter[23].high[4]``), which only a very long run can show. After 754 s the run ended with
neither proof nor difference, and it was counted as a failure. The target now names the read
select, which a register read shows within a few cycles.

5 Not checked
=============

No routed netlist of the present RTL has come from a clean route, since the committed flow
overflows at global route on it. The proofs need no hints from synthesis, so the synthesis script
writes none. Glitches on clocks and resets and the crossings between the two domains are left to
the sign-off's crossing checks.
