.. ----------------------------------------------------------------------------
.. design_review.rst: review findings of the router's plan and their tests
.. ----------------------------------------------------------------------------

==========================
Glacier-ROIR Design Review
==========================

1 Review
========

Before any design work the plan was reviewed from the requirements and the plan alone, by
engineers who had no part in it. Every finding below was shown by a failing case worked through
the plan step by step. The plan was then fixed, and the fixes stand in the Glacier-ROIR
Region-of-Interest Readout Router: Implementation Specification, whose sections the tables cite.
The amended plan was reviewed again in the same way, and five more cases failed.

Every row is open until its test or run exists and passes. The names of the tests and runs are
kept in one place at the end of this file's source.

2 First review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 27 16 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-01
     - An engine loaded at edge 3 sends its headers at edges 4 or 5 and 6 and its payload from
       edge 7, and is freed only after its last trailer word. Every event then takes 261 lane
       cycles, four lanes give one accept per 65.25 cycles, and the trigger table fills after
       about a thousand accepts.
     - high
     - Two event contexts per engine, the next loaded at the last payload read (section 4.3).
     - |workload|, accept interval at most 65 over at least 40 accepts in steady state
     - passes at 502de80
   * - DR-02
     - A late fragment on channel 0 keeps one engine on bank 0 until the next engine arrives.
       Round-robin grants then halve both engines on every bank they share, down to one accept
       per 103 cycles.
     - high
     - Each bank grants the oldest event by accept order (section 4.3).
     - |bank_spread|, with one late fragment early in the run and with the region moving one
       bank between accepts, each reporting its accept interval
     - open: late fragment 64.79 cycles, moving region 100.51 (see section 4)
   * - DR-03
     - The table kept no claimed entry for each channel. The hit registers are overwritten by the
       next accept 65 cycles later, before the engine reaches the region's last channels, and a
       match by the header check had no hit register at all.
     - high
     - Each table entry keeps the claimed index entry of every found channel (section 3.2).
     - |late_read|, channels read more than one accept interval after their match, checked
       word by word
     - passes at 502de80
   * - DR-04
     - A header registered at edge 1 writes its entry at edge 2. The accept compares from edge 1
       to 2 against the old index, and the header check sees neither the table nor the accept,
       so the fragment times out although it is stored.
     - high
     - Rule R1 and the header-check edges (sections 3.4 and 4.2).
     - |offset_sweep|, the header at every offset from -4 to +4 cycles around the accept, each
       matched exactly once
     - passes at 502de80
   * - DR-05
     - Reads are granted three cycles ahead of the lane register, so a drop of ``lane_tready``
       leaves up to three words with nowhere to go.
     - high
     - Rule R10, a 4-word output FIFO per engine with credits, bypassed when empty.
     - |backpressure|, random ``lane_tready`` patterns with long holds on every lane, checked
       word by word
     - passes at 502de80
   * - DR-06
     - With seven entries in use and none being freed, accepts at edges 0, 1 and 2 each see one
       free entry and are all taken. ``l1a_ready`` is also high during reset.
     - high
     - Rules R7 and R9, allocation at the transfer edge and ready from a register.
     - |table_full|, the table filled by back-pressure with accepts on consecutive cycles, and
       ``l1a_ready`` and ``ing_ready`` checked low through each reset
     - passes at 502de80
   * - DR-07
     - A claimed fragment whose channel is disabled after its tenth word never completes, so its
       engine waits for ever. Enabling a channel in mid-fragment parses payload as a header.
     - high
     - Rule R8, an enable change takes effect at the channel's next header.
     - |enables|, enable and disable written at every word position of a fragment under traffic
     - passes at 502de80
   * - DR-08
     - A timer expiry and a header claim in the same cycle leave a channel both found and closed,
       and a channel disabled after its claim is skipped. Either claim is never read, becomes the
       oldest entry and holds ``ing_ready`` low for good.
     - high
     - Rule R4, expiry decided with the header check and winning over it, and rule R8, enables
       latched at the accept.
     - |expiry|, a header in each cycle around the expiry, and a disable after a claim
     - passes at 502de80
   * - DR-09
     - Two outstanding accepts with one BCID both take the newest entry. The first read frees it,
       and the writer reuses its words before the second engine reads them.
     - high
     - Rule R3, a claim count in each entry.
     - |shared_bcid|, two and three accepts with one BCID, with fragments stored before and
       after them
     - passes at 502de80
   * - DR-10
     - An sdlclkp_1 driving the 28 to 31 flops of an index entry gives 1.0 to 1.3 ns of
       transition at the slow corner. That is legal at 1.5 ns but not at the second stepping's
       1.0 ns, and the clock tree is frozen there.
     - high
     - The clock network is built to 1.0 ns in the first stepping, with sdlclkp_4 in the clock
       gate wrapper (sections 7 and 9).
     - |clock_slew|, failing above 1.0 ns at any clock-tree pin
     - passes at 353f122: 0.78 ns at the slow corner
   * - DR-11
     - The south band held 60,000 cells, 0.75 mm² after scan, in 0.84 mm² of placeable area,
       which is 89%. The bank halos also raised the die-wide density to 64% against 55%.
     - high
     - Utilization counted over the core less the banks and halos, a die of about 5.5 mm², regions
       sized to 65% local density, and the buses moved to the middle band (sections 8.1 and 8.4).
     - |density_map|, recorded at the first placement
     - passes at 353f122: south band 61.0%, middle band 52.1% at placement
   * - DR-12
     - A write channel 60 um wide carries about 160 nets along 683 um, where 70% of its usable
       tracks carry only 115.
     - high
     - Write channels of 85 um, sized from net counts at 70% of the tracks (section 8.4).
     - |channel_congestion|, with no overflow
     - passes at 353f122: no overflow at global route
   * - DR-13
     - Channels 2b and 2b+1 may each send a word on the same cycles, giving two writes to one RW
       port in one cycle.
     - medium
     - A holding word per channel in ``bank_writer``, with the port alternating (section 3.1).
     - |bank_pair|, both channels of a bank at full rate in phase, with no word lost and
       ``ing_ready`` high
     - passes at 502de80
   * - DR-14
     - A middle band of 100 um has about 118 met3 tracks for 128 read-data nets and 72 to 120
       address nets.
     - medium
     - Per-engine address buses with per-bank selects, and a middle band of 140 um (section 8.4).
     - |middle_congestion|
     - passes at 353f122: no overflow at global route

