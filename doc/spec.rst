.. ----------------------------------------------------------------------------
.. spec.rst: implementation specification of the readout router
.. ----------------------------------------------------------------------------

============================================================================
Glacier-ROIR Region-of-Interest Readout Router: Implementation Specification
============================================================================

1 Design
========

The region-of-interest readout router (``roir``) stores fragments from 24 front-end channels in
ring buffers, matches each level-one accept against the fragment index of every channel, and
sends each accepted event on one of four 32-bit AXI4-Stream lanes. It is one flat block in
sky130_fd_sc_hd with twelve sky130_sram_2kbyte_1rw1r_32x512_8 banks, about 80,000 cells and at
most 7 mm². The core clock runs at 108 MHz (9.26 ns). A 25 MHz register clock, asynchronous to
it, serves the register port alone. What is seen at the ports and registers is given in the
Glacier-ROIR Interface Specification and is not repeated here.

At about 80,000 cells the block fits one sign-off level, so it is not partitioned. It is built
in two steppings. The first, for test-beam modules, closes at the base limits. The second, for
the radiation-qualified modules, is an ECO on the routed first-stepping database with a wider
hold margin and a tighter transition limit (section 12).

Two kinds of figure are marked *estimate*. Cell counts, cell area, net counts and the outline
rest on early estimates until the first synthesized netlist exists, and are replaced by the
measured figures at RTL freeze. SRAM timing rests on a typical-only view, so every figure derived
from it stays an estimate.

2 Units and sizing
==================

2.1 Units
---------

The design is built from the units below, one module per file. Cell counts are given for groups
of units.

.. list-table::
   :header-rows: 1
   :widths: 20 8 52 20

   * - Unit
     - Copies
     - Function
     - Cells (estimate)
   * - ``ingest_channel``
     - 24
     - input register, header parse, ``ing_ready``, enable and drop
     - 18,000 with the writers and the trigger table
   * - ``bank_writer``
     - 12
     - one holding word per channel, alternating writes to one bank's RW port
     -
   * - ``trigger_table``
     - 1
     - outstanding accepts with each found channel's claimed entry, header check, timers, engine
       assignment
     -
   * - ``channel_index``
     - 24
     - ``INDEX_DEPTH`` entries in flops with claim counts and ages, accept compare, pick,
       eviction
     - 42,000 with ``l1a_port``
   * - ``l1a_port``
     - 1
     - accept input register, table allocation, BCID broadcast registers
     -
   * - ``gather_engine``
     - 4
     - two event contexts, fragment headers, trailer, 4-word output FIFO
     - 8,000 with the crossbar
   * - ``read_crossbar``
     - 1
     - oldest-first arbiter for each bank, per-engine address buses, AND-OR read data bus
     -
   * - ``bank``
     - 12
     - SRAM wrapper and read capture register
     -
   * - ``reg_port``, ``reg_file``
     - 1
     - request/acknowledge crossing, registers, counters, age tick
     - 12,000
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - many
     - wrappers of the clock gate, synchronizer and reset synchronizer cells
     -

2.2 Sizing parameters
---------------------

``INDEX_DEPTH`` moves the size most. It was planned at 16 and may be set from 6 to 20. It sets how
far back an accept can reach, not the throughput. Cells were counted at the first synthesis, and
``INDEX_DEPTH`` was then set within its range to bring the block nearest 80,000 cells. The counts
of the synthesized netlist, from sizing runs of one RTL (commit 623edef with the index's free-word
count of 15f6cb7), are listed below.

===============  ==========  ======================
INDEX_DEPTH      Cells       Index cells (24 units)
===============  ==========  ======================
7                74,014      28,704
8                77,567      31,680
9                83,851      36,552
10               86,042      39,432
11               88,917      42,360
16               105,878     58,560
===============  ==========  ======================

``INDEX_DEPTH`` is therefore 8, which also matches the ring. A channel's 256 words hold eight
fragments of 31 payload words, the throughput case, so eight entries cover what the ring can keep.
Each entry costs about 165 cells with its flops, comparator, pick and claim logic, about twice the
plan's share. The value also
stands in the Glacier-ROIR Interface Specification, section 5.1.

``TRIGGER_ENTRIES`` is 8. In the throughput case an accept holds its table entry for about 266
cycles, 7 to its first payload word and 259 on its lane, so about four entries are in use at one
accept every 65 cycles. The other four absorb late fragments and held lanes. The claim count of
an index entry has 4 bits, enough for all eight.

2.3 RTL freeze
--------------

The RTL is frozen at commit 1f8e556, the last change to ``rtl/``, with ``INDEX_DEPTH`` 8 and
``TRIGGER_ENTRIES`` 8. The first layouts, the whole sign-off run and the routed reports (timing by
unit, clock tree, congestion by channel) called for no further RTL change that could be made
without a new functional risk. The routed setup miss lies on wires across the die, not on a
path that one unit holds (section 8.1 and the pending list).

The frozen RTL synthesizes to the figures below, from the synthesis report of that RTL.

=====================================  ===================
Figure                                 Frozen RTL
=====================================  ===================
standard cells                         90,835
registers                              21,739
standard-cell area                     910,698 um²
standard-cell area with scan twins     1,046,828 um²
SRAM banks                             12
die outline (section 8.1)              3,246.22 x 2,029.12 um, 6.587 mm²
=====================================  ===================

The block stands 14% over the planned 80,000 cells. The index takes 42,696 cells and the trigger
table 21,289, both above the plan's shares, since the fixes of the entries' ageing, eviction and
claims and the read crossbar's age matrix added logic after sizing. The cell ceiling of the
specification is 160,000.

After freeze an RTL change needs a reason from a report, a review finding or a failing test,
which its commit message and the run records name. One change has been made since. The clock
report of the routed layout at 810282a put the latest core clock arrival, 5.01 ns at the slow
corner against the 4.0 ns limit, on the trigger table's entry registers. Each entry's 52 accept
registers stood behind one clock gate, but their region bits sit at the channels that read them,
across the whole die, so the gate drove its leaves through a stage of fan-out buffers and wires
of up to 1.5 mm. Each entry now has one gate for its accept ID and BCID and one for the region
bits of each bank column (channels 2k, 2k+1, 2k+12 and 2k+13), 56 gates in place of 8, with no
change of function. The synthesized netlist then has 91,122 cells.

3 Operation
===========

3.1 Ingest and storage
----------------------

Each channel's words enter through the input register of its ``ingest_channel``. A header makes
an entry in the channel's index with its BCID, length, ring start and age, and is checked against
the trigger table. The payload goes to the channel's 256-word ring. Channels 2b and 2b+1 share
bank b, at addresses 0 to 255 and 256 to 511. The RW port carries writes only and all reads use
the R port. Both channels of a bank may present a word in the same cycle while each keeps to one
word every other cycle, so ``bank_writer`` holds one word per channel and alternates the port
between them.

A new header needs one index entry and ring space for its payload. Where either is in use, the
oldest entry is evicted (rule R2).

3.2 Matching
------------

