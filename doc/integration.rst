.. ============================================================================
.. integration.rst  Notes for placing the block in the chip
.. ============================================================================

===============================
Linlithgow-BF Integration Notes
===============================

-------
1 Block
-------

``linlithgow_bf`` is a hard block with sixteen SRAM macros inside it. It sits between the range FFT, which abuts its
west edge, and the point-cloud packer, which lies across the core from its east edge. It has one supply pair, VDD
and VSS, and two clocks. The core lies inside margins of 10.08 um at the east and west and 11.34 um at the north
and south. Its outline follows the synthesized netlist, as derived in the Linlithgow-BF Beamformer Specification,
section 11.1, and the core of the routed runs is given in section 13.2 of that document. The LEF view of each
hand-off gives the final size. The base revision and the automotive stepping share the outline, the pins and the
clock tree, and the stepping differs only by a timing ECO.

The wide-bank derivative of release 4.0 is a separate block with the same ports and function, on sixteen 256x64
macros, and section 11 gives its own outline, clock and views.

------
2 Pins
------

2.1 West edge
~~~~~~~~~~~~~

The spectra pins lie on Metal3 along the west edge beside the two bank tiers. They are ordered by bit, with bit i
of the eight lanes side by side, for the reason given in the Linlithgow-BF Beamformer Specification, section 10.2.
The range FFT should present its outputs in the same order so that the bus runs straight. From south to north the order is as follows.

===================  =========================================================================================
Position from south  Pins
===================  =========================================================================================
0 to 7               ``spec_data[0]``, ``spec_data[32]``, ``spec_data[64]``, and so on to ``spec_data[224]``
8i to 8i+7           ``spec_data[i]``, ``spec_data[32+i]``, and so on to ``spec_data[224+i]``, for i = 0 to 31
248 to 255           ``spec_data[31]``, ``spec_data[63]``, and so on to ``spec_data[255]``
256 to 257           ``spec_valid``, ``spec_chirp_start``
258 to 260           ``spec_pixel[0]`` to ``spec_pixel[2]``
261 to 266           ``spec_bin[0]`` to ``spec_bin[5]``
===================  =========================================================================================

The sideband pins follow the last data bit at the north end, beside tier 1. Their nets to the lower tier are
longer but have ample slack. The 267 pins are spread evenly beside the tiers, from the halo of the lower tier to a
keep-out at the north-west corner, at a pitch rounded down to a whole number of routing tracks. The LEF view
gives their positions.

2.2 East and south edges
~~~~~~~~~~~~~~~~~~~~~~~~

The detection pins (``det_valid``, ``det_ready`` and ``det_data``) lie on Metal3 along the east edge, south of the
banks and beside the output register. The clocks, resets, register port and test pins lie on Metal2 along the
south edge under the east column. The pin placer orders the pins within these two groups, and the LEF view gives
their positions.

------------------------
3 Clocks and port timing
------------------------

The block's clocks are listed below.

============  ===============  ====================================  ======================
Clock         Source           Operation                             Scan shift
============  ===============  ====================================  ======================
``clk_core``  pixel ADC clock  120 MHz                               25 MHz from the tester
``clk_cfg``   register master  25 MHz, asynchronous to ``clk_core``  25 MHz from the tester
============  ===============  ====================================  ======================

The clock tree of ``clk_core`` is built inside the block from a pin on the south edge. Its insertion delay is in the
Liberty view and stays within the specification's limit. The port budgets are those of the Linlithgow-BF
Beamformer Specification, section 13.1. They count from the mean clock arrival at the block's port registers, so the
chip must balance its launch and capture registers against that arrival. The block was timed with its clock
inputs driven by ``sg13g2_buf_8``, other inputs by ``sg13g2_buf_2`` and each output loaded with 20 fF.

The base revision is also graded for ``clk_core`` at 135 MHz (7.407 ns), for a pixel ADC of up to 135 MS/s, from
the same GDS and netlist. The port budgets in ns and the register port's 20 ns of ``clk_cfg`` stay, and the
crossing and reset bounds are 7.0 ns in place of 8.0 ns. The module's thermal budget is that of the 120 MHz part, so
a 135 MHz part must keep its average frame rate: at most one frame every 576 ``clk_core`` cycles (4.267 us) on
average, with frames back to back allowed in bursts. A frame then takes 512 cycles and the block is idle for the
other 64, and its average power is (512 x full load + 64 x idle) / 576. The stepping is graded at 120 MHz only. From
release 4.1 the grade's zero-delay average meets the budget on sign-off's bank pricing; on counted bank accesses, and
with delays, it does not (Linlithgow-BF Beamformer Specification, sections 16.7 and 17.3).