The first review also gave a lower bound of 3.2 to 3.9 ns on the clock insertion delay against
the 4.0 ns limit, without a failing case. The specification answers it with a designed trunk and
a 3.5 ns target (section 9). The routed tree at 353f122 clocks its sinks from 3.02 to 4.97 ns at
the slow corner, mean 3.51 ns; the latest are the trigger table's entry flops behind a stage of
fan-out buffers, and the miss stands in the pending list.

3 Second review
===============

The findings of the second review are listed below. Each is settled by a rule of the
specification (section 3.4).

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 27 16 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-15
     - A front end stops in the middle of a claimed fragment, which never completes. Its engine
       waits for it, the event's later claims hold their rings, and through full rings eight
       more channels stop.
     - high
     - At expiry every channel not found, or found but not complete, is closed and its claim
       released (rule R4).
     - |stalled_channel|
     - passes at 502de80
   * - DR-16
     - On a quiet channel an entry from an earlier turn of the 12-bit BCID is never evicted, and
       a new accept with the same BCID takes it.
     - high
     - Entries age, and one three ticks old is not matched (rule R11). A disabled channel, which
       makes no new entries, frees its complete entries without a claim (rule R8).
     - |lifetime|
     - passes at 502de80
   * - DR-17
     - A core reset arrives while a sender is in mid-fragment. The sender goes on with payload,
       the router takes the next word as a header, and with no start marker the stream stays out
       of frame.
     - high
     - Settled in the specification. Senders abandon their fragment on a core reset, which the
       chip shares with the front-end channel logic (rule R12).
     - |resets|
     - passes at 502de80
   * - DR-18
     - ``reg_rst_n`` alone, asserted during a write, clears the held address and data while the
       core is still taking them, so a core register can be written with part of a new value.
     - medium
     - Address, write data and direction are held in flops without reset that load only at the
       start of an access (rule R13).
     - |resets|
     - passes at 502de80
   * - DR-19
     - An entry is freed when it is read. A second accept of the same BCID then finds nothing and
       times out on a fragment that was stored.
     - high
     - Entries stay stored after they are read and leave only by eviction (rules R2 and R3).
     - |shared_bcid|
     - passes at 502de80

