.. ----------------------------------------------------------------------------
.. mutants_third.rst: answers to the five mutants the bench left
.. ----------------------------------------------------------------------------

==========================================
Answers to the mutants left by the bench
==========================================

1 Run
=====

The sign-off's mutant check draws 30 mutants over all modules and 20 in control logic from the
RTL's own text, runs every bench run on each, and counts a mutant as caught when a run fails or
hangs. Each figure below comes from ``signoff run signoff/roir.toml --only mutants -j 4`` in a
worktree of the named commit. At 19e3c25, whose RTL and bench are those of the run of record
810282a, five mutants survived, the same five that the run record ``signoff_second`` lists. Each
got the answer below. The RTL was not changed.

The figures before and after are listed below.

==============================  ======================  ======================
Figure                          19e3c25 (before)        e5bb9a5 (after)
==============================  ======================  ======================
mutants caught, all             27 of 30 (90%)          28 of 30 (93.3%)
mutants caught, control         18 of 20 (90%)          18 of 20 (90%)
mutant check, wall time         497 s                   459 s
bench, sum of the 12 runs       24.71 s (810282a)       24.88 s
``test=storage`` length         21,972 cycles           26,348 cycles
coverage, lines / branches      100% / 99.46%           100% / 99.46%
==============================  ======================  ======================

The bars are 26 of 30 and 14 of 20, so both checks pass before and after. ``--only
bench,coverage`` passed at e5bb9a5 with every run, and ``test=storage`` also passes in the
simulator.

2 Answers
=========

Each survivor and its answer are listed below.

=========  ========  ==================================  =====================================
Mutant     Draw      Change                              Answer
=========  ========  ==================================  =====================================
25         all       ``head[0]`` stuck at 1 in one       directed case in ``test=storage``,
                     place's ``i >= head`` of channel 1  caught (b1542a9, e5bb9a5)
7          all       clock of index entry 2 of channel   own netlist check ``clock-gates``
                     14's gate inverted                  (8cfeb33, 1052643, ba03298)
15         all       ``!ring_victim`` stuck at 1 in      argued, allowed by the specification
                     channel 0's ``leaving``
109        control   ``head == new_slot`` stuck at 0 in  argued, proved to change nothing
                     channel 19's ``evict``
100        control   counter 19's carry never reset      argued, cleared by every legal reset
=========  ========  ==================================  =====================================

2.1 Mutant 25
-------------

The index picks the oldest claimed entry to decide whether a header that makes space will wait
for a claim, and once it will, the victims of index space that the header evicted stay matchable.
With the mutant, a claimed entry that is itself the oldest entry and stands on the drawn even
index place is skipped, and a newer claimed entry that the header does not need is picked
instead. Where the claim on the oldest entry is made while eviction stands at it, the victims
evicted before are then unmatchable for as long as the claim holds the header. The Interface
Specification, section 5.4, fixes that such a victim leaves only when the new header is
indexed.

The new rounds in ``test=storage`` empty the indexes, store on every channel an empty fragment,
an 8-word fragment that the next header needs, an 8-word fragment claimed by an accept whose lane
is held, and a 200-word one, then send a 44-word header that evicts the empty fragment and the
first 8-word fragment. The accept of the first 8-word fragment transfers in the cycle of the
header, so that its compare comes while eviction stands at that fragment and claims it there. An
accept of the empty fragment's BCID follows while the header waits and must find it. Four rounds
put the claimed fragment on index places 0, 2, 4 and 6. The first version (b1542a9) had three
rounds of mixed offsets and still left mutant 25, because the drawn fault sits in the compare of
one index place. With the places in turn (e5bb9a5) the sign-off's run failed it in
``test=storage``:

::

    BENCH FAIL cycle 10785: lane 2: channel closed although found and complete: L1 ID 001b BCID 6c0
    accepted at 10360, channel 1 allows [header 9837 length 0 complete 9837]

On a copy of the RTL with the same fault on any one channel and any even place, the run fails in
the round of that place. The scoreboard counts each channel's index places for the fillers. The
Interface Specification, section 5.4, now says that an entry of length 0 gives up its index place
alone, which the section already implied (60ab0ec).

2.2 Mutant 7
------------