---------------------
4 Resets and start-up
---------------------

Both resets are active low and may be asserted at any time without regard to the clocks. They are released through
synchronizers inside the block. ``rst_cfg_n`` also clears a part of the bridge in the ``clk_core`` domain
synchronously, so ``clk_core`` must run while ``rst_cfg_n`` is low, and the pulse must meet the minimum width of the
Linlithgow-BF Port and Register Interface, section 6.2. A start-up runs as follows:

1. Start both clocks and hold ``rst_core_n`` and ``rst_cfg_n`` low. In operation ``scan_en`` and ``test_mode``
   are tied low.
2. Release both resets, in either order.
3. Write CFAR_SCALE, MAGNITUDE_THRESHOLD and NOISE_FLOOR.
4. Write 1 to CONTROL. Frames begin at the next chirp start.

A ``clk_core`` reset alone clears the configuration as well, so steps 3 and 4 must be repeated after it. A
``clk_cfg`` reset alone leaves the configuration and the datapath running. During scan flyback and eye-safety off
time no spectra arrive, and the block's clock gates hold the datapath still without any register write.

---------------
5 Register port
---------------

The register port is a request and acknowledge handshake in the ``clk_cfg`` domain. The master sets the command,
raises ``cfg_req`` and holds both until ``cfg_ack``, then lowers ``cfg_req``. Read data is valid only in the
``cfg_ack`` cycle. The cycle counts, the register map and the outcome of each collision are in the Linlithgow-BF
Port and Register Interface, sections 4, 5 and 7. The master must not give up on an access that has not been
acknowledged. If it has to, it must reset the port with ``rst_cfg_n``, after which a write may or may not have been
done.

Software reads a drop counter and then clears it with a write. Events that fall between the read and the clearing
write are lost, and a counter that is left alone saturates.

------
6 Scan
------

Full scan uses nine chains, and each chain stays in one clock domain, so none needs a lockup latch. The chains are
stitched by location in the layout, and the hand-off netlist gives their order. The chains are listed below. The
core chains share the 7,446 scan flops of release 2.0, less the 57 of the ``clk_cfg`` domain, so each holds 923 or
924, as the floorplan check counts them on the routed netlist.

======  ================================  ==================================  ============  ========
Chain   Input                             Output                              Clock         Flops
======  ================================  ==================================  ============  ========
0 to 7  ``scan_in[0]`` to ``scan_in[7]``  ``scan_out[0]`` to ``scan_out[7]``  ``clk_core``  923 or 924
8       ``scan_in[8]``                    ``scan_out[8]``                     ``clk_cfg``   57
======  ================================  ==================================  ============  ========

In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz. In capture, ``scan_en`` is 0 and
``test_mode`` stays 1, which bypasses the reset synchronizers so that the tester controls both resets directly.
The clock gates are transparent while ``scan_en`` is 1. The SRAMs are not in the chains, and their BIST pins are
tied inactive inside the block, so the banks can be tested only through the functional path.

----------
7 Supplies
----------

7.1 Block grid
~~~~~~~~~~~~~~

The block has one supply pair, VDD and VSS. The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins are tied to VDD and their
``VSS!`` pins to VSS. The grid is built on the layers below, with widths and pitches in um and each pitch taken
between stripes of one net.

=========  ==============  =====  =====  ===================================================================
Layer      Direction       Width  Pitch  Extent
=========  ==============  =====  =====  ===================================================================
Metal1     east to west    0.44   row    rails along every standard cell row
Metal5     east to west    2.0    20     over each bank only, across the bank's Metal4 supply straps
TopMetal1  north to south  2.2    75.6   the whole core height, as the block's supply pins
=========  ==============  =====  =====  ===================================================================