4 Floorplan review
==================

The floorplan of section 8 was reviewed in the same way after the outline runs
(runs/layout_outline.rst), on the 6.407 mm² floorplan of run F14 at global route. The findings
are listed below, and the floorplan of the routed layout (run H3, 6.598 mm²) answers them.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 27 16 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-20
     - The south band, sized at 74% of its rows, cannot hold the south units: 96,500 um² of them
       (11%) are placed in the middle band, 970 nets cross row A against the 450 counted, and
       the worst path crosses row A twice.
     - high
     - The die returns to 6.598 mm² with the south band at 378.2 um (section 8.1). Holding the
       units in the south band by a placement region overflowed global route (run G2 fenced).
     - |density_map|, |channel_congestion|
     - passes at 97f9ec3: no path of a south unit misses; two register-file ends stay open
   * - DR-21
     - The row A channels run at 73 to 92% of their tracks (write 2 with 382 nets on 456 tracks,
       read 2 with 279 on 304) against the 70% budget, since the east column's nets moved into
       the inner channels.
     - high
     - The channels share 739 um at the larger die, and the east column holds the engines again
       (section 8.4).
     - |channel_congestion|
     - passes at 97f9ec3: no overflow at global route
   * - DR-22
     - The middle band's sizing counts the 205 nets between the crossbar and the engines but not
       the 386 from the capture registers to the four engines nor the 166 from the trigger table,
       and 524 to 585 signals cross each cut of the band east of 1,300 um.
     - high
     - None in the RTL, whose crossbar is frozen; the band takes the height over the south band's
       need (252.5 um at H3) and is judged by its global-route congestion.
     - |middle_congestion|
     - passes at 97f9ec3: no overflow at global route
   * - DR-23
     - Read data from bank 0's capture register travels 3.8 mm to engine 1's lane register, and
       six banks' paths miss setup by up to 1.16 ns at global route.
     - high
     - None in the floorplan; routed repair buffers the wires, and the sign-off's setup check
       decides.
     - sign-off slack
     - passes at 97f9ec3: the sign-off misses no bank read path
   * - DR-24
     - Clock insertion reaches 5.17 ns and 15 of the 24 bank clock pins exceed 4.0 ns. Region
       gates stand over row A between flops on both sides, with up to 1.10 ns of slew on their
       outputs.
     - high
     - The south units stay south of row A (DR-20), and each bank clock pin is clocked by one
       clkbuf_8 beside it, a stage earlier (section 9).
     - |clock_slew|, clock insertion script
     - closed in the flow's clock report: the tree without the trunk stage (run record
       ``clock_tree``, run I) reaches 3.961 ns in the first stepping and 3.973 ns in the second,
       against 4.0 ns less a margin of 0.02 ns; tree slew 0.735 ns, clock pins 133 ps at the
       typical corner
   * - DR-25
     - Only 1 of the 54 accept input registers stands within 200 um of the west pins (median
       1.76 mm), and l1a_valid to accept_region misses setup by 0.57 ns at global route.
     - high
     - None in the floorplan; the port budget is met by routed repair and judged by the
       sign-off's setup check on the accept ports.
     - sign-off slack
     - passes at 97f9ec3: the sign-off misses no accept path
   * - DR-26
     - The core reset reaches every flop from one synchronizer through a chain of 37 buffers, and
       464 recovery ends miss at global route by up to 1.17 ns.
     - medium
     - None; routed repair buffers the tree, and the sign-off's recovery check decides.
     - sign-off slack
     - passes at 97f9ec3: recovery slack +0.143 ns
   * - DR-27
     - Local density beside the ingest input registers and lane registers reaches 93 to 99% in
       40 um bins, where the second stepping needs room for hold buffers.
     - medium
     - None in the first stepping; the second stepping's budget run shows whether its buffers
       fit.
     - second-stepping run record
     - passes at 788620d: the second stepping's ECO added 407 instances (0.26%) and met its
       targets by its own figures (run record ``eco_second``, section 9)
   * - DR-28
     - The track table of section 8.4 counts every met2 track, where the floorplan keeps 85% for
       pin access, and the straps' via pads take about three more met2 tracks each.
     - low
     - The channel widths are judged by global-route congestion, not by the table alone.
     - |channel_congestion|
     - passes at 97f9ec3: no overflow at global route

