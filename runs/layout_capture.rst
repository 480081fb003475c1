.. ----------------------------------------------------------------------------
.. layout_capture.rst: capture registers beside the banks, and sizing choices
.. ----------------------------------------------------------------------------

=====================================================
Capture registers beside the banks, sizing choices
=====================================================

1 Cause
=======

After the channels were kept free of placement (record ``layout_first``), the middle band held
most of the overflow left, with 93% of its met3 tracks in use. Counting the long nets that touch
it showed two sources. The read capture registers had been placed by their fan-out, up to 2 mm
from their banks, since global placement kept out of the read channels, so each bank's 32 read
bits ran along the bands. And the middle band was sized from its buses with met1 and met3 counted
more fully than the specification's derating does.

2 Fix
=====

Each capture register is now fixed beside its bank's read edge, in the row of its own ``dout1``
pin, before the first placement. The channel and band sizes take the specification's derating:
15% of met2 and met3 for pin access, a third of met1, and each met4 strap with a track on each
side. The middle band grows from 121.5 to 152 um and the south band shrinks from 435.8 to 408 um.

The RTL changed between some of the runs of this session, which moves every figure, so the two
changes were judged on one saved netlist of 105,448 cells (RTL of commit 15f6cb7 with the trigger
table being reworked), each run with ``make groute`` into a folder of its own. The figures are
listed below.

==============================================  ==========  ==========  ==========
Figure                                          Before      Derating    Both
==============================================  ==========  ==========  ==========
placement WNS (ns)                              +0.012      -0.822      -0.225
placement TNS (ns)                              0.000       -5.212      -0.379
global-route overflow (tracks)                  10,099      7,614       1,056
middle band overflow (gcells)                   1,443       1,301       456
wire after global route (m)                     12.93       13.24       12.69
SRAM read to capture register, slack (ns)       0.73        1.47        3.47
==============================================  ==========  ==========  ==========

The derating alone gives the middle band room but leaves the capture registers among the bands'
logic; with them beside their banks the read bits leave the bands, and the overflow falls by a
factor of ten. The placement slack moves by a few tenths of a nanosecond from one netlist or
placement to the next, on paths inside the trigger table and the engines that are long in logic.

3 Sizing choices
================

Two further runs show what the layout gains from a smaller netlist or a larger die. With
``INDEX_DEPTH`` at 8 (77,363 cells, ``SYNTH_PARAMETERS=INDEX_DEPTH=8``), the channels' least widths
no longer fit the die of 55%, which grows to 5.783 mm² at 47.7% utilization, and the floorplan
check fails on utilization as it should. The figures are listed below, beside the saved netlist
on the present flow and a run of the full netlist on a die of 48% utilization made before the
fix above. These three rest on different netlists, so they show sizes, not small differences.

===================================  ============  ============  ============
Figure                               Depth 16      Depth 8       Depth 16
                                     at 55%        at 47.7%      at 48%
===================================  ============  ============  ============
die (mm²)                            6.149         5.783         6.513
placement WNS (ns)                   -0.225        -0.970        -0.532
global-route overflow (tracks)       1,056         1,876         2,261
middle band overflow (gcells)        456           309           825
===================================  ============  ============  ============

The banks and the channels that their nets need set the die's width at about 3,040 um, so a
netlist of 80,000 cells cannot reach 55% utilization with channels of this width.

4 Detailed route trials
=======================

Two trial routes, each after a stock clock tree and outside the flow, did not close. The first,
on the placement of commit 7fe62c1, ended after six rounds with 4,778 violations, most of them at
the foot of the middle write channel where it meets the middle band. The second, on the placement
above, ended with 42,365, most of them in the south band at the mouth of the middle write channel
beside the clock root, where the stock tree's buffers and its wider clock wires stand. Neither
shows whether the floorplan routes, since the clock trunk is still to be designed.

5 Not checked
=============

No clock tree, detailed route or parasitic extraction belongs to the flow yet, so the slacks
above are placement estimates at ideal clocks.
