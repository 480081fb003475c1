Release 1.0
===========

Release 1.0 of ``roir`` is commit d284a2a. Its first stepping is the layout of commit 788620d,
and its second stepping the ECO of scripts 5b27ebd on that layout. The commits after 788620d until
d284a2a change the hand-off makefile, the second stepping's repair stage, the pending list and the
records; the commits after d284a2a change records, documents and the wording of one pending row
alone. Release 1.0 of commit a4c3ce8, on the layout of 97f9ec3, is replaced by it.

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
``make ci`` in a clean clone at e28c777 (records      12 passed, 0 failed, 25.0 minutes
after the release)
``signoff run signoff/roir.toml --release``           SIGNOFF FAIL, 29 passed, the die-area
(in the build of d284a2a, 39 minutes)                 goal failed, record passed
``signoff run signoff/roir_eco.toml --release``       SIGNOFF FAIL, 30 passed, the die-area
(in the build of d284a2a, 40 minutes)                 goal failed, record passed
``make signoff`` in a clean checkout of d284a2a,      both steppings rebuilt from the RTL;
with an empty build folder (2026-12-26, 1 h 59 min,   first: SIGNOFF OPEN, 29 passed, die-area
peak 18.8 GB)                                         goal open, record 20 of 20; own checks:
                                                      utilization and clocks fail, four pass;
                                                      second: SIGNOFF OPEN, 30 passed,
                                                      die-area goal open; own checks:
                                                      clocks-stepping2 fails, five pass; exit
                                                      status 2, since neither is PASS
``signoff run signoff/roir.toml --release``           SIGNOFF FAIL, 29 passed, the die-area
(in that clean checkout, 41 minutes)                  goal failed, record 20 of 20 passed
``signoff run signoff/roir_eco.toml --release``       SIGNOFF FAIL, 30 passed, the die-area
(in that clean checkout, 43 minutes)                  goal failed, record 21 of 21 passed
====================================================  ======================================

The clean checkout's figures equal those of the working tree's build: the first stepping's
record check found every figure of ``runs/signoff.csv`` again (setup +0.13951 ns, hold
+0.072621 ns, 257.77 mW, die 6.5977e+06 um2), and the own checks gave the same insertion
(4.239 ns, 4.245 ns for the second stepping) and hold-buffer share (1.20%); the second
stepping's record check passed 21 of 21. ``make signoff`` in the clean checkout printed:

::

    First stepping
    SIGNOFF OPEN roir (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt,
        levels, faults
    FAIL  utilization, see build/signoff/roir-own/utilization.log
    FAIL  clocks, see build/signoff/roir-own/clocks.log
    PASS  hold-share
    PASS  scan-shift
    PASS  reset-x
    PASS  clock-gates
    Second stepping
    SIGNOFF OPEN roir_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt,
        levels, faults
    FAIL  clocks-stepping2, see build/signoff/roir_eco-own/clocks-stepping2.log
    PASS  hold-share-stepping2
    PASS  equiv-stepping2
    PASS  scan-shift
    PASS  reset-x
    PASS  clock-gates

The two whole sign-offs ended with these lines (run record ``signoff_fourth``).

::

    SIGNOFF OPEN roir (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt,
        levels, faults, record
    SIGNOFF OPEN roir_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt,
        levels, faults, record

The release runs, in which nothing may stay open, failed on the die-area goal alone, in the
working tree's build and in the clean checkout alike, and their record checks found the figures
of ``runs/signoff.csv`` again. The first stepping's ended with the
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

Every run that the release asks for was made. ``make signoff`` ends with a failure by design
while a stepping is not SIGNOFF PASS, and so it did here: both steppings' sign-offs are OPEN on
the die-area goal alone.

3 Open
------

The open items are those of ``signoff/pending``: the 55% outline, its starting utilization and
the die-area goal of both steppings (three floorplans missed, run record ``layout_outline``), and
the clock insertion of 4.24 ns against 4.0 ns (run record ``clock_tree``). Neither stepping is
signed off.