With the clock of one index entry's gate inverted, the entry's BCID, start and length load at the
falling edge of the write cycle instead of the rising edge after it. They load the same values,
since their inputs are registers that changed at the rising edge, and every reader samples them at
later rising edges, so no port and no bench run on the RTL shows the fault. The netlist with the
kit's timing behaves the same wherever those inputs settle within half a cycle.

``make clock-gates`` simulates the routed netlist with the kit's functional cell models, whose
clock network carries no delay, and holds every edge of each of the 421 gate outputs to the core
clock's edge of the same direction. Its traffic opens every gate: all 192 index entries, the 8
trigger-table entries and their 192 channel claims, and the 29 counters. ``make
clock-gates-negative`` inverts the clock of the mutated gate in a copy of the netlist and must fail
on that gate alone. On the routed netlist of 810282a, whose RTL this branch keeps, the check
passed with 664 gated edges in 504 cycles in 1.3 s, as it did on the synthesized netlist, and the
negative run reported this line.

::

    MISS  g_channel[14].u_index.g_entry[2].u_gate.u_gate rose at 648.200 ns, 4.630 ns after the core
    clock's rising edge

The mutant stays a survivor of the sign-off's check, which runs the bench on the RTL alone.

2.3 Mutant 15
-------------

The mutant also marks a victim of ring space as leaving, although that entry is cleared at the
same edge. A cleared entry's leaving flag enters one term only: while a header's victims are
matchable, the header's grant waits one cycle for a compare of its channel in the grant cycle. A
header that waited for a claim and evicted victims of ring space alone is then indexed one cycle
later for each accept compared on its channel in the cycle its space becomes free, and an accept
compared in the cycle after may then take an older entry of the header's BCID instead of the
header. The Interface
Specification allows both: section 3.1 grants making space one cycle for each accept compared
meanwhile, and section 5.2 lets an accept in that time take the new header or an older live entry
of the same BCID. No test can catch it, and it stays listed.

2.4 Mutant 109
--------------

The term keeps the entry written at the last grant from eviction for two cycles when it is the
oldest entry. It is then the only entry of its index. A header can follow within two cycles only
when that entry has length 0, since a fragment's payload transfers in between and keeps its entry
open. An index holding one empty entry has seven free places and all 256 ring words, and a header
needs at most 255, so no eviction is ever requested in those cycles. A proof with SymbiYosys (ABC's
pdr) on one channel's ``ingest_channel`` and ``channel_index``, every input free after a reset and
the entry registers written on an enable instead of their gated clock, showed that eviction never
meets the fresh entry at the head, in under a second. The same set-up found traces for an eviction,
for a header in the two cycles, and for an eviction in the two cycles, which shows that those
states are reached. The proof's files were not kept. The mutant changes no output under any
input, but the sign-off's own proof had no answer within its time, so it stays listed.

2.5 Mutant 100
--------------

Counter 19's carry flop loses its reset. Its clock gate opens whenever the carry is 1, and the
carry then loads the carry out of the counter's low byte plus its increment. While the core reset
is asserted, the low byte and the increment register are held at 0 by their own resets and no
counter clear can arrive, so the carry loads 0 at the first gated edge. The core reset reaches the
register file through the two-stage reset synchronizer, which holds it for at least two rising
edges of ``core_clk`` after the pin is released, even after a pulse shorter than a cycle. Every
reset in function therefore clears the carry before the counter leaves reset, and the counter
reads as it would with the reset. Only with ``test_mode`` at 1, which bypasses the synchronizer,
could a reset pulse without a clock edge leave a carry of 1, and the Interface Specification
excludes that: section 2 holds ``test_mode`` at 0 in function, and section 8.1 requires at least 4
cycles of the running clock. No test can catch it, and it stays listed.

3 Open
======

Mutants 7, 15, 100 and 109 remain survivors of the sign-off's check, with the reasons above. The
new rounds of ``test=storage`` reach the fault of mutant 25 only because the accept's compare
lands in the one cycle in which eviction stands at the claimed fragment. A pipeline change of one
cycle on either side would keep the run passing and lose the catch, which the next mutant run would
show. ``clock-gates`` ran on the routed netlist of 810282a's build, since this branch did not
rebuild the layout, and a simulation with the extracted delays was not run. The check joins the
landing checks as ``ci-gates`` and the own checks of ``make signoff``, neither of which has run
with it yet.
