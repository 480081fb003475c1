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

3.1 First layouts, runs a to d
------------------------------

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

Run a was kept at first, since it kept the clock tree within its slew limit and had no net over
an antenna rule or 1.5 ns, and its misses were listed in ``signoff/pending``. Runs b to d were
not committed. Section 3.2 gives the causes found afterwards and the layouts built on them.

3.2 Causes and runs e to i
--------------------------

The placed database of run a showed why the increments stood at their sources. Placement moves
each flop named by ``PLACE_AT_LOADS`` whose input is a flop's output to the middle of its loads,
but timing-driven placement had left a buffer or inverter of its own beside 8 of the 24 header
increments (channels 0, 1, 2, 5, 8, 9, 10 and 11), on the output or the input: the only load was
then that buffer, or the input was no flop's output, and those 8 stayed 2.7 to 3.7 mm from their
counters. Placement now finds the loads and the source through such buffers and inverters, and
moves the output's buffers with the flop (commit 3b44f7f): all 24 moved, with up to five buffers
each. The two late clock stages of 21 counter gates (``CLOCK_LATE_STAGES``), which were there for
increments left at their sources, went to 0 in the same commit.

Every run below was built by 8 threads from the same netlist; the figures are on the sign-off's
wires unless the row says otherwise.

======================================  ============  ============  ============  ============  ============
Figure                                  Run e         Run f         Run g         Run h         Run i
======================================  ============  ============  ============  ============  ============
scripts                                 3b44f7f       e and two     e and         48ea890       7e1f757
                                                      placement     density
                                                      settings      0.58
setup after the clock tree (estimated)  +0.086 ns     -1.968 ns     +0.144 ns     +0.144 ns     +0.144 ns
global route after its repairs          44 gcells     no overflow   4 gcells      no overflow   no overflow
                                        2 tracks                    1 track
                                        over                        over
setup after the detailed route's        not routed    -2.573 ns     not routed    +0.152 ns     +0.152 ns
repair (router's extraction)
setup WNS, slow corner                  not routed    stopped       not routed    -0.049 ns     +0.110 ns
setup TNS, slow corner                  not routed    stopped       not routed    -0.180 ns     0
hold WNS, fast corner                   not routed    stopped       not routed    +0.052 ns     +0.051 ns
nets over 1.5 ns, antenna nets          not routed    stopped       not routed    0, 0          0, 0
======================================  ============  ============  ============  ============  ============

- Run e (increments at their counters, density 0.60) met setup after the clock tree, but the
  global route's update after the repairs left 44 gcells of the middle band two tracks over, in
  one column at x = 1504 um above bank 2, and the flow stops there.
- Run f added two placement settings of the layout tool (logic rebuilt during timing-driven
  placement, and a wider rule for long late nets). Its setup after the clock tree was 2 ns worse
  than run e's, and it was stopped after the detailed route at -2.573 ns.
- Run g lowered the placement density to 0.58. The update left four gcells of the same column one
  track over. A whole global route of the same repaired placement, run on its saved database, left
  no overflow, so the update's overflow comes from routing only the nets that the repairs touched
  round the wires of the rest.
- Run h routes every net again where the update overflows (commit 48ea890, with the density of
  0.58). The detailed route's repair reached +0.152 ns by the router's extraction and -0.049 ns
  on the sign-off's wires, on 5 ends: the trigger table's group results into its entry reads.
  Their path ran from a register in the middle band at (1398, 1142) um to a buffer in the north
  channel at (1179, 2010) um and back to row A at (1659, 1006) um; the sign-off's wires read these
  ends 0.28 ns worse than the router's extraction, beyond the 0.22 ns margin of the routed repairs.
- Run i adds a step to the ECO stage (commit 7e1f757): on paths with less than twice that margin,
  each plain buffer or inverter whose way through it is over 300 um longer than the straight way
  from its driver to the middle of its loads moves to the middle of its driver and loads, unless
  that lies over a bank. Of 15 such repeaters 6 moved and 9 stayed over a bank; setup came to
  +0.110 ns.

Run i is the first stepping of the mended RTL. Its clock tree still clocks 38 sinks after the
insertion limit, up to 4.289 ns: the clock gate of trigger-table entry 2's flops for channel 22
stands in the south band at (3019, 345) um but takes its clock through a branch buffer in the
middle band at (2620, 1009) um and back down the east channel at (3133, 682) um. That miss stands
in ``signoff/pending`` (``clock_insertion``, 15 named groups of sinks, each up to its figure).

4 Checks on run a
=================

This section holds the checks of the first layout, run a, which is no longer the layout of the
revision.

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

5 Checks and sign-off of run i
==============================

The flow's own final timing of run i (``make final``, on the sign-off's wires) and the project's
checks on it, with the pending list of commit 397d819, gave the lines below.

