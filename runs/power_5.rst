.. ============================================================================
.. power_5.rst  Release 2.0.1: workload power with delays on both revisions
.. ============================================================================

=======
power_5
=======

Release 2.1 is judged by the workload power with delays, which is sign-off's ``power_mw`` plus the glitch power that
the timed breakdown measures on the same routed layout. This run measured that figure on both revisions of release
2.0.1 with ``make check-delay-power``, which runs the zero-delay and the timed breakdown of one layout and compares
the sum with the aim of 130.0 mW. The layouts, parasitics and ``power_mw`` came from run signoff_13, whose layouts
are release 2.0's. The same run tried the unit glitch loop (``make unit-glitch``) on the magnitude stage, the
spatial FFT and the CFAR control with its eight beams, against the routed block's figures for those units. All
figures rest on the typical corner's models alone and are estimates.

The stepping was run with ``CHECK_NETLIST``, ``CHECK_DEF``, ``CHECK_SIGNOFF`` and ``CHECKS_DIR`` set as ``make
signoff`` sets them for its level. Each level took 7.5 to 8 minutes at three threads. Both timed runs annotated every
cell (46,244 on the base, 46,293 on the stepping), the report-only timing checks counted 0 violations, and the
workload passed on both netlists with and without delays.

1 Results
=========

The check printed the following lines on the two levels.

.. code-block:: text

   base      workload power with delays 137.610 mW, aim 130.0 mW (+7.610 mW)
             release 2.0 budget 123.0 mW with delays missed (+14.610 mW)
             DELAY POWER FAIL
   stepping  workload power with delays 137.642 mW, aim 130.0 mW (+7.642 mW)
             release 2.0 budget 123.0 mW with delays missed (+14.642 mW)
             DELAY POWER FAIL

The figure is composed as the next table shows, in mW. The load window is 38,194.722 ns on both levels, equal to
sign-off's.

===============================  ==========  ==========
Figure                           Base        Stepping
===============================  ==========  ==========
Sign-off ``power_mw``            122.08      122.11
Standard cells, zero delay       58.27       58.30
Standard cells, with delays      73.80       73.83
Glitch power                     15.53       15.53
Workload power with delays       137.61      137.64
Against the aim of 130.0         +7.61       +7.64
Against release 2.0's 123.0      +14.61      +14.64
===============================  ==========  ==========

The base's figures equal run power_4's to the last digit, which was taken on release 2.0's layout rebuilt at another
commit. The standard-cell power by class is given in the following table, in mW.

=====================  ==========  ==========  ==========  ==========  ==========  ==========
Class                  Base        Base        Base        Stepping    Stepping    Stepping
                       zero-delay  delays      glitch      zero-delay  delays      glitch
=====================  ==========  ==========  ==========  ==========  ==========  ==========
Clock tree and nets    9.68        9.68        +0.00       9.68        9.68        +0.00
Clock gates            0.58        0.65        +0.07       0.58        0.65        +0.07
Flop clock pins        14.30       14.29       -0.01       14.30       14.29       -0.01
Flops, other           12.18       17.64       +5.46       12.18       17.63       +5.45
Combinational cells    5.11        9.07        +3.95       5.14        9.10        +3.96
Data net switching     16.40       22.46       +6.06       16.40       22.47       +6.06
Leakage                0.01        0.01        +0.00       0.01        0.01        +0.00
Standard cells         58.27       73.80       +15.53      58.30       73.83       +15.53
=====================  ==========  ==========  ==========  ==========  ==========  ==========

The units are given in the next table, in mW, ordered by the base's glitch power. Other holds the remaining nine
units, none of which gains more than 0.03 mW.

==================  ==========  ==========  ==========  ==========  ==========  ==========
Unit                Base        Base        Base        Stepping    Stepping    Stepping
                    zero-delay  delays      glitch      zero-delay  delays      glitch
==================  ==========  ==========  ==========  ==========  ==========  ==========
Magnitude           2.35        6.83        +4.49       2.35        6.83        +4.49
Spatial FFT         13.77       17.72       +3.95       13.76       17.70       +3.94
CFAR beams (8)      10.08       13.80       +3.72       10.08       13.80       +3.72
Read rotator        4.09        5.60        +1.52       4.04        5.57        +1.53
Repair buffers      6.45        7.43        +0.97       6.56        7.55        +0.98
Bank pairs (8)      6.26        6.81        +0.54       6.24        6.77        +0.54
Spectra writer      2.42        2.54        +0.12       2.42        2.54        +0.12
Top level           0.45        0.56        +0.11       0.44        0.56        +0.11
Interpolators       0.48        0.52        +0.04       0.48        0.52        +0.04
Peak select         0.21        0.24        +0.04       0.21        0.24        +0.04
Clock buffers       9.61        9.61        +0.00       9.61        9.61        +0.00
Other               2.13        2.15        +0.02       2.12        2.14        +0.02
==================  ==========  ==========  ==========  ==========  ==========  ==========

