.. ----------------------------------------------------------------------------
.. signoff_first.rst: first whole sign-off run of the routed router
.. ----------------------------------------------------------------------------

===================================
First whole sign-off of the router
===================================

1 Run
=====

The whole sign-off (``signoff run signoff/roir.toml``, every group, modes ``func`` and ``shift``,
slow, typical and fast corners) ran once on the routed layout and GDS that ``make gds`` built from
a clean checkout of commit 320dcf1 (84,196 synthesized cells, die 3,237 x 2,024 um). It took 44
minutes on 8 cores and ended in SIGNOFF FAIL with 21 checks passed. The checks are listed below.

=============  ========  =====================================================================
Check          Result    Seen, and what followed
=============  ========  =====================================================================
lock, design   pass
size           pass      84,196 cells against the ceiling
bench          pass      twelve runs, latency 7, accept interval 65
coverage       pass
mutants        pass      27 of 30 and 15 of 20 caught
crossings      pass      six crossings of their listed schemes
placement      pass
macros, grid   pass
electrical     pass      264 SRAM pins held to the constraints' limits, as listed
parasitics     pass
corners        pass
power          pass      242.7 mW on the workload run, 128.8 mW of it the banks (estimate)
ir             pass      2.70% (48.6 mV), fed over every met5 pin shape (see below)
routing        pass
lvs            pass      banks taken as black boxes
sdc            pass
constrained    pass
exceptions     pass
goals          pass      ``bench_l1a_latency`` 7, ``bench_accept_interval`` 65
structure      fail      ``reg_wdata[31:24]`` unread; listed under ``[[allow]]`` since (no
                         register holds a bit above 23)
slack          fail      scan inputs timed into the scan data pins in ``func`` (-11.5 ns), and
                         ``reg_rst_n`` removal in ``shift`` (-0.32 ns); mended by a setup false
                         path from the scan inputs in ``func`` and hold repair of the reset
                         ports in the flow (commit 65d1e06)
equiv, rtl     fail      bank 5's ``clk0`` differs from the RTL: the clock tree had fed four
                         bank clock pins from leaves behind a trigger-table clock gate; mended
                         in commit bfe3fd8, after which the project's own proof of the routed
                         netlist passes
gatesim        fail      wrong payload words on channels 10 and 11 (bank 5), the same fault
antenna        fail      77 nets on the ingest inputs over the met4 ratio; open
drc            fail      20 npc.2 markers beside tie cells; open
clocks         fail      port registers of the trigger table 1.16 ns from the mean arrival at
                         the slow corner; open, with the clock insertion tail
record         error     no recorded run yet
=============  ========  =====================================================================

The lines of the report that decided the fixes are below.

::

    FAIL  slack        42 of 48 items passed
          fail setup/func/ss_100C_1v60: -11.527 ns (at least 0), scan_in[0] to u_reg_file.read_data[30]$_DFFE_PP_/SCD
          fail removal/shift/ss_100C_1v60: -0.31929 ns (at least 0), reg_rst_n to u_reg_reset.first_stage$_DFF_PN0_/RESET_B
    FAIL  equiv        5 of 6 items passed
          fail macros: 1 of 708 macro inputs differ from the synthesised netlist: g_bank[5].u_bank.u_sram/clk0
    FAIL  clocks       14 of 16 items passed
          fail port_skew/func/ss_100C_1v60/core_clk: 1.1588 ns (at most 0.5), u_trigger_table.g_entry[3].seq[3]$_DFF_P_/CLK at 4.397, mean 3.238
    FAIL  drc          3 of 4 items passed
          fail rule/npc.2: 20 of 'npc.2 : min. npc spacing ...'

2 What was not checked
======================

The IR analysis fed each supply over all its met5 pin shapes, because the configuration gives no
``power.sources``. The specification's feed points are the west and east ends of the met5 straps
alone, so 2.70% is a lower bound of the drop that the specification asks for. The figure rests on
the banks' 5 mW each and their typical-only view, so it is an estimate. The fixes named above were
not rerun through a whole sign-off. The antenna, DRC, port-skew and record items stand in
``signoff/pending`` until the next whole run.
