.. ============================================================================
.. power_3.rst  Release 2.0, attempt 3: outline and placement density
.. ============================================================================

=======
power_3
=======

The levers of runs power_1 and power_2 together (commit 149edf2) laid out at 122.73 mW, under the aim of 123.0 mW,
but the floorplan, sized for 53% utilization, grew by the 2,000 cells of the CFAR rings to a die of 2,347.20 x
1,685.88 um (3,957,000 um^2), over the specification's die area goal of 3,920,000 um^2 and beside the outline that
the release is to keep. The floorplan now keeps release 2.0's start core of 2,305.92 x 1,648.08 um, and its
utilization rises to 53.9%, inside 53% +/- 2.

In the smaller core the repair buffers grew from 5.91 to 6.69 mW and the hold buffers from 0.71 to 1.07 mW, and
``power_mw`` came to 123.24 mW. The breakdown of that layout (``build/power_breakdown/a4_base``) gave the data nets
16.51 mW and the repair buffers, nearly all of it the switching of their long nets, 6.69 mW, so the third lever is
the wire of the data nets: a placement density of 0.65 in place of 0.60 packs each unit's logic closer.

=======================================  =========  =========  ============  ============  =============
Layout (base)                            power_mw   std cells  setup (slow)  hold          die (um^2)
=======================================  =========  =========  ============  ============  =============
Start (run signoff_11)                   130.31     67.06      +0.535 ns     +0.107 ns     3,886,321
Levers of power_1 and power_2            122.73     59.48      +0.761 ns     +0.107 ns     3,957,091
Start outline kept, density 0.60         123.24     59.99      +0.583 ns     +0.082 ns     3,886,321
Start outline kept, density 0.70 [1]     122.82     59.57      +0.440 ns     +0.097 ns     3,886,321
Start outline kept, density 0.65         122.08     58.83      +0.691 ns     +0.114 ns     3,886,321
=======================================  =========  =========  ============  ============  =============

[1] Laid out with four threads; the others with eight. The density 0.65 layout came out the same with four and
with eight.

Density 0.70 gave less and cost setup (+0.440 ns), so 0.65 was kept. Its stepping gave 122.11 mW, setup +0.691 ns
and hold +0.094 ns at 60 ps. Sign-off's ``power``, ``slack`` and ``electrical`` passed on both revisions of the kept
layout. The project's floorplan, clock, utilization and ECO budget checks passed on it: 51 spare groups placed by
the same rules (53 in the start, since fewer logic cells lie beyond the lattice's reach), the clock reaching all
51 spare gates, insertion 2.323 ns and skew 0.314 ns, bank clock slew 0.101 ns, and the stepping's ECO touching 54
instances (0.11%) with hold cells at 2.07% of the standard-cell area. The stepping's ECO on the layout of the
second row touched 52 instances (0.11%), with hold cells at 1.97%. It was not run on the density 0.70 layout.