An accept takes a trigger-table entry at its transfer edge. Its BCID is registered at the west
port and copied in the next cycle to twelve broadcast registers, one beside each bank site. All
24 x ``INDEX_DEPTH`` comparators and each channel's pick then run in one cycle, and a channel with
a hit claims that entry. The table entry holds the L1 ID, the BCID, the region (``l1a_mask`` AND
the enables at the transfer), the found and closed masks, the timer, and the claimed index entry
of every found channel. Start and length are copied with that entry number or fetched through
it. Channels still missing are found by later headers through the header check, or closed
by the timer.

3.3 Gather
----------

The oldest waiting table entry goes to the lowest-numbered idle engine, one that holds no event and
whose lane holds no word of its last event (a register, ``engine_idle``). Only when there is none
does it go to the lowest-numbered free engine, as a second context. An engine is free when it holds
no event or has issued the last payload read of its current event, since it keeps two event
contexts. It sends the event header, then for each channel of the region in ascending order a
fragment header rebuilt from the index and the payload read through the crossbar, then the two
trailer words. Each claim is released after its fragment's last read, or when its engine sends the
channel's closed fragment. The entry itself stays stored (rule R2).

3.4 Design rules
----------------

The rules below hold between the units. Each has a directed test, listed in the Glacier-ROIR
Design Review.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Rule
     - Statement
   * - R1 exactly once
     - An accept and a header of the same BCID and channel are matched exactly once, at every
       cycle offset between them. The accept's compare sees every entry written before its compare
       cycle, which holds every header that transferred at or before the accept's own edge
       (section 4.2). The header check compares against the table entries and against accepts that
       have passed the compare but are not yet in the table.
   * - R2 ring ownership
     - A ring word is overwritten only after its entry has left the index. An entry stays stored
       after it is read. It leaves only by eviction, oldest first, when a new header needs an index
       entry or ring space, or when its channel is disabled (R8). An entry with a claim is never
       evicted, and a claim made in the cycle of the eviction counts. While the oldest entry is
       claimed, the channel holds ``ing_ready`` low until that claim is read or closed. Entries that
       give up their index place alone to a header waiting for a claim stay matchable until that
       header is indexed, and a claim on one of them holds the header too.
   * - R3 claim count
     - Each entry counts its claims in 4 bits, up to ``TRIGGER_ENTRIES``. The compare and the
       header check raise the count. The last read of the fragment for an accept, or the close of
       that accept's channel, lowers it. A second accept of the same BCID therefore still finds a
       fragment that an earlier accept has read.
   * - R4 progress
     - Each table entry's timer runs from the accept's transfer, on an engine or not. At expiry
       every channel of the region that is not found, or is found but not complete, is closed with
       an empty flagged fragment, and its claim is released when its engine reaches the channel. A
       front end that stops in mid-fragment cannot hang an engine or hold other channels' rings, and
       a ring held by claims clears within the timeout plus one event's gather time. Expiry and the
       header check are decided in one place. In the cycle that the timer expires, a missing channel
       is closed and no header is claimed for it.
   * - R5 whole fragments
     - An engine reads a claimed fragment only once the writer has stored its last word.
   * - R6 pick
     - Of several live entries with the accept's BCID, the newest is taken. A channel of an accept
       is found once, and a later header of the same BCID is stored but not claimed by that accept.
   * - R7 table full
     - ``l1a_ready`` is a register. It is high only while a table entry stays free after this
       cycle's transfer, and the accept takes its entry at its transfer edge.
   * - R8 enables
     - A change of a channel enable takes effect at the channel's next header, so a fragment in
       progress is stored whole or dropped whole. An accept latches the enables at its transfer, so
       a later change never strands a claim. A header is judged by the enable of its own transfer
       cycle in the same way. While a channel's enable is 0, each of its complete entries without a
       claim is freed, from one cycle after the disable lands, so that an accept taken at that edge
       compares first.
   * - R9 reset
     - ``ing_ready``, ``l1a_ready``, ``lane_tvalid`` and ``reg_ack`` come from registers that are
       0 in reset, so no port accepts a transfer while the logic behind it is in reset.
   * - R10 back-pressure
     - Each engine issues a bank read only while its 4-word output FIFO has a free place for the
       word, so a held ``lane_tready`` loses no word. The FIFO is bypassed when empty.
   * - R11 lifetime
     - Each entry counts age ticks from its header's transfer in 2 bits, up to 3, with one tick
       every ``AGE_PERIOD`` cycles, also while the header waits for space. An entry three ticks
       old is matched neither by the compare nor by the header check, so an accept never takes a
       fragment from an earlier turn of the 12-bit BCID. A claim already made is read whatever the
       entry's age.
   * - R12 framing after core reset
     - A core reset makes every channel expect a header. Senders abandon any fragment in progress
       when ``core_rst_n`` is asserted, because the chip resets the front-end channel logic with
       the same reset.
   * - R13 register-port reset
     - Address, write data and direction are held in ``reg_clk`` flops without reset, loaded only
       at the start of an access. A write cut by ``reg_rst_n`` therefore lands whole or not at all.

3.5 Lifetime and the BCID turn
------------------------------

An entry is live for two to three age periods after its header. One turn of the 12-bit BCID is
4,096 crossings of 25 ns, 102.4 us or 11,059 core cycles, so ``AGE_PERIOD`` must stay at or below
3,686 cycles for the lifetime to end within one turn. It must also be at least half the longest
trigger latency, so that a fragment is still live when its accept arrives. The reset value of
2,048 cycles gives a lifetime of 4,096 to 6,144 cycles (38 to 57 us). An ``AGE_PERIOD`` of 0
stops the age counter and serves in test only.

4 Pipeline and throughput
=========================

4.1 Accept to first payload word
--------------------------------

The pipeline from an accept to its first payload word is given below, with the accept's transfer
at edge 0, the first channel of the region stored complete, and no contention for its lane or
bank.

======  ================================================================================
Edge    Stage
======  ================================================================================
1       BCID in the broadcast registers, one copy for each bank site
2       compare and pick in every index, hit registers, claims raised
3       table entry written, first channel chosen, engine context loaded
4       bank arbitration, address register at the east end
5       address at the SRAM pins, sampled
6       SRAM read after the falling edge, captured beside the bank
7       read data bus to the lane register, first payload word on the lane
======  ================================================================================

The event header leaves at edge 4 or 5 and the fragment header at edge 6. The first payload word is
in the lane register from edge 7 and transfers at edge 8, so the latency from the accept's transfer
to the word's transfer is 8 cycles, one over the limit of 7 (section 11). Meeting the limit takes
one stage out of this path. That has not been done, and the miss stands open in the sign-off. The
path has no spare stage, so a stage that misses timing is split in the RTL before placement and the
cycle is recovered elsewhere. The testbench reports the latency as ``bench_l1a_latency``.

4.2 Header-check edges
----------------------

A header that transfers at edge h writes its index entry at edge h+1 and is checked against the
table in the cycle after, from edge h+1 to h+2. The table below shows which path matches it
against an accept that transferred at edge 0.

==============  ==============  ======================================================
Header edge h   Entry written   Matched by
==============  ==============  ======================================================
0 or earlier    1 or earlier    the accept's compare, from edge 1 to 2
1               2               the header check from edge 2 to 3, against the hit
                                registers
2 or later      3 or later      the header check, against the table entry written at
                                edge 3
==============  ==============  ======================================================

