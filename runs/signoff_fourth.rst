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

3 Second stepping
-----------------

The first whole sign-off of the second stepping, on the ECO of scripts 43bd5ec, ended with the
lines below after 41 minutes.

::

    SIGNOFF FAIL roir_eco (not signed off): 28 passed; failed: electrical, goals
    FAIL  electrical   17 of 19 items passed
      fail slew/func/ss_100C_1v60: 3 pins over; worst load_slew83667/A 1.491 ns (at most 1),
           load_slew83666/X 1.31 ns (at most 1)

Both pins lie on the ``test_mode`` tree, which functional mode holds low by case analysis, so the
ECO's sessions read no slew there (run record ``eco_second``, section 9). The goals check failed
on the die area, since only the first stepping's pending row named it. Commit 5b27ebd repairs and
counts those nets with the pin free and adds the second stepping's die-area row. Its ECO
(413 instances added) went through ``make signoff-second SIGNOFF_ARGS=--record`` in 40 minutes,
which ended with the lines below.

::

    SIGNOFF OPEN roir_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt,
        levels, faults, record
    OPEN  goals        die_area_um2: 6.5977e+06 (at most 5.7e+06); passed eco_changed_cells 370 (at most 3116)
    PASS  electrical   19 of 19 items passed; worst slew g_bank[7].u_bank.u_sram/addr0[8] 0.9408 ns
    PASS  slack        48 of 48 items passed; setup 0.003286 ns, hold 0.051858 ns
    PASS  frozen       ports, pins, pin order, outline, clock tree, logic, placement: 0 changes
    PASS  equiv        21739 of 21739 registers' next states proved equal to the synthesised netlist
    PASS  clocks       port_skew/func/ss_100C_1v60/core_clk 0.41541 ns; slew/func/tt_025C_1v80 127.78 ps
    PASS  ir           drop/VDD 2.6289 %, drop/VSS 2.2677 % (at most 3)
    PASS  drc, lvs     3 of 3 and 10 of 10 items passed

    FAIL  clocks-stepping2      core_clk func slow insertion up to 4.245 ns, limit 4.000 ns
    PASS  hold-share-stepping2  1.19% of cell area in 3090 hold buffers, limit 2.0%
    PASS  equiv-stepping2
    PASS  scan-shift
    PASS  reset-x
    PASS  clock-gates

The table below sets the second stepping on 788620d against its checks on 97f9ec3 (run record
``eco_second``, section 8), where no whole sign-off was run.

=====================================  ======================  ======================
Figure                                 97f9ec3, 43bd5ec        788620d, 5b27ebd
=====================================  ======================  ======================
setup WNS, slow corner                 -0.136 ns, 3 ends       +0.003 ns
hold WNS with 0.06 ns, fast corner     +0.022 ns               +0.052 ns
pins over 1.0 ns of transition         16                      0
antenna nets                           3                       0
instances added, moved                 227, 0                  413, 0
cells changed, the sign-off's count    not run                 370 of 3,116
frozen and equivalence                 pass                    pass
port register skew, slow corner        0.86 ns (first)         0.415 ns
verdict                                not run                 OPEN, 29 passed
=====================================  ======================  ======================

4 Not run
---------

``make signoff`` over both steppings was not run from a clean checkout: each stepping's part ran
in the working tree's build of 788620d and its ECO, as listed above. ``signoff run --release`` is listed in run record ``release_1_0``.
