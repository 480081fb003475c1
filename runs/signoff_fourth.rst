.. ----------------------------------------------------------------------------
.. signoff_fourth.rst: whole sign-off of both steppings on the tree of 788620d
.. ----------------------------------------------------------------------------

=================================================================
Whole sign-off of both steppings on the clock tree of 788620d
=================================================================

The layout of commit 788620d keeps the floorplan, placement and every setting of 97f9ec3 and
changes the clock tree stage only: heavy tree nets are split by place, and the register file's
fanned counter gates are clocked two clkbuf_2 later (run record ``clock_tree``, run B). The
build of 788620d went through ``make signoff-first SIGNOFF_ARGS=--record`` (42 minutes at 8
cores), then the second stepping's ECO on it (``make stepping2``, 14 minutes) through
``make signoff-second SIGNOFF_ARGS=--record``. Both ran in the working tree of main at 788620d
and its following commits, which change documents and the hand-off makefile only.

1 First stepping
----------------

The report ended with the lines below.

::

    SIGNOFF OPEN roir (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt,
        levels, faults, record
    OPEN  goals        die_area_um2: 6.5977e+06 (at most 5.7e+06)
    PASS  clocks       16 of 16 items passed
      port_skew/func/ss_100C_1v60/core_clk: 0.40523 ns (at most 0.5), u_l1a_port.accept_id[8]
           at 3.73, mean 3.324; 0 of 1706 port registers over
      slew/func/tt_025C_1v80: 128.18 ps (at most 150); 0 of 21739 pins over
    PASS  slack        48 of 48 items passed
      setup/func/ss_100C_1v60: 0.13951 ns, u_reg_file.increment[200] to u_reg_file.g_counter[25].low[7]
      hold/func/ff_n40C_1v95: 0.072621 ns
    PASS  antenna      0 nets break an antenna rule
    PASS  ir           drop/VDD 2.6283 %, drop/VSS 2.2671 % (at most 3)
    PASS  drc, lvs     0 markers of 236 rules; 403013 instances, 122013 nets, 1127 ports compared
    PASS  mutants      28 of 30 caught, control 18 of 20

The only open item is the die-area goal, which stands in the pending list with the three
floorplans that missed it (run record ``layout_outline``). The project's own checks gave the
lines below; they take no pending row into account.

::

    FAIL  utilization   38.3% of the core less banks and halos, target 55%
    FAIL  clocks        core_clk func slow insertion up to 4.239 ns
                        (u_trigger_table.g_entry[5].id[0]), limit 4.000 ns
    PASS  hold-share    1.20% of cell area in 3090 hold buffers, limit 2.0%
    PASS  scan-shift    17 chains, 21739 flops, 4449 cycles
    PASS  reset-x       core 23 samples in reset and 64 after, register port 5 and 16
    PASS  clock-gates   469 gates, 718 gated edges, every one at the core clock's rising edge

2 Before and after
------------------

The table below sets the first stepping against the whole sign-off of 97f9ec3 (run record
``signoff_third``).

=====================================  ======================  ======================
Figure                                 97f9ec3                 788620d
=====================================  ======================  ======================
setup WNS, slow corner                 -0.092 ns, 2 ends       +0.140 ns
hold WNS, fast corner                  +0.041 ns               +0.073 ns
clock insertion, slow corner           4.50 ns (mean 3.58)     4.24 ns (mean 3.49)
clock tree slew, slow corner           1.012 ns on 5 pins      0.757 ns
clock pin slew, typical corner         152 ps on 14 pins       128 ps
port register skew, slow corner        0.860 ns, 45 registers  0.405 ns, none over
hold buffers, share of cell area       1.06%                   1.20%
IR drop, VDD and VSS                   2.61%, 2.22%            2.63%, 2.27%
power on the workload                  250.4 mW                257.8 mW
mutants caught, all and control        28/30, 18/20            28/30, 18/20
antenna nets, DRC, LVS                 0, clean, pass          0, clean, pass
verdict                                FAIL, 26 passed         OPEN, 28 passed
=====================================  ======================  ======================

The clock insertion and tree slew come from the project's clock report, the rest from the
sign-off. Power rose by 7.4 mW with the larger tree; the clock network takes 56.0 mW of the
257.8 mW on this layout, and the earlier run's share was not recorded.
