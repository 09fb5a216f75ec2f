.. ============================================================================
.. signoff_7.rst  Release 1.1: clean-checkout sign-off and release bars
.. ============================================================================

=========
signoff_7
=========

Release 1.1 is commit 7db79bb. ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=7`` ran on a clean checkout of that commit
beside the locked limits, so the lock check ran, and the record check compared both levels with the runs/signoff.csv
of run signoff_6. It took 44 minutes and ended with exit status 0.

::

    SIGNOFF PASS linlithgow_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_eco: 31 passed; not applicable: rebuilt, levels, faults

``signoff run --release`` then ran on both configurations in the same checkout.

::

    SIGNOFF PASS linlithgow_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_eco: 31 passed; not applicable: rebuilt, levels, faults

The base and stepping DEFs are the same files as in run signoff_6 (equal MD5 sums), and every figure that sign-off
reports equalled that run's but the simulation times. The README's table of targets therefore holds for this run.
Every project check passed on both layouts, among them the spare-cell rules of the floorplan check against the
placed DEF (base) and the base's final DEF (stepping), the ECO budget with its spare rule, the four proofs of the
routed netlists, the feed points and the corrected read-back of both revisions' views with its four self-test cases.

::

    spare groups 53, spare cells 689, ties 265, area 14809 um2, 1.72% of 860191 um2 standard-cell area
    spare reach worst 244.0 um at scan_enable_l0_790_buffer (limit 250.0 um), 42895 logic cells, 53 groups
    insertion            2.303 ns  limit 3.0 ns  at gen_bank[0].u_bank_pair.u_sram_a.u_macro/A_CLK
    port spread          0.262 ns  limit 0.3 ns  at u_spectra_writer.beat_valid$_DFF_PP0_/CLK
    idle is 8.1% of full load, limit 15%, slow corner, extracted parasitics
    added 53  resized 3  removed 0  moved 0  touched 56 (0.12%, limit 3%)
    feed_points: signoff/feed_points.toml matches build/flow/final.def (VDD 519, VSS 496)
    VIEWS PASS build/views/base
    VIEWS PASS build/views/eco
    VIEWS SELF-TEST PASS

The hand-off views of both revisions were rebuilt by this run, and their power reports come from its workload
runs (130.0 mW at the typical corner for each revision, 66.7 and 66.8 mW of it in standard cells).
