=====================================================
Run wide_1: first layouts of the wide-bank derivative
=====================================================

The derivative was synthesized (42,464 cells, 7,754 flops, 0.800 mm^2 with scan flops by unit), given its
floorplan of eight rows of two 256x64 banks and laid out at 7.407 ns, eight threads, with ``make VARIANT=wide
final``. Each trial is a full layout. Trials were judged at placement and after the tree by the layout's unit
pairs (ideal clocks at placement), routed trials by sign-off's ``--only slack,electrical`` on a configuration of
their own. The first trial's placement is in ``wide_1_first.png`` and the kept layout, routed, in ``wide_1.png``.

First placement
---------------

The floorplan came out as planned: core 2,472.00 x 1,765.26 um at 53.02% and 1.400:1, bank array 1,588.96 x
1,485.54 um, east column 683.36 um, south strip 279.72 um, channels 123.14 um and tier gaps 13.52 um on the row
grid. Placement met 7.407 ns by every unit pair (worst +0.048 ns in the FFT, bank read +0.445 ns) and the tree
kept it (bank read +0.410 ns, 2,119 hold buffers), but global routing overflowed in the third channel::

    [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 161% near (1008.0, 748.8) um.
    [WARNING GRT-1285] 1325 nets must cross the edge of the area from (216.0, 770.4) to (1785.6, 914.4) um, but at
    these settings the router counts 869 tracks across it

The read rotator takes the capture bits of all four channels and had settled in their middle, with the FFT behind
it: channel 3 held 1,856 read rotator, 1,284 FFT and 346 magnitude cells beside its banks' own logic, and channel 4
another 1,850 FFT cells.

Fences
------

Global placement can hold named units in a region (an OpenROAD group with its region). A region also keeps every
other cell out, which the first trials showed the hard way.

=====  ==============================================================  ==========  ======================================
Trial  Change                                                          Placement   Result
=====  ==============================================================  ==========  ======================================
1      none                                                            +0.048      channel 3 overflows
2      FFT, magnitude, CFAR, rotator and the units after them fenced   -1.315      CFAR spread along the south strip
       east of the banks and south of them
3      only the rotator, FFT and magnitude fenced there                -0.536      CFAR pushed into the west column
                                                                                   (10,051 cells) and the channels
4      writer and bank pairs fenced in the west column and the         -3.846      the write rotator, which synthesis
       channels, by name                                                           flattens into the top, left outside
5      4, and cells that drive fenced cells alone join the fence       -0.395      routed; kept as the base of 6 to 10
=====  ==============================================================  ==========  ======================================

Routed trials
-------------

Sign-off's extraction read the derivative's long nets far slower than the layout's own: the write path from the
west column to the far channels 0.64 ns slower, and a 3 mm net with twice the resistance. Slack and electrical
groups of sign-off, slow and fast corners:

=====  ===================================================  =======  =======  ===========  ===========  ========
Trial  Change                                               Layout   Setup    Hold         Slew over    Capture
                                                            setup                          1.2 ns       worst
=====  ===================================================  =======  =======  ===========  ===========  ========
5      fence of the write and bank logic                    +0.118   +0.058   -0.036 (1)   11, 1.572    322 um
6      5, and the read rotator in a 150 um strip of the     +0.176   -0.386   met          21, 1.869    --
       east column beside the channel ends
7      6, setup margin 0.3 ns, slew margin 30%              +0.362   +0.283   -0.003 (1)   26, 1.450    --
8      7, capture registers placed with their selects at    -0.623   -0.951   -0.064 (4)   --           --
       the DOUT pins
9      8, frame reader in the channel fence                 +0.173   +0.033   +0.100       0            44.0 um
10     9, nets over 500 um buffered by design repair        -1.996   --       --           --           --
=====  ===================================================  =======  =======  ===========  ===========  ========

Trial 5's capture registers stood up to 322 um from their pins (261 of 512 beyond 50 um), because the placement
step put only the bank outputs' loads at the pins, and on the wide banks those loads are the selects. Trial 8
followed the selects to the registers. That crowded the channels' pin rows, and the frame reader, left to the east,
stretched the read request from the writer to the banks to -0.95 ns; fencing the frame reader with the write and
bank logic in trial 9 mended it. Trial 10 buffered every net over 500 um and lost 2 ns on the long paths. The slew
and hold ECO of the stepping was tried on trial 7 at 7.407 ns: the layout's own extraction saw no slew to mend and
it touched 14 cells, so it was dropped. Trial 9 is kept (commit 46a7d57); its layout repeats exactly at eight
threads.

Clock tree
----------

The project's clock check on trial 9, with sign-off's extraction, found insertion 3.017 ns and skew 0.627 ns over
every sink, against 3.0 and 0.6 ns. The 7,713 register and bank clock pins arrive from 2.475 to 2.875 ns; both ends
are spare groups' clock gates that the tree builder left alone on a leaf buffer of their own (spare_18 at 3.017 ns
in the west column, spare_65 at 2.391 ns in the south strip). Three trials moved such gates onto other leaves after
the tree and dropped their own leaf buffers:

=====  ================================================  =========  =====  =========  ===========
Trial  Lone spare gates moved onto                       Insertion  Skew   Bank clock Port spread
                                                                           slew
=====  ================================================  =========  =====  =========  ===========
9      (kept, none moved)                                3.017      0.627  0.095      0.247
11     nearest leaf of ungated registers (46 moved)      2.924      1.319  0.464      0.229
12     nearest leaf of flops alone (46 moved)            3.299      0.833  0.097      0.494
13     leaf of flops within 80 um                        --         --     --         --
=====  ================================================  =========  =====  =========  ===========

Trial 11 put a gate on a bank's leaf and another on a clock gate's input leaf, which comes early by design; trial
12 gave some gates a leaf far away; trial 13 found no leaf that near and moved nothing. None was kept, and the miss
is listed as pending.

Power
-----

Sign-off's power at full load on trial 9 is 108.14 mW, of which the banks 31.32 mW and the standard cells
76.82 mW. The bank power check counts 4 reads and 4 writes a clock over the sixteen banks and prices them with the
macro's Liberty energies at 64.25 mW (power_mw 141.07 mW with it), twice sign-off's figure, because sign-off weighs the clock's Liberty
conditions as independent pin duties. The standard cells draw 9.83 mW more than release 3.0's base at 135 MHz:

==================  ==========  ==========  ======
Class, mW           3.0 base    Trial 9     Change
==================  ==========  ==========  ======
Repair buffers      6.25        10.78       +4.53
Clock tree          12.01       13.57       +1.56
Hold cells          0.48        1.62        +1.14
Slew buffers        0.46        1.22        +0.76
Writer              2.68        3.29        +0.61
Bank pair logic     5.65        7.16        +1.51
Read rotator        4.98        3.82        -1.16
Banks (sign-off)    71.15       31.32       -39.83
Total               138.14      108.14      -30.00
==================  ==========  ==========  ======

Hold cells number 3,239 with 42,814 um^2, 4.19% of the routed standard-cell area and 5.2% of the floorplan's cell
area, against the plan's 2,400 cells and 4.8%.

Not checked here: the derivative's views, power with delays and idle power were left to the release run.