The VSS stripes on TopMetal1 lie at x = 23.68 + 75.6k um and the VDD stripes 37.8 um east of them, which gives 31
VSS and 30 VDD stripes. No Metal5 runs over the standard cells. The Metal1 rails join the TopMetal1 stripes
directly, through stacked vias from Metal1 to TopMetal1 where they cross. The bank stripes join the banks' Metal4
straps below them and the TopMetal1 stripes above them. In the 60 um gap between the second and third bank
columns the regular VDD stripe falls in the halo of the third column and misses the rows, so the grid generator
adds three short VDD stripes down the middle of the gap (x = 1093.58 um) beside the bank rows. The block uses
Metal1 to Metal5 for signals and Metal1 to TopMetal1 for its grid.

7.2 Chip grid
~~~~~~~~~~~~~

TopMetal2 belongs to the chip, which may route over the block on that layer only. The chip reaches the block only
where its TopMetal2 straps cross the TopMetal1 stripes, through TopVia2 arrays that it places itself. Sign-off of
the block assumes the chip grid below, measured from the block's south edge.

=================  ====================================================================
Item               Assumed value
=================  ====================================================================
Layer              TopMetal2, east to west, across the TopMetal1 stripes
Strap width        10 um
Pitch, one net     100 um
VDD strap centres  25 um above the south edge, then every 100 um
VSS strap centres  75 um above the south edge, halfway between the VDD straps
Straps             17 VDD and 16 VSS
Feed points        519 on VDD and 496 on VSS
=================  ====================================================================

A strap of 10 um is five times the layer's minimum width. It holds a column of five TopVia2 cuts over each 2.2 um
stripe, about 0.44 ohm, which at the average current of a VDD crossing (0.21 mA) drops 0.1 mV on the chip's side of
the feed point.

Sign-off holds each net at its supply at one point per crossing, on the stripe's centre line and in the middle of
the strap. Where a strap only clips the end of a short VDD stripe, the overlap must hold at least one TopVia2 cut
and its enclosure (2 um). The points are taken from the final DEF by ``make feed-points`` and kept in
``signoff/feed_points.toml``, which the sign-off configuration includes. ``make feed-points-check`` fails when the
stripes of the DEF no longer give the same points.

7.3 Static IR drop
~~~~~~~~~~~~~~~~~~

The specification's limit is a static drop of 3% on each supply net (Linlithgow-BF Beamformer Specification,
section 13.1). The block and the chip grid share it, because their drops add. The block's drop was measured by
sign-off with the feed points of section 7.2, at the workload's power of 130 mW at the typical corner (1.2 V,
25 C). The table gives the drop per rail of the base of release 1.1 in run signoff_6 and the share of the 3% that it
takes, with release 1.0 in run signoff_4. Run ir_1 measured an earlier layout with the same feed points, and run
signoff_3 fed that layout over the whole length of its TopMetal1 stripes.

======  ==================  ===========  ==================  ================  ================
Rail    Drop, signoff_6     Share of 3%  Release 1.0         ir_1, crossings   signoff_3, whole
======  ==================  ===========  ==================  ================  ================
VDD     0.159% (1.91 mV)    5.3%         0.182% (2.18 mV)    0.156% (1.87 mV)  0.149% (1.78 mV)
VSS     0.120% (1.44 mV)    4.0%         0.164% (1.97 mV)    0.116% (1.39 mV)  0.115% (1.37 mV)
======  ==================  ===========  ==================  ================  ================

Release 2.0 (run signoff_12), at its workload power of 122 mW, drops 0.172% (2.07 mV) on VDD and 0.144% (1.73 mV) on
VSS in both revisions, 5.7% and 4.8% of the 3%, with the feed points written again from its layout. The chip grid
therefore has 2.83% of the supply on VDD and 2.86% on VSS, from its supply down to the crossings, in release 2.0,
and in release 1.1 it had 2.84% and 2.88%.
The stepping's drop is 0.159% on VDD and 0.123% on VSS. Most of the block's drop lies below the TopMetal1 stripes, in
the standard cell rows. In run ir_1 the feed at the crossings instead of along the whole stripes added 0.09 mV on VDD
and 0.02 mV on VSS, so the figure depends little on where the chip's straps fall.

----------------
8 Hand-off views
----------------

