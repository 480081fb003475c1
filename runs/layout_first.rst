.. ----------------------------------------------------------------------------
.. layout_first.rst: first layouts through global route, and free channels
.. ----------------------------------------------------------------------------

============================================
First layouts through global route
============================================

1 Runs
======

The layout flow was run with ``make groute`` from synthesis to global route on the full netlist,
first at commit 623edef and last at commit 7fe62c1 (RTL of commit 15f6cb7, 105,336 cells,
``INDEX_DEPTH`` 16). Floorplan, scan replacement and power grid take about 10 s together,
placement about 30 s and global route about 15 s, on 8 threads. All timing is at the slow corner
with ideal clocks, derates and uncertainty, and the scan flops and clock gates in place.

2 Floorplan
===========

The floorplan of the last run is derived as below, from ``build/flow/reports/1_floorplan_regions.txt``.
The die is 3,133.5 x 1,958.4 um (6.137 mm², 1.6:1), and cells and taps fill 55.0% of the core less
the banks and their halos. The least sizes come from the bank nets of each channel at 70% of the
tracks left by the straps, and from the buses between the crossbar and the engines for the middle
band.

==========  ========  ============  ==============  ============
Region      Nets      Least (um)    Size (um)       Plan (um)
==========  ========  ============  ==============  ============
west        35        26.3          33.2            40
write_1     154       91.6          115.9           85
read_1      70        52.5          66.5            60
write_2     154       91.6          115.9           85
read_2      70        52.5          66.5            60
write_3     154       91.6          115.9           85
east        35        87.8          111.2           53
south                 24.0          435.8           310
middle      209       121.5         121.5           140
north                 24.0          24.0            38
==========  ========  ============  ==============  ============

The east column grows to hold the gather engines at 65% over the full height. The south band takes
the height that is left, and the south units fill 63.0% of it with the write channels.

3 First layout
==============

The first placement spread the cells evenly at about 58% over every region, channels included.
Global route then found the channels at the foot of row A over capacity, 1,116% at the worst
gcell near the mouth of the middle write channel, and 40% of the die more than the detailed
router can fill. Cells in a channel bring wires of their own into the only vertical ways across
a bank row, and units of the south band spilled into the middle band and the channels.

4 Ideas tried
=============

Each idea was judged at global route against the run before it, on one netlist. The figures are
listed below. Overflow is the sum of tracks over capacity at the gcell edges, and the share is that
of the die above what the detailed router can fill.

=========================================  =========  =========  =====  ========  ====
Layout                                     Place WNS  Overflow   Share  Wire (m)  Kept
=========================================  =========  =========  =====  ========  ====
even placement (623edef)                   -0.435     (64,203)   40%
south units held in their band (623edef)   -0.790     (188,696)  68%              no
placement that looks at routes (623edef)   -2.294     44,631     47%    15.4      yes
even placement (15f6cb7)                   -1.382     49,989     44%    14.7
free channels (15f6cb7)                    -1.859     5,724      31%    13.2      yes
=========================================  =========  =========  =====  ========  ====

Figures in brackets count gcell edges short of free tracks rather than tracks, where the run gave
no sum. The RTL was being edited during these runs, so the rows marked 623edef may rest on
netlists that differ a little; the two rows of 15f6cb7 were checked to share one netlist. The south units were held in the south band and all six write channels, which made them
denser still, and
the detailed placer took the regions as fences, so the idea was dropped. Placement that looks at
routes lowered the worst gcell from 1,116% to 378% but cost placement slack, and is kept because
the routes bind first. Keeping global placement out of the channels, the west read channel and
the north channel (soft blockages) cut the overflow ninefold and the wire by a tenth, for 0.48 ns
on the path from the trigger table to the engines, whose cells now stand further apart.

5 Last layout
=============

The last run gives -1.859 ns of setup slack (TNS -124.5 ns) and 0.235 ns of hold after placement,
and -5.24 ns after global route, whose detours lengthen the wires. The worst paths by unit are
listed below, from ``build/flow/reports/4_place_paths_by_unit.txt``.

=================================  ==========  =========  ==================================================
Start unit to end unit             Worst (ns)  Endpoints  Worst path
=================================  ==========  =========  ==================================================
trigger_table to gather_engine     -1.859      101        ``wait_head[1]`` to ``g_engine[0]`` ``info_slot[2]``
gather_engine to gather_engine     -0.815      31         ``region_left[18]`` to ``g_engine[1]`` ``two_free``
trigger_table to trigger_table     -0.548      28         ``fetch_stage_entry[1]`` to ``result_length[5]``
ingest_channel to reg_file         -0.169      3          ``payload_left[1]`` to ``increment[144]``
gather_engine to read_crossbar     -0.104      84         ``region_left[18]`` to ``release_slot[64]``
reg_file to channel_index          -0.103      16         ``channel_enable[17]`` to ``free_words[8]``
=================================  ==========  =========  ==================================================

The worst path has about 30 levels of logic from the table's waiting entry through the choice of
its first channel to the engine context, 10.3 ns against 8.5 ns, and is long in logic more than in
wire. It is for the RTL to split.

The regions' density after placement and their global-route usage are listed below (share of each
layer's tracks, before straps and pins take theirs).

==========  =========  ======  ======  ======  ======  ==========
Region      Density    met1    met2    met3    met4    Overflow
==========  =========  ======  ======  ======  ======  ==========
south       76.8%      37%     55%     81%     67%     11
middle      65.5%      54%     53%     92%     48%     1,229
north       3.3%       50%     8%      66%     3%      163
write_2_a   2.2%       3%      82%     13%     108%    3
read_2_a    2.9%       3%      80%     11%     109%    10
east_a      81.4%      14%     66%     41%     99%     0
east_b      89.8%      15%     52%     45%     76%     0
==========  =========  ======  ======  ======  ======  ==========

The middle band is now the tightest region, with the worst gcell at 276% near (1,435, 1,090) um,
and the east column holds the engines at 81 to 90%.

6 Open
======

- The layout has not been routed in detail, so whether the overflow left clears is not known.
- The path from the trigger table to the engines misses by 1.86 ns, outside the 0.46 ns target.
- ``INDEX_DEPTH`` is still 16, 105,000 cells against the 80,000 planned; section 3 of the record of
  the first synthesis gives the counts by depth.
- Each bank has one met5 strap for each net, over its lowest stripe and the highest of the other
  net, rather than one over every stripe: the grid builder keeps straps a met5 track apart, and a
  bank's stripe pairs lie 3.4 um apart.
