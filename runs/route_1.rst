Route 1: first pass from placement to GDS
=========================================

The netlist of the first synthesis with ``INTERPOLATORS = 1`` (36,042 cells,
7,215 registers) was placed by the placement stage and taken through the clock
tree, repair in both modes at both corners, global and detailed routing,
extraction and the GDS merge on commit 77d59e2. The whole pass took about two
and a half minutes on four threads.

1 Clock tree
------------

The first tree was built with timing. It balanced its own sinks to 382 ps but
clocked the bank clock pins about 0.5 ns ahead of their input and capture
registers, because an early bank clock gives the read path more time. The skew
limit counts the bank clock pins like any register, so the tree is now built
without regard to the data paths. The table gives the slow corner at placement,
with the 5% derates.

==============================  =============  ===============
Figure                          Timed tree     Untimed tree
==============================  =============  ===============
Tree skew, own estimate         382 ps         107 ps
Earliest sink                   1.45 ns (bank) 1.67 ns
Latest sink                     2.06 ns        2.05 ns
Spread with derates             0.61 ns        0.30 ns
Worst setup slack               0.64 ns        0.64 ns
==============================  =============  ===============

2 Routing
---------

The global route was judged at once, with the layer adjustments of the
settings. No gcell edge ran over its real capacity, but about 1,200 edges ran
over the adjusted capacity, all in the vertical direction in the gaps between
bank columns 0 and 1 and in the 60 um trunk gap, where read data of the lower
tier leaves for the datapath south of the banks.

.. code-block:: text

   [INFO GRT-9010] 1198 gcell edges exceed the adjusted capacity by 3340 tracks; all have free tracks.
   [INFO GRT-0012] Found 8 antenna violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The detailed route closed with no violation in 28 s, and 17% of the wire lies
off the tracks of the floorplan. Signals stayed on Metal1 to Metal5.

3 Sign-off
----------

Sign-off's slack check passed in both modes at every corner. Its electrical
check failed on one net at the slow and typical corners.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 7 pins over; worst rebuffer1681/A 2.021 ns (at most 1.2)
   fail slew/func/typ_1p20V_25C: 2 pins over; worst rebuffer1681/A 1.231 ns (at most 1.2)

The net belongs to a constant tree that the placement stage had built from a
tie cell through sixteen levels of buffers and inverters to the reset pins of
unreset flops and the tied pins of the banks. Here an ``sg13g2_inv_1`` drove
0.28 pF over 650 um. The layout timer computes no slew on a constant net, so
it reported 0.14 ns there and repair never sized it. Over 3,000 tie and tree
cells held such nets, many of them longer than 300 um.

The clock tree stage now takes every constant tree apart and gives its 8,755
loads tie cells of their own, one to at most eight loads of a 40 um tile. The
next run (route 2) shows the result.

4 Figures
---------

The figures below come from the flow's own extraction at the end of the run.

==============================  ============
Figure                          Route 1
==============================  ============
Setup slack, func, slow         0.77 ns
Hold slack, worst, fast         0.05 ns
clk_core insertion, slow        1.93 ns
clk_core skew with derates      0.49 ns
Hold buffers and delay cells    973
Utilization                     55.3%
Router violations               0
==============================  ============

5 Not checked
-------------

DRC, LVS, power and IR drop were not run on this pass.