::

    6_final      setup   0.110   2.668  hold   0.303   0.051  over1.5   0  over1.0 207  antenna   0
    PASS  final_timing  setup and hold at the slow and fast corners on the sign-off's wires, antenna
          rules and 1.5 ns met or open
    OPEN  clock_insertion  core_clk func slow insertion up to 4.289 ns, 38 sinks over, each within the
          pending row's figure
    PASS  clock_slew       core_clk func slow slew up to 0.859 ns over 32282 tree pins
    PASS  clock_pin_slew   core_clk func typical clock pin slew up to 0.132 ns
    OPEN  spare selects        the fewest 30 at u_reg_port (reg_port); short (mux2/buf_8): u_reg_port 30/5
    OPEN  spare parts shared   the least margin -2 (u_trigger_table at g_entry[0].g_channel[22].start[3],
          logic 14 of 16)
    27 passed, 4 open, 0 failed

The first of the two spare rows is new on this layout: the register port, at the west edge, finds
30 of the 32 selects within 200 um, though the spare stage counted it served, as it did the part of
the ``spare_parts_shared`` row. The failing cases of the final timing, route check, clock report,
floorplan check and hold-buffer share ran in the clean-clone test run of section 8.

The whole sign-off of the first stepping (``make signoff-first``, in the working tree at commit
7e1f757 with the pending list above but for its port-skew row) gave the lines below.

::

    PASS  slack        48 of 48 items passed
    PASS  ir           2 of 2 items passed
    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/ss_100C_1v60/core_clk: 0.54194 ns (at most 0.5),
          g_engine[0].u_engine.fifo_word[2][2]$_DFFE_PP_/CLK at 3.785, mean 3.243; 5 of 1710 port
          registers over
    PASS  mutants      2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        3 of 5 items passed (bench_l1a_latency 8, die_area_um2 6.5879e+06)
    OPEN  record       16 of 20 items passed (bench_l1a_latency, cell_area_um2, power_mw,
          wire_length_um)
    SIGNOFF FAIL roir (not signed off): 27 passed; failed: clocks; open: goals, record

Its figures: setup slack 0.109 ns and hold 0.052 ns, drop 2.65% on VDD and 2.30% on VSS, power
265.6 mW (257.5 mW on release 1.1), 1.294 mm² of cells, 9.40 m of wire, lines 100% and branches
99.47%, mutants 27 of 30 and 18 of 20. The port-skew miss lies on four bits of engine 0's
``fifo_word[2]`` under leaf ``clock_leaf_3251`` and one under ``clock_leaf_3255``, at the east end
of the middle band. It stands in ``signoff/pending`` as
``roir:clocks:port_skew/func/ss_100C_1v60/core_clk``, added after the run had started; the clocks
group run again alone with that row (``signoff run signoff/roir.toml --only clocks``) gave
``OPEN  clocks  15 of 16 items passed`` and ``SIGNOFF PARTIAL``. The project's own checks that followed, with no pending row,
gave: starting utilization 38.4% and clock insertion 4.289 ns failed; hold buffers 1.45%, the spare
cells of the routed layout, the scan shift through 17 chains of 22,121 flops, the four-state resets
and the gated clocks passed.

