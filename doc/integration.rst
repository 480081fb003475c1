.. ----------------------------------------------------------------------------
.. integration.rst: notes for placing the router in the chip
.. ----------------------------------------------------------------------------

==============================
Glacier-ROIR Integration Notes
==============================

1 The block
===========

The region-of-interest readout router (``roir``) is one hard block with twelve SRAM banks. It
takes fragments from the 24 channels of the front-end block on its south edge, level-one accepts
from the trigger interface and register accesses on its west edge, and sends events to the
serializer block on its east edge. The chip carries one router.

The outline is a rectangle of 1.6:1, long along the south edge, about 2,967 x 1,854 um
(estimate) and never over 7 mm². It is fixed at RTL freeze from the measured cell area. The block
routes signals on met1 to met4 and its power grid on met4 and met5, so the chip routes nothing
over it. Ports, formats, registers and resets are specified in the Glacier-ROIR Interface
Specification. Floorplan, clocking and budgets are derived in the Glacier-ROIR Region-of-Interest
Readout Router: Implementation Specification, cited below as the implementation specification.

2 Placement and pin edges
=========================

The block's neighbours and pins lie by edge as below. Pins on the south and north edges are on
met2, and pins on the west and east edges on met3.

.. list-table::
   :header-rows: 1
   :widths: 9 22 30 39

   * - Edge
     - Neighbour
     - Pins
     - Place on the edge
   * - south
     - channel front-end block
     - ``ing_valid``, ``ing_ready``, ``ing_data`` (816 pins)
     - three groups of eight channels, each under one pair of bank columns
   * - south
     - front-end block's clock spine, chip reset
     - ``core_clk``, ``core_rst_n``
     - middle of the edge
   * - west
     - trigger interface, across the die
     - ``l1a_*`` (54 pins)
     - south part, beside the accept registers
   * - west
     - register master
     - ``reg_*``, ``reg_clk``, ``reg_rst_n`` (77 pins)
     - beside the middle band
   * - east
     - serializer block
     - ``lane_*`` (140 pins)
     - beside the middle band
   * - north
     - chip test logic
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (36 pins)
     - spread along the edge

The ingest pins are grouped by the banks that store each channel, so the chip's wiring from the
front-end block must bring the channels to the groups below, from west to east.

=======  ===============================================
Group    Channels
=======  ===============================================
west     0 to 3 and 12 to 15
middle   4 to 7 and 16 to 19, with the clock and reset
east     8 to 11 and 20 to 23
=======  ===============================================

The exact pin positions are in the hand-off LEF (section 9). The block's LEF carries no antenna
values for its pins, so the chip protects its own long nets into the block as it would any gate
input.

3 Clocks
========

The block has two clocks, listed below. No clock leaves the block.

============  ==================  =========================================  ===================
Clock         Frequency           Source                                     Insertion delay
============  ==================  =========================================  ===================
``core_clk``  108 MHz, 25 MHz     front-end block's clock spine, at the      at most 4.0 ns at
              in shift            middle of the south edge                   the slow corner
``reg_clk``   25 MHz              register master, west edge, asynchronous   not balanced
                                  to ``core_clk``
============  ==================  =========================================  ===================

``core_clk`` enters at the middle of the south edge, where the front-end block's spine runs. The
insertion delay inside the block is held to 4.0 ns at the slow corner, and its design target is
3.5 ns, so that the chip can balance the block with the front-end and serializer blocks. The
block's Liberty view carries the delay, and the chip's tree takes it from there. ``reg_clk`` is
asynchronous to the core and has no fixed phase to anything. Both clocks run at 25 MHz from their
own pins in shift.

4 Resets
========

Each clock domain has its own active-low reset, asserted asynchronously and released through a
two-stage synchronizer inside the block. The requirements on the chip are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Requirement on the chip
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles, with the clock running
     - Must be the same reset as the front-end block's channel logic, so that every sender
       abandons its fragment when the router's core is reset (Glacier-ROIR Interface
       Specification, section 3.3). The serializer must drop a partial event when the core is
       reset (same specification, section 8.1).
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - The register master is reset with it and starts again with ``reg_req`` low.

The two resets may overlap and may be released in either order. With ``test_mode`` high the
synchronizers are bypassed, and the resets act directly from their pins.

5 Power
=======

