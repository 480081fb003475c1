.. ----------------------------------------------------------------------------
.. clock_bands.rst: clock tree by band, port buffers and spare reach
.. ----------------------------------------------------------------------------

=================================================
Clock tree by band, port buffers and spare reach
=================================================

1 Starting point
================

Run i (scripts of commit 7e1f757, run record ``rtl_faults``) is the first layout of the mended RTL
that met setup and hold. It missed four targets that the layouts of release 1.1 and of commit
d79f44b had met:

- Clock insertion up to 4.289 ns at the slow corner on 38 sinks against the specification's
  4.0 ns less the clock report's 0.020 ns (4.264 ns on 37 sinks in the second stepping).
- Port register skew 0.542 ns against 0.5 ns, on five bits of engine 0's ``fifo_word[2]``
  (0.522 ns on four in the second stepping).
- Spare rule (Implementation Specification, section 13): ``u_reg_port`` found 30 of its 32 two-input
  selects within 200 um, and the trigger-table part at ``g_entry[0].g_channel[22].start[3]`` 14 of
  its 16 logic cells.
- Hand-off read-back: the Liberty view's shift-mode arc of ``scan_out[0]`` at the slow corner and
  20 fF read 10.0 ps (second stepping 10.1 ps) off the routed timing, against 10.0 ps.

2 Causes
========

The clock tree's arrivals on run i's extracted wires, buffer by buffer, showed the cause of the
first two. The tree halves its places by count, by x and then by y, at every level. The twelve
banks stand in two rows, so a half by y of the east side's places was cut inside the south band,
and the quarter above the cut held places of both bands. Its buffers stood at the middle of their
places, which lay in the channels of bank row A:

======================================  ===============  ==================================
Sink                                    Arrival, slow    Way of its clock
======================================  ===============  ==================================
gate of entry 2, channel 22, and its    4.289 ns         (1653, 584) to (2620, 1009) in the
flops, south band (3019, 345)                            middle band, to (3133, 682) in the
                                                         east strip, back to the south band
leaf of ``fifo_word[2]``, middle band   3.974 ns         (2620, 981), (3044, 1302), item and
east (3075, 1300)                                        leaf, each 0.6 to 0.8 ns
leaf at (3049, 1082)                    3.907 ns         (3133, 685) in row A, back up to the
                                                         item at (3133, 1014)
leaf at (134, 364), south band west     3.717 ns         middle band (740, 1085), row A
                                                         (494, 807), then the west strip
======================================  ===============  ==================================

The registers at ports under those branches were the late ones: 1,710 registers at a mean of
3.429 ns, the latest at 3.974 ns.

The buffer of ``scan_out[0]`` stood at (588, 1895) um, 1.1 mm from its pin at (1609, 2028) um, with
the wire between them on met1 to met3: the port's load sat at the far end of that wire, which the
view's table does not model. Timing-driven placement leaves an output port's buffer anywhere on
the way from its source, and design repair then buffered the long wire after it.

The spare stage counted the spare rule at the sites that it planned for its clusters, but a
cluster's cells take the free sites nearest to its site, and beside dense logic and the rooms
kept round the clock gates those lay up to 110 um away. ``u_reg_port``'s sixth cluster, planned
at (198, 1190) um, stood at 284 to 306 um from it, 232 um from the unit, and two of the three
clusters counted for the trigger table's part at ``g_entry[0].g_channel[22].start[3]`` stood
212 um and more from its register. The floorplan check, which measures each placed spare from
centre to centre, found both short. Its pending rows then opened the whole check whatever the
shortfall, since a key matched any check whose name it gave with _ for each space.

3 Changes
=========

- Clock tree (commit 315623d): a half by y of places in more than one band is cut at the band
  boundary nearest to its middle. A band is the space between the middles of the bank rows, so
  the south band, the middle band with the strips beside it, and the north strip are fed each by
  branches of their own from the first level down. Spare flops' leaves take the nearest item of
  their own band.
- Placement (commit 315623d): each buffer that drives an output port alone goes to the core's edge
  beside its pin before design repair, which then buffers the wire before it.
- Spare stage (commit 5eacc54): after the clusters are placed, the rule is counted again on each
  placed spare, centre to centre, as the floorplan check counts it, and a unit or place still
  short gets one more cluster at the unit's cell nearest the centre of its cells or at the place's
  register. On this netlist it added cluster 167 for ``u_reg_port`` at (22.8, 1124.7) um and
  cluster 168 for the trigger table's part at (3141.0, 319.0) um: 169 clusters, 3,380 spares.
- Floorplan check (commits 64841f8 and a4560a0): a pending row of ``spare selects`` or ``spare
  parts shared`` opens only the units and parts that it names, each down to the count that it
  gives, and any other key opens only a check of one word by its exact name, as before commit
  61e6375. ``make check-negative`` takes away the clusters that the spare stage added and shows
  the unit and the part failing, rows that name another part or a higher count failing too, and a
  turned bank failing with a ``bank_orientation`` row (it was OPEN with the matching of 61e6375).
