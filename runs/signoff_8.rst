.. ============================================================================
.. signoff_8.rst  First clean-checkout sign-off of release 1.2
.. ============================================================================

==========
signoff_8
==========

``make -j2 signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 34a43db beside
the lock. Release 1.1's levels passed as before, with the figures of run signoff_7:

::

    SIGNOFF PASS linlithgow_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both metal levels then failed sign-off's clock slew at the typical corner, and the run was stopped:

::

    FAIL  clocks       14 of 16 items passed, 409 s
            fail slew/func/typ_1p20V_25C: 247.49 ps (at most 150), spare_51_sdfrbpq_1_1/CLK; 2 of 7230 pins over

The copy flops of group 51 are delayed by two pairs of inverting spares, and the metal stage took the second pair
from group 15, 236 um away, so their clock ran there and back behind a NOR and an XNOR. The clock delays now come
from the gate's own group alone, and a gate may take a clock leaf up to 500 um off instead, whose buffer drives the
branch, to bring its flops into the skew window (commit 866f135). On that stage sign-off's slack, electrical and
clocks checks passed at both metal levels, with skew 0.480 ns over every ``clk_core`` sink on the flow's
parasitics, against 0.667 ns with the clock delays held to the group and the leaves to 250 um.

The metal levels' other checks, the project's checks and the views were not reached in this run.