5 Spare cell review
===================

The plan for spare cells and the second stepping's metal revision was reviewed in the same way
before its scripts were written. Its findings are listed below, and section 13 of the
specification carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 27 16 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-29
     - The change needs 12 selects in each of the four engines. At 1% to 2% of instances spread
       by area, 8 to 16 clusters lie within 200 um of the engines' column and give 24 to 48
       selects, and a select 300 um away exceeds 1.0 ns at about 68 fF from an sdfxtp_1.
     - high
     - Spare density follows the logic: regions are halved at the median of their cells, and
       again until the MUX2 spares within 200 um of every unit build a word-wide two-input
       select with a buf_8 for its select line. The mix holds a21o and o21ai.
     - |spare_selects|
     - |spare_selects_status|
   * - DR-30
     - Rerouting tears up neighbours' jumpers, and the router's antenna repair adds diodes, which
       break the base layers.
     - high
     - Every unchanged net is held as fixed wiring and only the changed nets are routed, with
       antenna cures by metal bridges or spare diodes alone.
     - |metal_frozen|
     - |metal_frozen_status|
   * - DR-31
     - Output and diode pins are on li1, so connecting an open output adds an mcon, which a
       met1-to-met4 layer list forbids.
     - medium
     - mcon is among the layers that may change, and every open spare output and diode pin is
       brought to a met1 stub before detailed routing.
     - |metal_frozen|, |spare_stubs|
     - |spare_stubs_status|
   * - DR-32
     - The chain check requires every scan flop to be stitched, so unchained spares fail it, and
       a used spare could be neither loaded nor observed.
     - medium
     - Spare flops are stitched into the core clock's chains, which stay within one flop of each
       other.
     - |spare_chains|
     - |spare_chains_status|
   * - DR-33
     - 11 ps of port skew is left (0.489 ns of 0.5 ns), and two flop pins and 30 um of wire on a
       port register's clkbuf_8 leaf add about 17 ps.
     - medium
     - Spare flops stand on leaves of their own, fed from items that clock no register at a port,
       and 150 um or more from every register at a port. The registers that set the skew are
       traced in the run record.
     - |spare_skew|
     - |spare_skew_status|

