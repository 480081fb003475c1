.. ----------------------------------------------------------------------------
.. signoff_second.rst: whole sign-off runs on the frozen RTL
.. ----------------------------------------------------------------------------

=========================================
Whole sign-off runs on the frozen RTL
=========================================

Each run is ``make signoff SIGNOFF_ARGS=--record`` in a clean worktree of the named commit, at 8
threads for the layout and ``-j 8`` for the sign-off: the flow from synthesis to the GDS, then
``signoff run signoff/roir.toml`` over every group in both modes at the slow, typical and fast
corners, then the project's own checks with no pending row taken into account. The runs were
made one at a time.

1 Run at f4a172d
================

The whole ``make signoff`` took 47 minutes. The verdict was SIGNOFF FAIL,
23 checks passed; slack, electrical and record failed, and mutants, antenna, drc and clocks were
open on rows of the pending list. The report lines that matter are these.

======================  =====================================================================
Check                   Report
======================  =====================================================================
slack                   setup/func/ss_100C_1v60 -0.34116 ns, 15 of 44,296 ends;
                        hold/func/ff_n40C_1v95 -0.00238 ns, 1 end at a scan input
electrical              3 pins over 1.5 ns of slew (worst 1.611 ns), 1 over its capacitance
antenna                 63 nets over the rule, worst l1a_id[10] at 3,606 against 2,774
drc                     23 npc.2 markers, every one at an and2_0 cell
clocks                  port skew 0.533 ns on 6 of 1,706 port registers
mutants                 25 of 30 (the run's commit predates the bench's new scenarios)
record                  the pending row roir:record had nothing under it
ir                      VDD 2.70%, VSS 2.25% at the 66 feed points of each rail
power                   249.1 mW on the workload
lvs                     pass
======================  =====================================================================

The own checks passed for the hold-buffer share, the scan shift and the reset from unknown state,
and failed for the utilization (38.4%) and the clock insertion (4.97 ns), as listed. The causes
and the fixes are in the run record ``layout_closure``.

2 Run at 810282a
================

The run of record. ``runs/signoff.csv`` holds its figures, written by the sign-off command's
``--record``, and later runs are held to them within 2%. The whole ``make signoff`` took 46
minutes; the routed layout was the same as in the CI run of that commit (setup +0.227 ns and hold
+0.105 ns by the flow's own extraction). The verdict was SIGNOFF OPEN, 26 checks passed, with
antenna, clocks and electrical open on rows of the pending list; frozen, rebuilt, levels, faults
and record were not applicable. The report lines that matter are these.

======================  =====================================================================
Check                   Report
======================  =====================================================================
slack                   setup/func/ss_100C_1v60 +0.156 ns, hold/func/ff_n40C_1v95 +0.029 ns;
                        shift +10.751 ns and +0.029 ns; passed
electrical              1 pin over 1.5 ns of slew: load_slew116774/A at 1.542 ns (pending)
antenna                 1 net over the rule: net9015 on met3 at bank 0's addr1[5], ratio 3,166
                        against 2,774 (pending)
drc                     passed, no marker
clocks                  port skew 0.576 ns on 6 of 1,706 port registers (pending)
equiv, rtl, gatesim     passed
mutants                 27 of 30 all (90%), 18 of 20 control (90%)
coverage                100% of lines, 99.46% of branches
ir                      VDD 2.70% (48.6 mV at bank 9), VSS 2.25% (40.5 mV at bank 3), fed at
                        the 66 points of each rail
power                   249.5 mW on the workload
lvs                     passed: 409,032 instances, 119,924 nets and 1,127 ports compared
======================  =====================================================================

The own checks passed for the hold-buffer share, the scan shift through all 17 chains and the
reset from unknown state, and failed for the starting utilization (38.4% against 55%) and the
clock insertion (5.01 ns against 4.0 ns), both on the pending list. ``make signoff`` therefore
ended with a failure, as it does until every item passes.

3 Mutants left
==============

The mutants that the bench does not catch at 810282a are listed below with the reason found for
each. None is caught by a port-level check in a two-state simulation without delays.

=========  =================================================================================
Mutant     Reason
=========  =================================================================================
7 (all)    one index entry's clock gate inverted: the entry loads at the falling edge of its
           write cycle, the same values, since its inputs change only on rising edges; only
           a timing check or a simulation with delays can see it
15 (all)   ``!ring_victim`` stuck at 1 marks an entry already cleared as leaving; a waiting
           header is indexed one cycle later, which the Interface Specification's allowance
           of one cycle for each accept compared covers (section 3.1)
25 (all)   ``head[0]`` stuck at 1 in the pick from the head differs only while an even oldest
           entry is claimed before any eviction, and then only in which victims match for a
           cycle or two, which section 5.2 leaves free
100        counter 19's carry without reset is cleared at the first clock edge of any legal
(control)  core reset, whose sum is then 0
109        ``head == new_slot`` stuck at 0 matters only for a header within two cycles of the
(control)  last grant, which follows an empty fragment that leaves the index with free places
=========  =================================================================================
