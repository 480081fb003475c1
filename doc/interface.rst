.. ----------------------------------------------------------------------------
.. interface.rst: ports, formats, registers and resets of roir
.. ----------------------------------------------------------------------------

==========================================
Glacier-ROIR Interface Specification
==========================================

1 Overview
==========

The region-of-interest readout router (``roir``) stores fragments from 24 front-end channels in
ring buffers, matches each level-one accept against every channel's fragment index, and sends each
accepted event on one of four 32-bit AXI4-Stream lanes. This document specifies what is seen at the
ports and registers, fully enough to verify the block from. All behaviour is on rising edges of
``core_clk`` unless a register-port clock is named. A transfer on a valid/ready pair happens at a
rising edge at which both are high.

2 Ports
=======

The ports are grouped by interface below. Directions are seen from the router.

======================  =====  ======  =====================================================
Port                    Dir    Width   Function
======================  =====  ======  =====================================================
``core_clk``            in     1       core clock, 108 MHz
``core_rst_n``          in     1       core reset, active low, asynchronous assertion
``ing_valid``           in     24      channel c presents a word
``ing_ready``           out    24      channel c accepts a word
``ing_data``            in     768     channel c word at bits 32c+31 to 32c
``l1a_valid``           in     1       accept presented
``l1a_ready``           out    1       accept taken at this edge if valid
``l1a_id``              in     16      level-one accept identifier
``l1a_bcid``            in     12      bunch-crossing identifier of the accept
``l1a_mask``            in     24      channels of the region of interest
``lane_tvalid``         out    4       lane n word valid
``lane_tready``         in     4       lane n sink ready
``lane_tlast``          out    4       lane n last word of an event
``lane_tdata``          out    128     lane n word at bits 32n+31 to 32n
``reg_clk``             in     1       register-port clock, 25 MHz, asynchronous to core
``reg_rst_n``           in     1       register-port reset, active low
``reg_req``             in     1       request, four-phase handshake
``reg_we``              in     1       1 for a write, 0 for a read
``reg_addr``            in     8       word address
``reg_wdata``           in     32      write data
``reg_ack``             out    1       acknowledge
``reg_rdata``           out    32      read data, valid while ``reg_ack`` is high
``test_mode``           in     1       0 in function, 1 in test
``scan_en``             in     1       scan shift enable
``scan_in``             in     17      scan chain inputs
``scan_out``            out    17      scan chain outputs
======================  =====  ======  =====================================================

In function ``test_mode`` and ``scan_en`` are held at 0. ``ing_ready``, ``l1a_ready``,
``lane_tvalid`` and ``reg_ack`` come from registers that are 0 while the logic behind them is in
reset, so no port accepts or offers a transfer during its reset.

3 Ingest channels
=================

3.1 Protocol
------------

Each channel is a 32-bit valid/ready stream. A sender holds ``ing_valid`` and ``ing_data`` stable
until the transfer. The router drops ``ing_ready`` in the cycle after each transfer, so a channel
moves at most one word every other cycle. ``ing_ready`` may also be low while the channel makes ring
or index space for a header (section 5.4), and during core reset. Making space takes up to 4 cycles
after the cycle in which ``ing_ready`` drops after the header, plus one cycle for each entry evicted
and one for each accept compared meanwhile, and lasts longer only while a claim holds the space.
Every channel transfers whenever its sender is ready and space is free, whatever the other channels
and the lanes are doing.

3.2 Fragment format
-------------------

A fragment is a header word followed by ``length`` payload words. The header fields are listed
below.

===========  =======  ==================================================
Bits         Field    Meaning
===========  =======  ==================================================
11:0         bcid     bunch-crossing identifier
19:12        length   payload words that follow, 0 to 255
31:20        (none)   ignored, sent as 0
===========  =======  ==================================================

Payload words are stored and sent unchanged. A fragment of length 0 is a header alone and is indexed
like any other.

3.3 Framing after reset
-----------------------

The stream carries no start or end marker, so the router and its senders must agree on framing.
A core reset makes every channel expect a header, and the senders must abandon any fragment in
progress when ``core_rst_n`` is asserted, so that the first word transferred after the reset is a
header. At the chip level this means the front-end block's channel logic is reset by the same reset
as the router's core.

3.4 Disabled channels
---------------------

A channel whose enable bit (section 7) is 0 at a header accepts that header and its payload at the
usual rate and drops them. No index entry is made, and the words are counted in ``DROP_COUNT``. A
change of an enable bit takes effect at the channel's next header. A fragment in progress when its
channel is disabled is stored and indexed whole, and a fragment in progress when its channel is
enabled is dropped whole.

