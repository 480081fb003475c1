.. ----------------------------------------------------------------------------
.. rtl_faults.rst: three functional faults and the layout of the mended RTL
.. ----------------------------------------------------------------------------

==================================================
Functional faults and the layout of the mended RTL
==================================================

1 Faults
========

Three faults were seen at the ports of the released RTL with inputs that the Glacier-ROIR
Interface Specification allows, and a fourth was found while the second was mended. Each is
mended in the RTL and has a directed case in the project's testbench that fails on the RTL before
its mend and passes after it. The table below lists them.

==========================  ==========================================  ========  ========
Fault                       Cause and mend                              Mend      Test
==========================  ==========================================  ========  ========
A disable that lands at an  The index freed a complete unclaimed entry  994b350   88d573d
accept's transfer edge      in the cycle after the enable changed,
frees the channel's stored  before the accept's compare, and a header
fragment                    at that edge was judged by the new enable.
                            The index and the ingest channel now take
                            the enable one cycle later (48 flops).
A header that waited for    The header check was started for every      5f8d9cf   6f4d559
space past its lifetime is  indexed header whatever its age. It now
still matched               starts only for an entry below age 3.
An age tick in the cycle    The entry was written with the age of the   b41ea87   a37f5a8
in which a waiting header   wait without that cycle's tick, and lived
is indexed is lost          up to one age period too long. The written
                            age now counts it.
An accept goes to a busy    The lowest-numbered engine with a free      d3cc2f1   c329273
engine while others are     context was taken. An engine idle with an
idle                        empty lane (a register, ``engine_idle``)
                            is now taken first.
==========================  ==========================================  ========  ========

The failing lines of the testbench on the RTL before each mend were the following.

::

    lane 2: channel closed although found and complete: L1 ID 0109 BCID a80 accepted at 34864,
        channel 21 allows [header 34829 length 3 complete 34836]
    L1 ID 0059 did not close channel 19, whose header was indexed past its lifetime
    trial 10: L1 ID 0086 did not close channel 4, 78 cycles after its header
    accept 101 cycles after a 100-word event took 11 cycles on lane 0, that event's lane 0

The random runs of seeds 1 and 2 each meet a header indexed past its lifetime and now expect it
to close. The reference model needed no change, since it refuses stimulus that puts an accept in
an enable write's window or a header behind a claim, and compares events without their lanes.
With the mended RTL and testbench the sign-off's function groups passed: lines 100%, branches
99.47%, mutants 27 of 30 caught (26 needed) and 18 of 20 in control logic (14 needed). One
survivor lies on a changed line, ``enable_last`` of the ingest channel left without its reset
value. It is reloaded from the enables, whose reset value it holds, at every edge in reset, and
``ing_ready`` first rises at the edge after the release, so no input can show it. The other
survivors lie on unchanged lines.

2 Accept latency
================

The testbench counted the accept latency from the accept's transfer to the edge at which the
first payload word is presented, and reported 7 cycles. Counted from transfer to transfer it is 8
cycles (commit 4b2e0ca): the word enters the lane register at edge 7 of the pipeline of the
Implementation Specification, section 4.1, and transfers at edge 8. Meeting the limit of 7 cycles
takes one stage out of that pipeline, which has not been done, so the ``latency`` run now checks
the pipeline's 8 cycles and the sign-off goal ``bench_l1a_latency`` stands open in all three
configurations.

3 Layout of the mended RTL
==========================

Synthesis of the mended RTL gave 91,073 cells and 21,791 registers (91,122 and 21,739 before). The
layout was built by the committed flow (run a) and by three changed flows on the same netlist,
each with 8 threads, and timed on the sign-off's wires. The figures are listed below.

======================================  ===========  ===========  ===========  ===========
Figure                                  Run a        Run b        Run c        Run d
======================================  ===========  ===========  ===========  ===========
placement density                       0.60         0.55         0.55         0.60
price of area in the routed repairs     default      default      30           30
setup WNS, slow corner                  -0.706 ns    -0.438 ns    -0.265 ns    -0.685 ns
setup TNS, slow corner                  -19.27 ns    -10.22 ns    -3.08 ns     -18.92 ns
hold WNS, fast corner                   +0.052 ns    +0.074 ns    +0.074 ns    +0.055 ns
nets over 1.5 ns                        0            2            1            0
nets over an antenna rule               0            1            1            0
clock insertion, latest sink            4.286 ns     4.746 ns     4.729 ns     not run
clock tree slew, worst pin              under 1.0    1.327 ns     1.276 ns     not run
======================================  ===========  ===========  ===========  ===========

The earlier layout of the same scripts (commit 10717ee) met setup by 0.198 ns. The new netlist
changed the placement throughout, and the ends that fail in run a come from four structures:

- The register file's increments into their counters (12 ends, -0.706 ns). The increments stand
  beside their sources at the east end, the counters at the west end of the middle band, 2.7 to
  3.7 mm away. The worst path holds 5.9 ns of adders and 2.0 ns of repeaters and wire, and its
  counter is clocked 0.125 ns before its increment.