The header check therefore ignores accepts that are still in the broadcast registers, and the
compare ignores entries written after edge 1, so no offset is matched twice or missed. The header
check's claim is raised at edge h+2. The Glacier-ROIR Interface Specification, section 5.2,
leaves free which path takes a header from 1 cycle before to 2 cycles after the accept, and the
design draws the line between edges 0 and 1. Near a timer's expiry the header check and the
timer are decided in the same place, within the window that the same specification, section 5.5,
allows.

4.3 Throughput
--------------

The throughput case is an 8-channel region of 32-word fragments, each a header and 31 payload
words. An event is then 1 + 8 x 32 + 2 = 259 words, and four lanes at one accept every 65 cycles
give 4 x 65 = 260 lane cycles per accept. An engine may therefore idle at most one cycle per
event.

With one context, an engine loaded at edge 3 sends its headers at edges 4 or 5 and 6 and its
first payload word at edge 7, so one of edges 4 and 5 is empty and each event takes 261 lane
cycles. Each engine therefore holds two event contexts. It loads the next waiting entry when it
issues its last payload read, so that the trailer and the next event's headers cover the read
latency and an event takes exactly 259 lane cycles.

Bank b holds channels 2b and 2b+1, so an engine makes 62 reads of each bank and spends 64 lane
cycles there. In the throughput case each bank is busy 62 of every 65 cycles. Each bank grants its
read port to the oldest event by accept order, kept as an age matrix of the trigger-table entries,
since an event held on its lane can be passed by any number of later accepts and a wrapping accept
number would then misjudge the order. A request that only releases a claim, for an empty or closed
fragment, uses no read and goes ahead of reads. A late fragment then delays the older engine, and
the younger one waits behind it and follows it from bank to bank, one bank apart. Round robin fails
here. A late fragment on channel 0 holds one engine on bank 0 until the next engine arrives, and
alternating grants then halve both engines on every bank for the rest of their regions.

Each channel delivers its 32 words in 64 cycles at one word every other cycle, within the
65-cycle interval. The testbench reports the interval as ``bench_accept_interval``.

4.4 SRAM read budget
--------------------

The banks are read through their R port, and the read takes half a cycle. The figures below come
from the SRAM's typical-only view and are estimates.

==================================================================  =============
Step                                                                Time (ns)
==================================================================  =============
address setup to the rising edge                                    0.10
falling edge of the read cycle                                      4.63
data after the falling edge, typical view                           0.38 to 0.53
data after the falling edge, with the 10% derate                    0.58
data at the SRAM pins, into the cycle                               about 5.2
left for the wire and capture setup, after 0.28 ns of uncertainty   about 3.8
==================================================================  =============

The capture register sits beside its bank, so its wire takes a small part of the 3.8 ns. The rest
is margin for the slow-corner SRAM delay that the typical view cannot show.

The address and the read data cross up to 2.6 mm of the die in one cycle each. The address leaves
its register at the east end at edge 4 and must reach the farthest bank by edge 5, which leaves
about 8.2 ns after 0.7 ns of clock-to-output, 0.28 ns of uncertainty and the SRAM's setup. The
read data leaves the capture register at edge 6 and reaches the lane register by edge 7 within
the same 8.2 ns. Both buses are buffered along the middle band.

The SRAM's address and mask pins carry a slew limit of 0.04 ns that no cell meets. They are held
to the block's own transition limit and listed with that reason. The write mask is tied.

4.5 Match cycle
---------------

The match cycle holds a 12-bit compare, a 16-to-1 pick and a 16-to-1 select of start and length,
about 5.5 ns at the slow corner (estimate). It has about 8.2 ns after clock-to-output, setup and
uncertainty. The accept's BCID fans out to 384 comparators through its twelve broadcast copies,
32 entries of two channels for each copy. Each arriving header fans out to the eight table
entries in the same way, and is compared in the cycle after its entry is written.

5 Clocks, resets and modes
==========================

The block has two clocks, listed below with their periods in each mode.

============  ==========  =========================================  ============  ============
Clock         Port        Source                                     func          shift
============  ==========  =========================================  ============  ============
``core_clk``  south edge  clock spine of the front-end block         9.26 ns       40 ns
``reg_clk``   west edge   register master of the chip                40 ns         40 ns
============  ==========  =========================================  ============  ============

The two modes are set by ``test_mode`` and ``scan_en`` as below.

=========  =============  ===========  ==============================================
Mode       ``test_mode``  ``scan_en``  Use
=========  =============  ===========  ==============================================
func       0              0            operation
shift      1              1            scan shift at 25 MHz on both clocks
=========  =============  ===========  ==============================================

Each domain has its own reset, listed below. Both are asserted asynchronously and released
through a ``reset_sync`` of two stages in their own domain. ``test_mode`` bypasses the
synchronizers, so that the resets are controlled from their pins in test. The minimum lengths and
the behaviour of each reset alone are given in the Glacier-ROIR Interface Specification,
section 8.

==============  ============  ======================  ================================
Reset           Domain        Minimum length          Clears
==============  ============  ======================  ================================
``core_rst_n``  ``core_clk``  4 ``core_clk`` cycles   the whole core and its registers
``reg_rst_n``   ``reg_clk``   4 ``reg_clk`` cycles    the register-port handshake only
==============  ============  ======================  ================================

The register port is a four-phase request/acknowledge handshake. ``reg_req`` is synchronized into
the core domain and the acknowledge back into the register domain, each by a ``sync_2ff``.
Address, write data and direction are held in register-domain flops loaded at the start of an
access (rule R13), and the read data is held by the protocol while sampled. Each crossing is
bounded by a maximum delay of one core period, without clock latency, and has no hold check.

6 Ports and budgets
===================

The ports are grouped by interface and edge below. A budget is the time used outside the block,
counted from the mean clock arrival at the registers, and it also applies to the handshake signal
in the other direction. The time left inside is the period less the budget, 0.28 ns of
uncertainty, and either about 0.1 ns of setup (inputs) or about 0.7 ns of clock-to-output
(outputs), both taken from the kit's slow library.

.. list-table::
   :header-rows: 1
   :widths: 14 8 40 14 24

   * - Interface
     - Edge
     - Ports
     - Budget in / out (ns)
     - Left inside, in / out (ns)
   * - Ingest
     - south
     - ``ing_valid[23:0]``, ``ing_ready[23:0]``, ``ing_data[767:0]``
     - 3.5 / 3.5
     - 5.4 / 4.8
   * - L1 accept
     - west
     - ``l1a_valid``, ``l1a_ready``, ``l1a_id[15:0]``, ``l1a_bcid[11:0]``, ``l1a_mask[23:0]``
     - 5.0 / 5.0
     - 3.9 / 3.3
   * - Register
     - west
     - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``, on ``reg_clk``
     - 16 / 16
     - 23.6 / 23.0
   * - Lanes
     - east
     - ``lane_tvalid[3:0]``, ``lane_tready[3:0]``, ``lane_tlast[3:0]``, ``lane_tdata[127:0]``
     - 4.0 / 4.0
     - 4.9 / 4.3
   * - Clock, reset
     - south
     - ``core_clk``, ``core_rst_n``
     -
     -
   * - Clock, reset
     - west
     - ``reg_clk``, ``reg_rst_n``
     -
     -
   * - Test
     - north
     - ``test_mode``, ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - 16 / 16 in shift
     - 23.6 / 23.0

