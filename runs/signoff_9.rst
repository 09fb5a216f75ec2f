.. ============================================================================
.. signoff_9.rst  Release 1.2: all four levels from a clean checkout
.. ============================================================================

==========
signoff_9
==========

``make -j2 signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 866f135 beside
the lock in 73 minutes and recorded the figures of all four levels into runs/signoff.csv:

::

    SIGNOFF PASS linlithgow_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN linlithgow_bf_metal (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN linlithgow_bf_eco_metal (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

The open item of both metal levels is ``frozen`` ``layer/Metal1`` (144 and 143 changes, each a Via1 added or
removed), which signoff/pending holds with a 'tool:' reason. The project's layer check found the merged Metal1,
TopVia1 and TopMetal1 of both metal GDS files equal to release 1.1's, and changes on Via1 to Via4 and Metal2 to
Metal5 only. Every other sign-off check passed at both metal levels, gatesim with the patched bench on both routed
metal netlists included.

Of the project's checks, the reset state, idle power, clock, utilization, layer, ECO budget and feed point checks,
``equiv-synth``, ``equiv-final``, ``equiv-eco``, ``equiv-eco-base``, ``equiv-metal-synth`` and ``formal-release`` (with
its aliased decode caught) passed. Three checks failed on layouts that sign-off judged sound, and were mended at
commit 427c33c, which changes only checks/: the metal floorplan and budget checks counted the 20 spare ties that
the change left open as unlisted used spares, and the scan trace stopped at a spare NOR used as an inverter on the
stepping's chain 4. With those scripts both metal layouts pass the floorplan, budget and scan shift checks and
their self-tests (run in the same checkout at 427c33c; layouts unchanged). The views read-back of the stepping's
metal revision still fails on one spare tie net that hold mending emptied after the stage had removed the empty
ones (signoff/pending, check-views).

``signoff run --release`` ran on the two release 1.1 levels of the same build. It was not run on the metal levels,
whose open frozen item the release bars do not allow.

The table compares release 1.1 (run signoff_7) with release 1.2 (this run) for each revision.

==============================================  ============  ============  ============  ============
Figure                                          Base 1.1      Base 1.2      Stepping 1.1  Stepping 1.2
==============================================  ============  ============  ============  ============
Setup slack, ``func``, slow                     +0.741 ns     +0.787 ns     +0.740 ns     +0.785 ns
Hold slack, worst mode and corner               +0.051 ns     +0.045 ns     +0.071 ns     +0.067 ns
Worst transition, slow                          1.102 ns      1.102 ns      0.784 ns      0.899 ns
``clk_core`` insertion (own check)              2.303 ns      2.301 ns      2.303 ns      2.301 ns
``clk_core`` skew, every sink (own check)       0.369 ns      0.536 ns      0.369 ns      0.539 ns
Port register spread (own check)                0.262 ns      0.252 ns      0.261 ns      0.253 ns
Idle power against full load (own check)        8.1%          8.3%          8.1%          8.3%
Workload power, typical                         130.0 mW      130.1 mW      130.0 mW      130.1 mW
Static IR drop, VDD                             0.159%        0.159%        0.159%        0.159%
Spares used                                     0             112           0             114
Longest new net (routed)                        --            1,407 um      --            1,404 um
Nets rerouted (sign-off's frozen figure)        --            285           123           284
==============================================  ============  ============  ============  ============

The spares used by type in the base's metal revision are 18 ``sdfrbpq_1``, 10 ``slgcp_1``, 23 ``buf_2``, 23 ``inv_1``, 9
``nand2_1``, 8 ``a22oi_1``, 7 ``o21ai_1``, 6 ``nor2_1``, 4 ``a21oi_1`` and 4 ``xnor2_1``; the stepping adds one
``nor2_1`` and one ``inv_1`` for hold. The longest new net is a register-to-copy net behind a group buffer
(``range_start_016_buffered``), measured as routed wire in the metal database.

- Setup rises by about 45 ps at both revisions. The router rewired about 285 nets near the change; which of them
  moved the worst path was not traced.
- Hold falls by 4 to 6 ps. The worst hold stays at the bank data inputs of release 1.1 in the base; at the
  stepping the new scan links are the thinnest.
- The stepping's worst transition is now a new net (``spare_9_a22oi_1_0/A2``, 0.899 ns against 0.9): a register bit
  that feeds a read-back gate 200 um off. The base's is the same pin as in release 1.1.
- Skew rises from 0.369 to 0.536 ns, because the new flops sit behind one spare gate on a clock leaf, earlier than
  release 1.1's flops behind gated trees, even after the metal stage's choice of leaf and its clock delays.
- Idle power rises by 0.2 points with the ten new clock gates on clock leaves, which switch in every cycle, and
  the new nets.
- Insertion, port spread, workload power and IR drop barely move: the change adds 18 sinks to 7,171 and no supply.

The scan chains are 898, 900, 897, 894, 899, 896, 894 and 895 flops in ``clk_core`` and 57 in ``clk_cfg`` on both
metal netlists, 18 more than in release 1.1. The picture shows the change's cells (white) and the nets they join
(green) over the base's metal revision, with the spare groups in red.

.. figure:: signoff_9_change.png
   :width: 100%

   Cells and nets of the range start change, base revision, run signoff_9
