.. ============================================================================
.. metal_3.rst  Clock timing, ordering and names of the metal stage
.. ============================================================================

=======
metal_3
=======

The faults of run metal_2 were mended in the metal stage, and each version was laid out into a scratch folder and
judged by sign-off's slack and electrical checks (``--only``, with the layout folder given by ``-D layout=``) and by
the project's clock check on the flow's parasitics.

- A spare gate's clock joins the leaf with room, within 250 um, whose arrival brings the new flops nearest the
  middle of a 0.45 ns window below the latest ``clk_core`` sink, and pairs of free inverting spares (inverters, and
  NORs and XNORs with their other input on the group's tie) between a gate and its flops delay them further where
  they still come early.
- Clocks and constants are joined first, then the clock delays, the scan links, the slew pass and last the scan
  enable and reset branches, so that the scan links' load counts in the slew pass and the branches take only the
  group buffers left.
- Hold cells and clock delays lie within the planned 250 um reach; a trial with 400 to 500 um made the clock
  arrive up to 3.1 ns and the delay nets slew at 1.1 ns.
- A spare tie net that lost every load is removed and its tie output left open, and new nets take no bus
  brackets in their names.

============================================  ============  ============  ============
Figure (stepping's metal level unless named)  metal_2       trial 3       final
============================================  ============  ============  ============
Skew over every clk_core sink, flow's SPEF    0.759 ns      0.507 ns      0.506 ns
Sign-off pins over 0.9 ns                     0             4 (0.907 ns)  0
Sign-off setup / hold                         +0.753/+0.018 +0.765/+0.059 +0.766/+0.060
Flow's worst slew on a touched net, base      0.93 ns       0.89 ns       0.90 ns
============================================  ============  ============  ============

Trial 3 had the clock timing but the old order, so the scan links that followed the slew pass loaded one register
flop's output past its reach (``spare_10_a22oi_1_0/A1`` at 0.907 ns). The final order fixed it.