The L1 input leaves 3.9 ns from pin to register, so the accept input registers and the
``l1a_ready`` register sit within 200 um of the west pins. The ingest registers have 5.4 ns and
sit under their writers. In shift mode every port is held to 16 ns in and out of the 40 ns
period. Minimum delays are 0. Inputs are driven by sky130_fd_sc_hd__buf_4 and outputs load 20 fF,
since the neighbours are on-chip blocks. Because the budgets count from the mean clock arrival,
the clock of each port register is kept close to that mean, and its skew from it is taken from
the time left inside.

7 Scan and clock gating
=======================

Every flop is a scan flop. There are 16 chains on ``core_clk`` (``scan_in[15:0]``) and one on
``reg_clk`` (``scan_in[16]``), each chain in one domain, so no lockup latch is needed. Flops are
replaced by scan flops after the floorplan, and the chains are stitched by location after the
first global placement and balanced to within one flop. No chain ends on the first stage of a
synchronizer. ``scan_en`` is distributed by a buffer tree.

Clock gates are ``clock_gate`` wrappers of sky130_fd_sc_hd__sdlclkp_4, one for each index entry
(384 at an ``INDEX_DEPTH`` of 16), each counter group and each engine, with the test enable on
``scan_en``. The clock network is built to 1.0 ns of transition from the first stepping
(section 9). An sdlclkp_1 driving one index entry's 31 flops, about 85 fF with their wire, gives
about 1.3 ns at the slow corner, over that limit, where the sdlclkp_4 gives about 0.4 ns.

The sign-off clock check also holds every clock pin to 150 ps of slew at the typical corner. An
sdlclkp_4 meets that up to about 47 fF and gives about 0.26 ns at an entry's 85 fF, so the clock
tree step buffers every gated net that is over it, about one clkbuf_8 for each index entry
(estimate).

8 Floorplan
===========

8.1 Area and outline
--------------------

The area follows from the banks and the measured cell area of the frozen RTL, as below.

=================================================================  ===============
Item                                                               Area (mm²)
=================================================================  ===============
twelve banks of 683.1 x 416.54 um                                  3.414
their 10 um halos                                                  0.269
cells, 1.047 mm² after scan replacement, at 55% less the taps      1.962
core at 55% starting utilization                                   5.645
=================================================================  ===============

Taps take 0.46 um of every 28 um of row, 1.6% of the placeable area, so the cells take 53.4% of
it. A 1.6:1 die around that core, with the row margins of 4.6 um and 5.44 um, is
3,018.7 x 1,886.7 um, 5.70 mm².

That outline fails routing. With the banks at 60% of its core, the channels beside them are
511 um wide in all, and the nets that cross row A needed about 1,580 tracks of met2 and met4 on the
routed layout of 810282a, as many as those channels have. The bands, 510 um tall, then hold the
cells at 78%, so the cells that they cannot hold go into the channels and take further tracks
there. Three floorplans of that outline, each of a different kind, overflowed global route by
3,763 to 4,205 gcell tracks (runs/layout_outline.rst), so the 55% target and the 5.70 mm² goal
stand in the pending list.

The die is sized instead at 38.4% starting utilization: 3,247.14 x 2,031.84 um, 6.598 mm², within
the 7 mm² ceiling. Its core of 3,237.94 x 2,020.96 um leaves 2.861 mm² beside the banks and halos,
which the cells and taps fill to 38.3% at the floorplan. A die of 6.407 mm² (41%) routed without
overflow, but its south band could not hold the south units, whose paths then crossed row A twice
and missed setup by 0.51 ns, and its clock gates stood over row A between their flops, with
the latest sink at 5.5 ns. The run record gives every run between.

Utilization is the standard-cell area, taps included, over the core area less the banks and their
halos. The starting target is 55%, measured by the project's own script. This is not the
utilization that the sign-off placement check reports, which counts the banks as well.

8.2 Banks
---------

Four banks in a row of R0 need 2,732 um plus their channels, more than the width of the die, so
the banks are turned 90 degrees to 416.54 um wide and 683.1 um tall and placed as two rows of
six. In R0 a bank has its write data (``din0``) on the south edge, its read data (``dout1``) on
the north edge, the RW port's address and controls on the west edge, and the R port's on the east
edge. Turned, the write and read data lie on the two long edges, and the address and controls on
the short edges. Every edge carries some pins, so no bank abuts another bank or the core edge.

The banks are mirrored in pairs, so that each pair's write edges face one shared write channel and
adjacent pairs' read edges face one read channel. Each bank's short edge with the RW port's
address faces its writers, south in row A and north in row B. The orientations are listed below,
with columns counted from the west.

==========  ===========  =======================================================
Row         Column       Orientation
==========  ===========  =======================================================
A           1, 3, 5      R90 (write edge east, RW address south)
A           2, 4, 6      R90 mirrored about the vertical axis (write edge west)
B           1, 3, 5      R90 mirrored about the horizontal axis (RW address north)
B           2, 4, 6      R270 (write edge west, RW address north)
==========  ===========  =======================================================

Banks 0 to 5 stand in row A and banks 6 to 11 in row B, from west to east. The supply stripes of
a bank run along its short edges once it is turned.

8.3 Regions
-----------

The regions below are those of the routed floorplan, from south to north and from west to east.
Widths along the die add to 3,238 um (6 x 416.54 um of banks and 739 um of channels) and heights
to 2,021 um (378.2 + 683.1 + 252.5 + 683.1 + 24.0).

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Region
     - Size (um)
     - Contents
   * - South band
     - 3,238 x 378.2
     - ingest pins and registers, writers, all 24 indexes under their bank columns, trigger table
       and ``l1a_port`` at the west end
   * - Row A
     - 683.1 tall
     - banks 0 to 5
   * - Middle band
     - 3,238 x 252.5
     - per-engine address buses with per-bank selects, the 4 x 32-bit read data bus to the east,
       the read crossbar, register file at the west end, engine spill at the east end
   * - Row B
     - 683.1 tall
     - banks 6 to 11
   * - North channel
     - 3,238 x 24.0
     - test pins, row B's short-edge pins
   * - West read channel
     - 63.1 wide
     - read edge and capture registers of column 1
   * - Write channels
     - 118.8, 146.3 and 97.2 wide
     - write pins of four banks each and row B's write buses on their way north
   * - Read channels
     - 96.8 and 97.7 wide
     - read edges and capture registers of four banks each
   * - East column
     - 118.8 wide
     - read edge and capture registers of column 6, gather engines, lane registers

The channels between the bank columns hold no cells but the capture registers, the buffers at the
bank inputs and the repair buffers that their nets need, so that their tracks stay free for the
nets across the bank rows.

8.4 Density and routing tracks
------------------------------

The channels share the 739 um beside the banks in proportion to the tracks that global routing
used in each across row A on the routed layout of 810282a, read from its congestion report as
the share of met2 and met4 in use times the channel's tracks. The table below gives those
figures and the widths that follow. The east column holds the gather engines as at 810282a.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Channel
     - Tracks used at 810282a
     - Width (um)
     - Tracks offered
   * - west
     - 135
     - 63.1
     - 194
   * - write 1
     - 254
     - 118.8
     - 365
   * - read 1
     - 207
     - 96.8
     - 298
   * - write 2
     - 313
     - 146.3
     - 450
   * - read 2
     - 209
     - 97.7
     - 300
   * - write 3
     - 208
     - 97.2
     - 299
   * - east
     - 254
     - 118.8
     - 365

