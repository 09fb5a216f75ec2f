.. ============================================================================
.. signoff_14.rst  Release 2.1: both levels from a clean checkout
.. ============================================================================

==========
signoff_14
==========

Release 2.1 (commit ecf434f) moves the spatial FFT's stage registers so that its output register holds the absolute
values, decodes the read rotation a clock ahead, grows the core by one row and 22 sites a row, and mends two
layout faults that the first release 2.1 layouts showed. ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record`` ran on a clean checkout of ecf434f beside the lock in 66 minutes:

::

    SIGNOFF PASS linlithgow_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run --release`` then ran on both configurations of the same build, each with its own ``--out``:

::

    SIGNOFF PASS linlithgow_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_eco: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` exited with 2, because the power with delays misses its aim on both revisions:

::

    workload power with delays 134.872 mW, aim 130.0 mW (+4.872 mW)
    workload power with delays 134.828 mW, aim 130.0 mW (+4.828 mW)
    DELAY POWER FAIL

Every other project check passed with its self-test on both layouts, as the following table gives.

==========================  =============================================================================
Check                       Result
==========================  =============================================================================
Scan shift                  chains of 929 or 930 flops (0 to 7), 200 bits each, no error; reset flops
                            restored and the first frame against the model; both reset copies caught
Reset state                 pass on both revisions
Idle power                  10.9% of full load on both; gates held open 72.3%
Power with delays           134.87 mW base, 134.83 mW stepping, above 130.0 mW (listed in signoff/pending)
Clock tree                  insertion 2.563 / 2.567 ns, skew 0.322 / 0.326 ns, 54 of 54 spare gates, bank
                            clock slew 0.094 ns
Utilization, floorplan      53.80% at the floorplan (ceiling 53.94%), spare reach at most 240.9 um
ECO budget                  60 instances touched (0.12%), hold and delay cells 1.98% of cell area
Routed netlist proofs       ``equiv-synth``, ``equiv-final``, ``equiv-eco``, ``equiv-eco-base`` EQUIVALENT
Release proofs              ``equiv-release-previous`` EQUIVALENT and its broken copy NOT-EQUIVALENT;
                            ``formal-datapath-release``, ``formal-reader-release``, ``formal-rotation``
                            proved, every broken copy failing; ``formal-units``, ``formal-cfar``,
                            ``formal-cfar-environment`` and ``equiv-release-start`` as in release 2.0.1
Views                       both revisions read back, self-test caught
==========================  =============================================================================

The table compares the base with release 2.0.1's (runs signoff_12, signoff_13 and power_5).

==================================  ==============  ==============
Figure                              2.0.1 base      2.1 base
==================================  ==============  ==============
Setup slack, slow corner            +0.691 ns       +0.880 ns
Hold slack                          +0.114 ns       +0.106 ns
Worst transition                    1.024 ns        1.048 ns
Workload power, zero delay          122.08 mW       122.02 mW
Workload power with delays          137.61 mW       134.87 mW
Glitch power in standard cells      15.53 mW        12.85 mW
Idle against full load              10.7%           10.9%
Floorplan utilization               53.94%          53.80%
Die area                            3,886,321 um^2  3,912,797 um^2
Spare groups                        51              54
==================================  ==============  ==============

Sign-off's mutants check again counts control mutant 102 as the one survivor (19 of 20), which stays listed in
signoff/pending with its proof.

1 Faults found before this run
==============================

The first layout of release 2.1's RTL in the grown core failed sign-off's slew check at 1.504 ns on a net of the
spatial FFT, an ``sg13g2_inv_1`` whose route went 270 um out of its way round a bank gap. The routing script's slew
repair on the routed nets had judged the placement's estimate, because the timer sees an extraction only once it is
read back. The script now writes and reads the extraction before the repair, and repairs a second time after the
incremental route. The same layout failed the floorplan check's spare reach: two clock buffers stood 260 um from
every spare group, in a channel that held no logic when the groups were placed. The groups now also cover a 40 um
sample of the free rows, and two more groups were placed.

2 Not run
=========

``make formal``, the corner-turn proofs, is outside ``make signoff``; it passed on release 2.1's RTL in run proofs_2.
The slow and fast corners were not simulated with delays.