- The trigger table's oldest-entry selects and their data into the engines (about 25 ends,
  -0.53 ns). Their repeater chains run 4.5 to 6.4 times the distance between their ends, across
  the channel between banks 3 and 4, where global routing asked for up to 141% of the tracks.
- The closed-channel counts from the indexes into the table and on into the register file
  (15 ends), a chain in which each register's own outputs also miss, so no clock shift mends it.
- The header check's compare registers in the table (9 ends).

The detailed route's repair took the worst slack from -1.947 to -0.574 ns by sizing and pin
swaps alone, in the mode that the tool keeps for crowded wires, and the ECO stage's repair changed
no cell. A lower placement density (run b) relieved the channel and took setup to -0.438 ns,
but it spread the trigger table's gated flops: a fan-out buffer of a clock gate passed 1.0 ns of
slew and the latest sink reached 4.746 ns. A price of 30 on area in the routed repairs (runs c
and d) reached -0.265 ns at the lower density, with the same clock tree faults, and changed little
at the committed one (-0.685 ns). The tool's own clock tree repair changed no cell of the tree, and a count of the
failing registers of run a found 71 of 98 with enough slack after them to take a later clock, but
not the counters or the closed-channel chain.

Run a, the committed flow, is the layout of this revision, since it keeps the clock tree within
its slew limit and has no net over an antenna rule or 1.5 ns. Its misses stand in
``signoff/pending``: setup down to -0.706 ns (``route_setup``, which the final timing and the
route check hold to that figure) and the insertion of 79 named sinks up to 4.286 ns
(``clock_insertion``). Runs b to d were not committed.

4 Checks on run a
=================

The final timing, route check and clock report were run on run a with the pending list of commit
30bd078, and each was seen to fail on a bad input.

::

    OPEN  final_timing  slow setup WNS -0.706 ns, under 0.000 ns, listed in the pending file down to -0.706 ns
    OPEN  route_setup   func slow setup worst slack (99 ends under 0) -0.706 ns
    OPEN  clock_insertion  core_clk func slow insertion up to 4.286 ns, 79 sinks over, each within
          the pending row's figure
    FAIL  clock_insertion  core_clk func slow insertion up to 4.286 ns, limit 2.000 ns less a
          margin of 0.020 ns, 22090 sinks over, 3.974 ns at
          u_reg_file.g_counter[27].low[7]$_DFF_PP0_/CLK not in the pending row

The last line is the clock report with the pending list's own row in place and the limit lowered
to 2.0 ns: it fails on a sink that the row does not name.

The whole sign-off of run a, in the working tree at commit 30bd078, gave the lines below.

::

    FAIL  slack        47 of 48 items passed
          fail setup/func/ss_100C_1v60: -0.70491 ns (at least 0), u_reg_file.increment[88]$_DFF_PP0_/Q
          to u_reg_file.g_counter[11].low[7]$_DFF_PP0_/D; 99 of 44794 endpoints miss, by 19.1 ns in all
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    ERROR ir           0 of 2 items passed
          error drop/VDD: power.sources: ['met5', 1.6, 645.87] lies on no wire of VDD
    OPEN  goals        3 of 5 items passed (bench_l1a_latency 8, die_area_um2 6.5879e+06)
    OPEN  record       17 of 20 items passed
    SIGNOFF FAIL roir (not signed off): 26 passed; failed: ir, slack; open: goals, record

The project's own checks that followed it, with no pending row taken into account, gave: starting
utilization 38.4% (fails, as on every layout at this outline), clock insertion up to 4.286 ns
(fails), hold buffers 1.34% of the cell area in 3,539 buffers, the spare cells of the routed layout
(7 checks), a scan shift through 17 chains of 22,137 flops, the four-state resets and the gated
clocks passed.

The floorplan sizes the die from the netlist's area, and the mended netlist gave a die of
3,246.68 x 2,029.12 um against 3,247.14 x 2,031.84 um, so the committed feed points of the drop
analysis, written for release 1.1's die, missed the straps. They were written again by ``make
power-sources``, and the IR group alone (``signoff run --only ir``) then passed with a drop of
2.66%.

A clean clone of commit 30bd078 ran the test command in 81 minutes, beside the sign-off and three
layout runs: 12 checks passed and the floorplan check failed, since 3 of the 279 parts of the
registers found too few spares within 200 um (the least margin -5, at bank 4's read capture
registers), though the spare stage had counted them served. That miss stands in
``signoff/pending`` as ``spare_parts_shared``; the floorplan check now opens a check whose name,
with _ for each space, stands there, and its failing case at 16 bits a part still fails with every
other row in place.

5 Not run
=========

The second stepping's ECO, its figures, equivalence and sign-off were not run on the layout of the
mended RTL. The metal revision's patch applies to the mended RTL, model and testbench, and its
function passes, but its layout stays that of commit d79f44b on the earlier second stepping. The
hand-off views of the new layout were not built.