The spare rule and the metal revision's scripts were then read against the requirements by a
reviewer who had no part in them, before the release runs. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 27 16 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-34
     - The stage took the net that a bit's three stage registers read to be 0 in trailer 1 and
       ORed the identity into it. Simulated from the cells' functions, 30 of the 48 nets carry
       the bit's complement, so those bits would stay 0.
     - high
     - ``eco/metal_plan.py`` evaluates each net in trailer 1 and gives its polarity; a
       complement net is ANDed with a NAND of the select and the identity.
     - |equiv_metal|
     - |equiv_metal_status|
   * - DR-35
     - Hold buffers ahead of a stage register (three on two bits of engine 2) put the word net
       four cells back, beyond the search's three, and the stage stopped.
     - high
     - Buffers and delay cells are not counted in the search.
     - |metal_plan|
     - |metal_plan_status|
   * - DR-36
     - The selects are counted for each unit alone, and the four engines lie together: about 28
       a21o and mux2 stand within 200 um of their word drivers, where the change needs 48 bits.
     - high
     - The third spare rule shares the spares out to every part of a unit's registers in all
       instances at once (DR-46, DR-47).
     - |spare_parts|, |metal_paths|
     - |spare_parts_status|
   * - DR-37
     - The stage edited the netlist before opening the global router's incremental session, so
       nets that only gained pins got no new route.
     - medium
     - Every edit is made inside the session. Holding every unchanged net still left 2,013
       violations, so only the clock nets are held.
     - |metal_frozen|
     - |metal_frozen_status|
   * - DR-38
     - The documents said that every unchanged net is held as fixed wiring, where only the clock
       nets are, and no script counted the nets that made way.
     - medium
     - The specification says so; ``eco/metal_nets.py`` counts the nets that made way and fails
       if a clock net moved.
     - |metal_nets|
     - |metal_nets_status|
   * - DR-39
     - The ``[frozen]`` table listed the layers that change, where the check holds the layers it
       names: every routed change would fail it, and met5 went unchecked.
     - medium
     - The table names via4 and met5. li1 is not named, since the check counts each new mcon's
       li1 landing there (1,634 such changes on a trial layout).
     - |metal_frozen|
     - |metal_frozen_status|
   * - DR-40
     - The spare check on a routed layout fails every spare that a metal change uses, since its
       inputs leave the tie and its output the stub.
     - medium
     - The check takes the change's record of used spares and leaves those out.
     - |spare_check_metal|
     - |spare_check_metal_status|
   * - DR-41
     - The sign-off's utilization check ran the whole floorplan check on the layout before the
       spares, whose spare checks then failed.
     - medium
     - It reads the layout with its spares.
     - |utilization_check|
     - |utilization_check_status|
   * - DR-42
     - The list of changed registers holds the comparison's first 16 differences alone, yet read
       as the whole change.
     - low
     - The documents say so; completeness rests on the proof against the patched netlist.
     - |equiv_metal|
     - |equiv_metal_status|
   * - DR-43
     - The metal revision's failing cases were run by neither the sign-off nor CI, the stage went
       on with routing violations left, and the spare share was printed without a bound.
     - low
     - Both failing cases run with the metal revision's own checks, and the stage stops on a
       violation left. The share is not bounded.
     - |metal_negative|
     - |metal_negative_status|
   * - DR-44
     - Review section 5 used substitutions that no line defined, and cited records that did not
       exist yet.
     - low
     - Defined, and the records written.
     - this file, run records ``spare_cells`` and ``metal_revision``
     - closed
   * - DR-45
     - A cluster's tie net also reaches its two flops, up to 500 um away, so that cutting one tie
       input routes that long net again.
     - low
     - None in this release: the flops could be tied from the conb_1's other output.
     - run record ``spare_cells``
     - open

