.. ----------------------------------------------------------------------------
.. layout_effort.rst: clock tree and repair settings on the frozen RTL
.. ----------------------------------------------------------------------------

=================================================
Clock tree and repair settings on the frozen RTL
=================================================

1 Runs
======

All runs took the netlist of the frozen RTL (commit 1f8e556, 90,835 cells) through ``make final``
from the floorplan, then ``make clocks``. The base is the flow of commit f002506, which routed at
-0.390 ns (run ``ci_functional_fixes``). Each variant changed only what its row says, on top of
the tool hooks of commit fd7f37b. Runs at 5, 6 and 8 threads are mixed; run H gave the same slack
at 5 and 8 threads. A run took 5 to 8 minutes, 8 at high effort.

2 Results
=========

The routed figures at the slow corner, mode func, are listed below. Insertion is the latest
clock arrival over all sinks, and the pin slew the worst at the typical corner.

=====  ============================================================  =========  =========  ==========  ========
Run    Variant                                                       WNS (ns)   TNS (ns)   Insertion   Pin slew
=====  ============================================================  =========  =========  ==========  ========
A      gate copies by item, clkbuf_16 items, leaves of 14 flops,     -1.427     -121.0     not run     not run
       repair price of period 20% of area
B      A with four levels of quarters                                -0.901     -191.3     not run     not run
C      B at the default price of period                              -1.503     -218.3     4.69 ns     149 ps
D      gate copies per four leaves, base tree otherwise              -0.140     -0.93      4.61 ns     151 ps
E      D at high effort                                              -0.116     -0.13      not run     not run
F      leaves grouped first, copies per four leaves                  -0.455     -24.4      4.47 ns     155 ps
G      F at high effort, increment flops at loads whatever drives    -0.335     -11.5      4.48 ns     152 ps
H      base tree at high effort (commit f4a172d)                     -0.164     -0.40      4.97 ns     146 ps
I      H with fanned gates one level up the trunk                    -0.495     -7.6       4.64 ns     157 ps
=====  ============================================================  =========  =========  ==========  ========

3 Findings
==========

The setup slack moves by several tenths of a nanosecond between runs that differ in small
things, since each change moves the placement and the global routes that the repair starts from.
Global routing costs 1.2 to 3.2 ns against the clock tree stage on the crossings of the east
column and the channels beside row A, where met4 stands at 90 to 120% of its share in the
congestion report. The repair on the routes and on the extracted wires wins most of it back.

Copies of a large clock gate beside each group of its flops (runs A to G) end the fan-out stage
behind the trigger table's entry gates and cut the latest clock arrival from 4.97 ns to about
4.5 ns. The equivalence proof of run F's routed netlist ended without an answer after 218 s: it
paired 22,160 of 22,416 registers, and the 256 latches of the copies had no counterpart in the
RTL. Copies were therefore dropped. Hanging the fanned gates one level up (run I) cut the
insertion to 4.64 ns but cost setup.

High effort (runs E, G and H) gave the lowest total slack of each tree. Run H is the flow of
record. Its 8 failing ends are the register file's counter adds behind increment flops that
timing-driven placement had already buffered, so that placement found their loads at the buffer
beside them and moved only 17 of them. Following the buffers to the loads and moving them along
(a run stopped after the clock tree stage) left the reset tree 1.27 ns short and was dropped.

4 Figures of run H
==================

From ``build/flow/reports/6_final_figures.txt`` and the route check, commit f4a172d.

==========================================  ==========
Figure                                      Value
==========================================  ==========
setup WNS, slow corner, func                -0.164 ns
setup TNS, slow corner, func                -0.403 ns
hold WNS, fast corner, func                 +0.051 ns
setup and hold WNS, shift                   +10.375 ns, +0.049 ns
hold ends under 20 ps, fast corner          0
nets over 1.0 ns of transition              162
instances without fill                      154,860
utilization at the floorplan                38.4%
==========================================  ==========
