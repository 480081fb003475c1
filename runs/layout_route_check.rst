.. ----------------------------------------------------------------------------
.. layout_route_check.rst: route check and setup closure on the present RTL
.. ----------------------------------------------------------------------------

=====================================================
Route check and setup closure on the present RTL
=====================================================

1 Runs
======

All runs used the netlist of record ``layout_routed``, section 5 (84,208 cells, 862,546 um² of
standard cells), held in ``build/synth`` while the RTL changed in the working tree. Each run is
``make final`` with ``LAYOUT_THREADS=8``, followed by ``make route-check clocks gds``. A run from the
floorplan to the final database took 5 to 7 minutes. The stages took 2 to 4 s each up to the grid,
about 45 s for placement, 60 to 75 s for the clock tree, 35 to 70 s for global route, 130 to 180 s
for detailed routing with its repair and 25 to 35 s for fill and extraction.

2 Setup on the register file's counters
=======================================

The layout of record ``layout_routed`` missed setup by 54 ps at the slow corner on 35 ends in the
register file. The worst path ran from ``increment[176]``, the registered header count of channel
22, through four inverters of repair to the 8-bit add of ``g_counter[22].low``. The add alone
takes about 6 ns at the slow corner. The increment flop copies ``header_seen[22]`` and had been
placed beside it, at x = 3,003 um, while its counter stood at x = 260 um, so the 2.7 mm wire fell
into the cycle of the add instead of the cycle before it, which holds only the wire.

Placement now moves each register file flop named by ``PLACE_AT_LOADS`` (``u_reg_file.increment*``)
whose input is another flop's output to the middle of its functional loads, after timing-driven
placement and before design repair, which then buffers the long wire ahead of it. 23 flops move.
The register file's own paths went from -0.054 ns to +0.186 ns, and setup at the slow corner
from -0.054 ns to +0.005 ns. The RTL is not the cause.

3 Route check
=============

``make route-check`` reads the final database in five fresh sessions. The first checks the
layout, and the other four time each of the modes func and shift at the slow and fast corners on
that corner's extracted wires, with the constraints read as written and after the wires, as the
sign-off reads them. ``flow/route_check.py`` then compares the figures with their limits. An item
whose key stands in ``signoff/pending`` is reported OPEN with its figure, and a figure that is
missing or cannot be read fails. The items are listed below.

==========================  ==================================================================
Key                         Item
==========================  ==================================================================
``route_macros``            every macro placed, inside the core, on the grid, over no other
``route_supply``            every supply pin on a net of its kind, every supply net with a pin
                            and a grid that passes the grid check
``route_unrouted``          every signal net of two or more pins has wires
``route_drc``               the router's rule check on the final database, fill included
``route_unmatched``         no constraint name that matches nothing, each mode and corner
``route_unconstrained``     no unconstrained endpoint and no register without a clock
``route_setup``             worst setup slack at least 0, each mode and corner
``route_hold``              worst hold slack at least 0, each mode and corner
==========================  ==================================================================