Tracks are counted at 0.46 um on met2 and 0.92 um on met4, across the full width of a channel,
since the halos bar cells and not wires, with each met4 strap taking its width and a track on
either side (83% of met4 left). The widths give each channel about 1.44 times the tracks that it
used at 810282a.

The middle band needs 173 um for its 205 bus nets at 60% of its met1 and met3 tracks, and the
south band is sized for its units at 71% of its rows. The height over these least sizes goes to
the middle band, 252.5 um, since a band of 219 um overflowed where the met4 straps' via stacks
cross its east end. The placed densities are 58.2% in the south band and 56.4% in the middle band
(run H3 of runs/layout_outline.rst). Local density beside the port and bank registers stays under
70%, so that the second stepping finds room for hold buffers.

8.5 Pins
--------

The pins are placed by edge and interface as below. Pins on the south and north edges use met2,
and pins on the west and east edges use met3.

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - Edge
     - Pins
     - Place
   * - south
     - ingest, 816 pins
     - three groups of eight channels, each under its pair of bank columns and its write channel.
       The groups hold channels 0 to 3 and 12 to 15, 4 to 7 and 16 to 19, and 8 to 11 and 20 to
       23. In each group row A's channels take the outer quarters and row B's the inner ones.
   * - south
     - ``core_clk``, ``core_rst_n``
     - middle of the edge, about 1,484 um from the west corner, inside the middle group
   * - west
     - L1 accept, 54 pins
     - within the height of the south band, beside ``l1a_port``
   * - west
     - register port, ``reg_clk``, ``reg_rst_n``, 77 pins
     - within the height of the middle band, beside the register file
   * - east
     - lanes, 140 pins
     - within the height of the middle band, beside the lane registers
   * - north
     - test, 36 pins
     - spread along the north channel

9 Clock tree
============

``core_clk`` enters at the middle of the south edge, where the clock spine of the neighbouring
front-end block runs. The tree reaches the twelve bank sites, the bands and the channels, with the
24 SRAM clock pins balanced against the flops and not ahead of them. The RW port's clock pin of a
row-B bank lies in the north channel, and the R port's on the read edge.

The insertion delay is held at or below 4.0 ns at the slow corner at every sink, the limit that
balances the block with the front-end and serializer blocks, and the flow's clock report holds the
latest sink 0.02 ns under it (section 9.2). The farthest sinks lie about 3.3 mm of Manhattan
distance from the root, and a stage of clkbuf_16 costs about 0.45 ns at the slow corner, so a tree
that halves its loads at each level would need twelve stages, 4.5 ns. The core clock's tree is
therefore built by the project's script (``flow/cts.tcl``), with four loads a quarter buffer, and
every flop stands the same six stages from the pin.

9.1 Levels
----------

=====================  ===============  ==============================================================
Level                  Cell             Fan-out, place and wires
=====================  ===============  ==============================================================
Root                   clkbuf_16        at the pin, one wire north to the middle of all sinks, where
                                        the four first-level buffers stand
Quarter levels 1 to 3  clkbuf_16        level 1 at the end of the root's wire, levels 2 and 3 each
                                        beside its parent; each drives one wire to the middle of its
                                        own items, where its four children stand; levels 1 and 2 at
                                        twice the width and spacing on met3 and met4
Item                   clock gate or    a gate at the middle of its flops, or a clkbuf_8 for up to
                       clkbuf_8         48 ungated flops within 600 um; all nets above the leaves
                                        on met3 and met4
Gate fan-out           clkbuf_16        beside a gate whose flops take more than four leaves or
                                        spread over 600 um, one for each four leaves; such a gate
                                        hangs on the net of its last quarter's parent, one level up
Near first level       clkbuf_16        for the fanned gates that lie over 800 um from their
                                        second-level buffer but within 150 um of the box of the
                                        first-level wire above it: one buffer at their middle on
                                        that first-level net, in the second level's place (24 gates)
Late stage             2 x clkbuf_2     ahead of each register-file counter gate that hangs on the
                                        net of the root or of a quarter level, for the increment-to-
                                        counter paths (run record ``clock_tree``)
Leaf                   clkbuf_8         up to 16 flops within 150 um (width and height added)
Bank feed              clkbuf_8         beside each SRAM clock pin, fed from the input of the
                                        nearest leaf of ungated flops, so the bank is clocked at the
                                        stage of that leaf's flops
=====================  ===============  ==============================================================

A buffer whose estimated load passes its limit gets a copy beside it, driven from the same net,
and its loads are halved between the two by place: quarter and fan-out buffers over 0.18 pF
(quarter buffers only with more than four loads), item buffers over 0.10 pF, and leaves whose
furthest clock pin passes 0.20 ns of estimated slew at the slow corner (each half with its leaf at
its middle). A half by y of places that lie in more than one band is cut at the band boundary
nearest to its middle, the bands lying between the middles of the two bank rows, so that no
branch, item or leaf feeds places of another band; spare flops' leaves take the nearest item of
their own band (run record ``clock_bands``). The placement estimate reads the wide-rule quarter nets 1.5 to 2.5 times under their
routed load, hence the low limits. Up to commit 788620d a trunk buffer stood between the root and
the first level; it took 0.44 ns, where the root drives the first level's 0.24 pF itself in
0.50 ns (run record ``clock_tree``, run I).

9.2 Insertion budget
--------------------

Each level's stage delay runs from its input pin to the latest input pin of its loads, the cell
and its wire together, at the slow corner. The budget is the delay that the level is built to;
the routed figures are those of the clock report (``make clocks``) on the layout of release 1.1
(run record ``clock_tree``, run I, rebuilt by the committed scripts).

=====================  ========  ===============  ===============
Level                  Budget    Routed mean      Routed max
=====================  ========  ===============  ===============
Root                   0.50 ns   0.496 ns         0.496 ns
Quarter level 1        0.80 ns   0.802 ns         0.924 ns
Quarter level 2        0.70 ns   0.655 ns         0.879 ns
Quarter level 3        0.55 ns   0.511 ns         0.713 ns
Item buffer            0.45 ns   0.396 ns         0.599 ns
Clock gate             0.50 ns   0.471 ns         0.754 ns
Gate fan-out           0.40 ns   0.355 ns         0.698 ns
Leaf                   0.35 ns   0.312 ns         0.495 ns
Bank feed              0.35 ns   0.281 ns         0.330 ns
Late stage             0.25 ns   0.246 ns         0.333 ns
=====================  ========  ===============  ===============

The budget from the pin to a flop is 3.35 ns through an item buffer, 3.40 ns through a gate at the
item level and 3.25 ns through a fanned gate, against the 4.0 ns limit. On the routed layout the
mean is 3.240 ns and the latest sink 3.961 ns (3.242 and 3.973 ns in the second stepping), an
index flop of channel 19 behind a gate at the item level, whose path takes the maxima of the first
level (0.924 ns on 0.461 pF and 1,645 um of wire), of the gate (0.739 ns) and of the leaf
(0.495 ns).