4 Level-one accepts
===================

4.1 Protocol
------------

An accept is a valid/ready transfer of ``l1a_id``, ``l1a_bcid`` and ``l1a_mask``. ``l1a_ready`` is a
register that is high only while a trigger-table entry stays free after this cycle's transfer. The
table holds eight outstanding accepts, counted from the accept's transfer until its event's last
trailer word has been transferred on its lane. With the table full, ``l1a_ready`` rises at the
second edge after an event's last trailer word transfers.

4.2 Region of an accept
-----------------------

The region of an accept is ``l1a_mask`` AND the channel enables as they stand at the accept's
transfer. Channels outside the region give no fragment. A later change of an enable does not change
the region of an accept already taken. An accept whose region is empty gives an event header and the
trailer alone.

5 Matching and storage
======================

5.1 Index entries
-----------------

Each enabled header makes one entry in its channel's index, holding the header's BCID and length and
the fragment's place in the channel's 256-word ring. An entry is complete once its last payload word
is stored. Each channel has ``INDEX_DEPTH`` entries (8 in this revision).

5.2 Match rules
---------------

An accept and a fragment match when they carry the same BCID, the fragment's channel is in the
accept's region, and the fragment's entry is live. The rules below decide every match.

==================  ==================================================================================
Rule                Statement
==================  ==================================================================================
exactly once        An accept and a header of the same BCID and channel are matched exactly once,
                    whatever the cycle offset between the two transfers.
newest              Where several live entries of one channel carry the accept's BCID when the accept
                    is compared, the newest is taken.
first found         A channel of an accept is found by the first matching header. A later header of the
                    same BCID on that channel is stored but not claimed by this accept.
shared fragments    Two or more outstanding accepts with one BCID each read the fragment. Each claim is
                    counted, and the entry's words are kept until every claim has been read.
lifetime            An entry is live from its header until it has aged past the lifetime (section 5.3).
                    An entry older than the lifetime is never matched, so that an accept does not
                    take a fragment from an earlier turn of the 12-bit BCID.
==================  ==================================================================================

An accept's compare sees every entry whose header transferred at least 2 cycles before the accept,
and no entry whose header transferred 3 or more cycles after it. Headers that are not seen by the
compare are checked against the outstanding accepts, including the accepts that are still being
compared, so no offset between the two is missed. Where a stored entry and a new header of the same
BCID and channel both qualify, and the new header transfers between 2 cycles before and 3 cycles
after the accept, either may be taken.

A header that must make ring or index space (section 5.4) is indexed only once the space is made,
so the 2-cycle bound above is stretched by its making-space time (section 3.1). An accept in that
time may take the new header or an older live entry of the same BCID, including one of the
header's victims, and a claim on a victim then holds the header as section 5.4 says.

5.3 Entry lifetime
------------------

A free-running age counter ticks once every ``AGE_PERIOD`` cycles. Each entry counts ticks from its
header's transfer up to 3, also while the header waits for space (section 5.4). An entry is live
while its count is below 3, so its lifetime lies between two and three age periods. The phase of the
ticks is not part of the interface. The age counter restarts at core reset, and a write to
``AGE_PERIOD`` takes effect within one old period or, after a period of 0, within one new period.
With the reset value of 2048 cycles the lifetime is 4,096 to 6,144 cycles (38 to 57 us), well inside
one turn of the BCID (4,096 crossings at 25 ns, 102 us). An ``AGE_PERIOD`` of 0 stops the age
counter, so that entries never age.

5.4 Ring and index space
------------------------

An entry stays stored after it is read, and may be matched again by a later accept while it is
live. Entries leave the index only by eviction, oldest first, when a new header needs an index
entry or ring space that is in use. An entry that gives up its index place alone, as an entry of
length 0 always does, leaves when the new header is indexed. An entry that gives up ring words
may stay matchable until the new fragment's words overwrite its own. An entry whose claim count
is not zero is never evicted.

A header is always taken at its transfer, since its length is needed to know the space. When the
space is held by a claimed entry, the channel then holds ``ing_ready`` low until the claim has been
read or closed, and the header is indexed once the space is free. A claim of an accept that waits
for an engine is read only once that accept has one, so accepts on the engines that wait for later
fragments of the same channel can be closed at their expiry. Until it is indexed, the header is not
seen by an accept's compare, so an accept of its BCID takes an older live entry of the same BCID if
there is one, and is otherwise matched by the header check when the header is indexed. A header
indexed past its lifetime is matched by no accept. While a channel's enable bit is 0, each of its
complete entries that is not claimed is freed. A fragment in progress is still stored whole, and may
be claimed by an outstanding accept that was taken while the channel was enabled.

