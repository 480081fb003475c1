.. ----------------------------------------------------------------------------
.. ci_functional_fixes.rst: the routed layout after the functional fixes
.. ----------------------------------------------------------------------------

============================================
Routed layout after the functional fixes
============================================

1 Cause
=======

Random runs of the testbench beyond the twelve listed runs found five design faults: a disable that
did not free entries while a header waited, a release-only request queued behind reads, victims of
a waiting header that left before it was indexed, a wrapping accept number that let two engines
read one bank together, and a waiting header that aged from its indexing. Each was fixed in the RTL
(commits 160a42f, 37c5a73, c404381, fd004ad and 1f8e556), and seeds 1 to 40 then pass with the
testbench rules of commit b08b517.

2 Result
========

The fixes added about 6,600 cells and logic on paths that had closed with 52 ps to spare. The
clean-checkout run of the continuous integration at commit 14f3847 routed the new netlist with no
overflow and no router violation, and its figures are listed below beside the closed run.

===================================  ======================  ======================
Figure                               layout_route_check      ci_functional_fixes
                                     (0769b15)               (14f3847)
===================================  ======================  ======================
synthesized cells                    84,208                  90,835
setup WNS / TNS, slow corner (ns)    +0.052 / 0              -0.390 / -52.9
hold WNS, fast corner (ns)           +0.067                  +0.054
ends under 0 at the slow corner      0                       395
nets over 1.0 ns of transition       71                      190
===================================  ======================  ======================

The worst ends are the trigger table's fetch selects (``group_entry_pick``), the register file's
counters, the bank read data into the engines and the count of closed channels. Before routing they
stood within a few tens of picoseconds of zero. Three RTL changes that clear them at global route
(a flag of channels left in each engine, one-hot release selects in the crossbar, a one-hot copy of
the new slot in each index) overflowed global routing in the middle band and the east column in
every combination tried, so they were not committed. The routed setup miss stands in
``signoff/pending`` as ``route_setup``, and the layout needs more routing room in the middle band
and east column before the RTL changes can be judged.

The same run's mutant check caught 25 of 30 mutants over all modules, one under its bar, since the
new selects of the index drew survivors. The clock report found 154 ps of clock pin slew at the
typical corner on one index entry's gated flops, 4 ps over the limit. Both stand in
``signoff/pending``.
