.. ============================================================================
.. signoff_11.rst  Release 2.0's start: the range start in the RTL
.. ============================================================================

==========
signoff_11
==========

Commit e4acbd7 holds release 1.2's range start register (word 8) in the RTL, model, bench and cases, and release
1.1's flow with nothing else changed but the spare placement's fallback below. A clean checkout beside the lock
ran ``make final eco gds eco-gds THREADS=8`` and then ``make -j2 signoff-base signoff-eco THREADS=8 SIGNOFF_JOBS=5``
(43 minutes). This layout is the start of release 2.0, against which every power figure of the release is given.

::

    SIGNOFF FAIL linlithgow_bf: 28 passed; failed: ir, record; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL linlithgow_bf_eco: 29 passed; failed: ir, record; not applicable: rebuilt, levels, faults

Both levels passed every check but two. The ``ir`` check stopped on one committed feed point that lies on no VDD wire
of the new layout (``power.sources: ['TopMetal1', 1093.58, 625.0] lies on no wire of VDD``): the TopMetal1 stripe
beside bank B6 ends 3.4 um higher than in release 1.2.1. With the points written again from this layout by
``scripts/feed_points.py``, ``--only ir`` passed on both levels (0.134% on VSS, VDD within the same range). The
``record`` check compares with release 1.2.1's recorded figures, and setup slack fell from +0.740 to +0.535 ns,
more than the 0.167 ns it allows. The worst path is the CFAR reference sum of beam 7, from a magnitude register
through seven adders into ``reference_level``. The run did not write its figures into runs/signoff.csv.

Placement first stopped with ``spares: no legal place for a group within 235.0 um of the logic cell at 1084.25
1155.76 um``: the range start logic moved one cell into the channel between banks B1 and B2, where no row within
the cover was free. The start's flow places that cell's group at the nearest place within the full reach (235.7 um,
group 51), and all 53 groups were placed. Release 2.0 replaces that fallback by a group in the gap between the banks.

Figures
=======

Power is sign-off's workload power at the typical corner. Clock figures are the project's clock check on
sign-off's slow extraction of the base, and the standard-cell breakdown is ``make power-breakdown`` on the same
layout and parasitics.

==============================================  ==================  ==================
Figure                                          Base                Stepping
==============================================  ==================  ==================
``power_mw``                                    130.31 mW           130.35 mW
Standard cells / banks                          67.06 / 63.25 mW    67.10 / 63.25 mW
Idle standard cells against load (breakdown)    8.5%                8.5%
Setup slack, ``func``, slow                     +0.536 ns           +0.535 ns
Hold slack, worst mode and corner               +0.107 ns           +0.080 ns
Worst transition, slow                          1.200 ns            0.811 ns
``clk_core`` insertion / skew                   2.189 / 0.353 ns    same tree
Bank clock slew, slow                           0.103 ns            same tree
Synthesized cells / logic cells                 36,100 / 34,629     same netlist
Placed cells                                    47,927              47,983
Cell area                                       858,725 um^2        859,412 um^2
Utilization, final                              56.2%               56.2%
Die                                             3,886,321 um^2      same outline
Wire length                                     2,991,853 um        2,990,573 um
ECO instances touched / hold-cell area          --                  68 (0.14%) / 2.04%
==============================================  ==================  ==================

The breakdown's load total is 66.50 mW against sign-off's 67.06 mW (-0.84%). The difference lies in the banks'
registers alone (0.56 mW): sign-off's copy of the bank model times the clock-to-DOUT arc as combinational, and the
breakdown uses the kit's model, so the slews at the capture registers differ. These lines of
``build/power_breakdown/start_base/breakdown_load.txt`` give the main units, in mW:

::

    unit (mW)           clock tree clock gates  flop clock  flop other       logic   data nets     leakage       total
    gen_cfar[*]              0.030       0.084       8.301       3.783       1.125       2.646       0.003      15.973
    u_spatial_fft            0.010       0.014       4.688       4.531       1.229       3.217       0.002      13.690
    clock buffers           12.407       0.000       0.000       0.000       0.000       0.000       0.001      12.408
    gen_bank[*]              0.025       0.070       2.773       1.793       0.091       1.585       0.001       6.338
    repair buffers           0.000       0.000       0.000       0.000       0.627       5.283       0.000       5.911
    u_read_rotator           0.003       0.004       1.042       1.006       0.404       1.371       0.000       3.829
    u_spectra_writer         0.002       0.004       1.258       1.027       0.003       0.271       0.000       2.564
    u_magnitude              0.002       0.004       0.730       0.327       0.420       0.893       0.001       2.377
    u_register_file          0.000       0.004       0.241       0.001       0.000       0.000       0.000       0.246
    total                   12.482       0.263      19.928      12.806       4.983      16.025       0.011      66.498

and the idle window's largest rows:

::

    clock buffers            2.422       0.000       0.000       0.000       0.000       0.000       0.001       2.423
    gen_bank[*]              0.000       0.042       0.992       0.000       0.000       0.000       0.001       1.035
    u_spectra_writer         0.000       0.002       0.248       0.647       0.000       0.000       0.000       0.897
    total                    2.422       0.176       1.958       0.647       0.334       0.118       0.011       5.666

Flop clock pins take 19.9 mW, 30% of the standard cells, and the CFAR beams 8.3 mW of that: each beam's window is a
shift register of 190 flops that loads on every valid bin. The clock buffers take 12.4 mW, and their leaves held
4.2 sinks on average. These two rows decided the levers of runs power_1 and power_2.

Not run
=======

The project's checks of ``make signoff`` were not run on this layout, apart from the clock check, the ECO budget
check and the breakdown. The clock check fails there by the rule of release 2.0, since the spare clock gates are
still tied (0 of 53 reached), and its figures are given above.