The flow's clock report holds the latest sink to 4.0 ns less a margin of 0.02 ns
(``CLOCK_INSERTION_MARGIN``). The tree is frozen in the second stepping, but its repeaters, hold
buffers, diodes and fill change the loads and coupling around it: the latest sink moved by 6 ps
between the steppings on the layout of 788620d and by 12 ps (3.961 to 3.973 ns) on that of
release 1.1, and two builds of run I's tree from one placement gave the same 3.961 ns. The margin
covers the larger spread with 8 ps to spare.

9.3 Slew
--------

The clock network is frozen in the second stepping, so in the first it is built to the second
stepping's 1.0 ns of transition at the slow corner, gated nets included. The project's clock
slew script reads the slew at every pin of the tree, buffers, gates and clock pins, at each
corner and mode on every routed layout, and fails above 1.0 ns. The sign-off limit of 150 ps at
every clock pin at the typical corner applies as well (section 7). On the layout of release 1.1
the tree's slew reaches 0.735 ns at the slow corner (0.734 ns in the second stepping) and the
clock pins 133 ps at the typical corner in both steppings.

10 Power grid and IR drop
=========================

The grid is made of met1 rails, met4 vertical straps in the bands and channels, and met5
horizontal straps across the die. The straps are 1.6 um wide, with one of each net every 40 um on
met4 and every 60 um on met5. The banks' met4 supply stripes run along their short edges once
turned, so one met5 strap of the stripe's own net is laid over each stripe. The chip's grid meets
the block at the west and east ends of the met5 straps, and those ends are the sources for the IR
analysis. The power and ground nets are ``VDD`` and ``VSS``, and the banks' ``vccd1`` and
``vssd1`` join them.

The static drop is at most 3% of the supply on each rail, 54 mV at the typical corner's 1.80 V,
with 5 mW for each bank. The chip's own drop up to the strap ends adds to the block's, so the 3%
is the block's share alone. It is divided as below.

=====================================================  =======
Part                                                   Share
=====================================================  =======
met5 straps, from the die edge to the middle           1.5%
met4 straps and their vias                             1.0%
met1 rails                                             0.5%
=====================================================  =======

The met5 straps bind, since the middle of the die lies 1,484 um from either source. With a load
spread evenly over the die and each strap fed at both ends, the drop at the middle is
P x ρ x W x p / (8 x V x H x w), for power P, sheet resistance ρ (0.0285 Ω per square), die width
W and height H, strap pitch p and width w. With straps 1.6 um wide every 60 um for each net, that
is 119 mV for each watt. The grid is sized for 200 mW in all, 60 mW of it in the banks, which
gives 24 mV or 1.3% on met5 (estimate), and the straps over the bank stripes lower it further.
The met1 rails between met4 straps 40 um apart drop well under 0.1%. The workload's measured
power replaces the 200 mW at the first layout.

11 Targets
==========

The targets and the checks that measure them are listed below. Those that sign-off does not
measure are measured by the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Target
     - First stepping
     - Measured by
   * - setup WNS, with 0.28 ns of uncertainty and 5% OCV
     - 0
     - sign-off timing
   * - hold uncertainty
     - 0.04 ns
     - sign-off timing
   * - maximum transition on core nets
     - 1.5 ns
     - sign-off electrical
   * - transition at every clock-tree pin, slow corner
     - 1.0 ns
     - own clock slew script
   * - core clock insertion delay, slow corner
     - 4.0 ns (3.5 ns design target)
     - own script
   * - hold buffers
     - under 2% of cell area
     - own script
   * - starting utilization
     - 55%
     - own script
   * - static IR drop
     - 3% on each rail
     - sign-off IR
   * - accept to first payload word, no contention, transfer to transfer
     - 7 cycles
     - testbench, ``bench_l1a_latency``
   * - accept interval, 8 channels of 32-word fragments
     - 65 cycles
     - testbench, ``bench_accept_interval``
   * - scan shift through every chain
     - passes
     - own scan simulation
   * - no control output unknown after reset
     - passes
     - own four-state simulation

12 Second stepping
==================

The 60 ps hold margin and the 1.0 ns transition limit come from the reliability review of the
radiation-qualified second stepping. The first stepping ships without them, and both are
delivered. The second stepping is an ECO on the routed first-stepping database, which make
rebuilds from the frozen RTL and scripts. It has its own sign-off configuration with the same
limits, a table of what is frozen, and the rules below.

==========================================  =====================================================
Rule                                        Value
==========================================  =====================================================
hold uncertainty                            0.06 ns, 20 ps more than the first stepping
maximum transition on core nets             1.0 ns
frozen                                      macros, pins and the clock tree
allowed changes                             cells added or resized
instances added or moved                    at most 2%, 3,149 of the 157,487 without fill
hold buffers                                under 2% of cell area
setup                                       WNS 0
equivalence                                 proved equal to the frozen netlist
==========================================  =====================================================

The routed first stepping of commit 97f9ec3 (run record ``signoff_third``) sets the size of that
ECO: 95 nets stand over 1.0 ns of transition on the sign-off's wires, and no hold end has under
20 ps of slack at the fast corner, so the transition limit rather than the hold margin takes the
budget. At about one repeater a net, the 95 nets take 3% of the 3,149 instances that the budget
allows. The layout of 810282a had 216 such nets.

The ECO is a scripted stage on the routed first-stepping database, kept in ``eco/`` and built
by ``make stepping2`` into ``build/eco``. It times every repair on the sign-off's own extraction
(OpenROAD's, with the platform LEF and the sign-off's cut resistances), since the router's
extraction reads the routed first stepping faster. The stages are listed below in their order.
No cell of the first stepping moves: its cells are locked, and a stronger driver is taken only
where it fits in the driver's place. The clock tree's wires are fixed while a stage routes, and
each stage routes with the router's own antenna repair, which puts back the jumpers of the
neighbours that it tears up.

=============  ================================================================================
Stage          Work
=============  ================================================================================
7_0_start      the sign-off's parasitics of the first stepping at the slow and fast corners
7_1_design     repeaters and stronger drivers on every net over 1.0 ns, in the router's own
               routed rounds, which put repeaters where the wires run, with 0.15 ns of setup
               kept in hand by the router's extraction
7_2_repair     on the sign-off's parasitics, stronger drivers and repeaters at the middle of
               the routed wire on the nets left over 0.95 ns, hold buffers at the ends under
               20 ps, incremental routing; then the router's extraction, and each repeater of
               the stage that leaves a path under the setup floor taken out again
7_3, 7_4       antenna stages on OpenROAD's check: diodes beside the named gates, joined to the
               wires that the nets keep, or a buf_8 where more than eight diodes would be needed
               or an earlier diode did not serve
7_5, 7_6       the repair again on the sign-off's wires of 7_4, and an antenna stage
7_7, 7_8       the same once more, on those of 7_6: the loop's fixed bound
roir_eco       fill, database, DEF, netlist, GDS and SPEF at the slow, typical and fast corners
=============  ================================================================================

