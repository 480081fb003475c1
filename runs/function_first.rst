.. ----------------------------------------------------------------------------
.. function_first.rst: first full testbench pass, counters and mutants
.. ----------------------------------------------------------------------------

==============================================
First full testbench pass, counters and mutants
==============================================

1 Testbench against the first full RTL
======================================

The self-checking testbench was written from the Glacier-ROIR Interface Specification without the
RTL. Its first runs against the full RTL failed in eight of twelve runs. Each failure was reduced to
a smallest case and sorted into faults of the design and points that the specification had left
open. The open points were settled in the specification (sections 3.1, 5.4, 6.4, 7.1 and 8.1), and
the testbench and the reference model were brought to the settled text. Two counter faults of the
design were left, which the runs below show.

===========  ====================================================================================
Run          First failure on commit 1c8ad20
===========  ====================================================================================
storage      ``FRAGMENT_COUNT[2]`` read 2 where 3 was due: a header that waited for ring space held
             by a claim was counted when it was indexed, not at its transfer
registers    ``TIMEOUT_COUNT`` read 21 where 11 to 18 were allowed: closures were counted when
             their fragment headers left on the lanes, so a counter clear after an expiry kept them
random 1, 2  the same two faults
===========  ====================================================================================

2 Fix
=====

A header is now counted in the cycle after its transfer, also while it waits for space, and the
trigger table counts each expiry's closed channels at the closing edge, every entry on its own.
The first fix of the second counter still read one or two closures too many. A channel that its
engine had read could lose its index slot to a new header before the expiry, and the close then
took the new, unfinished entry for the claimed one. The table now marks each channel whose fetch
found it complete, and the close leaves such channels alone. With both fixes (commit 502de80) every
run passes, in 16 s of Verilator time for all twelve.

===========================  ===============  ===============
Figure                       Commit 1c8ad20   Commit 502de80
===========================  ===============  ===============
runs passing                 8 of 12          12 of 12
``bench_l1a_latency``        7                7
``bench_accept_interval``    65.00            65.00
===========================  ===============  ===============

3 Coverage and mutants
======================

On commit 502de80 the coverage check passed (3 of 3 items). The mutant check caught 24 of 30
mutants over all modules and 13 of 20 in control logic, under its bars of 85% and 70%. Each
survivor named one copy of a unit, so the testbench gained checks of that behaviour on every copy:
every counter past 255 and 511 and read back, ageing in every slot of every channel, fragments in
progress at an expiry and at a disable in every slot, and accepts one or two cycles apart held to
the latency limit (commit f6385ec). The check then caught 27 of 30 and 15 of 20. The survivors that
remain are listed below, with the reason that no test at the ports shows them.

==========================================  ==============================================================
Survivor                                    Reason
==========================================  ==============================================================
one index entry's gated clock inverted      the content is written half a cycle early and read only later
register-port first synchronizer stage      the port leaves reset one register-clock edge early, which the
never reset                                 specification's upper limits on acknowledge timing allow
eviction guard on the newest entry (two)    the newest entry reaches the head only as the only entry, which
                                            no sequence at the ports was found to reach
one slot's completion stuck at 1            the freeing and reading conditions exclude the open entry
                                            apart from this flag
header-check hit inverted                   reached about ten times in the match run with no change at
                                            the ports; not proved
counter carry never reset                   the clock runs during reset, so the carry reloads to 0 at the
                                            first edge
register access guard stuck at 1            repeats the same access one core cycle later, which looks the
                                            same at the ports
==========================================  ==============================================================

The header-check survivor is the only one without a proof or a worked argument, and stays listed
as a weakness of the testbench.