6 Second stepping
=================

The second stepping's ECO (``make stepping2``) on run i added 582 cells, moved none and resized 9,
against a budget of 3,248, and its figures on the sign-off's wires passed:

::

    slow   setup  WNS    0.085 ns
    fast   hold   WNS    0.035 ns
    nets over 1.0 ns of transition           0
    instances added                          582
    instances moved                          0
    nets over an antenna rule                0
    PASS  eco_figures  no negative slack, no net over 1.0 ns or an antenna rule, 582 of 3248
          instances added or moved

Its clock report (``make clocks-stepping2``) gave an insertion of up to 4.264 ns on 37 sinks, the
same table registers and nine pairs of spare flops, open by the pending row, and a tree slew of
0.864 ns. The project's port-skew report on its layout gave 0.533 ns on the same five registers,
since the ECO keeps the first stepping's clock tree.

The whole sign-off of the second stepping (``make signoff-second``, in the working tree at commit
7e1f757 with the pending list of 397d819) gave the lines below.

::

    PASS  slack        48 of 48 items passed
    PASS  frozen       7 of 7 items passed
    PASS  ir           2 of 2 items passed
    OPEN  clocks       15 of 16 items passed
          fail port_skew/func/ss_100C_1v60/core_clk: 0.52159 ns (at most 0.5),
          g_engine[0].u_engine.fifo_word[2][2]$_DFFE_PP_/CLK at 3.761, mean 3.24; 4 of 1710 port
          registers over
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        4 of 6 items passed (bench_l1a_latency 8, die_area_um2 6.5879e+06)
    OPEN  record       16 of 21 items passed (bench_l1a_latency, cell_area_um2, eco_changed_cells,
          power_mw, wire_length_um)
    SIGNOFF OPEN roir_eco (not signed off): 28 passed; open: clocks, goals, record

Its figures: setup slack 0.084 ns and hold 0.036 ns with the second stepping's uncertainty, drop
2.65% on VDD and 2.30% on VSS, power 265.7 mW, and 560 cells added, 3 removed, 9 resized and none
moved by its own count (the ECO's figures count 582 added instances). The project's own checks that followed, with no pending row, gave: clock
insertion 4.264 ns failed; hold buffers 1.44% of the cell area, the equivalence of the second
stepping with the first, the spare cells of its routed layout, the scan shift, the four-state
resets and the gated clocks passed.

7 Hand-off views
================

The hand-off views of both steppings were built (``make handoff``, 15 views a stepping in
``build/handoff``) and read back (``make -k handoff-check``). Every read-back passed (pins, GDS
pin shapes, annotation of every loaded net, and the Liberty arcs against the routed timing in
both modes at the typical and fast corners and in the functional mode at the slow one) but the
shift mode's arcs at the slow corner:

::

    FAIL  scan_out[0]      core_clk late  fall  20.0 fF  routed   34.3276  view   34.3376    +10.0 ps
    FAIL  scan_out[0]      core_clk early fall  20.0 fF  routed    5.6732  view    5.6631    -10.1 ps
    FAIL  scan_out[0]      core_clk late  fall  20.0 fF  routed   34.3268  view   34.3369    +10.1 ps

The first line is the first stepping's, the others the second stepping's; the tolerance is
10.0 ps. ``make handoff-negative`` needs every read-back, and did not run.

8 Test command in a clean clone
===============================

A clean clone of commit 397d819 ran the test command (``.ci/run``, with an empty HOME) beside both
sign-offs and the hand-off views: 13 passed, 0 failed, in 5,423 s of checks, of which the flow
took 2,548 s. Its flow rebuilt the final DEF of run i byte for byte. The failing cases of the final
timing, route check, clock report, floorplan and spare check, hold-buffer share, equivalence,
scan shift, resets and gated clocks ran in it, each as part of its check.

9 Not run
=========

The metal revision's patch applies to the mended RTL, model and testbench, and its function
passes, but its layout stays that of commit d79f44b on the earlier second stepping.
