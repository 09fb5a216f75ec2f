=======================================
Run grade_1: the base at 135 MHz
=======================================

Release 2.1's routed base (commit ecf434f, run signoff_14) was timed at 7.407 ns with sign-off's timing groups
(``signoff run signoff/linlithgow_bf_135.toml --only timing``), and the base was then laid out again for the grade.
Every figure below comes from sign-off's extraction at the slow corner unless it is marked as the flow's.

Measurement
-----------

At 7.407 ns release 2.1 missed setup by 0.046 ns on 34 endpoints and held hold at +0.106 ns::

    fail setup/func/slow_1p08V_125C: -0.046462 ns (at least 0), gen_cfar[2].u_cfar_beam.position[3]$_DFF_PN0_/Q
      to gen_cfar[2].u_cfar_beam.running_sum[21]$_DFF_PN0_/D; 34 of 15864 endpoints miss, by 0.6576 ns in all

The worst slack of each group, from the report of setup slack by unit pair (``flow/path_groups.tcl``), is given in
the table.

===================================  ==========  ==========================================================
Group                                Slack (ns)  Worst path
===================================  ==========  ==========================================================
CFAR beams                           -0.047      position to running sum, 2 endpoints failing
Bank read                            -0.028      bank 5 A, SRAM to capture register, 32 endpoints failing
Spatial FFT to magnitude             +0.071      absolute value to magnitude
Spatial FFT                          +0.074      stage 1 twiddle to stage 2
CFAR control to CFAR beams           +0.084      scale to detect
Interpolators                        +0.109      stage 2 divisor to stage 3 remainder
Read rotator to spatial FFT          +0.237      beat pixels to stage 1
Capture to read rotator              +5.890      capture register to beat pixels
East edge (``det_ready``)            +0.645      to the FIFO count
Register port, clk_cfg to clk_core   +6.232      command to access register, 7.0 ns bound
Register port, clk_core to clk_cfg   +6.057      read data to response, 7.0 ns bound
===================================  ==========  ==========================================================

The bank read launched at 2.405 ns (late) at the bank's clock pin and was captured at 2.184 ns (early) behind the
capture gate, so the bank ran about 0.1 ns behind its capture registers, with 6.762 ns of SRAM clock-to-output.

Closure steps
-------------

The layout now takes the 135 MHz constraints (the flow's ``layout_clock_period``), and the stepping's ECO keeps
120 MHz. The table lists each step that decided something.

====  ===========================================  =========  =====  ==========  ================================
Step  Change                                       Bank read  Skew   Worst path  Outcome
====  ===========================================  =========  =====  ==========  ================================
1     buffer per bank clock pin, fed from a tree   +0.092 *   0.827  +0.091 *    dropped: the feed nets slowed,
      net upstream with the planned arrival                                      offsets 0.10 to 0.58 ns
2     tree builds a -0.30 ns latency on the bank   +0.199     0.440  +0.199      offsets 0.27 to 0.38 ns
      clock pins as skew
3     the same at -0.36 ns                         +0.376 *   0.684  +0.206      dropped: skew over the limit
4     the same at -0.33 ns                         +0.239     0.485  +0.165      kept
====  ===========================================  =========  =====  ==========  ================================

Figures marked * are the flow's extraction. In step 1 each bank's new buffer loaded a tree net that a weak buffer
drove (clknet_7_6_0 behind a sg13g2_buf_2 with ten loads), and every register under that net arrived up to 0.3 ns
later, so the skew reached 0.827 ns. Steps 2 to 4 leave the tree to the tree builder, which takes a latency set
on a clock pin as skew to build and then removes it; the placement sees the same latency, since its clocks are
ideal. The offsets it builds vary with the tree by about 0.1 ns, and at 0.36 ns one bank ran 0.54 ns ahead while a
spare clock gate arrived last, so 0.33 ns was kept.

Step 4 at 7.407 ns by group: interpolators +0.164, bank read +0.239, spatial FFT +0.264, FFT to magnitude +0.276,
CFAR +0.292, read rotator to FFT +0.528, ``det_ready`` +0.551. Hold +0.099 ns. The clock check on sign-off's
extraction gives insertion 2.331 ns, earliest arrival 1.846 ns at a bank, skew 0.485 ns, bank offsets 0.318 to
0.447 ns against 0.33 planned, bank clock slew 0.093 ns and port spread 0.132 ns. The stepping's ECO on this base
touched 37 cells and left setup at +1.091 ns and hold at +0.088 ns at 120 MHz. The grade's idle check gave 11.1%
of full load (limit 15%).

Clock insertion between releases 2.0.1 and 2.1
----------------------------------------------

Release 2.0.1's layout was rebuilt at bf90207 and compared with release 2.1's by tree level on the flow's
extraction. Every sink moved later by about the same amount while the clock gates and the leaf stage did not change
(gate delay 0.175 and 0.173 ns, leaf stage 0.187 and 0.184 ns). The rise sits in the trunk: a sg13g2_buf_4 in
place of a sg13g2_buf_16 at the second level (+0.126 ns), more single-fanout balancing buffers (1.11 to 1.68 a path,
+0.094 ns) and one more level (9.11 to 10.02 buffers a path, +0.058 ns). The grown outline, the read rotation
register, the spare groups, the leaf clustering and the post-route slew repair were each ruled out by rebuilding
the tree without them. Taking three sinks of 7,500 off the clock on a fixed placement moved the tree's latency by
up to 0.48 ns in either direction, so the rise is the tree builder's spread rather than a design change.

Not run
-------

No full sign-off run and no release run were made on this layout, so the grade's power checks (average power at
one frame per 576 cycles, with and without delays), sign-off's power at 7.407 ns, IR drop at 135 MHz and the 120 MHz
levels' full checks have no figures yet. The base at 120 MHz was timed on the layout of step 2 only (+1.125 ns).

The layout above was made with spare groups placed for 235 um of reach. CI's placement at four threads then left a
repair buffer 255.2 um from every group, which fails the floorplan check's limit of 250 um, so the groups are now
placed for 230 um (59 groups, worst 230.0 um in the same placement). That changes the layout, and the committed
flow's layout was measured again on sign-off's timing and power groups and the clock check:

======================================  ==================  ==================
Figure                                  Groups for 235 um   Groups for 230 um
======================================  ==================  ==================
Setup at 7.407 ns                       +0.165 ns           +0.140 ns
Bank read at 7.407 ns                   +0.239 ns           +0.139 ns
Hold, base                              +0.099 ns           +0.058 ns
Setup at 8.333 ns                       --                  +1.066 ns
Stepping setup and hold at 8.333 ns     +1.091 / +0.088 ns  +1.067 / +0.026 ns
Stepping ECO                            37 cells            41 cells
Bank offsets (planned 0.33 ns)          0.318 to 0.447 ns   0.206 to 0.458 ns
Skew over every sink                    0.485 ns            0.573 ns
Insertion                               2.331 ns            2.299 ns
Port spread                             0.132 ns            0.252 ns
power_mw at 7.407 ns                    138.85 mW           138.97 mW
power_mw at 8.333 ns                    123.43 mW           123.53 mW
======================================  ==================  ==================

The tree builder's spread moves the bank offsets by 0.25 ns between two layouts that differ only in the spare
groups, and the skew comes within 0.03 ns of its limit, so the planned lead alone does not hold the skew with margin.
The grade's average power was measured on the first layout only (124.27 mW at zero delay, 136.80 mW with 14.11 mW
of glitch power at full load, against 123.0 and 130.0 mW).
