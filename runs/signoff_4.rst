.. ============================================================================
.. signoff_4.rst  Sign-off of both revisions after the FIFO drop change
.. ============================================================================

=========
signoff_4
=========

``make -j2 signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit d4c013a. It
laid out the base, ran the ECO, judged both levels side by side, ran every project check on both layouts, and built
and read back the hand-off views. It took 37 minutes and ended with exit status 0. The verdicts were these.

::

    SIGNOFF PASS linlithgow_bf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check had nothing to compare because the checkout lay outside the folder that holds the locked limits. The
record check was not applicable because the run wrote runs/signoff.csv. Both points are settled by the release run.

The figures of the two levels are given in the table.

==========================================  ====================  ====================
Figure                                      Base                  Stepping
==========================================  ====================  ====================
Setup slack, slow corner                    +0.610 ns             +0.732 ns
Hold slack, fast corner                     +0.119 ns at 40 ps    +0.107 ns at 60 ps
Worst transition, slow corner               1.036 ns (limit 1.2)  0.764 ns (limit 0.9)
Static IR drop, VDD and VSS                 0.182% and 0.164%     0.182% and 0.164%
Workload power, typical corner              129.9 mW              130.0 mW
Die area, goal 3,920,000 um^2               3,875,128 um^2        3,875,128 um^2
Logic cells (size check)                    34,509                34,509
Cells added, resized, removed               --                    60, 11, 0
Nets rerouted                               --                    213
Line and branch coverage                    100% and 100%         100% and 100%
Mutants caught, all and control             30 of 30, 20 of 20    30 of 30, 20 of 20
RTL compare points on random cycles         232 of 24,214         231 of 24,214
==========================================  ====================  ====================

The IR drop is fed from the chip grid's 519 VDD and 496 VSS feed points. Coverage excludes the default branch of
the configuration write decode, which the configuration clock gate makes unreachable (2 points).

The project's checks gave these figures on both layouts, each with its self-test failing as intended.

==========================================  ====================  ====================
Check                                       Base                  Stepping
==========================================  ====================  ====================
Scan shift, nine chains                     pass, 894 to 895, 57  pass, 894 to 895, 57
Outputs after reset                         pass                  pass
Idle against full-load power                7.8% (3.650/46.96)    7.8% (3.651/47.02)
``clk_core`` insertion and skew             2.082 / 0.248 ns      2.084 / 0.249 ns
Port register spread                        0.165 ns              0.174 ns
Utilization, floorplan and final            53.1% and 55.9%       53.1% and 55.9%
Floorplan rules                             pass                  pass, on the final DEF
ECO budgets                                 --                    71 touched (0.15%), hold cells 2.01%
Feed points against the DEF                 pass                  same grid
Hand-off views read back                    pass                  pass
==========================================  ====================  ====================

DRC and LVS treat the SRAM as a black box, and DRC did not check density. The rtl check of both levels rests 232
compare points of the CFAR beams' detect and reference-level registers on random cycles, and both compare with
``scan_en`` at 0.
