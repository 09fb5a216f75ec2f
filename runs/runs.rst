Runs
====

Each layout run that decided something is listed below with its commit and the
furthest stage it reached. Slacks are in ns. Setup is the worst slack of
``func`` at the slow corner and hold the worst over both modes and corners,
from sign-off where it ran and otherwise from the flow's last timing. Overflow
is counted against the real capacity of the global route, and the DRC count is
that of the detailed router. Each run has a record of the same name, except routes 4 to 6, which the
record of route 3 covers. The sign-off runs judged the layout of the route run
of the same flow: signoff_1 that of route 2, signoff_2 a clean rebuild with the
flow of route 4, and signoff_3 a clean rebuild with the flow of route 6, whose
verdict was SIGNOFF PASS.

===========  =======  ==========  =====  ====  =====  ========  ===  =========  ===========
Run          Commit   Stage       Setup  TNS   Hold   Overflow  DRC  Core mm^2  Utilization
===========  =======  ==========  =====  ====  =====  ========  ===  =========  ===========
placement_1  59a8450  placement   0.37   0.00  --     --        --   3.874      54.7%
route_1      77d59e2  GDS         0.77   0.00  0.05   0         0    3.800      55.3%
route_2      8068e48  GDS         0.76   0.00  0.03   0         0    3.800      55.3%
route_3      bf6c431  GDS         0.56   0.00  0.06   0         0    3.800      --
route_4      7201425  GDS         0.76   0.00  0.02   0         0    3.800      55.7%
route_5      23aa03b  GDS         0.74   0.00  0.03   0         0    3.800      55.8%
route_6      29fe534  GDS         0.79   0.00  0.11   0         0    3.800      55.9%
signoff_1    3a12713  sign-off    0.76   0.00  0.03   0         0    3.800      55.3%
signoff_2    f243cf7  sign-off    0.76   0.00  0.02   0         0    3.800      55.7%
signoff_3    31f7457  sign-off    0.79   0.00  0.11   0         0    3.800      55.9%
ir_1         008b065  sign-off    --     --    --     --        --   3.800      --
eco_0        008b065  sign-off    0.79   0.00  0.09   --        --   3.800      --
eco_1        6c73dfe  ECO         0.78   0.00  0.09   --        0    3.800      --
eco_2        bf57046  ECO         0.79   0.00  0.09   --        0    3.800      --
eco_3        7768c47  ECO         0.73   0.00  0.11   --        0    3.789      55.9%
signoff_4    d4c013a  sign-off    0.61   0.00  0.12   --        0    3.789      55.9%
signoff_5    e918295  release     0.61   0.00  0.12   --        0    3.789      55.9%
spares_1     8bb1446  sign-off    0.63   0.00  0.11   --        0    3.789      --
signoff_6    3d2895d  sign-off    0.74   0.00  0.05   --        0    3.789      56.4%
signoff_7    7db79bb  release     0.74   0.00  0.05   --        0    3.789      56.4%
metal_1      fc072af  sign-off    --     --    0.03   --        0    3.789      56.4%
metal_2      4875d7e  sign-off    0.75   0.00  0.02   --        0    3.789      56.4%
metal_3      34a43db  sign-off    0.77   0.00  0.06   --        0    3.789      56.4%
signoff_8    34a43db  sign-off    0.74   0.00  0.05   --        0    3.789      56.4%
signoff_9    866f135  release     0.79   0.00  0.07   --        0    3.789      56.4%
metal_4      d0c544f  sign-off    0.74   0.00  0.07   --        0    3.789      56.4%
signoff_10   d50e2b4  release     0.74   0.00  0.07   --        0    3.789      56.4%
signoff_11   e4acbd7  sign-off    0.54   0.00  0.11   --        0    3.800      56.2%
power_1      aa2a218  sign-off    0.73   0.00  0.04   --        --   3.800      --
power_2      149edf2  sign-off    0.76   0.00  0.11   --        --   3.870      56.2%
power_3      bf4a5f6  sign-off    0.69   0.00  0.11   --        --   3.800      57.2%
signoff_12   be69366  release     0.69   0.00  0.11   --        0    3.800      57.2%
power_4      cd231b2  sign-off    --     --    --     --        --   3.800      --
signoff_13   bf90207  release     0.69   0.00  0.11   --        0    3.800      57.2%
power_5      f2338d0  sign-off    --     --    --     --        --   3.800      --
proofs_2     416c478  RTL proof   --     --    --     --        --   --         --
power_6      05d3535  GDS         0.76   --    --     --        --   3.827      57.1%
signoff_14   ecf434f  release     0.88   0.00  0.11   --        0    3.827      57.0%
grade_1      2e33459  GDS         0.16   0.00  0.10   0         0    3.827      --
grade_2      091d687  GDS         0.12   0.00  0.10   0         0    3.827      57.3%
signoff_15   eb949a5  release     1.05   0.00  0.10   --        0    3.827      57.3%
wide_1       46a7d57  sign-off    0.03   0.00  0.10   0         0    4.364      57.5%
signoff_16   95de1e0  release     1.05   0.00  0.10   --        0    3.827      57.3%
bridge_1     6e39a56  RTL check   --     --    --     --        --   --         --
wide_2       a7548a7  sign-off    0.10   0.00  0.06   --        0    4.364      --
signoff_17   a7548a7  release     1.07   0.00  0.11   --        0    3.827      57.1%
===========  =======  ==========  =====  ====  =====  ========  ===  =========  ===========