Each revision is handed over in a folder of its own, built by ``make views`` from that revision's routed database.
The base revision ships to the industrial customer and the automotive stepping is the base after the timing ECO.
Both share the outline, the pins and the clock tree, so the chip's floorplan and routing are the same for either.
Each folder contains the files below. A third folder, ``base_135``, holds the base's views at the 135 MHz grade:
the same GDS, LEF, netlist and SPEF, with the constraints, Liberty views and reports written at 7.407 ns, and the
power report of that grade's sign-off run at full load. The derivative's views are given in section 11.3.

=======================================  ====  ========  ===================================================
File                                     Base  Stepping  Use in the chip
=======================================  ====  ========  ===================================================
``linlithgow_bf.gds``                    yes   yes       merged into the chip's GDS, SRAM layouts included
``linlithgow_bf.lef``                    yes   yes       placement and routing, the block as one macro
``linlithgow_bf_slow_1p08V_125C.lib``    yes   yes       setup timing of the chip around the block
``linlithgow_bf_fast_1p32V_m40C.lib``    yes   yes       hold timing of the chip around the block
``linlithgow_bf.v``                      yes   yes       flat timing, equivalence and LVS of the chip
``linlithgow_bf_CORNER.spef``            yes   yes       flat timing with the netlist, one file per corner
``linlithgow_bf_func.sdc``, ``_shift``   yes   yes       the block's own modes in flat timing
``scripts/flow/eco.tcl``                 no    yes       the ECO that turns the base database into the stepping
``reports/timing_MODE_CORNER.rpt``       yes   yes       worst setup and hold path of each group, transitions
``reports/power.rpt``                    yes   yes       workload power from the revision's sign-off run
=======================================  ====  ========  ===================================================

The Liberty views model the ``func`` mode with the clock tree delays inside their arcs. Each corner is written in a
session of its own and without input drivers, so that the chip's drivers are counted once. Ports that the
functional mode leaves untimed (``scan_en``, ``test_mode``, ``cfg_rdata[22]`` to ``[31]`` and ``cfg_wdata[22]`` to
``[31]``) have no arcs. Hold at the block's ports must be judged with the fast view.

The SPEF files are extracted from the routed layout with the technology's via resistances. The extraction rules hold
a single nominal corner, so the capacitance is scaled by 1.12 for the slow corner and by 0.88 for the fast corner.
The SDC files stand alone. Their port budgets refer to the register nearest the mean clock arrival at both corners,
so they apply to the routed netlist. The stepping's constraints carry a hold uncertainty of 60 ps and a transition
limit of 0.9 ns. The power report gives the sign-off workload's power split into standard cells and SRAM macros,
with every instance in ``power_instances.tsv``. ``make views-power`` copies it once the revision's sign-off run
exists, and ``make check-views`` reads every view back into the timer.

--------------
9 Spare cells
--------------

Both revisions carry the same spare cells, placed in the base and kept by the stepping's ECO, so that a logic fix
found at chip level or in silicon can be made by a change of metal and vias only. The group's contents and spacing
are derived in the Linlithgow-BF Beamformer Specification, section 10.4. In release 2.0 the block holds the spares
below in 51 groups.

=================  ====================  =====  ==========
Type               Cell                  Count  Area, um^2
=================  ====================  =====  ==========
Flop with reset    ``sg13g2_sdfrbpq_1``  102    6,477
Clock gate         ``sg13g2_slgcp_1``    51     1,573
OR-AND-invert      ``sg13g2_o21ai_1``    51     463
AND-OR-invert      ``sg13g2_a22oi_1``    51     555
NAND               ``sg13g2_nand2_1``    102    740
Inverter           ``sg13g2_inv_1``      102    555
NOR                ``sg13g2_nor2_1``     51     370
XNOR               ``sg13g2_xnor2_1``    51     740
AND-OR-invert      ``sg13g2_a21oi_1``    51     463
Buffer             ``sg13g2_buf_2``      51     463
Tie low            ``sg13g2_tielo``      255    1,851
Total                                    918    14,250
=================  ====================  =====  ==========

Every cell of group g is named ``spare_g_CELL_i``, where CELL is the cell name without ``sg13g2_``, and its tie
cells and their nets ``spare_g_tie_i`` and ``spare_g_tie_net_i``. Each group is 24.96 x 11.34 um, three rows high.
The figure shows the groups over the routed base of release 1.1 (run signoff_6), with the logic cells in blue and
the banks in grey. A group is drawn larger than it is. Every logic cell lies within 250 um, in x plus y, of the
centre of a group.

