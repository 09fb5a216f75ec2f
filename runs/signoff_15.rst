.. ============================================================================
.. signoff_15.rst  Release 3.0: three levels from a clean checkout
.. ============================================================================

==========
signoff_15
==========

Release 3.0 (commit eb949a5) lays the base out again for a 135 MHz grade of ``clk_core`` (7.407 ns), with the bank
clock lead of run grade_2, and signs it off at both clock rates; the stepping's ECO runs again on the new base at
120 MHz. The RTL is release 2.1's. ``make -j3 signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` ran on a
clean checkout of eb949a5 beside the lock in 92 minutes:

::

    SIGNOFF PASS linlithgow_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run --release`` then ran on the three configurations of the same build, each with its own ``--out``:

::

    SIGNOFF PASS linlithgow_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_135: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` exited with 2, because four power figures miss their aims, each listed in signoff/pending:

::

    workload power with delays 135.099 mW, aim 130.0 mW (+5.099 mW)         base, 120 MHz
    workload power with delays 135.100 mW, aim 130.0 mW (+5.100 mW)         stepping, 120 MHz
    average     123.654 mW  (512 x full load + 64 x idle) / 576, aim 123.0 mW (+0.654 mW)
    with delays 135.964 mW  aim 130.0 mW (+5.964 mW)

Every other project check passed with its self-test, as the following table gives.

==========================  =============================================================================
Check                       Result
==========================  =============================================================================
Scan shift                  chains of 929 or 930 flops (0 to 7) and 57 (8), 200 bits each, no error; 2,012
                            reset flops restored and the first frame against the model, on both revisions
Reset state                 pass on both revisions
Idle power                  11.6% (base) and 11.5% (stepping) of full load at 120 MHz, 11.5% at 135 MHz
Clock tree                  insertion 2.386 ns, skew 0.584 ns over every sink (58 of 58 spare gates), bank
                            clock slew 0.176 ns, bank offsets 0.268 to 0.472 ns against 0.25 planned, port
                            spread 0.189 ns, on both revisions and at 135 MHz
Utilization, floorplan      53.8% at the floorplan (ceiling 53.94%), 57.3% routed; 58 spare groups, 1.77%
ECO budget                  43 instances touched (0.08%), hold and delay cells 1.80% of cell area
Feed points                 match the base (VDD 519, VSS 496)
Routed netlist proofs       ``equiv-synth``, ``equiv-final``, ``equiv-eco``, ``equiv-eco-base`` EQUIVALENT
Release proofs              ``equiv-release-previous`` and ``equiv-release-start`` EQUIVALENT, their broken
                            copies NOT-EQUIVALENT; ``formal-datapath-release``, ``formal-reader-release``,
                            ``formal-rotation``, ``formal-units``, ``formal-cfar``, ``formal-cfar-environment``
                            proved, every broken copy failing
Corner-turn proofs          ``make formal``: write side, read side, hand-off and end to end proved on the
                            release commit
Views                       base, stepping and base at 135 MHz read back, self-test caught
==========================  =============================================================================

1 Figures
=========

Release 2.1's figures come from run signoff_14. Release 3.0's base at 120 and 135 MHz is one layout.

=====================================  ==============  ==============  ==============  ==============
Figure                                 2.1 base        3.0 base        3.0 stepping    3.0 at 135 MHz
=====================================  ==============  ==============  ==============  ==============
Setup slack, slow corner               +0.880 ns       +1.047 ns       +1.047 ns       +0.121 ns
Hold slack, every mode and corner      +0.106 ns       +0.101 ns       +0.081 ns       +0.101 ns
Worst transition, slow corner          1.048 ns        1.042 ns        0.809 ns        1.042 ns
power_mw, typical corner               122.02 mW       122.79 mW       122.82 mW       138.14 mW
Power with delays (own check)          134.87 mW       135.10 mW       135.10 mW       --
Grade's average (own check)            --              --              --              123.65 mW
Grade's average with delays            --              --              --              135.96 mW
Static IR drop, VDD / VSS              0.154% / 0.117% 0.179% / 0.113% 0.178% / 0.114% 0.201% / 0.127%
clk_core insertion / skew (own check)  2.563 / 0.322   2.386 / 0.584   2.386 / 0.584   2.386 / 0.584
Port spread (own check)                0.198 ns        0.189 ns        0.189 ns        0.189 ns
Spare groups                           54              58              58              58
=====================================  ==============  ==============  ==============  ==============

At 135 MHz the interpolators' stage 2 to stage 3 path is the worst (+0.121 ns), and the bank read has +0.198 ns.
Sign-off's mutants check counts control mutant 102 as the one survivor (19 of 20, 95%) on all three levels, which
stays listed in signoff/pending with its proof.

2 Not run
=========

The slow and fast corners were not simulated with delays. The grade's power with delays is an estimate on
typical-corner models, as at 120 MHz.

3 Excerpts
==========

From the release run of level ``linlithgow_bf_135`` (the other two levels list the same checks, all passed)::

    PASS  drc          3 of 3 items passed, 752 s
    PASS  electrical   19 of 19 items passed, 785 s
    PASS  slack        36 of 36 items passed, 787 s
    PASS  lvs          10 of 10 items passed, 862 s
    PASS  power        4 of 4 items passed, 892 s
    PASS  clocks       16 of 16 items passed, 926 s
    PASS  ir           2 of 2 items passed, 1098 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: power_mw=138.14 period_ns=7.407 setup_slack_ns=0.12121 hold_slack_ns=0.10137 max_delays_ns=7

The worst transition of each revision, from its electrical check::

    slew/func/slow_1p08V_125C  0 pins over; worst u_read_rotator.beat_pixels[181]$_DFF_P_/D 1.042 ns (at most 1.2)
    slew/func/slow_1p08V_125C  0 pins over; worst u_spatial_fft._06163_/B 0.809 ns (at most 0.9)
