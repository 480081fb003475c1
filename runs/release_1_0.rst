Release 1.0
===========

Release 1.0 of ``roir`` is commit d284a2a. Its first stepping is the layout of commit 788620d,
and its second stepping the ECO of scripts 5b27ebd on that layout. The commits after 788620d until
d284a2a change the hand-off makefile, the second stepping's repair stage, the pending list and the
records; the commits after d284a2a change records alone. Release 1.0 of commit a4c3ce8, on the
layout of 97f9ec3, is replaced by it.

1 What was run
--------------

The runs below were made for the release, each on the layout of 788620d.

====================================================  ======================================
Run                                                   Result
====================================================  ======================================
whole sign-off of the first stepping                  SIGNOFF OPEN, 28 passed, die-area goal
(``make signoff-first SIGNOFF_ARGS=--record``)        open; own checks: utilization and clock
                                                      insertion fail, four pass
second stepping (``make stepping2``, 5b27ebd)         setup +0.001 ns, no net over 1.0 ns,
                                                      413 added, 0 moved
whole sign-off of the second stepping                 SIGNOFF OPEN, 29 passed, die-area goal
(``make signoff-second SIGNOFF_ARGS=--record``)       open; own checks: clock insertion fails,
                                                      five pass
hand-off views of both steppings                      422 checks passed for each
(``make -j4 handoff handoff-check``)
``make handoff-negative``                             every read-back failed on its bad input
``make ci`` in a clean clone at d66447b               12 passed, 0 failed, 25.9 minutes
``make ci`` in a clean clone at d284a2a               12 passed, 0 failed, 25.4 minutes
``signoff run signoff/roir.toml --release``           SIGNOFF FAIL, 29 passed, the die-area
(in the build of d284a2a, 39 minutes)                 goal failed, record passed
``signoff run signoff/roir_eco.toml --release``       SIGNOFF FAIL, 30 passed, the die-area
(in the build of d284a2a, 40 minutes)                 goal failed, record passed
====================================================  ======================================

The two whole sign-offs ended with these lines (run record ``signoff_fourth``).

::

    SIGNOFF OPEN roir (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt,
        levels, faults, record
    SIGNOFF OPEN roir_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt,
        levels, faults, record

The release runs, in which nothing may stay open, failed on the die-area goal alone, and their
record checks found the figures of ``runs/signoff.csv`` again. The first stepping's ended with the
lines below; the second stepping's ended ``SIGNOFF FAIL roir_eco (not signed off): 30 passed;
failed: goals``, with its record check 21 of 21 passed.

::

    FAIL  goals        4 of 5 items passed
            fail die_area_um2: 6.5977e+06 (at most 5.7e+06) [open: ...]
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL roir (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt,
        levels, faults

2 What was not run
------------------

``make signoff`` was not run as one command from a clean checkout. Its two parts, the first and
the second stepping's sign-off with their own checks, ran one after the other in the working
tree's build of 788620d, whose inputs are those of d284a2a.

3 Open
------

The open items are those of ``signoff/pending``: the 55% outline, its starting utilization and
the die-area goal of both steppings (three floorplans missed, run record ``layout_outline``), and
the clock insertion of 4.24 ns against 4.0 ns (run record ``clock_tree``). Neither stepping is
signed off.
