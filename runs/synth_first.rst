.. ----------------------------------------------------------------------------
.. synth_first.rst: first synthesis of the whole router
.. ----------------------------------------------------------------------------

=====================================
First synthesis of the whole router
=====================================

1 Run
=====

The first synthesis of all units was run on commit 623edef with ``make synth``, at the slow corner
(ss_100C_1v60), with registers kept as written and every module kept for counting. It took 12 s
of CPU on 4 threads. ``INDEX_DEPTH`` was 16.

2 Cells by unit
===============

The standard cells of the netlist are counted by unit below, from ``build/synth/cells_by_unit.txt``.
The twelve banks come on top as macros. The requirements' estimate for the same groups is given
beside them.

=================  ========  ========  ==========  ==========================================
Unit               Copies    Cells     Area (um²)  Estimate
=================  ========  ========  ==========  ==========================================
channel_index      24        60,384    628,503     42,000 with ``l1a_port``
l1a_port           1         297       5,365
ingest_channel     24        4,017     43,153      18,000 with the writers and trigger table
bank_writer        12        2,261     29,697
trigger_table      1         19,684    209,858
gather_engine      4         8,835     85,258      8,000 with the crossbar
read_crossbar      1         1,304     12,468
reg_file           1         5,208     53,699      12,000 with the register port
reg_port           1         143       1,993
bank               12        1,118     14,116      read capture registers
clock_gate         613       807       14,715      inside their units
sync_2ff           2         4         100
reset_sync         2         4         100
roir (top level)   1         3,216     20,687
total                        107,282   1,119,713   80,000
=================  ========  ========  ==========  ==========================================

The indexes hold 56% of the cells, 44% more than estimated, and the trigger table and ingest side
together 26,000 against 18,000. The whole is 34% over the planned 80,000 cells.

3 Sizing parameter
==================

``INDEX_DEPTH`` was swept over its range by ``make synth SYNTH_PARAMETERS=INDEX_DEPTH=n`` on the same
commit, into folders of their own, to find the depth nearest 80,000 cells. The counts are listed
below.

=============  ========  ==============  ====================================
Depth          Cells     Registers       Standard-cell area (um²)
=============  ========  ==============  ====================================
8              78,080    20,516          822,166
9              85,050    21,773          880,605
10             87,559    22,661          910,010
12             94,194    24,437          980,980
14             101,126   26,213          1,049,225
16             107,294   27,989          1,119,713
=============  ========  ==============  ====================================

A depth of 8 comes nearest to 80,000 cells. A depth of 9 costs more than 10 for one entry, since
the entry number no longer fills its bits.

4 Timing estimate
=================

Synthesis reported the clock of 9.26 ns missed by 1.41 ns by its estimate of the layout, with a
worst slack of -2.87 ns at ideal clocks and fan-out wires. The latest path ran through a 32-bit
counter of ``reg_file``, which synthesis built small once the clock was out of reach, and the
first real path was the index compare, from ``l1a_port`` to an index's ``used_words``, at
-2.78 ns. Synthesis also warned of reads past the end of arrays in ``trigger_table`` and
``reg_file``, which the RTL's later commits removed.

5 Not checked
=============

No equivalence check was run on this netlist, and the timing above is synthesis's own estimate.