5.5 Timeout
-----------

Each accept's timer runs from its transfer, whether it is waiting or on a lane. When ``TIMEOUT``
cycles have passed, every channel of its region that is not yet found, or is found but not yet
complete, is closed. A closed channel gives an empty fragment with the timeout flag set, its claim
(if any) is released when its engine reaches the channel, and no later header is claimed for it. A
header or a last payload word that transfers more than 4 cycles before the expiry is counted as
found or complete, one that transfers at or after the expiry is not, and in the cycles between
either outcome may occur, but only one. ``TIMEOUT`` values 0 and 1 act as 2, and no value turns the
timer off.

6 Output lanes
==============

6.1 Protocol
------------

Each lane is an AXI4-Stream master with ``tvalid``, ``tready``, ``tdata`` and ``tlast``. Once
``tvalid`` is high it stays high, with ``tdata`` and ``tlast`` stable, until the transfer. A lane
loses no word however long ``tready`` is held low.

6.2 Event order and lane choice
-------------------------------

Each event goes whole on one lane. Accepts go to lanes in acceptance order. The oldest waiting
accept goes to the lowest-numbered lane that holds no word of an earlier event, and only when every
lane holds one, to the lowest-numbered lane that is sending the last words of its one event, behind
which it follows. An event's lane is not part of the interface, and a receiver must take events from
all four lanes. On one lane, events leave in acceptance order.

6.3 Event format
----------------

An event is an event header, then one fragment for each channel of its region in ascending channel
order, then two trailer words. The word types are listed below, with the type code in bits 31:28.

==================  ====  ======================================================================
Word                Type  Fields
==================  ====  ======================================================================
Event header        0xA   27:12 L1 ID, 11:0 accept BCID
Fragment header     0xB   27 timeout flag, 26:22 channel, 21:20 zero, 19:12 length, 11:0 BCID
Payload             any   the stored word, unchanged
Trailer 1           0xC   27:16 zero, 15:0 word count
Trailer 2           0xD   27:24 zero, 23:0 timeout mask
==================  ====  ======================================================================

A found fragment's header carries the stored BCID and length and is followed by its payload. A
closed channel's header carries the accept's BCID, length 0 and the timeout flag, with no payload.
The word count is the number of words of the event from its event header to its second trailer word
inclusive. Bit c of the timeout mask is set for each channel c that was closed. ``tlast`` is high
with the second trailer word only.

Bits 27:16 of the first trailer word depend on the revision of the router, as listed below.

==================  ====================  ==============================
Revision            Configuration         Trailer 1 bits 27:16
==================  ====================  ==============================
First stepping      ``roir``              zero
Second stepping     ``roir_eco``          zero
Metal revision      ``roir_eco_metal``    bits 11:0 of the event's L1 ID
==================  ====================  ==============================

The metal revision is the function of the patched RTL; its layout has not met the second
stepping's timing and is not delivered (run record ``metal_revision``).

6.4 Latency and throughput
--------------------------

An accept that transfers at edge 0, whose first region channel is stored complete and whose lane and
bank are free, presents its first payload word on the lane from edge 7, with ``lane_tvalid`` high,
and the word transfers at edge 8 with ``tready`` high. The accept latency is counted from the
accept's transfer to the word's transfer, so it is 8 cycles. That is one cycle over the block's
limit of 7 cycles (Implementation Specification, section 11), a miss that stands open in the
sign-off. With an 8-channel region of 32-word fragments (header and 31 payload words), the router
sustains one accept every 65 cycles on the four lanes with ``tready`` high.

7 Registers
===========

7.1 Register map
----------------

Registers are 32 bits wide, addressed by word. Unlisted addresses read 0 and ignore writes, and
writes to read-only registers are ignored. The registers are listed below.

=======  ==================  ====  ============  ==================================================
Addr     Name                Acc   Reset         Function
=======  ==================  ====  ============  ==================================================
0x00     ``ID``              RO    0x524F4952    block identifier
0x01     ``TIMEOUT``         RW    0x00000800    bits 15:0, accept timeout in core cycles
0x02     ``CHANNEL_ENABLE``  RW    0x00FFFFFF    bits 23:0, one enable per channel
0x03     ``AGE_PERIOD``      RW    0x00000800    bits 15:0, core cycles between age ticks
0x04     ``COUNTER_CLEAR``   WO    0             writing 1 to bit 0 clears every counter
0x05     ``STATUS``          RO    0             bits 3:0, trigger-table entries in use
0x08     ``ACCEPT_COUNT``    RO    0             accepts taken
0x09     ``EVENT_COUNT``     RO    0             events completed (second trailer word transferred)
0x0A     ``TIMEOUT_COUNT``   RO    0             channels closed by a timeout
0x0B     ``EVICT_COUNT``     RO    0             index entries evicted or freed by a disable
0x0C     ``DROP_COUNT``      RO    0             words dropped by disabled channels
0x20+c   ``FRAGMENT_COUNT``  RO    0             headers transferred on channel c (c = 0 to 23)
=======  ==================  ====  ============  ==================================================