- Global route stage (commit 83c2cc4): movable cells that the repairs put into the mouths of the
  channels that take cells go just outside them before the legalizer, but for the clock tree's
  cells and the registers that it clocks. The first flow of the two added clusters (commit
  64841f8) left one wire over an edge of no capacity at bank 11's south-east corner after the whole
  global route, with 70 cells in the east channel's mouth there, and stopped before detailed
  routing; with 95 cells moved out of the mouths the global route had no overflow.

4 Runs
======

Run j is the flow of commit 315623d on the netlist of run i, the spare stage unchanged. Run k is
the flow of commit 83c2cc4 on the same netlist, with the spare stage of 5eacc54 and the global
route stage of 83c2cc4; its first attempt at commit 64841f8 stopped at the global route's overflow
(section 3). Both ran with 8 threads; run k started from run j's placement, which its changes
leave as it was. The figures are the flow's own, on the sign-off's wires (``reports/stages.txt``, ``make
clocks``, ``make port-skew``).

======================================  ================  ================  ================
Figure, first stepping                  Run i (7e1f757)   Run j (315623d)   Run k (83c2cc4)
======================================  ================  ================  ================
setup WNS, slow corner                  +0.110 ns         +0.354 ns         +0.207 ns
hold WNS, fast corner                   +0.051 ns         +0.074 ns         +0.062 ns
nets over 1.5 ns, antenna nets          0, 0              0, 0              0, 0
instances                               162,444           157,948           159,362
spare clusters, spares                  165, 3,300        165, 3,300        169, 3,380
clock insertion, slow corner            4.289 ns          4.050 ns          4.065 ns
sinks over 3.98 ns                      38                21                45
clock tree slew, slow corner            0.859 ns          0.868 ns          0.905 ns
clock pin slew, typical corner          131 ps            144 ps            138 ps
port register skew, slow corner         0.542 ns          0.433 ns          0.392 ns
mean port register arrival              3.429 ns          3.234 ns          3.272 ns
======================================  ================  ================  ================

The latest sinks of run j were the flops behind the clock gate of trigger-table entry 4 for
channel 18 in the middle band (4.050 ns), whose ``sdlclkp_4`` drove four leaves over 320 um and
took 0.83 ns, and spare flops in the north strip (4.009 ns).

In run k the same gate, at (1,274, 1,161) um, takes its clock at 2.73 ns from a branch at
(1,113, 1,196) um, 0.78 ns in the gate for four leaves spread over 305 um, and up to 0.51 ns in a
leaf: its flops reach 4.025 ns. The latest sinks, four pairs of spare flops of the north strip at
4.065 ns and bank 10's read capture registers at 4.030 ns, take the clock through the trunk
branch from the south band at (1,644, 579) um to the middle band at (2,617, 1,232) um (0.96 ns
for one load) and back west to the branch at (2,138, 1,757) um in bank row B's channel, 3.07 ns
after the pin, then an item of the north strip (0.6 ns) and a leaf. A tree whose north strip is
fed by a trunk of its own, which these sinks point to, was not tried.

The second stepping's ECO on run k (``make stepping2``) added 521 instances, moved none and resized
11, within its budget of 3,187; it meets setup by 0.140 ns and hold by 0.038 ns at the fast corner
with 0.06 ns of uncertainty, with no net over 1.0 ns and none over an antenna rule. Its tree is the
first stepping's: insertion up to 4.077 ns on 46 sinks over 3.98 ns (the same sinks and bank 9's
clock pin at 3.983 ns), port register skew 0.392 ns (mean 3.271 ns) at the slow corner and
0.132 ns at the fast corner.

5 Checks
========

On run k (commit 83c2cc4 and, for the pending list, 08ac6a3 and 5289ebf) the project's own checks
gave the following.

- ``make check``: 29 passed, 2 open (utilization 38.4%, outline 6.588 mm²), 0 failed; spare
  selects pass with the fewest 36 mux2 within 200 um at ``g_channel[5].u_ingest``, and the 253
  parts of the registers pass with the least margin 0. ``make check-negative`` passed: every bad
  layout and pending row failed as it should (section 3).
- ``make clocks`` and ``make clocks-stepping2``: every slew passed; the insertion is OPEN on the
  sinks that the ``clock_insertion`` row names, each within its figure. ``make clocks-negative``
  passed.
- ``make port-skew``: 0.392 ns at the slow corner and 0.132 ns at the fast corner in both
  steppings (the registers furthest from the mean; the sign-off measures 0.331 ns, see below).
- ``make handoff handoff-check``: every read-back of both steppings passed; the Liberty views'
  port arcs lie within 1.5 ps of the routed timing at every corner in both modes (the largest,
  ``scan_out[15]`` in the shift mode at the slow corner), against 10.0 ps. ``make
  handoff-negative`` passed: each read-back failed on its bad input.