The metal revision's first attempt took spares up to 597 um from its logic, and the rule was
designed again: a word-wide select shared out to all instances of a unit at once, measured from
any cell of each instance, with twelve MUX2 to a cluster, and a stage that takes spares for the
engines in turn. A reviewer who had no part in it read that design and the stage against the
requirements before any metal run on it, and simulated the stage's choice of spares on its
placed layout. The findings below led to the rule of section 13.1 of the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 27 16 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-46
     - A unit's reach is measured from any of its cells, and an engine's cells spread over
       1.5 mm: the check gave engine 3 120 MUX2 within reach, while one cluster stood within
       200 um of its word drivers, where the change lands.
     - high
     - Each part of a unit's registers (within 150 um of its centre) has its place in every
       instance, and the spares are shared out to those places, in all instances at once.
     - |spare_parts|
     - |spare_parts_status|
   * - DR-47
     - Only MUX2 and buf_8 were counted, but a complemented bit takes a NAND-type mask as well:
       a joint match of the change's requests left 18 of 98 without a spare within 200 um, all
       of them masks of engines 1 to 3.
     - high
     - A place's demand is in bits of either polarity: 8 AND-OR cells and 16 logic cells in all;
       the stage may build a complemented bit from two mux2 where no NAND is left within reach.
     - |spare_parts|, |metal_assignment|
     - |spare_parts_status|
   * - DR-48
     - The stage took the nearest free spare request by request, with no bound, and an engine
       served late could be starved where a match within reach existed (two drivers 300 um apart,
       one spare between them).
     - high
     - All requests are matched at once by augmenting paths within the spare rule's reach; the
       radius widens only if no match serves all, and the stage stops on a request left.
     - |metal_assignment|
     - |metal_assignment_status|
   * - DR-49
     - The share had grown to 3,886 spares, 2.4% of the instances and 3.4% of the logic cells,
       against about 1% to 2%, with no bound.
     - medium
     - The rule of section 13.1 gives 3,400 spares, 2.13% of the instances and 2.98% of the logic cells. The share is printed by the check but
       still not bounded by it.
     - |spare_cells_check|
     - open
   * - DR-50
     - Only the clock nets are held in the metal revision, against the plan's rule that every
       unchanged net is held (DR-30, DR-38).
     - medium
     - |metal_hold_fix|
     - |metal_frozen|
     - |metal_hold_status|
   * - DR-51
     - The negative case for the shared selects deleted 17 clusters and failed eight checks, so
       that its exit status showed nothing about the new check.
     - low
     - The negative case judges the placed layout against twice the bits a part, and must fail
       the shared parts alone.
     - ``make check-negative``
     - closed
   * - DR-52
     - The stage counted a cluster's cells at its site, while the check measures each cell, so
       that the check could fail a layout that the stage passed.
     - low
     - The stage counts a site only where it lies 25 um inside the reach.
     - |spare_parts|
     - |spare_parts_status|

6 Open limits
=============

A region that moves by one bank from each accept to the next is not sustained at one accept every
65 cycles. Each event reads its banks in channel order and each bank's read port serves one engine
at a time, so an event must wait for the previous event to leave the bank that they share. A run of
one-bank moves then spaces events 2 x 64 = 128 cycles apart, and the testbench measures 100.51
cycles per accept over its mix of moves and wraps. The specification's throughput holds for a
fixed region (65.00 cycles per accept) and with a late fragment (64.79).

.. Test and run names, used by the tables above

