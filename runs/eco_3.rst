.. ============================================================================
.. eco_3.rst  The ECO on the layout of the changed RTL
.. ============================================================================

=====
eco_3
=====

The FIFO drop count was changed after the freeze (Linlithgow-BF Beamformer Specification, section 12.2), so the
base was laid out again at commit 7768c47 and the ECO script of commit bf57046 ran on it unchanged. Judged under the
stepping's limits with sign-off's parasitics, the new base had 66 pins over 0.9 ns at the slow corner (worst
``u_spatial_fft._08785_/A``, 1.036 ns) and no hold miss at 60 ps (worst +0.099 ns at the fast corner).

The ECO log and the budget check gave these lines.

::

    eco: round 1, 11 resized in place, 27 given back their size
    eco: round 2, 11 resized in place, 0 given back their size
    eco: 71 cells added or resized, 141 nets rerouted
    added 60  resized 11  removed 0  moved 0  touched 71 (0.15%, limit 3%)
    hold and delay cells 1306, 16928 of 843487 um2 of standard cells (2.01%, limit 10%)
    ECO BUDGET PASS

Sign-off of the stepping (``--only slack,electrical,frozen,placement,antenna``) passed all five checks.

::

    pass slew/func/slow_1p08V_125C: 0 pins over; worst u_spatial_fft._09810_/A2 0.7637 ns (at most 0.9)
    pass hold/func/fast_1p32V_m40C: 0.10709 ns (at least 0), gen_bank[2].u_bank_pair.data_in[25]$_DFF_P_/Q to gen_bank[2].u_bank_pair.u_sram_a.u_macro/A_DIN[25]
    figures: cells_added=60 cells_removed=0 cells_resized=11 cells_moved=0 nets_rerouted=213 setup_slack_ns=0.73177 hold_slack_ns=0.10708

The table compares the new base with its stepping under the stepping's limits.

================================  =========  ==========
Figure                            Base       Stepping
================================  =========  ==========
Pins over 0.9 ns, slow corner     66         0
Worst transition, slow corner     1.036 ns   0.764 ns
Setup slack, ``func``, slow       +0.610 ns  +0.732 ns
Hold slack at 60 ps, fast         +0.099 ns  +0.107 ns
Cells touched                     --         71 (0.15%)
Hold and delay cells, area share  2.01%      2.01%
================================  =========  ==========

The new base's own setup slack under its own limits fell from +0.791 ns (signoff_3) to +0.610 ns, now on a path
from the read rotator into the spatial FFT (``u_read_rotator.beat_pixels[33]`` to
``u_spatial_fft.stage1_twiddle1_imag[16]``), because the placement moved. The whole sign-off of both revisions is run signoff_4.

The two counts of rerouted nets measure different things. The ECO log's 141 counts the signal nets with a pin on an
added or resized cell, whose wires the script removed before the incremental route. Sign-off's ``nets_rerouted``
(213) counts every net whose wiring differs between the base and the stepping. A comparison of the two final DEFs
found 60 new nets and 154 existing nets with other wires, 95 of them with unchanged connections, which the detailed
router moved while it routed the new and changed nets. The ECO's figure is the one that the script controls, and
sign-off's includes the router's side effects.
