Route 2: constant nets and held scan trees
==========================================

Route 2 repeated the pass of route 1 on commit 8068e48, with the constant trees
of the placement replaced by tie cells in the clock tree stage. The tie cells
now number 3,008 for 8,755 loads, in place of 1,778 tie cells and 1,310 buffers
and inverters, and no constant net spans more than 100 um.

1 Sign-off
----------

Sign-off's slack, clock and antenna checks passed. The electrical check failed
again on one net, now at the slow corner only.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 7 pins over; worst rebuffer12225/A 1.352 ns (at most 1.2)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  antenna      1 of 1 items passed
   figures: period_ns=8.333 setup_slack_ns=0.7622 hold_slack_ns=0.031507

The net is part of the ``scan_en`` tree. Both modes hold ``scan_en`` and
``test_mode`` constant by case analysis, so the layout timer again saw no slew.
Setup repair in the clock tree stage, which resizes every cell for area before
the route, had shrunk a tree buffer from ``sg13g2_buf_4`` to ``sg13g2_buf_1``
and hung a chain of ``sg13g2_inv_1`` cells behind it, whose last net ran 300 um.

The clock tree stage now marks every cell and net below ``scan_en`` and
``test_mode`` (1,048 cells) as not to be touched before any repair, so they keep
the tree that the placement built. Route 3 checks the result.

2 Figures
---------

The table compares the sign-off figures of the two runs.

==============================  ============  ============
Figure                          Route 1       Route 2
==============================  ============  ============
Setup slack, sign-off           not kept      0.76 ns
Hold slack, sign-off            not kept      0.03 ns
Worst slew, slow                2.02 ns       1.35 ns
Pins over 1.2 ns, slow          7             7
Tie cells                       1,778         3,008
Buffers behind tie cells        1,310         0
Clock check                     not run       pass
==============================  ============  ============

3 Not checked
-------------

The routing and DRC checks of sign-off were started on this database and had
not finished when route 3 was built. LVS, power and IR drop were not run.