Runs ir_1 and eco_0 to eco_3 were partial sign-off runs (``--only``) and list only what their checks gave. Run ir_1
judged the IR drop of the signoff_3 layout from the chip grid's feed points. The eco runs judged the automotive
stepping, whose hold column is taken at 60 ps of uncertainty. Run eco_0 measured the base layout against the
stepping's limits, eco_1 and eco_2 were the first ECO runs on it, and eco_3 ran the ECO on the layout of the RTL
changed at commit 7768c47. Run signoff_4 judged both revisions from a clean checkout, and its row gives the base.
The stepping's figures in that run are +0.73 ns setup and +0.11 ns hold at 60 ps. Run signoff_5 repeated it on
the release commit and added the release bars of both levels, with the same figures.

Run spares_1 judged the first layout with spare cells, built from the working tree after commit 8bb1446, at both
levels. Run signoff_6 judged release 1.1 from a clean checkout and recorded its figures, and compares them with
release 1.0. Its row gives the base, and the stepping's figures are +0.74 ns setup and +0.07 ns hold at 60 ps. Run
signoff_7 repeated it on release commit 7db79bb and added the release bars of both levels.

Runs metal_1 to metal_3 are the metal-only layouts of release 1.2, judged in part by sign-off; their rows give
the stepping's metal level, the stricter of the two, and utilization does not change in a metal-only change.
Run signoff_8 judged commit 34a43db from a clean checkout and was stopped after its metal levels failed the clock
slew (its row gives the base). Run signoff_9 judged release 1.2 at all four levels; its row gives the stepping's
metal level.

Run metal_4 laid out the metal revisions again after each change of the metal stage for release 1.2.1 and judged
the kept stage in part by sign-off (``--only``, then whole runs of both metal levels on the working tree, both
SIGNOFF PASS); its row gives the stepping's metal level. Run signoff_10 judged release 1.2.1 at all four levels from
a clean checkout and added the release bars of all four; its row gives the stepping's metal level.

A dash marks a figure that the run did not produce.

Run signoff_11 judged release 2.0's start, both levels, from a clean checkout; its row gives the base. Runs power_1
to power_3 judged the power levers by routed layouts and sign-off's ``--only power,slack`` (and ``electrical`` in
power_3); each row gives the layout that the run kept, the base at the base's limits.

Run signoff_12 judged release 2.0, both levels, from a clean checkout and added the release bars; its row gives
the base. Run power_4 simulated the workload with delays on the layouts of release 2.0 and its start, rebuilt
byte-identical, after sign-off's ``--only parasitics,power``; it gives power figures alone. Run proofs_1 holds the
proofs of release 2.0.1 and no layout, so it has no row. Run signoff_13 judged release 2.0.1, both levels, from a
clean checkout and added the release bars; its layout is release 2.0's, and its row gives the base.

Run power_5 measured the workload power with delays of release 2.0.1 on both revisions with the project's check,
on run signoff_13's layouts and parasitics, and tried the unit glitch loop on three units; it gives power figures
alone. Run proofs_2 holds the proofs of release 2.1's RTL against release 2.0.1's, the group proofs of the two changed
unit pairs and the composed release proof, run on release 2.1's RTL. It made no layout, so its row has no figures.
Run power_6 tried release 2.1's power levers on layouts of their own and kept two. Its row gives the final
layout, with setup from the flow's last timing, since sign-off ran only its parasitics and power checks there.
Run signoff_14 judged release 2.1, both levels, from a clean checkout and added the release bars; its row gives the
base.
Run grade_1 timed release 2.1 at the 135 MHz grade and laid the base out again for it; its row gives the layout
that it kept, timed at 7.407 ns by sign-off's timing groups.
Run grade_2 found the cause of the 120 MHz power rise in the tree builder's bank clock lead, built the lead after a
balanced tree instead, and kept the layout of trial loc; its row gives that layout, timed at 7.407 ns by sign-off's
timing groups.
Run signoff_15 judged release 3.0 at all three levels from a clean checkout and added the release bars; its row
gives the base at 120 MHz (setup at 135 MHz +0.12 ns).
Run wide_1 laid out the wide-bank derivative at 7.407 ns: its first placement, the fences that cleared the middle
channel, the routed trials and the clock tree trials. Its row gives the kept layout, judged by a whole sign-off run
of level ``linlithgow_bf_wide`` that failed only its record check, which has no row of the level before a run with
``--record``.
Run signoff_16 judged release 4.0 at all four levels from a clean checkout and added the release bars; its row
gives the base at 120 MHz, and the derivative's figures equal those of run wide_1's row.
Run bridge_1 ran the bridge reset check on release 4.0's and release 4.1's register port bridge and the RTL checks of
the change; it made no layout, so its row has no figures.
Run wide_2 laid both designs out again with the mended bridge and found three layout fixes; its row gives the
derivative's kept trial, judged by sign-off's slack and electrical groups (the base's kept trial: setup +1.07 ns,
hold +0.11 ns).
Run signoff_17 judged release 4.1 at all four levels from a clean checkout and added the release bars; its row
gives the base at 120 MHz (setup at 135 MHz +0.15 ns, derivative +0.10 ns).
