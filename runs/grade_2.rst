=================================================
Run grade_2: the bank clock lead and 120 MHz power
=================================================

Run grade_1 left the base laid out for 135 MHz at 123.53 mW of ``power_mw`` at 120 MHz, over the aim of 123.0 mW
that every 120 MHz target keeps (release 2.1: 122.02 mW), and with 0.573 ns of skew against the limit of 0.6 ns.
This run found the cause, built the bank clock lead another way and kept the layout that met both. Each trial is
a full layout at eight threads (``make final``), judged by sign-off's ``--only parasitics,power`` at 8.333 ns and
``--only parasitics,timing`` at 7.407 ns on a configuration of its own. Bank offsets and skew come from sign-off's
extraction at the slow corner over the register and bank clock pins; the clock check, which also counts the spare
groups' clock gates, was run on the kept layout.

Cause
-----

Sign-off's power by instance at 120 MHz, release 2.1 against run grade_1's committed layout:

==================  =========================  =========================  ========
Class               Release 2.1                grade_1                    Change
==================  =========================  =========================  ========
Clock tree          1,814 cells, 9.888 mW      1,858 cells, 11.157 mW     +1.269
Flops               30.962 mW                  31.269 mW                  +0.307
Buffers, inverters  8.420 mW                   8.643 mW                   +0.223
Logic               8.846 mW                   8.516 mW                   -0.330
Banks               63.251 mW                  63.250 mW                  0.000
Total               122.02 mW                  123.53 mW                  +1.51
==================  =========================  =========================  ========

The tree grew: 302 leaf buffers of sg13g2_buf_8 against 200, and 148 sg13g2_buf_8 at the roots of the gated
branches against 84, all chosen by the tree builder itself (the clock tree stage's output already holds them).
The same layout with no bank lead drew 122.29 mW, with 10.035 mW in the tree, so the tree builder's skew on purpose
(the -0.33 ns latency on the bank clock pins that it builds as skew) cost about 1.1 mW.

Trials
------

==========  ==========================================  =======  =======  =======  ===========  =====  =====
Trial       Change                                      Power    Setup    Bank     Offsets      Skew   Bank
                                                        120 MHz  7.407    read                         slew
==========  ==========================================  =======  =======  =======  ===========  =====  =====
grade_1     tree builder builds the 0.33 ns lead        123.53   +0.140   +0.139   0.206-0.458  0.573  --
s12         tree aims at a 0.12 ns clock edge at the    126.90   --       --       --           --     --
            registers (``set_max_transition``)
s15         the same at 0.15 ns                         123.36   --       --       --           --     --
nolead      no lead                                     122.29   --       -0.008*  0.02-0.15*   --     --
bp          banks take the clock at their leaf          122.37   +0.017   +0.015   0.099-0.242  0.366  0.267
            buffer's input, which goes
cd16, cd4   pair's leaf buffer sg13g2_buf_16 (cd16)     123.45   +0.063   +0.101   0.173-0.407  0.633  0.056
            or kept (cd4); clock buffers ahead of       123.19   +0.016   +0.066   0.155-0.480  0.626  0.096
            the capture registers, 132 in 3 rounds
up16        pair's leaf buffer sg13g2_buf_16, moved     122.96   +0.131   +0.145   0.207-0.443  0.754  0.054
            one level up the tree, twice if short
lead        up16, no pair over 0.5 ns ahead of the      123.01   +0.053   +0.094   0.155-0.433  0.609  0.053
            latest other sink
loc         lead, moved buffer stands by the upper      122.79   +0.121   +0.198   0.268-0.472  0.560  0.176
            level's buffer, pairs past 0.33 ns weaker
loc2        loc at 0.45 ns, leaf buffers sg13g2_buf_8   123.18   +0.103   +0.190   0.231-0.489  0.505  0.102
            at least
loc4        loc, leaf buffers sg13g2_buf_8 at least     123.05   -0.026   +0.186   0.279-0.488  0.709  0.123
==========  ==========================================  =======  =======  =======  ===========  =====  =====

Power in mW, the rest in ns; * the flow's extraction. The skew of grade_1 is the clock check's. Outcomes:

- s12, s15: a slower aim at the registers also bounds the tree's inner nets, so the tree grew (2,644 buffers and
  3.13 ns of latency at 0.12 ns). Dropped.
- nolead: the cause above; the bank read misses at 7.407 ns.
- bp: the bank pins hang on the upper net's long wire, 0.267 ns of bank clock slew against the limit of 0.2 ns,
  and the upper net's own delay takes most of the lead. Dropped.