.. figure:: ../runs/signoff_6_spares.png
   :width: 100%

   Spare groups of the routed base, run signoff_6

A fix keeps Activ, GatPoly, Cont and Metal1, where the cells and their pins are drawn, and TopMetal1 and TopMetal2,
which carry the supplies. It changes Via1 to Via4 and Metal2 to Metal5, the layers of the block's signal wiring,
which are the ones the chip's metal fix masks must hold. A spare input is freed by cutting its tie net on Metal2 or
above, and a spare output, which is left open, is reached through a new Via1 on its pin.

Every input of a spare is tied low, the spare flops' clock pins included. A spare flop therefore has no clock and is
no clock sink, and it is on no scan chain, since its scan enable and scan input are tied low and the chains were
stitched before the spares were placed. Each group's clock gate is a sink of the built ``clk_core`` tree, balanced
with the registers, with its enable and test enable tied low and its gated clock open. A fix that uses a spare flop
connects its clock pin to the gated clock of its group's gate, the gate's enable to the fix's load condition and its
test enable to ``scan_en``, the flop's reset pin to the block reset or high, and its scan enable to ``scan_en``. A
flop added so is not on a chain and is not tested by scan.

----------------------
10 Releases and chips
----------------------

Release 2.0 holds the RANGE_START register at word 8 in the RTL. Its function, its ports and its registers are
those of releases 1.2 and 1.2.1, which added the register to release 1.1's layouts by a change of metal and vias
only, so software cannot tell these releases apart. Release 2.0 is an all-layer revision of both the base and the
stepping: every mask is new, and a chip made at release 1.x takes release 2.0 as a new mask set, not as a metal
change. Its outline, pins, pin order, supplies, port budgets and clocks are those of release 1.1, so the chip's
floorplan and routing around the block stay as they are, and its hand-off views (section 8) replace release 1.x's
views whole.

Release 2.0 draws less power: sign-off's workload power at the typical corner is 122.08 mW in the base and 122.11 mW
in the stepping, against 130.0 mW in release 1.1, of which the banks take 63.3 mW in every release. The power report
among the views gives each revision's figure. Its spare groups (section 9) are placed anew by the same rules, 51 of
them, all unused, each with its clock gate on the built clock tree. The chains hold the range start flops (section
6). After scan, a core reset must come before the first functional frame, because the CFAR windows and their running
sums are cleared by that reset only.

A release is named by its commit. It is rebuilt and judged from a clean checkout of that commit in a folder of its
own, beside the lock, by ``make -j4 signoff THREADS=8 SIGNOFF_JOBS=4`` (from release 4.0, which judges four
levels; ``-j3`` with ``SIGNOFF_JOBS=5`` for release 3.0, ``-j2`` with ``SIGNOFF_JOBS=7`` before), and its hand-off
views are built by ``make views`` and ``make wide-views`` in the same checkout. The layout is repeatable only at the same thread count, hence ``THREADS=8``. On a machine with 47 GB
of memory the four levels side by side ran out of memory in runs signoff_16 and signoff_17, and the derivative's
level was run again alone in the same checkout and build (``make VARIANT=wide signoff-level
SIGNOFF_FLAGS=--record``, then ``make VARIANT=wide signoff-checks``); on such a machine judge the derivative's level
after the other three. Commits
after a release's commit change only records and documents. The lock of release 2.0 holds the bench and cases of
release 1.2's patch, so a release before 2.0 that is rebuilt beside it fails the lock check on those files. In a
checkout of d50e2b4, ``signoff lock`` reports ``tb/linlithgow_bf_tb.sv``, ``tests/cases/README.rst`` and the two
range start case files as changed or missing, and nothing else. The limits of the two release 1.1 levels are
unchanged, and the metal levels' limits are no longer in the lock, so the lock check does not compare them. Release
1.0 is rebuilt in the same way from commit e918295, whose ``runs/signoff.csv`` holds that release's figures, so its
record check compares with them.

The block's sign-off figures are given in the Linlithgow-BF Beamformer Specification, section 13.2, and what its
checks leave out in section 13.6 of that document.