Unused bits read 0. Counters are 32 bits and wrap. Each counter counts its event within 4 core
cycles of the event, where the event is the port transfer (``ACCEPT_COUNT``, ``EVENT_COUNT``,
``DROP_COUNT``, ``FRAGMENT_COUNT``), the expiry (``TIMEOUT_COUNT``) or the index change
(``EVICT_COUNT``). A counter clear and an event counted in the same core cycle leave the counter at
0. Counters count while their channel is disabled. ``COUNTER_CLEAR`` reads 0.

7.2 Access protocol
-------------------

The port is a four-phase request/acknowledge handshake on ``reg_clk``. The master sets ``reg_we``,
``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds all four until ``reg_ack`` rises.
The router performs the access in the core domain, then raises ``reg_ack`` with the read data on
``reg_rdata``. The master drops ``reg_req``, and the router drops ``reg_ack`` once the core has seen
the request fall. The master raises ``reg_req`` again only after ``reg_ack`` has fallen. An access
completes within 12 ``reg_clk`` cycles of the request's rise, and ``reg_ack`` falls within 8
``reg_clk`` cycles of the request's fall. A read returns the register's value at one core cycle
inside the access.

7.3 Order between register writes and traffic
---------------------------------------------

A write takes effect in the core at one core cycle between the request's rise and ``reg_ack``'s
rise. Traffic in the same window may see either the old or the new value, and sees the new one from
the acknowledge on. In particular an enable change affects the channel's next header after that
core cycle (section 3.4), an accept takes the enables of its transfer cycle (section 4.2), and a
``TIMEOUT`` change applies to the timers of accepts taken after it. A read of a counter that is
counting in the same window returns either value.

8 Resets
========

8.1 Core reset
--------------

``core_rst_n`` is asserted asynchronously and released through a two-stage synchronizer on
``core_clk``. It clears the whole core: rings, indexes, trigger table, lanes, registers (to their
reset values) and counters. While it is low ``ing_ready``, ``l1a_ready`` and ``lane_tvalid`` are 0.
An event in progress on a lane is cut off without ``tlast``, so a receiver must drop a partial event
when the router's core is reset. Accepts taken and fragments stored before the reset are lost.
Senders abandon their fragments (section 3.3). A register access in progress is completed either
before the reset or after it ends, and ``reg_ack`` rises once for it. A read then returns the value
from before or after the reset, and a write is either lost in the reset or lands in the cleared
registers.
``core_rst_n`` must be held low for at least 4 ``core_clk`` cycles, with the clock running. The
first ingest, accept and lane transfers may happen at the first edge after the reset ends at which
the registered ready or valid is high.

8.2 Register-port reset
-----------------------

``reg_rst_n`` is asserted asynchronously and released through a two-stage synchronizer on
``reg_clk``. It clears the register-port handshake only, and ``reg_ack`` is 0 while it is low. The
core, its registers and its traffic carry on. A write cut by this reset is either completed in the
core with its whole address and data or not made at all, never in part, because the address, write
data and direction are held in register-port flops that are loaded only at the start of an access
and are not reset. ``reg_rst_n`` must be held low for at least 4 ``reg_clk`` cycles. The master is
reset with it and starts again with ``reg_req`` low. After the release the port takes a new request
once the core has seen the old one end, within 8 ``reg_clk`` cycles. The synchronizer holds the
port in reset for one more ``reg_clk`` edge after the release, so a read raised at the first edge
after the release is acknowledged exactly one ``reg_clk`` cycle later than the same read raised
at an idle port in the same phase of ``core_clk``.

8.3 Both resets
---------------

Both resets together clear everything, and may be released in either order. Each reset's minimum
length is kept when they overlap.

9 Test mode
===========

With ``test_mode`` high the reset synchronizers are bypassed, so that the resets are controlled from
their pins. With ``scan_en`` high every flop shifts along its chain, 16 chains on ``core_clk``
(``scan_in[15:0]`` to ``scan_out[15:0]``) and one on ``reg_clk`` (``scan_in[16]`` to
``scan_out[16]``). Both clocks run at 25 MHz in shift. In function ``scan_out`` carries no data.
