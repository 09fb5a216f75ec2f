.. ============================================================================
.. power_4.rst  Release 2.0.1: workload power with delays
.. ============================================================================

=======
power_4
=======

Release 2.0's power figures come from zero-delay activity, in which every net of the workload switches at most
once a clock. This run simulated the whole workload on the routed base netlists of release 2.0 (layout of commit
be69366, rebuilt at commit cd231b2 with byte-identical DEF and netlist) and of its start (commit e4acbd7) with
delays, and computed power from that activity at the typical corner in OpenROAD (``make power-breakdown-timed``).
Each layout's parasitics and workload window came from sign-off's ``--only parasitics,power`` on the same layout,
which gave ``power_mw`` 122.08 and 130.31 mW, as in runs signoff_12 and signoff_11.

The SDF was written at the typical corner from sign-off's typical extraction. The simulator annotated all 46,244
cells of release 2.0's netlist, and the first run showed no delay at all: the SDF leaves the typical field of
each triple empty, which the simulator read as zero (Tools, section 5), so the max field, which holds
the same corner, is taken. The bench changes inputs at the port's clock edge, so every data input is delayed by
3.0 ns. At the typical corner clk_core reaches the registers 1.18 to 1.50 ns after the port and clk_cfg 0.27 to
0.31 ns, so 3.0 ns lies after every register's edge and within the port budgets (3.3 ns and up after the mean
arrival). The workload passed on both netlists with delays (``BENCH PASS``), the report-only timing checks counted
0 violations, and the whole run took 6 minutes a layout at four threads.

1 Results
=========

The table gives the standard-cell power of the load window in mW, from the same engine, without and with delays.
The macros take 63.17 mW in every column.

=====================  ==========  ==========  ==========  ==========
Class                  Start       Start       2.0         2.0
                       zero-delay  delays      zero-delay  delays
=====================  ==========  ==========  ==========  ==========
Clock tree and nets    12.48       12.48       9.68        9.68
Clock gates            0.26        0.33        0.58        0.65
Flop clock pins        19.93       19.92       14.30       14.29
Flops, other           12.81       17.39       12.18       17.64
Combinational cells    4.98        8.33        5.11        9.07
Data net switching     16.03       22.10       16.40       22.47
Leakage                0.01        0.01        0.01        0.01
Standard cells         66.50       80.57       58.27       73.80
With the macros        129.67      143.74      121.44      136.97
=====================  ==========  ==========  ==========  ==========

Delays add 14.07 mW to the start and 15.53 mW to release 2.0. Added to sign-off's figures, the workload power with
delays is about 144.4 mW at the start and 137.6 mW in release 2.0, so release 2.0 saves 6.8 mW with delays
against 8.2 mW without. The aim of 123.0 mW is missed by about 14 mW with delays. The figure is an estimate: it
rests on the typical corner's models alone, counts every glitch as a full transition with the Liberty energy of
one, and inherits the simulator's inertial delays, which remove pulses shorter than a cell's delay. The idle window
is the same with and without delays (6.35 mW in release 2.0), because nothing but clocks switches then.

The units that gain most are given in the next table, in mW.

==================  ==========  ==========  ==========  ==========
Unit                Start       Start       2.0         2.0
                    zero-delay  delays      zero-delay  delays
==================  ==========  ==========  ==========  ==========
Spatial FFT         13.69       17.73       13.77       17.72
CFAR beams (8)      15.97       17.33       10.08       13.80
Magnitude           2.38        7.02        2.35        6.84
Read rotator        3.83        5.56        4.09        5.60
Repair buffers      5.91        7.42        6.45        7.43
Bank pairs (8)      6.34        6.84        6.26        6.81
==================  ==========  ==========  ==========  ==========

2 Sources of glitch power
=========================

Four units carry 91% of release 2.0's added power. Each is a chain of carry-propagate logic inside one clock, in
which later stages see the earlier ones settle bit by bit. The lever named for each was not tried in this run.

- Magnitude stage, +4.49 mW (logic 3.25, ``out_magnitudes`` 1.24). Each beam negates both parts, compares the
  absolute values, selects, multiplies the smaller by 3 and adds, five carry chains in series. A register behind
  the absolute values splits the chain in two. The stage's latency then grows by one clock, which the two spare
  cycles of the latency budget (section 11.5 of the specification) allow.
- Spatial FFT, +3.95 mW (logic 2.00, stage and output registers 1.95). The twiddle sums of stage 1, the
  multiplication by the square root of one half in stage 2, and the butterflies of stages 3 and 4 add shifted
  copies in series. Carry-save sums with a single carry-propagate adder at each register remove most of the
  ripple.
- CFAR beams, +3.72 mW (logic 2.69, ``running_sum`` 0.89, ``reference_level`` 0.11). The new running sum adds the
  input and subtracts and adds three ten-input selects in one chain, where the start's adder tree glitched for
  1.35 mW. Taking the three selected cells into registers a bin ahead, and the sum in carry-save form, leaves one
  adder between registers.
- Read rotator, +1.52 mW (logic 0.84, ``beat_pixels`` 0.68). The rotation selects switch with the bin while the
  banks' capture registers switch, so each output can move twice. A rotation decoded into a register a clock
  ahead gives selects that are settled at the edge.

The repair buffers gain 0.97 mW, all on nets of these four units, and fall with them.

3 Idle check
============

The idle power check computed power in the layout tool, which gave ``sg13g2_sdfrbpq_1`` 28% less internal power than
OpenROAD and sign-off for the same pin activity and slews. It now runs the shared instance power script in OpenROAD,
at the slow corner with sign-off's slow extraction, and takes the pins' activity from the zero-delay netlist run as
before. On release 2.0's base the standard cells take 49.17 mW in the load window and 5.27 mW in the idle window,
so idle is 10.7% of full load, against 10.3% from the layout tool in run signoff_12 and 10.9% in the breakdown at
the typical corner. The self-test holds all 233 clock gates open and must exceed the limit of 15%, which it does
at 71.7%.

4 Not covered
=============

The stepping was not simulated with delays. Its ECO touches 54 instances, none of them in the units above. The
slow and fast corners were not simulated with delays. The reset arcs of the SDF (7,548 rows that the timer leaves
out) carry no delay, and resets do not switch in the load window.