------------------------
11 Wide-bank derivative
------------------------

11.1 Block and clock
~~~~~~~~~~~~~~~~~~~~

The wide-bank derivative of release 4.0 has the ports, pin order, registers and function of ``linlithgow_bf``, with
sixteen ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros in its corner-turn buffer (Linlithgow-BF Beamformer
Specification, section 17). Its sign-off level is ``linlithgow_bf_wide``; it is built from the same checkout by
``make VARIANT=wide`` or ``make wide-TARGET``, in ``build/wide``. Both blocks carry the module name
``linlithgow_bf``, so a chip takes one or the other.

Its ``clk_core`` runs at 135 MHz (7.407 ns) from the pixel ADC clock, with frames back to back at one beat per
clock, so a frame takes 512 cycles (3.79 us). ``clk_cfg``, scan shift, the port budgets in ns and the register
port's 20 ns of ``clk_cfg`` are those of section 3, and the crossing and reset bounds are 7.0 ns. The clock tree is
balanced over every sink, the bank clock pins included, with no bank clock lead. Resets, start-up, the register
port and scan follow sections 4 to 6. The scan chains are stitched by location in the derivative's own layout, and
its netlist gives their order and length. Its spare-cell groups are placed by the rules of section 9 in its own
layout. The derivative has no automotive stepping.

11.2 Outline and pins
~~~~~~~~~~~~~~~~~~~~~

The core is 2,472.00 x 1,765.26 um inside the margins of section 1, and the die 2,492.16 x 1,787.94 um, as derived
in the Linlithgow-BF Beamformer Specification, section 17.4. The LEF view gives the final size. The banks stand in
eight rows of two across the north of the core, and the east column and the south strip hold the datapath. The pins
keep the sides and the order of section 2. The spectra pins lie on the west edge beside the bank rows, the
detection pins on the east edge south of the banks, and the clocks, resets, register port and test pins on the
south edge under the east column. The block grid has the layers of section 7.1, and sign-off assumes the chip grid
of section 7.2 with feed points taken from the derivative's own layout (``signoff/feed_points_wide.toml``).

11.3 Hand-off views
~~~~~~~~~~~~~~~~~~~

``make wide-views`` (or ``make VARIANT=wide views``) builds the views into ``build/wide/views/wide`` from the
derivative's routed layout, with the constraints and Liberty views written at 7.407 ns, and ``make wide-views-power``
copies the power report of the level's sign-off run. The files carry the names of the base's views, because the
module name is the same, so the two sets must be kept apart. The folder contains the files below.

=======================================  =====================================================================
File                                     Use in the chip
=======================================  =====================================================================
``linlithgow_bf.gds``                    merged into the chip's GDS, SRAM layouts included
``linlithgow_bf.lef``                    placement and routing, the block as one macro
``linlithgow_bf_slow_1p08V_125C.lib``    setup timing of the chip around the block
``linlithgow_bf_fast_1p32V_m40C.lib``    hold timing of the chip around the block
``linlithgow_bf.v``                      flat timing, equivalence and LVS of the chip
``linlithgow_bf_CORNER.spef``            flat timing with the netlist, one file per corner
``linlithgow_bf_func.sdc``, ``_shift``   the block's own modes in flat timing, ``clk_core`` at 7.407 ns
``reports/timing_MODE_CORNER.rpt``       worst setup and hold path of each group, transitions
``reports/power.rpt``                    workload power at full load from the level's sign-off run
=======================================  =====================================================================

The views are written and checked as section 8 describes for the base.

11.4 Power
~~~~~~~~~~

The level's goal judges sign-off's workload power at full load (``power_mw``, in the power report) against the
module's thermal budget of 123.0 mW, and on the released layout that figure meets it. The SRAM macros' share of
the report is low, because sign-off weighs the banks' access states as independent pin duties instead of the
accesses that the block makes. Priced on the workload's counted bank reads, writes and data pin toggles with the
macro's Liberty energies, the full load of the same layout is about 141 mW, over the budget (Linlithgow-BF
Beamformer Specification, section 17.3). On that pricing the derivative does not fit the thermal budget with frames
back to back at 135 MHz, so the chip's supply and thermal plan should allow for the counted figure. Both figures of
the final layout are given in section 17.6 of the specification.