The stepping's repair buffers take 0.11 mW more than the base's at zero delay and its read rotator 0.05 mW less,
from the ECO's slew buffers. Its glitch power differs from the base's by 0.003 mW, so the levers of release 2.1 act
on both revisions alike. Both levels miss the aim by about 7.6 mW, half of the glitch
power, and release 2.0's budget by about 14.6 mW. The misses stand in signoff/pending under ``delay-power-base``,
``delay-power-eco`` and ``delay-power-budget``.

2 The check
===========

``check-delay-power`` is one of the project's checks of ``make signoff`` and runs on both levels. It reads
``power_mw`` and the workload window from the level's sign-off report, and the load total and window from the two
breakdown summaries. A missing file, figure, total row or window, a zero-delay summary given as the timed one, or a
window that differs from sign-off's stops it with a failure. The aim and release 2.0's budget are written once, in
the check. Its self-test runs first, so that it is seen while the figure misses. It judges copies of the real inputs
with the timed total set just above and just below the aim, and three damaged copies that must stop the check. It
passed on both levels with these lines.

.. code-block:: text

   self-test: figure +0.01 mW from the aim fails
   self-test: figure -0.01 mW from the aim passes
   self-test: sign-off report without power_mw cannot run: .../no_power/report.json holds no workload power ('power_mw')
   self-test: timed table without its total cannot run: .../no_total/timed/breakdown_load.tsv has no total row
   self-test: zero-delay breakdown given as the timed one cannot run: .../zero/summary.txt is not from a netlist
              run with typical-corner delays
   DELAY POWER SELF-TEST PASS

3 Unit glitch loop
==================

A lever is first judged on its unit, before any layout of the block. The loop cuts the unit out of the top level as
a module of its own, with a recorder that writes its boundary at every falling clock edge of the RTL workload run.
The unit is synthesized alone, placed alone at the floorplan's utilization and placement density with the scan
flops and the clock tree of the block's flow, and its SDF is written at the typical corner from parasitics estimated
on that placement. The recording is then replayed into the placed netlist, with the inputs changing 1.0 ns after
each rising edge, once without delays and once with them. The replay compares the unit's outputs with the block's
in every cycle just before the next edge, and both runs matched in all 8,096 cycles. Power is computed in the
block's load window by the same script as the breakdown. The next table compares the unit runs on release 2.0.1
with the routed base of section 1, in mW.

==================  ==========  ==========  ==========  ============  ==========  ========
Unit                Unit run    Unit run    Unit run    Routed base   Difference  Run time
                    zero-delay  delays      glitch      glitch
==================  ==========  ==========  ==========  ============  ==========  ========
Magnitude           2.34        7.23        +4.89       +4.49         +9%         14 s
Spatial FFT         13.57       17.81       +4.24       +3.95         +7%         28 s
CFAR beams (8)      11.50       14.93       +3.43       +3.72         -8%         52 s
CFAR control        0.19        0.19        +0.00       +0.01
==================  ==========  ==========  ==========  ============  ==========  ========

The run times are those of the whole target from an empty unit folder at one thread, recording, synthesis and
placement included. The loop finds the same order of units and each unit's glitch power within 9% of the routed
block's. It has no clock spread between the units that launch its inputs, no repair of the block's routing (the
block's repair buffers gain 0.97 mW on these units' nets), estimated instead of extracted wires, and a netlist
synthesized without the neighbouring units (3,098 cells in the magnitude stage, 3,426 in the block's synthesis).
These causes were not separated. The inputs' time does not matter while it lies after the unit's clock tree: 0.8,
1.0 and 1.5 ns gave the same figures. A lever should therefore be compared with the same loop on release 2.0.1,
not with the routed figure, and then confirmed on the routed block. The read rotator is judged only on the routed
block, because its glitches come from the banks' words arriving at different times.

4 Failures on the way
=====================

The first replay of the CFAR group differed from the block's outputs in 7,430 of 8,096 cycles. The RTL run leaves
the valid flags unknown until the first frame reaches the unit (cycle 653), and in gates an unknown clock-gate
enable left the beams' positions unknown for good. The replay now drives unknown bits low. The first unit runs also
gave about twice the block's flop data power (CFAR beams 7.46 mW against 3.15 mW, zero delay), because the scan
data pins of the unstitched flops were open and the power script gave them a guessed activity. Each is now tied to
its own flop's output, which loads it as a chain would. With inputs changing at other times than 1.0 ns the
activity file covered up to 1 ns less than the window, since the simulator ends its duration at the last event
before the window's end. The replay bench now places an event there.

5 Not covered
=============

The slow and fast corners were not simulated with delays, and the reset arcs of the SDF carry no delay, as in run
power_4. Each level's check simulates the workload six times, three without and three with delays, which adds
about 16 minutes at three threads to ``make signoff``. The check depends on the breakdown's window and activity line, which it reads from the summary
text. The loop was not tried on the read rotator, the interpolators or a group whose boundary carries a signal
that only part of the group drives.