The power and ground nets are ``VDD`` and ``VSS``, and the banks' supplies join them inside the
block. The block's met5 straps run east to west across the die, and the chip's grid connects to
them at their west and east ends, which are the block's supply pins. The block's IR analysis
feeds its grid at those ends only.

The block keeps its static drop to 3% of the supply on each rail, measured from the strap ends.
The chip's own drop up to the strap ends adds to it, so the chip's grid must meet the block's
edges within the chip's share of the supply tolerance. The block's power is sized at 200 mW in
all, with 5 mW for each of the twelve banks (estimate), and the measured figure of the workload
replaces it at the first layout.

6 Scan and test
===============

The block has full scan and clock gating. Its two modes are set by two pins, as below.

=========  =============  ===========  =====================================================
Mode       ``test_mode``  ``scan_en``  Use
=========  =============  ===========  =====================================================
func       0              0            operation, both pins held at 0 by the chip
shift      1              1            scan shift, both clocks at 25 MHz from their own pins
=========  =============  ===========  =====================================================

Chains 0 to 15 shift on ``core_clk`` and chain 16 on ``reg_clk``, from ``scan_in[n]`` to
``scan_out[n]``. Each chain lies in one domain. The chain lengths are recorded with the
hand-off netlist. In function ``scan_out`` carries no data.

7 Port budgets
==============

Each interface has the budget below outside the block, counted from the mean clock arrival at
the block's registers. The same budget applies to the handshake signal in the other direction.
The chip must deliver inputs and take outputs within it, its own repeaters included. Minimum
delays are 0, and hold at the port registers is closed inside the block.

=================  =========================  ================  ==============================
Interface          Neighbour                  Budget in / out   Clock
=================  =========================  ================  ==============================
ingest             front-end block            3.5 / 3.5 ns      ``core_clk``
L1 accept          trigger interface          5.0 / 5.0 ns      ``core_clk``
register port      register master            16 / 16 ns        ``reg_clk``
lanes              serializer block           4.0 / 4.0 ns      ``core_clk``
every port         chip test logic            16 / 16 ns        its chain's clock, in shift
=================  =========================  ================  ==============================

The L1 accept crosses the die from the trigger interface, so its 5.0 ns must cover that wire. The
block assumes that each input is driven as by sky130_fd_sc_hd__buf_4 and that each output sees
20 fF. A weaker driver or a larger load at the chip level must be timed again with the block's
Liberty view. The register port's address and data are held stable by its four-phase protocol,
as the Glacier-ROIR Interface Specification, section 7.2, requires.

8 Second stepping
=================

The second stepping, for the radiation-qualified modules, is an ECO inside the block. It adds
hold margin (60 ps) and a tighter transition limit (1.0 ns) to the first stepping's layout.
Macros, pins and the clock tree are frozen, so the outline, pin positions, LEF and clock
insertion delay are the same in both steppings, and only cells inside the block are added or
resized. The chip takes the second stepping's GDS, netlist, Liberty and SPEF, and keeps its
floorplan and clock balance. Both steppings are delivered.

9 Hand-off views
================

The views below are to be built by ``make handoff`` for each stepping, from a clean checkout and
the installed tools, into the build tree (``build/handoff/``). They are build products and are
never committed. That target does not exist yet. Of the first stepping, ``make gds`` builds the GDS
(``build/flow/6_final.gds``), the routed netlist (``build/flow/6_final.v``) and the SPEF at the
slow, typical and fast corners (``build/flow/6_final_*.spef``), and the SDC stands in
``constraints/``. Of the second stepping, ``make stepping2`` builds the GDS
(``build/eco/roir_eco.gds``), the routed netlist (``build/eco/roir_eco.v``) and the SPEF at the
same three corners (``build/eco/roir_eco_*.spef``), and its SDC is each mode file followed by
``eco/roir_eco.sdc``. The LEF abstract and the Liberty views are not built.

=============  ==============================================================================
View           Contents
=============  ==============================================================================
GDS            the routed block, with the kit's cells and the SRAM banks merged in
LEF            abstract with outline, pins and routing obstructions
Liberty        timing views of the block at the slow and fast corners, with clock latency
netlist        routed Verilog netlist, with scan and clock tree
SPEF           parasitics at the slow and fast corners
SDC            the block's constraints for each mode (``func`` and ``shift``)
=============  ==============================================================================

The routed databases, timing and IR reports, and the records of the sign-off runs go with them.
The implementation specification gives the figures that these views were built against.