- cd16, cd4: each clock buffer costs about 7 uW at 120 MHz, as much power as the tree builder's lead, and the
  capture registers are among the latest sinks, so the skew rose one for one. Dropped.
- up16: one pair moved two levels and ran 0.44 ns ahead, setting the skew at 0.754 ns. Dropped.
- lead: the moved leaf buffer's long input wire loaded the upper net, and bank 0's address registers on a sibling
  branch arrived last at 2.48 ns. Dropped.
- loc: kept. The moved buffer's long wire hangs on its own strong output; three pairs went to sg13g2_buf_8 and two
  to sg13g2_buf_4 to trim offsets past 0.33 ns.
- loc2, loc4: the tighter budget and stronger buffers gave 0.505 ns of skew in loc2, but 227 hold buffers at the
  spectra writer's port registers took its power to 123.18 mW; loc4 missed setup on an interpolator path and a
  gated branch of the read rotator arrived at 2.445 ns. Both dropped.
- Power recovery by downsizing (``repair_timing -recover_power``) after the tree's repair, on the layouts of lead
  and loc with 0.3 and 0.1 ns of setup slack kept: no cell changed (123.07 and 122.99 mW, the difference being
  the rerun's placement). Dropped.

The layouts of lead, loc, loc2 and loc4 share one placement and one tree; they differ only in the lead and in what
repair and routing did after it, so their spread (122.79 to 123.18 mW, skew 0.505 to 0.709 ns, setup -0.026 to
+0.121 ns) is the layout's own spread around a design choice, not a trend.

Kept layout
-----------

Flow at commit 091d687 (the clock tree stage of specification section 3.4), reproduced byte for byte by ``make
final THREADS=8``. Sign-off's timing and power groups on it, and the project checks:

=======================================  =======================  =======================
Figure                                   grade_1 (committed)      grade_2
=======================================  =======================  =======================
Setup at 7.407 ns                        +0.140 ns                +0.121 ns (interpolator)
Bank read at 7.407 ns                    +0.139 ns                +0.198 ns
Hold, base, every corner and mode        +0.058 ns                +0.101 ns
Setup and hold at 8.333 ns               +1.066 ns                +1.047 / +0.101 ns
Stepping setup and hold at 8.333 ns      +1.067 / +0.026 ns      +1.047 / +0.081 ns
Stepping ECO, cells touched              41                       43 (0.08%), hold cells 1.80%
Bank offsets (planned)                   0.206-0.458 (0.33) ns    0.268-0.472 (0.25) ns
Skew over every sink (clock check)       0.573 ns                 0.584 ns
Insertion                                2.299 ns                 2.386 ns
Bank clock slew                          --                       0.176 ns
Port spread                              0.252 ns                 0.189 ns
power_mw at 8.333 ns                     123.53 mW                122.79 mW
power_mw at 7.407 ns                     138.97 mW                138.14 mW
Idle at 7.407 ns                         11.1%                    11.5%
Grade average, zero delay (aim 123.0)    --                       123.654 mW, missed
Grade average with delays (aim 130.0)    --                       135.964 mW, missed
=======================================  =======================  =======================

The clock check by tree level: trunk up to the gate inputs 1.294 to 2.386 ns, trunk up to the leaf inputs 1.561
to 2.175 ns, gate outputs 1.460 to 1.976 ns, sinks 1.802 to 2.386 ns (mean 2.196 ns). The earliest sink is bank 7 B
(1.802 ns, two levels up), the latest a spare group's clock gate (2.386 ns), and the latest register arrives at
2.362 ns. The grade's average is the 120 MHz power plus the idle share: 138.14 x 512 / 576 = 122.79 mW, plus 7.80 mW
x 64 / 576 = 0.87 mW, so the aim of 123.0 mW asks the base for about 122.1 mW at 120 MHz.

Weaknesses
----------

- The skew is 0.584 ns against 0.6 ns and the bank 7 clock slew 0.176 ns against 0.2 ns (a sg13g2_buf_4 leaf
  buffer at the end of a long wire). The budget bounds the banks on the placement's estimates, and the spare
  gates and the latest registers come 0.05 to 0.1 ns later after routing.
- 120 MHz power is 0.21 mW under its aim, inside the spread between layouts of about 0.4 mW.
- The interpolators' stage 2 to stage 3 path sets the 135 MHz setup slack and moved from -0.026 to +0.131 ns
  between trials.