Input ports that drive nothing (the register port's write data bits 24 to 31) count as endpoints
to the timer and are left out of ``route_unconstrained``. The check takes 10 to 16 s.
``make route-check-negative`` takes 1 s and must see it fail twice, on a setup limit of 0.5 ns
with a pending list without rows and on figures that lack the slow corner's setup slack. It did::

    FAIL  route_setup          func slow setup worst slack 0.052 ns (g_engine[3].u_engine.lane_tdata[9]$_DFFE_PP_/D)
    FAIL  route_setup          func slow setup worst slack: figure setup_func_slow cannot be read

4 What the route check found
============================

On the layout of record ``layout_routed`` the route check failed four items, although the flow
reported every slack met. They are listed below.

==========================  ===========  ==================================================
Item                        Slack (ns)   Cause
==========================  ===========  ==================================================
setup, func, slow           -11.881      scan inputs timed against the functional period
setup, func, fast           -8.493       the same
hold, shift, slow           -0.318       register reset's removal at its synchronizer
hold, shift, fast           -0.096       the same
==========================  ===========  ==================================================

The timer keeps the setup check of a scan flop's scan data pin when the scan enable is held at 0
by case analysis, so the 16 ns shift budget of each scan input was timed against the 9.26 ns
period. The functional constraints now carry a setup false path from the scan inputs, which the
flow had added only in its own timing. Shift mode times the removal of ``reg_rst_n`` at both
stages of its synchronizer against the register clock from an outside delay of 0, while the
functional constraints, which the flow reads, leave the reset ports free. The flow now times the
reset ports' hold as shift mode does, and hold repair buffers them.

A first version of the check read the constraints before the wires. The port budgets count from
the mean clock arrival that the constraints measure as they are read, and without wires it chose
other reference pins, which gave 16 output ports a hold miss of 62 ps at the fast corner that the
sign-off's order of reading does not show. The flow's final timing had the same fault the other
way: on one layout it read setup 49 ps better than the check on a path from ``lane_tready[3]``.
Both now read the constraints on the extracted wires.

5 Results
=========

The final layout of commit 0769b15, with the clock tree of commit bfe3fd8, gives the figures listed below, from the route check, the
clock report and ``build/flow/reports/6_final_figures.txt``.

=================================================  ==========================
Figure                                             Value
=================================================  ==========================
global-route overflow                              0 gcells
router violations                                  0
setup WNS, func, slow / fast                       +0.052 ns / +2.782 ns
hold WNS, func, slow / fast                        +0.234 ns / +0.067 ns
setup WNS, shift, slow / fast                      +12.511 ns / +18.948 ns
hold WNS, shift, slow / fast                       +0.309 ns / +0.079 ns
unconstrained endpoints, unmatched names           0, 0
illegal macros, unconnected supply pins            0, 0
unrouted signal nets                               0 of 109,261
nets over 1.0 ns of transition                     71
instances without fill                             142,722
clock insertion, slow corner                       3.01 to 4.94 ns, mean 3.47
clock-tree slew, every corner and mode             0.81 ns at most
clock-pin slew, typical corner                     0.146 ns at most
=================================================  ==========================

The clock report now reads ``signoff/pending`` too. Its items carry the keys
``clock_insertion``, ``clock_slew`` and ``clock_pin_slew``, and the listed insertion miss is
reported OPEN with its figure::

    OPEN  clock_insertion  core_clk func slow insertion up to 4.939 ns (u_trigger_table.g_entry[1].region[15]$_DFF_P_/CLK), limit 4.000 ns

``make clocks`` takes about 30 s. ``make clocks-negative`` takes 5 s and runs the report with a
pending list without rows at an insertion limit of 2.0 ns, where it must fail, and did.

6 Runs between
==============

The figures moved from run to run as listed below. The last two runs also carry the clock tree
change of commit bfe3fd8, which feeds the bank clock pins only beside leaves of ungated flops.

==================================  ==============  ==============  ==================
Run                                 Setup, slow     Hold, fast      Clock-pin slew
==================================  ==============  ==============  ==================
flops at their loads                +0.005 ns       +0.078 ns       not measured
with the reset hold                 +0.012 ns       +0.077 ns       0.1504 ns
with bfe3fd8, leaves of 130 um      -0.038 ns       +0.065 ns       under 0.150 ns
with bfe3fd8, leaves of 150 um      +0.052 ns       +0.067 ns       0.146 ns
==================================  ==============  ==============  ==================

The second run missed the sign-off's 150 ps clock-pin slew at the typical corner by 0.4 ps on the
16 flops of one leaf of ``g_counter[22].high``. Leaves of 130 um in place of 150 um met it but
missed setup by 38 ps on the port path from ``lane_tready[3]``, and were dropped. The last run is
the one kept.

7 Failed or unchecked
=====================

- Clock insertion reaches 4.94 ns against the 4.0 ns limit and stands in ``signoff/pending``.
- Setup at the slow corner holds 52 ps and the clock-pin slew 4 ps, and both moved by more
  than that from run to run.
- The flow's repair on extracted wires still reads the port budgets from reference pins chosen
  before extraction, so a port path can close in the flow and miss in the route check.
- The route check names opens only as nets without wires. It does not trace the wires of a net
  to each of its pins.
- The netlist is that of the RTL of record ``layout_routed``. The RTL in the working tree was not
  synthesized, and the equivalence of the final netlist was not run.
- No sign-off run was made on this layout.