Every stage is then extracted as the sign-off extracts it, checked for antennas and timed
(``eco/timing.tcl``; table ``build/eco/reports/stages.txt``), and the figures of ``roir_eco`` are
the last step: a miss of setup or hold, a net over 1.0 ns or over an antenna rule, or more than
2% of instances added or moved stops the build before the sign-off (run record
``stage_timing``). The first stepping is timed the same way from its detailed route on, and its
final figures stop the build on a miss of setup or hold or a net over an antenna rule.

The sign-off configuration ``signoff/roir_eco.toml`` adds a small constraint file
(``eco/roir_eco.sdc``) to each mode, which sets the 0.06 ns of hold uncertainty and the 1.0 ns
transition limit, and freezes against the first stepping's DEF the ports, pins, outline, clock
tree, logic and placement. Its ``equiv`` check proves the second stepping equal to the
synthesized netlist, and ``make equiv-stepping2`` proves it equal to the first stepping's routed
netlist register by register, with scan. On the layout of 810282a the ECO added 667 instances
(628 cells and 39 diodes), resized 6 and moved none, and left no net over 1.0 ns, setup at
+0.165 ns and hold at +0.016 ns. On the layout of 97f9ec3 it added 227 instances and moved none,
but left setup at -0.136 ns, one net at 1.485 ns and three antenna nets, which stand open (run
record ``eco_second``, sections 7 and 8).

An RTL or test change, if one is needed, is a patch in ``eco/`` that make applies to a copy, so the
frozen design's RTL and scripts stay as they are. None was needed. To keep the ECO within these
rules, the first stepping builds its clock network to 1.0 ns (section 9) and keeps local density
under 70% beside the port and bank registers (section 8.4). Every layout run reports how many nets
exceed 1.0 ns and how many hold endpoints have under 20 ps of slack at the fast corner.

13 Spare cells and the metal revision
=====================================

13.1 Spare cells
----------------

From release 1.2 the first stepping carries spare cells, which the second stepping inherits, so
that a change of function after the base layers are released needs new metal masks alone. The
spares stand in clusters of one fixed mix, chosen for what late fixes usually need before any
change is known. The mix is set by ``SPARE_MIX`` in the flow's settings and is listed below.

==================  =====  ====================================================================
Cell                Count  Use
==================  =====  ====================================================================
conb_1              1      tie cell of the cluster: every input of the cluster's other spares
                           is tied low by its LO output
inv_2               2      inversions, select lines
buf_8               1      strong buffer for a long wire or a select line
nand2_1, nor2_1     2, 1   decodes of a state or a condition, a bit's mask
a21o_1              1      AND-OR: a term ORed into a bit, or an AND with B1 left tied low
a21oi_1, o21ai_1    1, 1   inverting AND-OR and OR-AND, a bit's mask
mux2_1              6      two-input selects, one bit each; with an input tied low, an AND
xor2_1              1      parity and compares
sdfxtp_1            2      scan flops of the design's commonest register type
diode_2             1      antenna diode for a changed net
==================  =====  ====================================================================

The clusters are placed by ``flow/spares.tcl`` in the stage ``4_1_spares``, after placement
and before the clock tree. Each region that holds rows (the south band, the middle band, the
channels of both bank rows and the north channel, found from the placed banks) is halved across
its longer side at the median of its cells until each part holds at most 3,000 cells
(``SPARE_CLUSTER_CELLS``) and every cell of the part lies within 200 um (``SPARE_REACH_UM``) of
the part's centre of cells. Each part gets one cluster at that centre, so that the clusters
follow the density of the logic and reach every placed cell.

Two demands then add clusters, both met from spares within 200 um:

1. Each unit alone (an instance of one of the units of section 2.1) must have a word-wide
   (32-bit) two-input select, 32 MUX2 (``SPARE_SELECTS``), and a buf_8 for its select line
   within reach of its cells. A unit short of them gets the part of the layout nearest to its
   cells with the most cells halved again. The reach is measured from 25 um bins of the unit's
   cells, less half a bin's diagonal, so that it never counts more than the exact distances
   give.
2. A change to a unit's RTL lands on the same registers in every instance of the unit, and the
   logic that it changes lies beside them, wherever each instance has placed them. The registers
   of a unit's first instance are halved at the median across the longer side until every part
   lies within 150 um (``SPARE_PART_UM``) of its centre; the same registers give the part's place
   in every instance, at the register nearest their centre there (an instance may lay a part's
   registers out on both sides of a bank, with their centre inside it). Every place, in all
   instances of the unit at once and with no spare counted for two places, must find a change of
   8 bits (``SPARE_PART_BITS``) of either polarity within reach: 8 AND-OR cells (mux2 or a21o),
   16 logic cells in all (mux2, a21o, nand2, a21oi, o21ai: a bit that is complemented takes a
   mask and an AND) and a buf_8. Whether the spares can be shared out so is a bipartite
   assignment, places on one side and clusters on the other, which the stage solves exactly for
   each part of each unit by augmenting paths. A place that is short gets a cluster of its own
   at its register. The stage counts a cluster only where its site lies 25 um inside the reach,
   since a cluster's cells stand round its site.

These counts at the sites are a plan. A cluster's cells take the free sites nearest to it, and
beside dense logic and the rooms kept round the clock gates those can lie 100 um from the site.
After the clusters are placed, the stage therefore counts both demands again on each placed
spare, centre to centre, exactly as the floorplan check counts them. A unit or place that is
still short gets one more cluster, at the unit's cell nearest the centre of its cells or at the
place's register, and the count is repeated until none is short.

The floorplan check counts both demands again from the placed cells themselves, each spare
measured on its own (``spare selects`` and ``spare parts shared``), and ``make
check-negative`` shows the second failing, alone, when the same layout is judged against 16
bits a part, and both failing when the clusters added by the count on the placed spares are taken
away. A pending row of either check opens only the units or parts that it names, each down to the
count that it gives.

On the placed layout of the mended RTL (run k, run record ``clock_bands``) the rule gives 169
clusters: 121 from the reach, the cell count and the selects of each unit (17 halvings), 46 at
places of the logic, and 2 added by the count on the placed spares, for ``u_reg_port`` and the
trigger table's part at ``g_entry[0].g_channel[22].start[3]``. They are 3,380 spares, 2.96% of the
114,157 cells less taps and fill. The share is printed by the floorplan check but not bounded by
it.