.. |workload|           replace:: ``+test=workload``
.. |bank_spread|        replace:: ``+test=late_fragment`` and ``+test=moving_region``
.. |late_read|          replace:: ``+test=workload``
.. |offset_sweep|       replace:: ``+test=match``
.. |backpressure|       replace:: ``+test=flow`` and the random runs
.. |table_full|         replace:: ``+test=flow`` and ``+test=resets``
.. |enables|            replace:: ``+test=enable``
.. |expiry|             replace:: ``+test=enable``
.. |shared_bcid|        replace:: ``+test=match``
.. |bank_pair|          replace:: ``+test=flow``
.. |stalled_channel|    replace:: ``+test=storage``
.. |lifetime|           replace:: ``+test=storage``
.. |resets|             replace:: ``+test=resets``
.. |clock_slew|         replace:: clock slew script on every routed layout
.. |density_map|        replace:: placement density map for each region
.. |channel_congestion| replace:: global-route congestion for each channel
.. |middle_congestion|  replace:: global-route congestion of the middle band
.. |spare_selects|      replace:: selects table of the floorplan check, run record ``spare_cells``
.. |spare_stubs|        replace:: stubs line of the floorplan check on every routed layout
.. |spare_chains|       replace:: chain lines of the floorplan check, scan shift simulation of all three configurations
.. |spare_skew|         replace:: the sign-off's clocks check and the clock report of every configuration
.. |metal_frozen|       replace:: the metal revision's ``frozen`` and ``antenna`` checks, run record ``metal_revision``
.. |equiv_metal|        replace:: ``make equiv-metal`` and the sign-off's ``equiv`` check of the metal revision
.. |metal_plan|         replace:: ``eco/metal_plan.py`` on the second stepping's netlist
.. |metal_paths|        replace:: paths through the used spares, run record ``metal_revision``
.. |metal_nets|         replace:: ``eco/metal_nets.py`` in ``make metal``
.. |spare_check_metal|  replace:: ``make check-spares`` on the metal revision
.. |utilization_check|  replace:: ``make utilization``
.. |metal_negative|     replace:: ``equiv-metal-negative`` and ``figures-metal-negative``
.. |spare_parts|        replace:: shared parts line of the floorplan check and ``make check-negative``, run record ``spare_cells``
.. |metal_assignment|   replace:: the metal stage's record of used spares, run record ``metal_revision``
.. |spare_cells_check|  replace:: clusters line of the floorplan check
.. |metal_hold_fix|     replace:: Tried again on the third attempt's layout: with every unchanged net held the router left 2,745 violations after three routing calls, so the clock nets alone are held and the nets that make way are counted.

.. Status of the rows of section 5, from the build of the scripts of 10717ee (steppings) and 543b160
.. (the metal revision's third attempt); a row not run again on that build says so

.. |spare_selects_status|       replace:: passes on the placed layout, the fewest 36 MUX2 at the register port; the shared parts are DR-46
.. |spare_stubs_status|         replace:: passes on the placed layout and on the first stepping's routed layout; not run on the second stepping's or the metal revision's of this base
.. |spare_chains_status|        replace:: passes: chains of 1,375 to 1,376 flops; scan shift of 17 chains and 22,079 flops in the first stepping
.. |spare_skew_status|          replace:: passes: registers at ports 0.442 ns apart in function mode at the slow corner (sign-off, first stepping); but a spare leaf's item is late, 4.093 ns against 4.0 ns, 4.118 ns in the second stepping (listed as ``clock_insertion``)
.. |metal_frozen_status|        replace:: open: the whole sign-off of the metal revision was not run; a trial of its ``frozen`` check with li1 held failed on 1,634 mcon landings (first attempt)
.. |equiv_metal_status|         replace:: passes on the third attempt's netlist (22,208 registers paired); the failing case was found on the first attempt's and not run on the third's
.. |metal_plan_status|          replace:: passes on the second stepping's netlist: 48 bits, 30 of them inverted, 3 stage registers patched at their input
.. |metal_nets_status|          replace:: 2,004 signal nets made way on the third attempt (4,116 on the first), no clock net
.. |spare_check_metal_status|   replace:: passed on the first attempt's layout, the 103 used spares left out; not run on the third attempt's
.. |utilization_check_status|   replace:: fails on the starting utilization alone (38.3%), as listed in the pending file
.. |metal_negative_status|      replace:: both failed on their bad inputs on the first attempt's layout; not run on the third attempt's
.. |spare_parts_status|         replace:: passes on the placed layout: 296 parts, the least margin 0; at 16 bits a part the shared parts alone fail
.. |metal_assignment_status|    replace:: 103 requests served within 200 um, 91 within 100 um; the third attempt still misses setup by 2.002 ns, and the metal revision stays open
.. |metal_hold_status|          replace:: open
