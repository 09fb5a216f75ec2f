.. ============================================================================
.. signoff_17.rst  Release 4.1: four levels from a clean checkout
.. ============================================================================

==========
signoff_17
==========

Release 4.1 (commit a7548a7) mends the register port bridge (run bridge_1) and lays out all four levels again with
the flow of run wide_2. ``make -j4 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of a7548a7 beside the lock, on a build folder that started empty, in 103 minutes. The three base levels passed:

::

    SIGNOFF PASS linlithgow_bf_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The derivative's level run was killed by the kernel's out-of-memory killer (exit 137) while the four levels ran side
by side; nothing else ran on the machine. It was run again alone, in the same checkout and build, with ``make
VARIANT=wide signoff-level THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` (47 minutes), and its project checks
after it with ``make VARIANT=wide signoff-checks THREADS=8``:

::

    SIGNOFF PASS linlithgow_bf_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run --release`` then ran on the four configurations of the same build, each with its own ``--out``, two at
a time:

::

    SIGNOFF PASS linlithgow_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

The base's GDS differs from release 4.0's, since every level was laid out again, so ``make gds-compare`` was not run.

Project checks
==============

``make signoff`` exits with 2 on the listed rows of signoff/pending and on the derivative's checks of the first
invocation, which found no sign-off report of the killed level and were run again as above. The bank power check
fails on every level (a tool row), and power with delays on the base, the stepping and the 135 MHz grade (aims).
Every other check passed with its self-test:

==========================  =============================================================================
Check                       Result
==========================  =============================================================================
Scan shift                  chains of 929 or 930 flops (0 to 7) and 57 (8) on the base and stepping, 962
                            or 963 and 57 on the derivative, 200 bits each, no error, resets and first
                            frame against the model
Reset state                 pass on all three layouts
Idle power                  10.7% (base, stepping, base at 135 MHz), 11.1% (derivative)
Clock tree                  base and stepping insertion 2.026 ns, skew 0.573 ns, bank offsets 0.120 to
                            0.434 ns, bank clock slew 0.161 ns, port spread 0.131 ns; derivative
                            insertion 2.873 ns, skew 0.586 ns, bank clock slew 0.100 ns, port spread
                            0.206 ns (limits 3.0, 0.6, 0.2 and 0.3 ns)
Utilization, floorplan      base 53.8% / 57.1%; derivative 53.0% / 57.5%
Floorplan check             base, stepping and derivative; base 58 spare groups, 1.78% of cell area, worst
                            reach 232.2 um; derivative capture registers within 43.1 um of both their
                            DOUT pins, 69 spare groups, 1.90%, worst reach 230.1 um
ECO budget                  34 cells added, 5 resized, 39 instances touched (0.08%), hold and delay cells
                            1,118, 1.58% of cell area, spare cells and ties unchanged
Feed points                 match each layout
Bank power                  fails on every level, listed (a tool row): base 63.25 against 77.83 mW
                            counted at 120 MHz, 71.16 against 87.55 mW at 135 MHz, derivative 31.32
                            against 64.25 mW
Power with delays           base 134.36 mW, stepping 134.37 mW (aim 130.0 mW, listed); derivative 119.65 mW
Grade power                 average 122.83 mW at zero delay (aim 123.0 mW, met), 135.15 mW with delays
                            (aim 130.0 mW, listed)
Bridge reset                3,968 cases pass; release 4.0's bridge caught (236 errors)
Netlist proofs              ``equiv-synth``, ``equiv-final``, ``equiv-eco``, ``equiv-eco-base`` and the
                            derivative's ``equiv-synth`` and ``equiv-final`` EQUIVALENT
Release proofs              ``equiv-release-start`` and ``equiv-release-previous`` (release 2.0.1's RTL
                            with the release's bridge) EQUIVALENT, broken copies NOT-EQUIVALENT, unit,
                            CFAR and group proofs proved
Corner-turn proofs          ``make formal`` proved; ``make formal-wide`` proved its five parts and caught
                            its six broken copies
Views                       base, stepping, base at 135 MHz and derivative read back, self-test caught
==========================  =============================================================================

1 Figures
=========

The derivative's figures are at 7.407 ns with frames back to back. Release 4.0's are in run signoff_16.

=====================================  ==============  ==============  ==============  ==============
Figure                                 4.1 base        4.1 stepping    4.1 at 135 MHz  4.1 derivative
=====================================  ==============  ==============  ==============  ==============
Setup slack, slow corner               +1.071 ns       +1.070 ns       +0.145 ns       +0.100 ns
Hold slack, every mode and corner      +0.114 ns       +0.069 ns       +0.114 ns       +0.063 ns
Worst transition, slow corner          1.079 ns        0.778 ns        1.079 ns        1.143 ns
power_mw, typical corner               122.04 mW       122.06 mW       137.29 mW       106.60 mW
power_mw with banks counted (own)      136.62 mW       136.64 mW       153.69 mW       139.53 mW
Power with delays (own check)          134.36 mW       134.37 mW       --              119.65 mW
Static IR drop, VDD / VSS              0.183 / 0.119%  0.183 / 0.119%  0.206 / 0.134%  0.142 / 0.144%
clk_core insertion / skew (own check)  2.026 / 0.573   2.026 / 0.573   2.026 / 0.573   2.873 / 0.586
Hold and delay cells                   --              1.58%           --              3.35%
Synthesized cells                      39,328          same            same            42,402
Die area                               3,912,797 um^2  same            same            4,455,833 um^2
=====================================  ==============  ==============  ==============  ==============

The derivative's hold cells (2,565, 33,595 um^2) were counted by instance name on its routed layout. The bank read
at 135 MHz has +0.156 ns on the base and +0.118 ns on the derivative, from the layout's timer on sign-off's slow
extraction with the constraints' derates.

Against release 4.0 (run signoff_16) the base's setup rose by 0.024 ns and its hold by 0.013 ns, the stepping's
hold fell by 0.012 ns, and ``power_mw`` fell by 0.75 mW at 120 MHz and 0.84 mW at 135 MHz; the derivative's setup
rose by 0.067 ns, its hold fell by 0.037 ns and its ``power_mw`` fell by 1.54 mW. The clock tree of the derivative
now meets both limits, where release 4.0's missed them by 17 and 27 ps.

2 Not run
=========

The slow and fast corners were not simulated with delays; power with delays is an estimate on typical-corner
models. No power recovery was tried. No proof compares release 4.0's bridge with release 4.1's.

3 Excerpts
==========

From the derivative's level::

    PASS  drc          3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS linlithgow_bf_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From the project checks::

    insertion            2.873 ns  limit 3.0 ns  at gen_bank[3].u_bank_pair.data_set$_DFF_PP0_/CLK
    skew                 0.586 ns  limit 0.6 ns
    CLOCK TREE PASS
    average     122.833 mW  (512 x full load + 64 x idle) / 576, aim 123.0 mW (-0.167 mW)
    GRADE POWER PASS
    banks 77.826 mW expected from counted accesses, sign-off 63.250 mW (-18.73%), tolerance 2.0% on the total and on each bank
    BANK POWER FAIL
    bridge-reset: PASS 3968 cases
    check-bridge-reset: release 4.0's bridge is caught
