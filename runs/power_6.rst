.. ============================================================================
.. power_6.rst  Release 2.1: glitch power levers tried and kept
.. ============================================================================

=======
power_6
=======

Release 2.0.1 draws 137.61 mW of workload power with delays on the base (run power_5): sign-off's zero-delay
122.08 mW and 15.53 mW of glitch power. Release 2.1's aim is 130.0 mW on each revision. This run tried the levers
of the specification's section 16.6 in the unit glitch loop (``make unit-glitch``) and on the routed block, in the
order below, and kept two of them. Each routed figure comes from a layout at ``THREADS=8``, sign-off's
``--only parasitics,power`` on it, and ``make power-breakdown`` and ``power-breakdown-timed`` with those
parasitics. All figures are estimates on typical-corner models.

1 Layout-to-layout spread
=========================

Any change of the netlist moves the placement, and with it the clock tree and the repair. Between the layouts of
this run the tree builder made 1,614 to 2,003 clock buffers for the same sinks, and the clock buffers took 9.61 to
10.72 mW. Units whose RTL did not change moved by up to 0.6 mW of glitch power (the CFAR beams, 3.72 to 4.31 mW).
A lever is therefore judged in the unit loop first, where the unit is placed alone and the figure repeats exactly,
and its routed figure is read per unit.

2 Levers
========