The rule took three designs (run records ``spare_cells`` and ``metal_revision``). The first
counted the selects of each unit alone, with four MUX2 to a cluster: the four gather engines,
whose cells spread over the east half of the middle band, drew on about ten clusters between
them, and the metal revision's first attempt took spares up to 597 um from its logic. The second
shared a word-wide select out to all instances of a unit at once, measured from any cell of each
instance, with twelve MUX2 to a cluster: 134 clusters, 3,886 spares. It broke the first
stepping (setup -0.217 ns, 24 nets over 1.5 ns, a clock gate's fan-out at 1.6 ns), and it still
left the change's logic short: a unit as wide as an engine (1.5 mm) counts spares at its far end
as within reach, so engine 3's word drivers had one cluster within 200 um. The rule above
measures from the places of each part of the logic instead, asks for the cells that a bit of
either polarity takes rather than MUX2 alone, and keeps the spares near their 2% share.

A cluster's cells take the free sites nearest its centre, the largest first, between the cells that
placement left, and keep them through every later stage; no placed cell moves. The channels' 40 um
mouths stay free as in placement, and so does a square of 60 um (``SPARE_GATE_ROOM_UM`` each way)
round the middle of each clock gate's flops, where the clock tree puts the gate and its fan-out
buffers: in a read channel a cluster on those sites sent a fan-out buffer 447 um from its gate,
whose net then passed 1.5 ns of slew. The conb_1 keeps a free site on each side for the npc spacing
rule. Spares other than the flops are marked dont_touch, so that no repair sizes or buffers them.

Every output and diode pin of a spare is on a net of its own. Before detailed routing,
``flow/stubs.tcl`` brings each of them up to a met1 stub: an mcon at the middle of the pin's
largest li1 shape and 0.27 um of met1 toward the middle of the row. A metal change then reaches
the pin from met1. The stubs go in after global routing, since the global router takes each
pre-routed wire for a whole track of its gcell: with the stubs in place before it, 32,945 gcell
tracks stood over 115% of their capacity against 13,720 without them. The detailed router keeps
the stubs and routes around them.

The spare flops take the core clock and the scan enable, and are stitched into the core clock's scan
chains at placement, each just ahead of the flop of its chain nearest to it, with the spare flops
shared out from west to east so that the sixteen chains end within one flop of each other. Each
spare flop stands at the free site nearest its cluster's centre that lies at least 150 um
(``SPARE_FLOP_CLEAR_UM``), centre to centre, from every register on a path from or to a data port,
whose clock arrivals the port skew counts; placement keeps 20 um more, since later legalization
moved registers at ports by up to 9 um. The clock tree gives the spare flops leaves of their own
(``clock_spare_*``), each fed from the nearest item buffer that clocks no register at a port, so
that a change that uses them loads no branch of the port registers.

13.2 Metal revision of the second stepping
------------------------------------------

The metal revision carries the event's identity in trailer 1: bits 27:16 of trailer 1 hold bits
11:0 of the event's L1 ID, which are zero in both steppings (the interface document gives the
three configurations). The first and second steppings keep the released function. The RTL,
model and testbench changes are one patch, ``eco/trailer_id.patch``, which ``make metal-source``
applies to a copy in ``build/metal/src``; the released files are not edited. The patched
testbench checks the new field on every event of every run and fails on the released RTL
(``make metal-bench-negative``). Its accepts are numbered from 0xFFE0, so that every run wraps
the L1 ID and sees each bit of the field at both values.

The change is one stage, ``eco/metal.tcl``, on the second stepping's final routed database, and
writes ``build/metal/roir_eco_metal``. It works as follows.

1. The patched copy is synthesized by the released script and settings, and compared with the
   released synthesized netlist register by register (``make metal-changes``). The registers
   that differ are stage registers of bits 27:16 of the engines' issued word. The comparison
   reports its first 16 differences alone, so the stage checks that each of those is among the
   registers it patches, and the completeness of the change rests on the proof in step 6.
2. Each engine forms the word that it issues once and loads it into one of its three stage
   registers. ``eco/metal_plan.py`` reads the second stepping's netlist and finds, for each bit
   from 16 to 27, the net that the bit's three stage registers all read, tracing their inputs
   back through at most three cells, buffers not counted. It evaluates that net from the
   cells' Liberty functions with the engine in trailer 1 (state TRAIL1, 3'b101, with
   ``local_ok`` set) and every other register and input random: the net must be constant, and
   its value gives the bit's polarity. 30 of the 48 nets carry the bit's complement.
3. A net that is 0 in trailer 1 becomes ``net | (trailer_1 & current_id[bit - 16])`` on a spare
   a21o or mux2; one that is 1 becomes ``net & !(trailer_1 & current_id[bit - 16])`` on a spare
   NAND (nand2, or a21oi or o21ai with one input left tied low) and an AND (a21o or mux2 with one
   input left tied low); where no NAND is left within reach, it takes two mux2 instead, one
   forming ``trailer_1 & current_id[bit - 16]`` with its A0 tied low and one passing the net or
   its own tied-low A1. The net's loads move to the new output. Every spare that the change needs
   is a request with the point that it serves (the net's driver, a stage register, the middle of
   an engine's word drivers for the decode); the requests of all four engines are matched to free
   spares at once, each spare to one request, by augmenting paths with the nearest candidates
   first, within the spare rule's reach of 200 um. The stage widens the radius only if no match
   serves every request (to 250, 300, 400 and 600 um) and stops with the requests it cannot
   serve; the record gives every spare's distance from its point. The first attempt took the
   nearest free spare request by request, engine by engine, and its later engines went up to
   597 um. The plan also checks that every stage register loads the bit through
   that net in trailer 1; synthesis folded the known zero of a few bits into a register's select
   logic instead, and such a register takes ``input | (trailer_1 & position & current_id)`` at
   its own input.
4. ``trailer_1`` is decoded on a spare inv_2, two nand2_1 and a nor2_1 beside the engine's word
   drivers, and driven to its loads by a spare buf_8. Every used spare input leaves its
   cluster's tie; inputs that the function does not use stay tied low.
5. Every net whose pins changed is routed: one that lost a pin anew, one that only gained pins
   from its wires (a spare's output from its met1 stub), inside the global router's incremental
   session. The clock nets are held as fixed wiring. With every unchanged net held, the router
   routed the changed nets over one another and stopped after no round of repair (2,013
   violations on the first attempt's layout, 2,745 on the third's), so the signal nets beside
   the change may make way; ``eco/metal_nets.py`` counts
   them against the second stepping's DEF and fails if a clock net moved. Routing runs on met1
   to met4, with antenna violations cured by metal bridges alone, so that no cell is added,
   removed, moved or resized, fill included, and the stage stops if a routing violation is left.
6. The result is extracted as the sign-off extracts it, checked for antennas and timed against
   the second stepping's limits, with the paths through every used spare reported, and proved
   equal to the patched RTL's synthesized netlist, register by register with scan held off
   (``make equiv-metal``; the spare flops, which only the scan chains read, are left out of the
   proof and their outputs tied low).

The change was tried on three bases (run record ``metal_revision``). The first, on the first
spare rule, proved equal but took spares up to 597 um away and missed setup by 9.755 ns. The
second rule broke the first stepping, and the change was not made on it. The third, on the rule
of section 13.1, found all 103 spares within 200 um of their logic and routed clean, but missed
setup by 2.002 ns with 38 nets over 1.0 ns: the change's inputs come from scan flops and gates
of the lowest drives, which a wire to a spare 100 to 200 um away takes over 1.0 ns of
transition, and a metal change can neither size them nor add a buffer. The metal revision stays
open in ``signoff/pending`` after the three attempts that the requirements allow.

The sign-off configuration ``signoff/roir_eco_metal.toml`` includes the locked limits of the
metal revision, names the patched copy's design description, so that the bench, coverage and
mutants run on the patched RTL, and takes the patched RTL's synthesized netlist for its
equivalence check. Its ``[frozen]`` table starts from the second stepping's final DEF, keeps the
ports, pins, pin order, outline, clock tree and base layers (the same cells in the same places,
fill included), and holds via4 and the met5 grid as they are. li1 is not held, since every new
mcon contact lands on a cell's li1 pin and the check counts that landing on li1.
