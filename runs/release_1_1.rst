.. ----------------------------------------------------------------------------
.. release_1_1.rst: the runs of release 1.1 from a clean checkout of its commit
.. ----------------------------------------------------------------------------

Release 1.1
===========

Release 1.1 of ``roir`` is commit 5f7059f. Its layout is built by the scripts of commit 7c19731
from the placement of 788620d: the clock tree of run I (run record ``clock_tree``), whose root
drives the first level itself, and a second stepping whose every stage is timed on the sign-off's
wires (run record ``stage_timing``). 5f7059f adds documents and records to 7c19731; the commits
after it add the hand-off views' figures, the layout picture and the records of this file, and
change no script. Release 1.0 (d284a2a, on 788620d) is replaced by it.

1 What was run
--------------

The runs below were made for the release on 2026-12-26, each in a clone of the repository at
5f7059f with an empty build folder unless named.

====================================================  ======================================
Run                                                   Result
====================================================  ======================================
``make signoff SIGNOFF_ARGS=--record`` in a clean     both steppings rebuilt from the RTL and
checkout of 5f7059f (1 h 50 min, peak resident        identical, stage by stage, to the
18.1 GB)                                              working tree's build; first: SIGNOFF
                                                      OPEN, 28 passed, die-area goal open;
                                                      own checks: utilization fails, clocks,
                                                      hold-share, scan-shift, reset-x and
                                                      clock-gates pass; second: SIGNOFF OPEN,
                                                      29 passed, die-area goal open; own
                                                      checks: all six pass; exit status 2,
                                                      since neither is PASS
``make ci`` in a clean clone of 5f7059f, beside the   12 passed, 0 failed, 26.2 minutes
sign-off above
``make ci`` in a clean clone of 09f9ae2 (records      12 passed, 0 failed, 26.8 minutes
after the release), beside the release runs
``signoff run signoff/roir.toml --release`` (in the   SIGNOFF FAIL, 29 passed, the die-area
clean checkout of 5f7059f, 35 minutes)                goal failed, record 20 of 20 passed
``signoff run signoff/roir_eco.toml --release`` (in   SIGNOFF FAIL, 30 passed, the die-area
that clean checkout, 36 minutes)                      goal failed, record 21 of 21 passed
hand-off views of both steppings in the working       422 checks passed for each
tree's build (``make -j2 handoff handoff-check``)
``make handoff-negative``                             every read-back failed on its bad input
``make clocks clocks-stepping2 clocks-negative``      every check passed in both modes at the
``final-negative figures-stepping2-negative``         three corners; each negative case failed
``hold-share hold-share-stepping2``                   as it must; hold buffers 1.00% and 0.99%
====================================================  ======================================

``make signoff`` in the clean checkout printed:

::

    First stepping
    SIGNOFF OPEN roir (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt,
        levels, faults, record
    FAIL  utilization, see build/signoff/roir-own/utilization.log
    PASS  clocks
    PASS  hold-share
    PASS  scan-shift
    PASS  reset-x
    PASS  clock-gates
    Second stepping
    SIGNOFF OPEN roir_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt,
        levels, faults, record
    PASS  clocks-stepping2
    PASS  hold-share-stepping2
    PASS  equiv-stepping2
    PASS  scan-shift
    PASS  reset-x
    PASS  clock-gates

The goals check of each stepping printed
``fail die_area_um2: 6.5977e+06 (at most 5.7e+06) [open: ...]``, the pending row. The record was
written, not compared, since ``--record`` renews it: ``runs/signoff.csv`` of this commit is the
clean checkout's. The project's clock check gave ``core_clk`` up to 3.961 ns in the first stepping
and 3.973 ns in the second, in both modes, against 4.0 ns less the 0.02 ns margin.

2 Release 1.0 against release 1.1
---------------------------------

Insertion, mean and tree slew are the project's clock report at the slow corner; skew, setup,
hold and clock-pin slew the whole sign-off's; the ECO's additions its own figures.

====================================  ============  ============  ============  ============
Figure                                1.0 first     1.0 second    1.1 first     1.1 second
====================================  ============  ============  ============  ============
latest ``core_clk`` sink              4.239 ns      4.245 ns      3.961 ns      3.973 ns
mean ``core_clk`` insertion           3.491 ns      3.497 ns      3.240 ns      3.242 ns
tree slew, slow corner                0.757 ns      0.762 ns      0.735 ns      0.734 ns
clock pin slew, typical corner        128 ps        128 ps        132 ps        132 ps
port register skew                    0.405 ns      0.415 ns      0.489 ns      0.479 ns
setup WNS, slow corner                +0.140 ns     +0.003 ns     +0.239 ns     +0.184 ns
hold WNS, slow corner                 not recorded  +0.298 ns     +0.298 ns     +0.268 ns
hold WNS, fast corner                 +0.073 ns     +0.052 ns     +0.043 ns     +0.032 ns
hold buffers, share of cell area      1.20%         1.19%         1.00%         0.99%
ECO instances added and moved         n/a           413 and 0     n/a           321 and 0
own clock check                       fail          fail          pass          pass
whole sign-off                        OPEN (goals)  OPEN (goals)  OPEN (goals)  OPEN (goals)
====================================  ============  ============  ============  ============

The second stepping's hold figures carry its 0.06 ns of hold uncertainty. The port register skew
came 0.08 ns nearer its 0.5 ns limit with the new tree and passes in both steppings with 11 and
21 ps to spare; which port registers set it was not traced. The clean checkout's stage tables and
second-stepping figures equal those of the working tree's build line for line.

The release runs, in which nothing may stay open, failed on the die-area goal alone, and their
record checks found every figure of ``runs/signoff.csv`` again. They ended with these lines:

::

    FAIL  goals        4 of 5 items passed
            fail die_area_um2: 6.5977e+06 (at most 5.7e+06) [open: ...]
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL roir (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt,
        levels, faults

    FAIL  goals        5 of 6 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF FAIL roir_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt,
        levels, faults

3 What was not run
------------------

Every run that the release asks for was made. ``make signoff`` ends with a failure by design
while a stepping is not SIGNOFF PASS, and so it did here: both steppings' sign-offs are OPEN on
the die-area goal alone. The hand-off views were built and read back in the working tree's build,
whose layout the clean checkout's equals stage by stage, not in the clean checkout.

4 Open
------

The open items are those of ``signoff/pending``: the 55% outline, its starting utilization and
the die-area goal of both steppings (three floorplans missed, run record ``layout_outline``).
Neither stepping is signed off.
