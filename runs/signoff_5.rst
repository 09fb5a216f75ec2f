.. ============================================================================
.. signoff_5.rst  Release 1.0: clean-checkout sign-off and release bars
.. ============================================================================

=========
signoff_5
=========

Release 1.0 is commit e918295. ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=7`` ran on a clean checkout of that commit
beside the locked limits, so the lock check ran, and the committed runs/signoff.csv of run signoff_4 was compared
by the record check. It took 33 minutes and ended with exit status 0.

::

    SIGNOFF PASS linlithgow_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_eco: 31 passed; not applicable: rebuilt, levels, faults

``signoff run --release`` then ran on both configurations in the same checkout.

::

    SIGNOFF PASS linlithgow_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure of the two levels equalled that of run signoff_4, which the README's table of targets gives: setup
+0.610 and +0.732 ns, hold +0.119 ns (40 ps) and +0.107 ns (60 ps), worst transition 1.036 and 0.764 ns, IR drop
0.182% and 0.164% (VDD and VSS, base) and 0.182% and 0.164% (stepping), die area 3,875,128 um^2, 34,509 logic
cells, 100% line and branch coverage, 30 of 30 and 20 of 20 mutants, and 60 cells added and 11 resized with 213
nets rerouted. The project's checks gave the same figures as in signoff_4 on both layouts, and the four proofs of
the routed netlists and the read-back of both revisions' views passed.

::

    insertion            2.082 ns  limit 3.0 ns  at u_read_rotator.beat_pixels[221]$_DFF_P_/CLK
    port spread          0.165 ns  limit 0.3 ns  at u_spectra_writer.beat_data[177]$_DFF_P_/CLK
    idle is 7.8% of full load, limit 15%, slow corner, extracted parasitics
    added 60  resized 11  removed 0  moved 0  touched 71 (0.15%, limit 3%)
    hold and delay cells 1306, 16928 of 843487 um2 of standard cells (2.01%, limit 10%)
    VIEWS PASS build/views/base
    VIEWS PASS build/views/eco

The rtl check of both levels still rests 232 (base) and 231 (stepping) of 24,214 compare points on random cycles,
which the proofs of the routed netlists cover. DRC and LVS treat the SRAM as a black box, and DRC did not check
density.