- The checks of the test command that the whole sign-off does not run, in the working tree on
  run k, one make: ``route-check`` (21 passed) and its failing cases, ``final-negative``,
  ``early`` (SIGNOFF PARTIAL, 5 passed, for each configuration), ``check``, ``check-negative``,
  ``equiv`` (equivalent) and ``equiv-negative`` (a changed gate found), and the failing cases of
  the hold-buffer share, scan shift, reset and gated-clock checks: all passed. The function and
  model checks were not run again, since the RTL, testbench and model are unchanged; the
  sign-off's function groups passed (section 6).

6 Sign-off
==========

``make signoff-first`` ran at commit 08ac6a3. The pending list changed during the run only in the
project's own ``clock_insertion`` row (commit 5289ebf, the second stepping's sinks), whose key
names no configuration of the sign-off; every row keyed to a configuration is the same at both
commits.

::

    SIGNOFF OPEN roir (not signed off): 28 passed; open: goals, record; not applicable: frozen,
        rebuilt, levels, faults
    slack/setup/func/ss_100C_1v60 pass: 0.20845 ns, u_reg_file.evict_seen[4] to increment[218]
    slack/hold/func/ff_n40C_1v95 pass: 0.059022 ns, ing_data[229] to g_channel[7] in_data[5]
    clocks/port_skew/func/ss_100C_1v60/core_clk pass: 0.33122 ns (at most 0.5), 0 of 1710 over
    clocks/slew/func/tt_025C_1v80 pass: 137.98 ps (at most 150)
    electrical/slew/func/ss_100C_1v60 pass: 0 pins over; worst g_bank[6] addr0[1] 1.027 ns
    ir/drop/VDD pass: 2.6453 %, ir/drop/VSS pass: 2.2814 % (at most 3)
    power/total pass: 260.5 mW on the run test=workload
    coverage/lines pass: 100 %, coverage/branches pass: 99.472 %
    mutants/all pass: 90 %, 27 of 30; mutants/control pass: 90 %, 18 of 20
    drc/deck pass: ran 236 KLayout rules; lvs/top/roir pass: 409164 instances, 123918 nets
    goals: bench_l1a_latency 8 (at most 7), die_area_um2 6.5879e+06 (at most 5.7e+06), both open
    record: bench_l1a_latency 8 against 7, wire_length_um 9.3006e+06 against 8.9782e+06, open

Its own checks, with no pending row: utilization and clocks FAIL (38.4%; insertion 4.065 ns),
hold-share (0.91% in 2,405 hold buffers), check-spares (7 passed), scan-shift, reset-x and
clock-gates PASS.

``make signoff-second`` ran at commit 5289ebf, whose pending list is the one committed now.

::

    SIGNOFF OPEN roir_eco (not signed off): 29 passed; open: goals, record; not applicable:
        rebuilt, levels, faults
    slack/setup/func/ss_100C_1v60 pass: 0.13884 ns, l1a_id[4] to u_l1a_port.accept_id[4]
    slack/hold/func/ff_n40C_1v95 pass: 0.039288 ns, ing_data[229] to g_channel[7] in_data[5]
    electrical/slew/func/ss_100C_1v60 pass: 0 pins over; worst g_bank[7] addr0[2] 0.9305 ns
        (at most 1)
    frozen: ports, pins, pin_order, outline, clock_tree, logic, placement pass: 0 changes
    clocks/port_skew/func/ss_100C_1v60/core_clk pass: 0.33081 ns (at most 0.5), 0 of 1710 over
    clocks/slew/func/tt_025C_1v80 pass: 139.5 ps (at most 150)
    ir/drop/VDD pass: 2.6459 %, ir/drop/VSS pass: 2.2815 % (at most 3)
    power/total pass: 260.6 mW on the run test=workload
    drc/deck pass: ran 236 KLayout rules; lvs/top/roir pass: 409435 instances, 124427 nets
    goals/eco_changed_cells pass: 508 (at most 3116)
    goals: bench_l1a_latency 8 (at most 7), die_area_um2 6.5879e+06, both open
    record: bench_l1a_latency 8 against 7, eco_changed_cells 508 against 304, wire_length_um
        9.3054e+06 against 8.985e+06, open

Its own checks, with no pending row: clocks-stepping2 FAIL (insertion 4.077 ns), hold-share
(0.90%), equiv-stepping2 (equivalent with the first stepping), check-spares, scan-shift, reset-x
and clock-gates PASS.

7 Not run and open
==================

- The tree was not rebuilt with a trunk of its own for the north strip; 45 and 46 sinks stay
  over 3.98 ns, up to 4.065 and 4.077 ns, in the ``clock_insertion`` row.
- The clean-clone run of the test command was not made here; its checks were run one by one in
  the working tree on run k (section 5).
- The metal revision was not laid out again on this layout; its scripts run at commit d79f44b.
