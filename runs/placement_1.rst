Placement 1: first placement of the full netlist
================================================

The netlist was synthesized from commit 59a8450 with ``INTERPOLATORS = 2`` and
the functional constraints (38,142 cells, 7,633 registers). The floorplan, scan
swap, first placement, chain stitching, timing-driven placement, design repair
and detailed placement ran in one pass, with ideal clocks at the slow corner.

1 Floorplan
-----------

The outline follows from the netlist. Every flop was swapped to
``sg13g2_sdfrbpq``, which added 110,795 um² to the standard cells.

.. code-block:: text

   scan swap: 7633 flops, 110795 um2 added
   floorplan: cells 778501 um2 with scan flops, banks 1275518 um2
   floorplan: core 2329.44 x 1663.20 um, aspect 1.401, utilization 53.02 %
   floorplan: bank array 1766.88 x 1024.38 um, east column 362.88 um, south strip 638.82 um

Both channels came out 122.4 um high and the gap between rows 2 and 3 12.78 um,
because each bank row is snapped down to the row grid. The floorplan check
passed with every core chain at 947 flops and the clk_cfg chain at 57.

2 Capture registers
-------------------

Without help the timing-driven placement left many capture registers far from
their SRAM outputs, since the read path had slack at ideal clocks and their
``Q`` side pulls them toward the read rotator. The Budgets section of the
specification puts them within 50 um of the pins. The placement script now puts
every load of an ``A_DOUT`` net, and the loads behind a buffer that the placer
added, just outside the halo at its pin before repair and legalization. The table compares the same netlist and floorplan.

=====================================  ===============  ==============
Figure                                 Without anchors  With anchors
=====================================  ===============  ==============
DOUT pin to capture register, median   40.8 um          13.2 um
DOUT pin to capture register, worst    308.3 um         43.9 um
Capture registers beyond 50 um         206 of 512       0 of 512
Worst bank read slack                  0.77 ns          0.89 ns
Worst setup slack                      0.40 ns          0.37 ns
=====================================  ===============  ==============

3 Scan enable
-------------

The timing-driven placement and design repair had hung the 7,733 ``SCE`` pins
of ``scan_en`` (flops and clock gates) on a tree 29 levels deep, with every
fanout at 8 or below. The placement script now takes
that tree out after the timing-driven placement and builds one of its own, in
groups of eight taken in location order. The new tree holds 1,106 buffers in 4
levels below the port, and the setup figures did not move.

4 Timing
--------

Setup in ``func`` at the slow corner, with the 5% derates and 250 ps of
uncertainty from the constraints, met with no negative slack. Repair left no
slew, capacitance or fanout violation, and the utilization after repair is 54.7%.

.. code-block:: text

   worst slack max 0.37
   tns max 0.00
   Design area 2111309 um^2 54% utilization.

The ten worst paths end in the interpolator divider and the CFAR compare and
reference sum. They are listed below.

=============================================================  ========
Endpoint                                                       Slack
=============================================================  ========
gen_interpolator[0].u_angle_interpolator.stage4_quotient[0]    0.368 ns
gen_cfar[1].u_cfar_beam.detect                                 0.550 ns
gen_cfar[7].u_cfar_beam.detect                                 0.572 ns
gen_cfar[2].u_cfar_beam.detect                                 0.668 ns
gen_cfar[5].u_cfar_beam.reference_level[11]                    0.729 ns
gen_cfar[5].u_cfar_beam.reference_level[13]                    0.729 ns
gen_cfar[1].u_cfar_beam.reference_level[13]                    0.735 ns
gen_cfar[5].u_cfar_beam.reference_level[9]                     0.736 ns
gen_cfar[1].u_cfar_beam.reference_level[4]                     0.742 ns
gen_cfar[3].u_cfar_beam.detect                                 0.744 ns
=============================================================  ========

The worst path starts at ``stage3_divisor[1]`` of the same interpolator and
passes 48 cells. The Budgets section of the specification expects at least
2 ns of slack outside the bank read at placement, so these paths fall short of
that and are the first to watch once the clock tree adds skew.

5 Not checked
-------------

The clock tree, hold, global routing and congestion in the channels and the
west column were not run. The early sign-off run on the placed DEF was not
made either. Because ``scan_en`` is held constant in both modes, no slew is
computed on its tree at placement, so its upper nets were judged only by their
fanout.

.. image:: placement_1.png
   :width: 600