The table gives each lever with its zero-delay power (sign-off's ``power_mw``) and glitch power on the routed
base, in mW. The first row is release 2.0.1.

==============================================  ==========  ======  ============  ======================
Layout                                          power_mw    Glitch  With delays   Kept
==============================================  ==========  ======  ============  ======================
Release 2.0.1 (run power_5)                     122.08      15.53   137.61        --
Carry-save rows in the FFT and magnitude        124.09      16.90   140.99        no
CFAR running sum in carry-save rows, shared     122.59      16.34   138.93        no
select register
Read rotation decoded a clock ahead             122.77      15.64   138.41        yes
Synthesis weighted for power, weight 1          121.95      15.13   137.08        no
Synthesis weighted for power, weight 10         121.86      15.36   137.22        no
Rotation and FFT stages moved                   122.30      12.95   135.25        yes
The same in the grown outline (release 2.1)     122.51      13.10   135.61        --
==============================================  ==========  ======  ============  ======================

Carry-save rows. The FFT's twiddle sums, its products with 1/sqrt(2) and its even beams, and the magnitude's two
candidate sums, were written as rows of full adders with one carry-propagate adder before each register, every
register unchanged. The two units' glitch power rose from 8.44 to 9.37 mW and their zero-delay power by 0.85 mW,
for 1,462 more cells. Synthesis builds every chain of sums and products as one adder tree with one carry network,
whatever order the RTL writes, and treats hand-written adder cells as plain logic, so the rows only added XOR gates.
In the unit loop the magnitude written with both candidate sums beside the compare and the select last gave the
same netlist, and the same 4.89 mW, as release 2.0.1's.

CFAR. The running sum's update in carry-save rows and one write position with a one-hot select register in the
CFAR control, shared by the eight beams, took the CFAR group in the unit loop from 15.20 to 15.80 mW at zero delay
and from 3.44 to 3.54 mW of glitch. The shared selects run across all eight beams every bin, and their wires
switch more than the eight Johnson counts that they replace. The lever was dropped, so the CFAR is release
2.0.1's.

Read rotation. A one-hot rotation register, loaded a clock ahead from the frame reader's bin, leaves only the
banks' arrival times to move a lane. On the routed block the read rotator's glitch power fell from 1.52 to 0.81
mW, as design review G4 asks it to be judged. Its zero-delay power rose from 4.09 to 4.47 mW in the final layout,
with 8 more flops.

Synthesis. Synthesis weighted for power with the workload's activity moved the whole block's glitch power by
-0.40 and -0.17 mW, within the spread of section 1, and added up to 2,400 cells (floorplan 54.3% at weight 10). A
shorter synthesis clock for the magnitude (5.0 and 3.5 ns) cut its glitch power in the unit loop from 4.89 to 4.66
and 4.40 mW, but its zero-delay power rose from 2.70 to 3.16 and 3.08 mW. Neither was kept.

FFT stages. The glitch power grows with the number of adders in series, so the FFT's registers were moved to end
one adder or product after the one before, the latency unchanged (specification section 6.1). The even half
passed its lane sums through stages 2 and 3 and added twice in stage 4, and the magnitude took the absolute values
in series with its compare. The unit loop gave these steps for the FFT with the magnitude.

=====================================================  ==========  ======
FFT and magnitude in the unit loop                     Zero-delay  Glitch
=====================================================  ==========  ======
Release 2.0.1                                          19.89       8.74
Even second butterflies in stage 2, beams in stage 3   19.89       8.05
and the even beams' absolute values in stage 4         19.82       7.31
and the odd half moved alike (kept)                    19.48       6.80
and the compare registered in stage 4                  19.52       6.67
or stage 4 holding one's complement and sign           19.50       6.52
=====================================================  ==========  ======

The last two save under 0.3 mW each for a new port between the units, and were not taken.

3 Release 2.1
=============

The table gives the standard-cell power of the base by class, in mW, from release 2.0.1's breakdown (run power_5)
and from release 2.1's final layout in this run. The macros take 63.17 mW in every column.

=====================  ==========  ======  ==========  ======
Class                  2.0.1       2.0.1   2.1         2.1
                       zero-delay  delays  zero-delay  delays
=====================  ==========  ======  ==========  ======
Clock tree and nets    9.68        9.68    10.24       10.24
Clock gates            0.58        0.65    0.58        0.65
Flop clock pins        14.30       14.29   14.68       14.67
Flops, other           12.18       17.64   11.74       16.91
Combinational cells    5.11        9.07    4.99        8.02
Data net switching     16.40       22.46   16.47       21.30
Leakage                0.01        0.01    0.01        0.01
Standard cells         58.27       73.80   58.70       71.80
=====================  ==========  ======  ==========  ======

By unit, in the same columns:

==================  ======  ======  ======  ======
Unit                2.0.1   2.0.1   2.1     2.1
==================  ======  ======  ======  ======
Spatial FFT         13.77   17.72   13.91   19.06
Magnitude           2.35    6.83    2.00    3.04
CFAR beams (8)      10.08   13.80   10.06   14.32
Read rotator        4.09    5.60    4.47    5.29
Frame reader        0.28    0.28    0.34    0.34
Repair buffers      6.45    7.43    6.39    7.34
Clock buffers       9.61    9.61    10.16   10.16
Bank pairs (8)      6.26    6.81    5.95    6.45
Hold buffers        0.70    0.70    0.70    0.70
Other units         4.70    5.02    4.72    5.10
==================  ======  ======  ======  ======

Glitch power falls from 15.53 to 13.10 mW. The magnitude stage gives up 3.45 mW and the read rotator 0.70 mW, and
the FFT takes on 1.19 mW with the absolute values and the longer stage 2. Against G3, the two levers add 44 flops
(FFT 1,200 to 1,236, frame reader 371 to 379) and 8,670 um^2 of cells at the floorplan. The zero-delay power rises
by 0.43 mW, of which the clock tree's 0.56 mW is the spread of section 1, within the 0.92 mW left below 123.0 mW.
The workload power with delays is about 135.6 mW, 5.6 mW above the aim of 130.0 mW, and release 2.0's budget of
123.0 mW stays missed with delays.

4 What remains
==============

The FFT (5.14 mW), the CFAR beams (4.25 mW), the repair buffers (0.96 mW) and the magnitude (1.04 mW) hold most of
the glitch power left. The FFT's stages now end one adder or product after the one before, so a further cut needs
a register inside a stage, which the latency of 22 cycles does not leave room for. The CFAR's running sum reads
three ten-input selects and adds them in one tree. Registering the selected cells a bin ahead would take 456 flops
that load every bin, about 1.7 mW of clock power, which the 0.49 mW left below 123.0 mW at zero delay cannot pay.
A register for their sum alone (176 flops, about 0.85 mW) would not fit either.

5 Not covered
=============

The stepping was not measured in this run; sign-off's run of release 2.1 measures both revisions. The slow and
fast corners were not simulated with delays.
