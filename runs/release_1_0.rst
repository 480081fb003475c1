Release 1.0
===========

Release 1.0 of ``roir`` is commit a4c3ce8. Its layout is that of commit 97f9ec3, and the commits
after it until a4c3ce8 change no layout input: they add the second stepping's scripts, the
drop analysis's feed points for the new floorplan, the pending list and the records. The commits
after a4c3ce8 change documents and records alone.

1 What was run
--------------

The runs below were made for the release, each on the layout of 97f9ec3.

================================================  ==================================
Run                                               Result
================================================  ==================================
whole sign-off of the first stepping at d26e573   SIGNOFF FAIL, 26 checks passed
(``make signoff-first SIGNOFF_ARGS=--record``)
second stepping (``make stepping2``) and its      setup -0.136 ns, 1 net over 1.0 ns,
checks slack, electrical, antenna, frozen and     3 antenna nets, frozen and
equiv (43bd5ec)                                   equivalence pass
hand-off views of the first stepping at d26e573   422 checks passed
(``make handoff handoff-check``)
clocks, slack and goals of the first stepping     clocks and slack OPEN, goals could
with the pending list of e1ab125                  not run (section 1)
``make ci`` in a clean clone at 55e5e36           11 passed, 1 failed (route check)
``make ci`` in a clean clone at a4c3ce8           12 passed, 0 failed, 20.9 minutes
================================================  ==================================

The first stepping's sign-off ended with this line (run record ``signoff_third``).

::

    SIGNOFF FAIL roir (not signed off): 26 passed; failed: clocks; open: slack, goals

Its clock check failed on 14 clock pins at 152 ps against 150 ps at the typical corner and on a
port skew of 0.86 ns, which the pending list named with the figure of the earlier layout. Both
rows now carry this layout's figures. The clock, slack and goal checks run alone with the present
pending list ended as below: the clock check is open on its rows, and the goals check could not
run, since a run of selected checks measures no die area.

::

    SIGNOFF FAIL roir (not signed off): 0 passed; failed: goals; open: slack, clocks
      error die_area_um2: this run measured no figure die_area_um2

The clean-clone CI of 55e5e36 failed its route check on the same two setup ends, which its
pending rows did not name for the route check; the row ``route_setup`` was added for them.

2 What was not run
------------------

``make signoff`` over both steppings and ``signoff run --release`` for either configuration were
not run. Neither stepping passes, the second stepping's whole sign-off has not been run on this
layout, and ``--release`` fails wherever anything is open. The second stepping's hand-off views
were not built, since its ECO does not meet its targets.

3 Open
------

The open items are those of ``signoff/pending``: the 55% outline and its die-area goal, the
clock insertion (4.50 ns), tree slew (1.012 ns on 5 pins), clock-pin slew (152 ps on 14 pins)
and port skew (0.86 ns), two setup ends of the first stepping (-0.092 ns), and the second
stepping's setup, transition and antenna misses (run record ``eco_second``, section 8).
