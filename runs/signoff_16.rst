.. ============================================================================
.. signoff_16.rst  Release 4.0: four levels from a clean checkout
.. ============================================================================

==========
signoff_16
==========

Release 4.0 (commit 95de1e0) adds the wide-bank derivative as level ``linlithgow_bf_wide`` and keeps release 3.0's
three levels, whose RTL is unchanged and whose layout scripts only gained settings that leave them as they were.
``make -j4 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` ran on a clean checkout of 95de1e0 beside the
lock in 98 minutes. Release 3.0's levels passed:

::

    SIGNOFF PASS linlithgow_bf_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The derivative's level run was stopped half way by the kernel's out-of-memory killer (exit 137), when a CI run was
started beside the four levels. It was run again alone, with the same command, in the same checkout and build
(``make VARIANT=wide signoff-level SIGNOFF_FLAGS=--record``, eight jobs), and its project checks after it
(``make VARIANT=wide signoff-checks``):

::

    SIGNOFF PASS linlithgow_bf_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run --release`` then ran on the four configurations of the same build, each with its own ``--out``:

::

    SIGNOFF PASS linlithgow_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 3.0's GDS, built again here, was compared with the build of eb949a5 from run signoff_15 by ``make
gds-compare``::

    GDS COMPARE IDENTICAL: 7082649 records equal apart from dates, sha256 without dates 4426377582275118...
    GDS COMPARE IDENTICAL: 7085514 records equal apart from dates, sha256 without dates 68580926b1c527fa...

The base and the stepping are thus release 3.0's to the record, and so are all their figures below, and the
derivative's layout equals that of run wide_1 byte for byte.

``make signoff`` exits with 2 on the listed rows of signoff/pending alone: the bank power check on every level, the
power aims of release 3.0 (power with delays on both revisions, the grade's average at zero delay and with delays)
and the derivative's clock tree check. Every other project check passed with its self-test:

==========================  =============================================================================
Check                       Result
==========================  =============================================================================
Scan shift                  base and stepping as in release 3.0; derivative chains of 962 or 963 flops (0 to
                            7) and 57 (8), 200 bits each, no error, resets and first frame against the model
Reset state                 pass on all three layouts
Idle power                  11.6% (base), 11.5% (stepping) at 120 MHz, 11.5% (base) and 11.9%
                            (derivative) at 135 MHz
Clock tree                  base and stepping as in release 3.0 (insertion 2.386 ns, skew 0.584 ns);
                            derivative insertion 3.017 ns, skew 0.627 ns (limits 3.0 and 0.6 ns), bank clock slew 0.095 ns,
                            port spread 0.247 ns, listed
Utilization, floorplan      base 53.8% / 57.3%; derivative 53.0% / 57.5% (ceiling 53.5%)
Floorplan check             base, stepping and derivative; derivative capture registers within 44.0 um of
                            both their DOUT pins, 66 spare groups, worst reach 237.2 um
ECO budget                  43 instances touched (0.08%), hold and delay cells 1.80% of cell area
Feed points                 match each layout
Bank power                  fails on every level, listed (a tool row): base 63.25 against 77.82 mW counted at
                            120 MHz, 71.15 against 87.55 mW at 135 MHz, derivative 31.32 against 64.25 mW
Power with delays           base 135.10 mW, stepping 135.10 mW (aim 130.0 mW, listed); derivative
                            121.44 mW (sign-off's pricing, aim 130.0 mW)
Netlist proofs              ``equiv-synth``, ``equiv-final``, ``equiv-eco``, ``equiv-eco-base`` and the
                            derivative's ``equiv-synth`` and ``equiv-final`` EQUIVALENT
Release proofs              as in release 3.0: EQUIVALENT, broken copies NOT-EQUIVALENT, group proofs proved
Corner-turn proofs          ``make formal`` proved; ``make formal-wide`` proved its five parts and caught its
                            six broken copies
Views                       base, stepping, base at 135 MHz and derivative read back, self-test caught
==========================  =============================================================================

1 Figures
=========

The derivative's figures are at 7.407 ns with frames back to back.

=====================================  ==============  ==============  ==============  ==============
Figure                                 3.0 base        3.0 stepping    3.0 at 135 MHz  4.0 derivative
=====================================  ==============  ==============  ==============  ==============
Setup slack, slow corner               +1.047 ns       +1.047 ns       +0.121 ns       +0.033 ns
Hold slack, every mode and corner      +0.101 ns       +0.081 ns       +0.101 ns       +0.100 ns
Worst transition, slow corner          1.042 ns        0.809 ns        1.042 ns        1.140 ns
power_mw, typical corner               122.79 mW       122.82 mW       138.14 mW       108.14 mW
power_mw with banks counted (own)      137.37 mW       137.40 mW       154.53 mW       141.07 mW
Power with delays (own check)          135.10 mW       135.10 mW       --              121.44 mW
Static IR drop, VDD                    0.179%          0.178%          0.201%          0.171%
clk_core insertion / skew (own check)  2.386 / 0.584   2.386 / 0.584   2.386 / 0.584   3.017 / 0.627
Hold and delay cells                   --              1.80%           --              4.19%
Die area                               3,912,797 um^2  same            same            4,455,833 um^2
=====================================  ==============  ==============  ==============  ==============

2 Not run
=========

The slow and fast corners were not simulated with delays; power with delays is an estimate on typical-corner
models. No power recovery was tried on the derivative.

3 Excerpts
==========

From the release run of level ``linlithgow_bf_wide``::

    PASS  drc          3 of 3 items passed, 843 s
    PASS  electrical   19 of 19 items passed, 902 s
    PASS  slack        36 of 36 items passed, 903 s
    PASS  power        4 of 4 items passed, 1043 s
    PASS  clocks       16 of 16 items passed, 1048 s
    PASS  lvs          10 of 10 items passed, 1223 s
    PASS  ir           2 of 2 items passed, 1229 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

From the derivative's project checks::

    insertion            3.017 ns  limit 3.0 ns  at spare_18_slgcp_1_0/CLK
    skew                 0.627 ns  limit 0.6 ns
    CLOCK TREE FAIL
    power_mw 141.07 mW with the counted bank figure, sign-off's 108.14 mW less its 31.32 mW of banks
    BANK POWER FAIL
    workload power with delays 121.437 mW, aim 130.0 mW (-8.563 mW)
    DELAY POWER PASS

The clock tree check stops at its failure, so its self-test was run by hand after it on the same layout and
parasitics (``CHECK_SELF_TEST=1``), and passed: each of its three damaged copies was caught.
