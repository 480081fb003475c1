Whole sign-off of the first stepping on the 6.598 mm² floorplan
=================================================================

The layout of commit 97f9ec3 (floorplan run H3 of ``layout_outline``, trigger-table region gates
split by bank column, bank inputs buffered beside their pins, the ECO stage after the first two
antenna stages) went through ``make signoff-first SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` at
commit d26e573, whose build inputs are those of 97f9ec3 apart from the drop analysis's feed
points, regenerated for the new floorplan. It took 38 minutes. An earlier start at 97f9ec3 was
stopped after 15 minutes, once its drop analysis had failed on the feed points of the old
floorplan, which lay on no strap of the new one.

1 Verdict
---------

The report ended with the lines below.

::

    SIGNOFF FAIL roir (not signed off): 26 passed; failed: clocks; open: slack, goals
    FAIL  clocks       12 of 16 items passed
      fail slew/func/tt_025C_1v80: 152.22 ps (at most 150), g_channel[4].u_index.g_entry[1].length[7]
      fail port_skew/func/ss_100C_1v60/core_clk: 0.85956 ns (at most 0.5),
           u_l1a_port.index_bcid[29]$_DFFE_PP_/CLK at 4.266, mean 3.407; 45 of 1706 port registers over
    OPEN  slack        47 of 48 items passed
      fail setup/func/ss_100C_1v60: -0.091526 ns, u_reg_file.increment[176] to
           u_reg_file.g_counter[22].low[7]; 2 of 44344 endpoints miss, by 0.1582 ns in all
    OPEN  goals        die_area_um2: 6.5977e+06 (at most 5.7e+06)
    PASS  antenna      0 nets break an antenna rule
    PASS  ir           drop/VDD 2.6142 %, drop/VSS 2.2216 % (at most 3)
    PASS  drc, lvs     0 markers of 236 rules; 400101 instances, 121858 nets, 1127 ports compared

The clock check failed on its clock-pin slew at the typical corner, which no pending row named,
and on a port skew that had grown past the row written for 810282a. Both rows are now in the
pending list with these figures. The project's own checks gave the lines below.

::

    FAIL  utilization   38.3% against 55%
    FAIL  clocks        insertion 4.504 ns; tree slew 1.012 ns on 5 pins; clock pin slew 0.153 ns
    PASS  hold-share
    PASS  scan-shift
    PASS  reset-x
    PASS  clock-gates

2 Before and after
------------------

The table below sets this run against the whole sign-off of 810282a (run record
``signoff_second``).

=====================================  ======================  ======================
Figure                                 810282a                 97f9ec3
=====================================  ======================  ======================
die                                    6.587 mm², 38.4%        6.598 mm², 38.3%
setup WNS, slow corner                 +0.156 ns               -0.092 ns, 2 ends
hold WNS, fast corner                  +0.029 ns               +0.041 ns
nets over the 1.5 ns transition        1 (1.542 ns)            0
antenna nets                           1                       0
clock insertion, slow corner           5.01 ns                 4.50 ns (mean 3.58)
clock tree slew, slow corner           0.78 ns                 1.012 ns on 5 pins
clock pin slew, typical corner         147 ps                  152 ps on 14 pins
port register skew, slow corner        0.576 ns, 6 registers   0.860 ns, 45 registers
IR drop, VDD and VSS                   2.70%, 2.25%            2.61%, 2.22%
power on the workload                  249.5 mW                250.4 mW
mutants caught, all and control        27/30, 18/20            28/30, 18/20
DRC, LVS                               clean, pass             clean, pass
verdict                                OPEN, 26 passed         FAIL, 26 passed
=====================================  ======================  ======================

3 Causes
--------

The antenna and transition misses of 810282a are gone. A buf_8 now stands beside every bank
input whose driver lies over 60 um away, so that no long wire ends at a pin of 0.06 um² of gate
area. The first antenna stage took the 66 nets after routing to 9, the second treated those, the
ECO stage's rerouting left 2, and the last stage's two larger gates left none at the sign-off.
The insertion tail fell from 5.01 to 4.50 ns with the trigger table's region gates split by bank
column. The rest of the tail, and the port skew, come from the trunk's last quarters, whose
leaves spread over the die: the latest port register is an accept register at the west end.

The two setup ends run from the register file's increment flops to their counters across the
middle band. The routed repairs read them above their 0.22 ns margin on the router's own
extraction, and the ECO stage no longer moves those flops, since their inputs would then lie over
500 um away. The second stepping's repair on the sign-off's wires did not recover them either
(run record ``eco_second``, section 8).

4 Not run
---------

The second stepping's whole sign-off was not run: its ECO on this layout still misses setup by
0.136 ns, has one net at 1.49 ns and three antenna nets by the sign-off's own checks (run record
``eco_second``). ``signoff run --release`` was not run for either configuration, since neither
passes.
