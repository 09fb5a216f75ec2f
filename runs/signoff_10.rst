.. ============================================================================
.. signoff_10.rst  Release 1.2.1: all four levels from a clean checkout
.. ============================================================================

===========
signoff_10
===========

``make -j2 signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit d50e2b4 beside
the lock in 81 minutes and recorded the figures of all four levels into runs/signoff.csv:

::

    SIGNOFF PASS linlithgow_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_eco_metal: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.1's start DEFs matched their committed checksums, so both metal revisions rest on release 1.1's layouts.
Every project check in ``make signoff`` passed with its self-test, on all four layouts where it applies: scan
shift, reset state, idle power, clock tree, utilization, floorplan (with the used spares on the metal layouts),
ECO budget, metal budget, layer comparison, feed points, the views of all four revisions and their read-back,
``equiv-synth``, ``equiv-final``, ``equiv-eco``, ``equiv-eco-base``, ``equiv-metal-synth`` (all EQUIVALENT) and
``formal-release`` (three parts proved, aliased decode caught).

Frozen
======

Both metal levels pass every ``frozen`` item: ports, pins, pin order, outline, base layers, clock tree, the layers
Metal1, TopVia1 and TopMetal1, and ``listed`` (0 exception names that match no change). The nets whose Via1 cuts the
change moved are listed in each level's included exception file (212 names in the base's, 209 in the stepping's,
besides ``spare_*``). The project's layer check found the masks changed against release 1.1 to be Via1, Metal2,
Via2, Metal3, Via3, Metal4, Via4 and Metal5 in both metal revisions, and Metal1, TopVia1 and TopMetal1 unchanged.

Release 1.2 against 1.2.1
=========================

Release 1.2 is run signoff_9. Clock figures are the project's clock check on sign-off's slow extraction; the change
nets' slews were read on the same extraction.

==============================================  =============  =============  =============  =============
Figure                                          Base 1.2       Base 1.2.1     Stepping 1.2   Stepping 1.2.1
==============================================  =============  =============  =============  =============
Setup slack, ``func``, slow                     +0.787 ns      +0.742 ns      +0.785 ns      +0.743 ns
Hold slack, worst mode and corner               +0.045 ns      +0.049 ns      +0.067 ns      +0.069 ns
Worst transition, slow                          1.102 ns [1]   1.102 ns [1]   0.899 ns [2]   0.898 ns [2]
Worst transition on a change net                0.877 ns [3]   0.855 ns [2]   0.899 ns [2]   0.897 ns [2]
Change nets over 0.80 ns                        4              2 [4]          5              1 [2]
``clk_core`` insertion                          2.301 ns       2.301 ns       2.301 ns       2.300 ns
``clk_core`` skew, every sink                   0.536 ns       0.308 ns       0.539 ns       0.305 ns
Earliest / latest new sink                      1.765 / 1.908  2.011 / 2.266  --             2.012 / 2.266
Earliest sink of all                            a new flop     1.993 ns [5]   a new flop     1.995 ns [5]
Port register spread                            0.252 ns       0.256 ns       0.253 ns       0.256 ns
Idle power against full load                    8.3%           8.3%           8.3%           8.3%
Workload power, typical                         130.1 mW       130.1 mW       130.1 mW       130.1 mW
Nets rerouted (sign-off's frozen figure)        285            614            284            573
Spares used                                     112            118            114            118
Longest new net (routed)                        1,407 um       1,621 um       1,404 um       1,621 um
Frozen                                          open (Metal1)  pass           open (Metal1)  pass
==============================================  =============  =============  =============  =============

[1] ``u_read_rotator.beat_pixels[208]$_DFF_P_/D``, a release 1.1 net, under the base's 1.2 ns. [2]
``spare_9_a22oi_1_0/A2`` on ``range_start_033``, the word 8 select, under the stepping's 0.9 ns. [3]
``spare_15_a21oi_1_0/A1`` on ``range_start_033``. [4] ``range_start_033`` and ``u_config_bridge._073_`` (0.812 ns).
[5] ``u_register_file.drop_counts[29]``, a release 1.1 register. The change nets' slews of release 1.2 were read
afterwards on run signoff_9's extraction; its nets over 0.80 ns were ``range_start_033``, ``_073_``,
``range_start_073`` and the ``scan_en`` port net in the base, and those three with a reset net and
``sum_bin[7]`` in the stepping.

The spares used by type, the same in both metal revisions of release 1.2.1, are 18 ``sdfrbpq_1``, 10 ``slgcp_1``,
21 ``buf_2``, 25 ``inv_1``, 9 ``nand2_1``, 9 ``nor2_1``, 8 ``a22oi_1``, 7 ``o21ai_1``, 7 ``xnor2_1`` and 4
``a21oi_1``: four more pairs of inverting spares delay new flops, one pair mends hold at a new scan input, and two
group buffers fewer are used. The longest new net is a core reset branch behind a group buffer
(``range_start_core_reset_n_branch_2``), measured as routed wire in the metal database.

What moved:

- The new sinks now arrive inside release 1.1's window, and skew fell below release 1.1's 0.369 ns, because the
  spare gates' wires on the clock tree nets above the leaves also delay release 1.1's earliest sinks by about
  0.05 ns.
- Setup fell by 0.04 ns on a release 1.1 path (``u_magnitude`` to a CFAR reference level), away from the change;
  hold rose a little at both revisions.
- The spaced routing of 113 change nets moves neighbouring wires too, so twice as many nets were rerouted.
- The worst change net is still ``range_start_033``, the word 8 select: one spare inverter drives seven read-back
  gates in four groups up to 480 um apart, and no free buffer or inverting pair lies near it (run metal_4). The
  0.80 ns asked of the change is missed there (0.855 and 0.897 ns) and at ``_073_`` in the base (0.812 ns).

The scan chains are 896, 900, 901, 897, 894, 896, 894 and 895 flops in ``clk_core`` and 57 in ``clk_cfg`` on both
metal netlists. The picture shows the change's cells (white) and the nets they join (green) over the base's metal
revision, with the spare groups in red.

.. figure:: signoff_10_change.png
   :width: 100%

   Cells and nets of the range start change, base revision, run signoff_10

Release bars
============

``signoff run --release`` then ran on all four configurations of the same build, two at a time:

::

    SIGNOFF PASS linlithgow_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_eco_metal: 31 passed; not applicable: rebuilt, levels, faults

Proofs outside ``make signoff``
===============================

``make equiv-metal`` and ``make equiv-eco-metal`` ran on the layouts of the same stage (run metal_4) and ended
undecided (exit 2), as in release 1.2; a trial of the base's from both resets with registers unset after reset
found no relation either in 1,173 s. ``make equiv-release-1-1`` compares the two RTLs and no layout, and was not run
again.
