.. ============================================================================
.. plan.rst  Beamformer specification, floorplan and clocking
.. ============================================================================

======================================
Linlithgow-BF Beamformer Specification
======================================

--------
1 Design
--------

Linlithgow-BF is the cross-pixel coherent beamformer of an FMCW lidar receiver. It takes the calibrated range
spectra of eight neighbouring receive pixels and turns them into angle-resolved detections. The range FFT delivers
one pixel at a time, eight complex bins per clock. A corner-turn buffer of sixteen 512x32 single-port SRAMs
transposes the spectra, so that every clock one range bin of all eight pixels leaves the buffer. An 8-point spatial
FFT forms eight beams, a magnitude approximation feeds a cell-averaging CFAR along range, and peaks that are also
local maxima across beams are refined by parabolic interpolation. Each detection leaves as a 48-bit record on a
valid/ready stream.

The block is one flat level, ``linlithgow_bf``, in IHP SG13G2. It runs at 120 MHz from the pixel ADC clock and
takes one range bin of eight pixels per clock, which matches eight pixels sampled at 120 MS/s. It holds sixteen
``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros and about 35,550 logic cells (section 9).

The parameter ``INTERPOLATORS`` sets the number of angle interpolators and may take the values 1 to 4. It is set
to 1, the value whose synthesized logic cell count lies nearest 32,000 (section 12.1). With one interpolator each
range bin gives at most one record, and the other peaks of the bin are dropped and counted.

Two revisions are delivered. The base revision ships to the industrial customer. The automotive stepping is a
timing-only ECO on the routed base database with a higher hold margin and a tighter transition limit (section 13.1).

Release 4.0 adds a derivative of the block whose corner-turn buffer holds sixteen
``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros. It has the same ports and function and is timed at 135 MHz with frames
back to back, as the separate level ``linlithgow_bf_wide`` (section 17).

-------
2 Ports
-------

The ports fall into five groups. Their names are fixed, because the sign-off limits match them by prefix. All
ports are scalars or packed vectors. Each port, the record format, the register map and all rules seen at the ports
are given in the Linlithgow-BF Port and Register Interface.

=================  ===================================================================================  =====  ============
Group              Ports                                                                                Edge   Clock
=================  ===================================================================================  =====  ============
Spectra            ``spec_valid``, ``spec_chirp_start``, ``spec_pixel``, ``spec_bin``, ``spec_data``    west   ``clk_core``
Detections         ``det_valid``, ``det_ready``, ``det_data``                                           east   ``clk_core``
Register port      ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``  south  ``clk_cfg``
Clocks and resets  ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``                             south  none
Test               ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``                                south  none
=================  ===================================================================================  =====  ============

--------------------------
3 Clocks, resets and modes
--------------------------

3.1 Modes
~~~~~~~~~

The block has two timing modes, listed below.

=========  ============  ===================  ==================================  ====================
Mode       ``clk_core``  ``clk_cfg``          Case analysis                       Purpose
=========  ============  ===================  ==================================  ====================
``func``   8.333 ns      40 ns, asynchronous  ``scan_en`` = 0, ``test_mode`` = 0  operation
``shift``  40 ns         40 ns                ``scan_en`` = 1, ``test_mode`` = 1  scan shift at 25 MHz
=========  ============  ===================  ==================================  ====================

3.2 Resets
~~~~~~~~~~

Each clock domain has an active-low reset. A reset is asserted asynchronously and released through a
two-stage ``reset_synchronizer`` in its domain. In ``test_mode`` the synchronizer is bypassed, so the tester drives
the reset directly. Only control state is reset. Datapath registers are qualified by valid flags and have no reset, except the CFAR
windows and running sums, which the core reset clears so that each sum agrees with its window.
What each reset clears, and how the register port behaves across resets, is specified in the Linlithgow-BF Port and
Register Interface, section 6.

3.3 Crossings
~~~~~~~~~~~~~

The only crossing between the domains is the register port bridge (section 7). Each handshake level passes a
two-stage ``bit_synchronizer``. The command and the read data cross as buses qualified by those levels, and they are
held stable while they are sampled. Each reset enters its domain through ``reset_synchronizer``, and the
bridge's ``clk_core`` half receives ``rst_cfg_n`` through a ``bit_synchronizer``.

3.4 Clock structure
~~~~~~~~~~~~~~~~~~~

``clk_core`` enters on the south edge near the east column. Its trunk runs north through the 60 um gap between the
second and third bank columns and branches east and west along both bank channels, and a second branch serves the
strip south of the banks. No clock gate sits at the root or in the trunk. Gates sit beside the register groups they
drive (section 8.2). The bank clock pins are ungated and are balanced with the register sinks, so they count in the
skew limit like any flop. ``clk_cfg`` drives only the bridge's ``clk_cfg`` half and gets a small separate tree
beside the south pins. The budget of the tree is derived in section 11.6.

The base layout also serves a 135 MHz grade (``clk_core`` at 7.407 ns, for a pixel ADC of up to 135 MS/s), timed at
level ``linlithgow_bf_135`` on the same GDS and netlist. For that grade each bank is clocked ahead of its capture
registers by at least a planned 0.25 ns. The placement sees the lead as a latency on the bank clock pins. The tree
is then built balanced, and each pair of banks gets a leaf buffer of its own, which is sized up to sg13g2_buf_16
and takes its clock one level further up the tree, standing beside that level's buffer, until the pair's offset
is met on the placement's estimates (at most two levels), onto a net that drives fewer than the library's fanout
limit of eight loads. A pair that ends more than 0.08 ns past the planned offset gets a weaker leaf buffer while it
keeps the offset, and no pair comes more than 0.45 ns ahead of the latest other sink, so that 0.15 ns of the skew
limit is left for routing and extraction. Some pairs therefore keep less than the planned offset (0.120 to 0.434 ns
in run signoff_17); the bank read at 135 MHz is timed with the lead each pair has. The capture registers stay where
the tree puts them, so the read rotator keeps its time and the bank inputs gain the lead as hold margin. The skew
limit of 0.6 ns counts the lead, and the clock check gives each bank's measured lead beside the planned one. The
constraints take the period from ``CLK_CORE_PERIOD``, and the crossing and reset bounds follow it rounded down to
the whole nanosecond (8.0 ns at 120 MHz, 7.0 ns at 135 MHz, in both modes).

--------------------
4 Pipeline and units
--------------------

Each unit is a module in a separate file. SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``sram_512x32``, ``clock_gate``, ``bit_synchronizer`` and ``reset_synchronizer``.

4.1 Write side
~~~~~~~~~~~~~~

A beat is sampled by the writer's input register at ``clk_core`` edge W, with no logic between the pins and that
register. The write rotator is combinational, the bank input registers load at edge W+1, and the SRAM writes at edge
W+2.

4.2 Read side and cycle table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let T be the edge that samples a frame's 512th beat. The frame reader starts at edge T+1. For range bin b (0 to
511) the bank input registers load at edge T+2+b, and the SRAM read edge is E0 = T+3+b. The table lists the units in
data order with the cycles each adds after E0 and the edge of its output register.

==============  ====================================  ======  ======  ========================================================
Unit            Module                                Cycles  Output  Function
==============  ====================================  ======  ======  ========================================================
Frame writer    ``spectra_writer``                    input   W       input register, frame tracking, chirp tag, write address
Write rotator   ``write_rotator``                     input   W       lane j of pixel p onto bank (j + p) mod 8
Frame reader    ``frame_reader``                      0       E0      read sequencing, set select, bin, rotation, settings
Bank pair (8)   ``bank_pair``                         1       E1      two ``sram_512x32``, input and capture registers
Read rotator    ``read_rotator``                      1       E2      set select and one-hot rotation into pixel order
Spatial FFT     ``spatial_fft``                       4       E6      8-point radix-2, absolute values of 19 bits
Magnitude       ``magnitude``                         1       E7      max + 3/8 min, 19 bits
CFAR (8 beams)  ``cfar_beam``, ``cfar_control``       5 + 2   E14     11-cell window, sum at E13, compare at E14
Peak select     ``peak_select``                       1       E15     local maxima across beams, interpolator slots
Interpolator    ``angle_interpolator``                5       E20     parabolic vertex with a 6-bit fraction
Detection FIFO  ``detection_fifo``                    2       E22     storage at E21, output register at E22
Register port   ``config_bridge``, ``register_file``  none    none    handshake, crossing, registers and counters
==============  ====================================  ======  ======  ========================================================

The CFAR's five extra cycles are the wait for the lagging reference cells, because bin b+5 reaches the window five
cycles after bin b. The total and its margin are given in section 11.5.

--------------------
5 Corner-turn buffer
--------------------

5.1 Mapping
~~~~~~~~~~~

Bin b of pixel p is stored in bank (p + b) mod 8 at address 64p + floor(b/8). A write beat of pixel p carries bins
8g to 8g+7, and its lane j goes to bank (j + p) mod 8, with all eight banks at address 64p + g. A read of bin b
takes pixel p from bank m = (p + b) mod 8, so bank m reads address 64((m - b) mod 8) + floor(b/8) and the read
rotator returns the word to lane p. Each bank is touched once per beat and once per read, so the buffer sustains
one beat and one bin per clock with single-port macros.

The frame reader decodes b mod 8 into a one-hot rotation register a clock ahead, loaded on the same edge as the
capture bin, and the read rotator selects each lane with it, so the selects are settled at the edge. The core reset
clears the capture bin to 0 and the rotation register to the decode of bin 0, which ``make formal-rotation``
proves equal to the decode of the capture bin in every cycle after a core reset, also one in mid-frame. The
capture bin is read only with its valid, which the same reset clears, so its reset is not seen at the ports.

The mapping is proved at full size by k-induction, from any state that meets the proofs' invariants, and
``make formal`` runs the four proofs below. The end-to-end proof compares the writer, both rotators, the sixteen
macros and the reader with a plain memory over any sequence of frames, in the manner of the cache check in section
B3 of "Performance optimization and a simple cache". The other three check the same mapping at the pins of all
sixteen macros, so that a fault shows where it lies.

==========  ==========================================================================================================
Proof       Property
==========  ==========================================================================================================
End to end  pixel p of bin b leaves the read rotator with the word written for it in the frame's set
Write side  beat (p, g) writes lane j into bank (j + p) mod 8 of the write set at 64p + g, and nothing else
Read side   bin b reads 64((m - b) mod 8) + floor(b/8) in bank m of the read set, and pixel p leaves bank (p + b) mod 8
Hand-off    a completed frame starts bins 0 to 511 of its set, and no write meets a read of the same set
==========  ==========================================================================================================

Three mutants are run against the proofs, and each gives a counterexample: a read rotation by -b, a write address
with bin and pixel swapped, and a write set that also changes on a dropped frame. The last one needs a completed
frame, so it is found by a bounded check of 520 cycles from reset. The proofs take the macro as returning what was
last written to the address. A reset between clock edges, scan mode and the frame settings are outside them.

5.2 Sets and hand-off
~~~~~~~~~~~~~~~~~~~~~

Each ``bank_pair`` holds one bank of set A (``u_sram_a``, set 0) and one of set B (``u_sram_b``, set 1). A frame
is written into one set while the previous one is read from the other. The write set changes only when a frame
completes, so the frame after a dropped one is written into the dropped frame's set and not into the set being
read. A completed frame needs at least 512 clocks and a readout takes exactly 512, so the reader always finishes a
set before the writer needs it again.

The hand-off has no spare cycle. With frames back to back, the last read of a set (bin 511) happens at edge T+514
and the first write of the frame after next into the same set at edge T+515. This holds only because write and read
requests reach the banks through the same number of register stages. Frames back to back at one beat per clock are
therefore the throughput case. The hand-off proof of section 5.1 covers it, and the assertion ``set_collision`` in
``bank_pair`` checks in every simulation that no SRAM is written and read in the same cycle and that the set being
read is not written.

----------------------
6 Detection processing
----------------------

6.1 Spatial FFT
~~~~~~~~~~~~~~~

After the read rotator, pixel n holds I in bits [15:0] and Q in bits [31:16] of its 32-bit lane, both signed. The
FFT computes X[k] = sum over n of x[n] exp(-j 2 pi n k / 8) by radix-2 decimation in frequency in three stages with
full growth, giving 20-bit signed outputs. Products with 1/sqrt(2) use R(v) = (23170 v + 16384) >>> 15, an
arithmetic shift with 23170 = round(2^15/sqrt(2)). With d = (dr, di) as real and imaginary parts, the stages are
as follows.

.. code-block:: text

   stage 1   a[n] = x[n] + x[n+4]          d[n] = x[n] - x[n+4]          n = 0..3
             b[0] = d[0]
             b[1] = ( R(dr1 + di1), R(di1 - dr1) )
             b[2] = ( di2, -dr2 )
             b[3] = ( R(di3 - dr3), R(-dr3 - di3) )
   stage 2   e0 = a0 + a2    e1 = a1 + a3    f0 = a0 - a2    f1 = ( (a1 - a3).im, -(a1 - a3).re )
   stage 3   X0 = e0 + e1    X4 = e0 - e1    X2 = f0 + f1    X6 = f0 - f1
   odd       stages 2 and 3 applied to b[0..3] give X1, X5, X3 and X7 in the same places

The beams never reach -2^19, so their absolute values fit 19 bits. Register stage 1 holds a[n], b[0], b[2] and
the sums inside R, stage 2 the products and the second butterflies of both halves, stage 3 the eight beams, and
stage 4 the absolute value of each part, which the magnitude stage needs first. Each register stage thus ends
one adder or product after the one before. Beam k leaves in bits 38k+37 to 38k, with \|I\| in
the low 19 bits and \|Q\| in the high 19 bits.

6.2 Magnitude and CFAR
~~~~~~~~~~~~~~~~~~~~~~

The magnitude is m = max(\|I\|, \|Q\|) + ((3 min(\|I\|, \|Q\|)) >> 3), a 19-bit unsigned value, from the
absolute values that the spatial FFT registers. Bins 5 to 506 are
tested, and the other bins give no detection. For beam k and bin b the reference sum S is the 22-bit sum of the
magnitudes of bins b-5 to b-2 and b+2 to b+5. Each beam keeps the window's cells in a ring of ten entries, one of
which takes each bin, and keeps S as a running sum that adds the two cells entering the reference set and
subtracts the two leaving it, so four adders serve a beam. The core reset clears the ring and the sum together. The
cell is a detection when both of the following hold:

- 128 m > CFAR_SCALE x max(S, NOISE_FLOOR), with the 8-bit scale in 4.4 format,
- m >= MAGNITUDE_THRESHOLD.

The settings of a frame are the register values sampled at its readout start, and they travel with the frame. The
CFAR takes them when the frame's bin 0 reaches the cell-under-test position, so the tail of the previous frame is
still judged with its own settings.

The ring with its running sum is proved equal to the shift-register window of release 1.2 at each beam's detect and
cut magnitude, from the first compare after a core reset. The proof takes two rules of the CFAR control: a sum is
loaded only once ten valid bins have entered since the core reset, and the compare follows the sum load by one
clock. Both rules are proved on the whole block from any core reset, also one in mid-frame, together with an even
write position in every cycle without a valid bin, since a frame of 512 bins leaves the ring two entries on. The
proofs, their engines and their broken copies are recorded in run proofs_1.

6.3 Peaks and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A detected beam k is a peak when m[k] > m[k-1] and m[k] >= m[k+1], with beams taken modulo 8 and the neighbours'
magnitudes used whether they are detected or not. At most four peaks can occur in one bin. Peaks go to the
interpolator slots in ascending beam order, and the peaks beyond ``INTERPOLATORS`` are dropped and counted in
PEAK_DROPS. With one interpolator only the lowest peak beam of a bin is interpolated. With L = m[k-1], C = m[k] and R = m[k+1], the interpolator forms
N = R - L and D = 2C - L - R, which is at least 1 for a peak. The fraction is q = sign(N) floor(32 \|N\| / D), from
-31 to +32, and the beam position is (64k + q) mod 512 in unsigned 3.6 format.

---------------
7 Register port
---------------

The register port is synchronous to ``clk_cfg``, and the registers live in the ``clk_core`` domain.
``config_bridge`` holds the command in ``clk_cfg`` registers without reset and carries a four-phase level handshake
across the domains. The ``clk_core`` half samples the command once the request level has passed its synchronizer,
performs the access in ``register_file``, loads the read data register and then raises the acknowledge level. A new
request is raised only after the returned acknowledge has been seen low.

The bridge's ``clk_core`` half (request synchronizer, acknowledge level and read data register) is cleared by
``rst_cfg_n`` and not by ``rst_core_n``. The clear is synchronous, taken from a ``bit_synchronizer`` copy of
``rst_cfg_n`` in ``clk_core``. An asynchronous clear could end an access strobe inside the setup window of the
configuration registers' clock gate and leave a register with a partial value. The bridge takes a command only
while the core reset is released and a synchronized copy of it shows ``register_file`` out of reset, so a falling
``rst_core_n`` stops the serving at once. Only ``access_valid`` samples the reset's asynchronous fall. The command
capture loads the waiting command at every edge at which a request waits, and the read data register loads at every
edge from the one that sees the request up to the one that raises the response, both on conditions that hold no
reset term. Whenever the reset falls, and however late ``access_valid`` resolves, an access therefore carries its
own command and an acknowledge its own register's value or reset value (bridge reset check, section 13.3). The
register map and the handshake seen at the port are specified in the Linlithgow-BF Port and Register Interface,
sections 4 and 5.

----------------
8 Test and power
----------------

8.1 Scan
~~~~~~~~

Full scan uses ``sg13g2_sdfrbpq`` flops in nine chains. Chains 0 to 7 hold the ``clk_core`` domain in equal
lengths, and chain 8 holds the ``clk_cfg`` domain, so no chain needs a lockup latch. The flops are swapped in
after the floorplan, and the chains are stitched by location after the first global placement. No chain ends on the
first stage of a synchronizer. ``scan_en`` is driven by a separate buffer tree. Both modes hold it constant, so the
timer gives its tree no slew; after routing, the slew repair lifts the case analysis of ``scan_en`` and ``test_mode``
for a moment and sizes up each tree buffer whose loads see more than the limit less the margin, then sets the case
analysis back. The RTL ties ``scan_out`` to 0 and leaves
``scan_in`` unread. The SRAM BIST pins are tied inactive, so the banks are tested through the functional path.

8.2 Clock gating and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock gates (``sg13g2_slgcp_1`` behind ``clock_gate``, test enable on ``scan_en``) serve each pipeline stage group
of a unit, each bank's capture register, each interpolator, the FIFO write groups and the configuration registers.
Each CFAR window entry has a gate of its own, which opens for the bin that it takes. The drop counters open
their gate only on a register write or a drop, and the writer's chirp count and tags on a chirp's first beat or a
frame's last. Valid flags, state machines, the other counters and synchronizers stay ungated. At least 90% of the flops sit behind gates.
No spectra arrive during scan flyback and eye-safety off time, and the idle standard-cell power is then that of the
ungated trunk, the gates, the ungated flops and leakage. It is estimated at about 7% of full load, and is to be
measured from the load and idle windows of the workload run.

---------
9 Budgets
---------

The cell budget per unit is given below in logic cells after synthesis, without buffers and ties. The estimate was
made before synthesis for two interpolators, with scan flops at 64 um^2 (``sg13g2_sdfrbpq_1`` is 63.5 um^2) and
other cells at 13 um^2, since much of the logic is multiplexers. The synthesized column is the count at one
interpolator from the synthesis count run (section 12.1).

========================  ===============  ===============  ===============
Unit                      Estimate, flops  Estimate, cells  Synthesized
========================  ===============  ===============  ===============
Writer and write rotator  550              1,800            1,735
Bank pairs (8)            880              1,600            1,394
Reader and read rotator   310              1,800            2,308
Spatial FFT               1,150            7,500            6,370
Magnitude                 160              1,800            3,362
CFAR (8 beams)            1,900            8,200            14,454
Peak select               160              1,200            817
Interpolators             600              3,400            1,520
Detection FIFO            1,610            4,000            2,847
Register port             250              700              625
Resets and top level                                        118
Total                     7,570            32,000           35,550
========================  ===============  ===============  ===============

The synthesized count is the planned size of the block. It has 7,215 flops and 0.729 mm^2 of standard cells with
every flop counted as a scan flop. The count stays above 32,000 at every interpolator count, mostly because the CFAR
takes about 14,500 cells against the 8,200 estimated, and no function is added or removed to approach 32,000.

The bank read path sets the clock (section 11.3). The other paths were planned with at least 2 ns of slack at
placement. In placement_1 the interpolator divider and the CFAR compare and reference sum fell short of that,
with a worst slack of 0.37 ns, and the routed setup slack is given in section 13.2. The hold delay cells at the bank
inputs take under 3% of the cell area (section 11.4).

At 135 MHz the SRAM's clock-to-output with the 5% derate (6.77 ns), 0.25 ns of uncertainty and the capture
register's 0.35 ns setup leave 0.04 ns of the 7.407 ns period for the read data wire and the bank's clock lead.
Release 2.1's layout missed by 0.027 ns there and by 0.046 ns on the CFAR's running sum. The layout is therefore
optimized at 7.407 ns, which repair meets by sizing, and the bank clock lead of section 3.4 gives the bank read
+0.198 ns with offsets of 0.268 to 0.472 ns (run grade_2). The interpolators' stage 2 to stage 3 path then sets
the grade's setup slack (+0.121 ns). The same layout has at least 0.9 ns more setup slack on every path at 120 MHz.

------------
10 Floorplan
------------

10.1 Banks
~~~~~~~~~~

The sixteen banks form two tiers in the north of the core, with tier 1 against the north edge. Each tier is two
rows of four banks facing each other across a horizontal channel of about 120 um. The macro's pins lie on its south
edge in R0, so the upper row of a tier is placed in R0 and the lower row in MX, and all pins face the channel. The
banks' Metal4 supply straps then run north to south under the Metal5 stripes. The rows are arranged as follows.

===================  ===========  ===========  =========
Row, north to south  Orientation  Banks        Pins face
===================  ===========  ===========  =========
1                    R0           A0 A1 A2 A3  channel 1
2                    MX           B0 B1 B2 B3  channel 1
3                    R0           A4 A5 A6 A7  channel 2
4                    MX           B4 B5 B6 B7  channel 2
===================  ===========  ===========  =========

Bank A_m (``gen_bank[m].u_bank_pair.u_sram_a``) sits directly above B_m (``u_sram_b``), so their shared write data
runs straight across the channel and each capture register sits at the pins of its bank. Banks in a row stand 20 um
apart, with a 60 um gap between the second and third columns for the clock trunk and control. Rows 2 and 3 stand
back to back, 10 um apart. Each macro has a keep-out halo, and rows too narrow for tap cells beside a macro are
blocked.

10.2 Logic regions
~~~~~~~~~~~~~~~~~~

No signal crosses a bank from north to south, because the banks block Metal1 to Metal4 and Metal5 runs east to
west. A west column of about 200 um therefore holds the input registers and the write rotator, and feeds lanes to
channel 1 and channel 2. The spectra pins are ordered by bit, with bit i of the eight lanes side by side, so each bit
of the rotator is a local 8-to-8 selection and only half of its outputs cross between the tiers. Read data leaves
both channels at their east ends into the east column, where the read rotator sits between the two channel mouths.
The FFT, magnitude and CFAR run south through the east column into the strip below the tiers, and the
interpolators, the FIFO and the output register end at the east edge in the south-east. The register port, its
crossing and the clock entry sit on the south edge near the east column.

10.3 Pins, layers and grid
~~~~~~~~~~~~~~~~~~~~~~~~~~

Spectra pins lie on the west edge beside the tiers, detection pins on the east edge beside the output register,
and clocks, resets, register port and test pins on the south edge. The pin order is given in the Linlithgow-BF
Integration Notes, section 2. Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 stripes over the
banks only, which cross the banks' Metal4 supply straps, and TopMetal1 stripes that are the block's supply pins. The
rails join the TopMetal1 stripes directly through stacked vias. TopMetal2 belongs to the chip, whose straps feed the
block where they cross the TopMetal1 stripes (Linlithgow-BF Integration Notes, section 7).

10.4 Spare cells
~~~~~~~~~~~~~~~~

Spare cells let a logic fix found late, at chip level or in silicon, be made in metal only. Such a fix keeps the
base layers, which are Activ, GatPoly, Cont and Metal1 with the cells and their pins, and changes Via1 to Via4 and
Metal2 to Metal5, the layers of the block's signal wiring. TopMetal1 and TopMetal2 carry only the supplies and are
not changed. Two kinds of fix are planned for. The first is a configuration register of up to 16 bits with its
address decode and read-back, which takes 16 flops, a clock gate for its write enable, a few gates to decode the word
address and about 32 gates to merge its bits into the read multiplexer. The second is a few tens of gates in a
datapath anywhere in the standard-cell logic, of the functions that the datapath already uses.

Each group holds the design's own flop and clock gate and the commonest functions of the synthesized netlist, with
one buffer to drive a long fix net. The table gives one group, with the count of each function in the synthesized
netlist at one interpolator.

=================  ====================  ========  ==========  =================
Type               Cell                  In group  Area, um^2  In the netlist
=================  ====================  ========  ==========  =================
Flop with reset    ``sg13g2_sdfrbpq_1``  2         127.0       7,206
Clock gate         ``sg13g2_slgcp_1``    1         30.8        99
OR-AND-invert      ``sg13g2_o21ai_1``    1         9.1         4,188
AND-OR-invert      ``sg13g2_a22oi_1``    1         10.9        3,818
NAND               ``sg13g2_nand2_1``    2         14.5        3,038
Inverter           ``sg13g2_inv_1``      2         10.9        2,480
NOR                ``sg13g2_nor2_1``     1         7.3         2,445
XNOR               ``sg13g2_xnor2_1``    1         14.5        2,413
AND-OR-invert      ``sg13g2_a21oi_1``    1         9.1         1,913
Buffer             ``sg13g2_buf_2``      1         9.1         745
Tie low            ``sg13g2_tielo``      5         36.3
Group                                    18        279.4
=================  ====================  ========  ==========  =================

Every flop of the design is the scan flop with reset (the plain flops of the netlist are swapped for it), and a
register without reset has its reset tied high, so the spare flop serves both. The 34 inputs of a group's 13 spares
are tied low by the group's five tie cells, at most eight to a tie, which is the library's fanout limit. The clock
pins of the spare flops are tied low as well. A spare flop is then no clock sink and no scan cell, because its scan
enable and scan input are tied and the spares are placed after the chains are stitched. The group's clock gate is a
sink of the built ``clk_core`` tree, with its enable and test enable tied low and its gated clock open, so that the
tree builder balances it with the registers (release 2.0). A fix then clocks its new flops from that gate, whose
output has no other load, and never adds a ninth sink to a full leaf net. A fix that uses a spare flop connects its
clock to the gate's output, its reset and, where it is to be on a chain, its scan pins in metal. A register fix of
nine bits takes the flops of five groups and their gates.

The distance from a logic cell to the nearest group sets the new wire of a fix, whose nets run from the logic to a
spare and back. Transition binds first. The stepping's limit of 0.9 ns less 10% is 0.81 ns, which
``sg13g2_o21ai_1``, the weakest driver of the commonest functions, reaches at the slow corner at 51.8 fF with an
input transition of 0.2 ns. Sign-off's slow extraction of release 1.0 (run signoff_5) gives 0.165 fF per um on the
routed nets longer than 200 um, on Metal2 to Metal5. The table derives the reach.

=========================================  ========
Item                                       Value
=========================================  ========
Load at 0.81 ns, slow corner               51.8 fF
Less one input pin                         48.7 fF
Wire at 0.165 fF/um                        296 um
Reach, with 15% for detours                250 um
=========================================  ========

Every logic cell must therefore lie within 250 um of the centre of a group, counted in x plus y. A net of that
length adds 0.64 ns at the slow corner behind ``sg13g2_o21ai_1``, so the two nets of a fix add about 1.3 ns, 15% of
the 8.33 ns period. Where a path has less slack, the group's ``sg13g2_buf_2`` drives the long net, 250 um in
0.28 ns.

The groups are placed after global placement and fixed. They first go on a checkerboard lattice whose rows are
235 um apart, with a group every 470 um along a row and every other row shifted by half, so that diamonds of 235 um
around the points tile the core. The 15 um below the reach allows for the legalization of the logic around the
groups. Each lattice point takes the nearest legal place within half that distance. No group stands in a bank's
halo, in the 20 um of rows beside a bank's pin edge or in a gap between banks, with the same 20 um beyond the gap's
ends, because the congestion map of release 1.0 (run signoff_5) shows the write and read rotator wiring there. The
bank array leaves logic in the channels and columns that no lattice point reaches. For each such cluster, a further
group goes where it reaches the most of the cluster's cells. A cell in a gap between banks that no free row within
the reach serves takes a group in the gap itself, which happened once in release 2.0 (between banks B1 and B2).

The routed base of release 2.0 has 51 groups (38 on the lattice), 663 spare cells and 255 ties, in 14,250 um^2,
1.6% of the standard-cell area, where release 1.1 had 53 groups, 689 spare cells and 265 ties, in 14,809 um^2.
This is 1.7% of the standard-cell area after routing (860,191 um^2, the spares included), within the usual 1 to
2%. The count follows from the reach, and the group's size from the register fix. The core is kept, because the rows
have room and a larger core would push the die towards its area goal, so utilization after routing rises from
55.9% in release 1.0 to 56.4%, 0.4 points of it for the spares. The Linlithgow-BF Integration Notes, section 9, give the map of the groups.

--------------------
11 Sizes and margins
--------------------

11.1 Outline
~~~~~~~~~~~~

Utilization counts standard cells and macros against the core area. The outline follows from the cell area, the
macro area, 53% utilization and an aspect of 1.4:1 (width to height). The floorplan computes it from the
synthesized netlist, with every flop counted as a scan flop. The table derives it from the estimate and from the
synthesis count at one interpolator.

===================  ===========================================  ===========================================
Item                 Estimate                                     Synthesis, one interpolator
===================  ===========================================  ===========================================
Flops                7,570 at 64 um^2                             7,215 at 63.5 um^2
Other cells          24,430 at 13 um^2                            28,335
Standard-cell area   0.802 mm^2                                   0.729 mm^2
Banks                16 x 416.64 x 191.34 um = 1.276 mm^2         1.276 mm^2
Core area at 53%     (0.802 + 1.276) / 0.53 = 3.92 mm^2           (0.729 + 1.276) / 0.53 = 3.78 mm^2
Core width x height  2,343 x 1,673 um                             2,301 x 1,644 um
East column          376 um                                       334 um
South strip          658 um                                       629 um
===================  ===========================================  ===========================================

The bank rows fit this outline. A row is 4 x 416.64 + 2 x 20 + 60 = 1,767 um wide, and the west column takes 200 um
more, which leaves the east column. The two tiers are 4 x 191.34 + 2 x 120 + 10 = 1,015 um high, and the strip to
the south takes the rest. The area open to standard cells is then about 2.5 mm^2 for 0.73 mm^2 of cells. The
floorplan also counts the buffers of the synthesized netlist and snaps the rows to the site grid, so the routed
runs have a slightly larger core (section 13.2). Hold cells, clock buffers and repair buffers are added after
placement, so the 53% holds at the floorplan. Release 2.0 keeps the core of its start (2,305.92 x 1,648.08 um, die
2,326.08 x 1,670.76 um), which 53% gave for the RTL with the range start, because the module's footprint is fixed.
The CFAR rings' cells then take the floorplan's utilization to 53.9%. Release 2.1's stage moves and rotation
register add 8,670 um^2 of cells, so its core grows by one row and 22 sites a row to 2,316.48 x 1,651.86 um (die
2,336.64 x 1,674.54 um, 3,912,797 um^2, within the goal of 3,920,000 um^2). The floorplan's utilization is then
53.8%, 0.80 points above 53%, and the floorplan check holds it at or below release 2.0.1's 53.94%.

11.2 Channels
~~~~~~~~~~~~~

Each channel faces eight banks. Each bank has 44 driven inputs (9 address, 32 data, ``A_MEN``, ``A_WEN`` and
``A_REN``), 32 outputs and a clock, so 616 pins open onto a channel on Metal2. Along the channel the wires
run on Metal3 and Metal5 at a pitch of 0.42 um, which gives 2 x 120 / 0.42 = 570 horizontal tracks less the share
of the Metal5 supply stripes. The busiest cut is at the east mouth, where the 4 x 64 capture outputs of the
channel's four bank pairs leave for the read rotator, with about 30 control and scan nets beside them. Between bank
columns c and c+1 the cut carries 32 (3 - c) write data nets and 64 (c + 1) read data nets, at most 224. The demand
of about 290 tracks is half the supply.

The west column carries the write rotator's outputs to both channels on Metal2 and Metal4 at a pitch of 0.48 um, and
200 um gives 2 x 200 / 0.48 = 833 vertical tracks. With the pins ordered by bit, 128 rotator outputs and about 30
sideband and address nets cross between the tiers, under a fifth of the tracks.

11.3 Bank read path
~~~~~~~~~~~~~~~~~~~

The SRAM's clock-to-output at the slow corner is 6.45 ns at a clock slew of 0.2 ns. The capture register's setup at
the slow corner is 0.35 ns. The margin left for the wire from DOUT to the capture register follows.

============================================  =====
Item                                          ns
============================================  =====
Clock period                                  8.333
SRAM clock-to-output with the 5% late derate  -6.77
Setup uncertainty                             -0.25
Capture register setup                        -0.35
Left for the wire and the unshared clock      0.96
============================================  =====

The capture registers therefore sit within 50 um of the DOUT pins with no logic between. The 0.96 ns also has to
cover the derate on the clock branches that the bank and its capture registers do not share, so both should hang
from the same leaf of the tree.

11.4 Hold into the banks
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM's input hold times are long. At a clock slew of 0.2 ns the address needs 1.00 ns and the data 0.94 ns at
the slow corner, and 0.42 ns and 0.37 ns at the fast corner. ``A_MEN``, ``A_WEN`` and ``A_REN`` need about 0.53 ns
and 0.26 ns. The input registers share the bank's clock leaf, and their clock-to-output into a few femtofarads is
about 0.40 ns slow and 0.19 ns fast. The table gives the shortfall with the 40 ps hold uncertainty and the 5% early
derate, and what one ``sg13g2_dlygate4sd3_1`` adds at light load.

=================================  ============  ============
Item                               Slow, ns      Fast, ns
=================================  ============  ============
Address hold with uncertainty      1.04          0.46
Register clock-to-output, derated  0.38          0.18
Shortfall at the address           0.66          0.28
Shortfall at the enables           0.19          0.12
One delay cell, derated            0.52 to 0.57  0.23 to 0.26
=================================  ============  ============

The address and data inputs therefore take two delay cells each and the enables one, placed in the channel. That is
16 x (41 x 2 + 3) = 1,360 cells of 16.3 um^2, or about 2.8% of the cell area. Two cells leave about 0.4 ns for a bank
clock pin that arrives later than its input registers, and for the automotive hold uncertainty. They add about
1.2 ns to a setup path that has more than 5 ns of slack.

11.5 Latency
~~~~~~~~~~~~

From a bank read at E0 the pipeline of section 4.2 takes 1 (capture) + 1 (read rotator) + 4 (FFT) + 1 (magnitude)
+ 7 (CFAR) + 1 (peak select) + 5 (interpolator) + 2 (FIFO) = 22 cycles to the output register. Against the limit of
24 cycles this leaves 2 cycles of margin. The latency is fixed, so the records of one frame leave in range bin order
and, within a bin, in ascending beam order. The output register at the east pins costs one of the 22 cycles. It
keeps the FIFO's 32-to-1 read multiplexer out of the output budget.

11.6 Clock budget
~~~~~~~~~~~~~~~~~

The insertion limit of ``clk_core`` at the slow corner covers all sinks, the bank clock pins included, and is
shared as follows.

================  ===  ===============================================================
Part              ns   Basis
================  ===  ===============================================================
Trunk             1.8  about 3.5 mm from the south pin to the north-west sinks
Gates and leaves  0.9  ``sg13g2_slgcp_1`` at 0.33 to 0.47 ns and one leaf buffer level
Reserve           0.3  5% late derate on 3.0 ns (0.15) and routed detours
Total             3.0  insertion limit
================  ===  ===============================================================

The trunk budget allows about 0.5 ns per mm of buffered wire. The gate delay varies by about 0.14 ns with its load,
and the ungated sinks (bank clock pins, valid flags, counters and synchronizers) get buffers in place of a gate, so
that the tree can be balanced within the 0.6 ns skew limit. Registers on port paths stay within 300 ps of the mean
arrival.

--------------------------------------
12 Interpolator count and RTL freeze
--------------------------------------

12.1 Interpolator count
~~~~~~~~~~~~~~~~~~~~~~~

The design was synthesized at the slow corner on commit addec3a once for each value of ``INTERPOLATORS`` (the
synthesis count run, recorded in Synthesis cell counts). The units whose count follows the number of interpolators
are given below with the totals, in logic cells without buffers and ties. The other units stay within 3% of the
counts in section 9 at every value. The area counts every flop as ``sg13g2_sdfrbpq_1``.

====================  ======  ======  ======  ======
Unit                  1       2       3       4
====================  ======  ======  ======  ======
Peak select           817     1,190   1,408   1,615
Interpolators         1,520   3,014   4,604   6,020
Detection FIFO        2,847   3,138   3,712   3,733
Resets and top level  118     121     316     283
Logic cells           35,550  37,460  40,355  41,737
Flops                 7,215   7,633   8,101   8,469
Area, mm^2            0.729   0.771   0.822   0.856
====================  ======  ======  ======  ======

Every value gives more than 32,000 cells, and the value nearest 32,000 is ``INTERPOLATORS = 1``, which the RTL
sets. A bin then gives at most one record, so the detection FIFO takes at most one record per clock.

12.2 RTL freeze
~~~~~~~~~~~~~~~

The RTL is frozen at commit 1c78ba2. Its last change held the detection FIFO entries in a packed vector of
registers, because the sign-off RTL reader took the unpacked array, written through one clock gate per entry, as a
memory with many write clocks and could not map it. A later RTL change needs a reason from a run record, a review
finding or a failing test. The synthesis count run and the routed runs of section 13.2 were made before that last
change and have not been repeated on the frozen RTL.

One change was made after the freeze, at commit 7768c47. The bench test of a drop counter event at the edge of its
clearing write failed on FIFO_DROPS, which read 445 where the interface description allows 443 or 444, because the
detection FIFO registered its drop count and so raised the counter one edge after the drop. The FIFO now gives the
count at the edge of the drop, which removes three flops. Every routed figure of section 13.2 from run signoff_4 on
comes from the RTL with this change.

The register port bridge changed for release 4.1, because the bridge reset check (section 13.3) showed that a core
reset falling inside the setup window of the take edge could let ``access_valid`` and the command capture disagree,
so that a read returned another register's value. The bridge is now as section 7 describes. Its ports and the
edges of every access are unchanged.

-----------
13 Sign-off
-----------

13.1 Limits
~~~~~~~~~~~

The design is signed off when one ``make signoff`` from a clean checkout gives SIGNOFF PASS at every level, at the
figures below, and the project's checks that it runs pass. Clock periods are those of section 3.1. The slow corner is 1.08 V at 125 C, and hold is also checked at the fast corner.

================================  ========================  ======================
Figure                            Base                      Automotive ECO
================================  ========================  ======================
Uncertainty, setup                250 ps                    250 ps
Uncertainty, hold                 40 ps                     60 ps
Spectra input delay               3.3 ns                    3.3 ns
Detection input and output delay  3.75 ns                   3.75 ns
Register port delay               20 ns of ``clk_cfg``      20 ns of ``clk_cfg``
Max transition on core nets       1.2 ns                    0.9 ns
``clk_core`` insertion            3.0 ns                    tree unchanged
``clk_core`` skew                 0.6 ns                    tree unchanged
Hold buffers                      under 10% of cell area    under 10% of cell area
Idle standard-cell power          at most 15% of full load  unchanged
Floorplan                         1.4:1 at 53%              unchanged
Static IR drop                    3% on VDD and on VSS      3% on VDD and on VSS
Latency                           24 cycles                 24 cycles
``frame_cycles``                  512                       512
Instances touched                 not applicable            at most 3%
================================  ========================  ======================

The workload run drives at least eight frames back to back. For each frame, S is the least value of the cycle at
which a record leaves minus its range bin, taken over the frame's records. ``frame_cycles`` is the largest
difference of S between consecutive frames, and the run fails if a frame is lost. The latency figure is the largest,
over the records that wait behind no other record, of the edge at which ``det_valid`` first shows the record, less
T+3+b. With INTERPOLATORS = 1 and ``det_ready`` high that is every record; a bin's further records, and those behind
them, follow one per edge (Linlithgow-BF Port and Register Interface, section 3.4).

The ECO keeps the clock tree, the macros and the flops fixed, adds or resizes cells on at most 3% of the
instances, keeps slow-corner setup met, and is proved equivalent and signed off again.

13.2 Figures
~~~~~~~~~~~~

Run signoff_17, a ``make signoff`` from a clean checkout of release commit a7548a7, gave SIGNOFF PASS at every level
(the derivative's in section 17.6), and the release bars of all four followed on the same build; release 4.1 is not
signed off while the bank power and power-with-delays rows of signoff/pending fail (sections 16.6, 16.7 and 17.3).
Releases 2.0 (run signoff_12) and 2.0.1 (run signoff_13) were signed off; releases 2.1 (run signoff_14), 3.0 (run
signoff_15) and 4.0 (run signoff_16) gave SIGNOFF PASS at every level but were not signed off, 2.1 and 3.0 for power
rows and 4.0 for its clock tree and bank power rows. The figures below come from run signoff_17, from the sign-off
command unless the project's own check is named, and with extracted parasitics; the base at 120 MHz and at 135 MHz
is one layout. Those of the automotive stepping are given in section 14.3, and the records of runs signoff_6
(release 1.1), signoff_11 (release 2.0's start), signoff_12, signoff_14 and signoff_15 give the earlier figures. The
limits of the checks behind them are given in section 13.6.

===============================================  ===================================  ===========================
Figure                                           120 MHz                              135 MHz
===============================================  ===================================  ===========================
Setup slack, ``func``, slow corner               1.071 ns, TNS 0                      0.145 ns, TNS 0
Bank read setup slack, slow corner               --                                   0.156 ns
Hold slack, worst mode and corner                0.114 ns                             0.114 ns
Worst transition, slow corner                    1.079 ns, no pin over 1.2 ns         same layout
``clk_core`` insertion, slow corner (own check)  2.026 ns                             2.026 ns
``clk_core`` skew, every sink (own check)        0.573 ns, 58 spare gates included    0.573 ns
Bank offsets (own check, planned 0.25 ns)        0.120 to 0.434 ns                    0.120 to 0.434 ns
Bank clock slew, slow corner (own check)         0.161 ns                             0.161 ns
Port register spread about the mean (own check)  0.131 ns                             0.131 ns
Workload power, typical corner                   122.04 mW                            137.29 mW at full load
Power with delays (own check, estimate)          134.36 mW                            --
Grade's average power (own check)                --                                   122.83 mW, 135.15 with delays
Idle standard-cell power (own check)             10.7% of full load                   10.7% of full load
Static IR drop, VDD and VSS, chip feed points    0.183% and 0.119%                    0.206% and 0.134%
Spare cells (own check)                          58 groups, 1.78% of cell area        same layout
Latency and ``frame_cycles``                     22 cycles and 512                    22 cycles and 512
Router violations, DRC, LVS, antenna             0, pass                              same layout
Core and die area                                3.827 and 3.913 mm^2                 same layout
Utilization at the floorplan and after routing   53.8% and 57.1%                      same layout
===============================================  ===================================  ===========================

13.3 Checks
~~~~~~~~~~~

CI runs ``make ci`` on every landing. For the base it runs the sign-off command's lock and design checks of the
three base levels, its bench, coverage and mutant checks on the RTL and its bench at 7.407 ns, the bridge reset
check with its self-test, then synthesis, the
floorplan and placement, the floorplan check with its self-test, the equivalence of the placed netlist with the RTL,
and the sign-off command's early checks of the three levels on the placed DEF. The same steps then run for the
wide-bank derivative (section 17.5). These are the lock, design, bench and mutant checks of level
``linlithgow_bf_wide`` on its RTL, its synthesis and placement, the floorplan check, the proof of its placed netlist
and its early check.

``make signoff`` rebuilds the base and the derivative from a clean checkout to GDS, runs the stepping's ECO on the
base and judges four levels with the sign-off command. These are both revisions at 120 MHz, the base at 135 MHz and
the derivative at 135 MHz. Whatever the verdicts, it then runs the project's own checks in the table below and
fails when any of them fails. The checks on a layout run on each layout and the bank power check on every level,
each with a self-test case that must fail it. The layout's results depend on its thread count, so the sign-off runs
are made with ``THREADS=8``.

==============  ================================  ================================================================
Check           Make target                       What it judges
==============  ================================  ================================================================
Scan shift      ``check-scan-shift``              shift through all nine chains of the routed netlist, then
                                                  every reset flop restored by the resets and the workload's
                                                  first frame after a core reset against the model
Reset state     ``check-reset-state``             no control output unknown after reset, in a four-state
                                                  simulation
Idle power      ``check-idle-power``              idle against full-load standard-cell power
Clock tree      ``check-clock-tree``              ``clk_core`` insertion and skew over every sink, the spare gates
                                                  included, and the bank clock slew
Utilization     ``check-utilization``             utilization of the floorplan, at most release 2.0.1's 53.94%,
                                                  and of the routed layout
Power with      ``check-delay-power``             sign-off's workload power plus the glitch power of the timed
delays                                            breakdown, against the aim of 130.0 mW (section 16.6)
Bank power      ``check-bank-power``              sign-off's bank power against the workload's counted reads,
                                                  writes and A_DIN toggles priced with the macro's Liberty
                                                  energies, within 2% on each bank and in total, and
                                                  ``power_mw`` with the counted figure (section 17.3)
Floorplan       ``floorplan-check``               the floorplan and spare-cell rules that CI holds on the placed
                                                  design
ECO budget      ``check-eco-budget``              the stepping's kept cells, spare cells, cells touched and
                                                  hold-cell area (section 14.2)
Feed points     ``feed-points-check``             the chip grid's feed points against the layout
Netlist proofs  ``equiv-synth`` and the others    the routed netlists against the RTL (section 13.4)
                of section 13.4
Release proofs  ``equiv-release-start``,          release 2.0 against its start and release 2.1 against
                ``equiv-release-previous`` and    release 2.0.1, with the group proofs and the broken copies
                the others of section 13.5        (section 13.5)
Corner-turn,    ``formal-wide``                   the derivative's corner-turn buffer against a plain memory,
derivative                                        with its broken copies (section 17.5)
Hand-off views  ``views-power``, ``check-views``  the views of every revision and of the derivative, read back
                                                  into the timer
Bridge reset    ``check-bridge-reset``            register accesses that meet a core reset, with the reset's fall
                                                  seen or not by each register that samples it, in every
                                                  combination, at every ``clk_core`` edge of an access
==============  ================================  ================================================================

The bridge reset check reads the bridge's RTL at word level, finds every register or latch whose data or enable
input sees the core reset through logic alone, and gives each its own view of the reset. Each register that reads
one of those gets a view of its output that may hold the value from before the edge for one more edge, as a late
resolving register would give. A bench with both reset synchronizers and a model of the register file, each word
with a reset value of its own, reads word 1, writes or reads word 2 and reads word 3 while the core reset falls
0.2 ns before each of the first 31 ``clk_core`` edges after the request, in every combination of views (3,968 cases
on the release's bridge, run bridge_1). It judges that ``access_valid`` carries the command being served, that every request gets
one acknowledge and no acknowledge comes without one, and that a read returns its own word's value or reset value.
Its self-test runs release 4.0's bridge, in which the command capture and the read data capture sample the fall
beside ``access_valid``, and must see both faults. The check leaves out the register port reset, the ``clk_cfg``
half, metastability of a synchronizer's first stage, the real register file and a clock gate that passes a short
pulse.

13.4 Netlist proofs
~~~~~~~~~~~~~~~~~~~

The routed netlist of each revision is proved equal to the RTL by full proofs alone. A proof passes only when the
equivalence checker exits with 0, so an undecided point or a time-out fails it. ``make signoff`` runs every proof
in the table below, and the results are those of run signoff_12. The sign-off command's rtl check, which rests some
registers on random cycles (section 13.6), is not part of this chain.

===============================  ==================================  ==================================================
Proof                            Run by                              Compare points
===============================  ==================================  ==================================================
RTL = synthesized netlist        ``make equiv-synth``                outputs, registers and SRAM pins
Synthesized = routed base        sign-off's equiv check, level       82 outputs, 7,446 registers with clocks and
                                 ``linlithgow_bf``                   resets, 2,496 SRAM inputs
RTL = routed base                ``make equiv-final``                as for ``equiv-synth``
Routed base = routed stepping    ``make equiv-eco-base``             outputs, register pins, SRAM and antenna diode pins
RTL = routed stepping            ``make equiv-eco``                  as for ``equiv-synth``
Synthesized = routed stepping    sign-off's equiv check, level       as for the base
                                 ``linlithgow_bf_eco``
===============================  ==================================  ==================================================

The base is covered directly by ``equiv-final`` and again through the synthesized netlist. The stepping is covered
directly by ``equiv-eco``, through the base by ``equiv-eco-base`` and through the synthesized netlist by sign-off.
Each of the four project targets was seen to fail, with a verdict of not equivalent, on a copy of its release 2.0
netlist in which one NAND gate of the register port bridge (``u_config_bridge._169_``) was changed to a NOR gate.
With a NAND of a CFAR beam or of the detection FIFO changed instead, the search was still at work after 10 minutes
and was stopped. The CFAR detect and reference-level registers that the rtl check leaves to random cycles are
compare points of these proofs.

The proofs hold ``scan_en`` at 0, leave out the scan outputs and compare the SRAMs at their pins only. With two
asynchronous clocks the checker's control rule is off, so glitches on clocks and resets and the crossings are not
looked for. The proofs against the RTL do not pair registers one to one. Every behaviour of the netlist from any
power-up is shown to be one of the RTL from some power-up, at the outputs, registers and SRAM pins. The spare flops
reach no output and are free registers of the routed netlists. Fill cells are dropped and antenna diodes are not
judged.

13.5 Release proofs
~~~~~~~~~~~~~~~~~~~

Release 2.0's RTL is proved equal to the RTL of its start (commit 36a1ebe) from both resets by composition, in the
proofs of the table below. ``make signoff`` runs all of them (run proofs_1), and each was seen to fail on a broken
copy.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Proof
     - Run by
     - Method and result
     - Broken copy that fails it
   * - Block with the beams, writer and register file as black boxes, their inputs compared and outputs shared
     - ``make equiv-release-start``
     - equivalence checker, equivalent in 131 s
     - register port taking write data from ``cfg_wdata``
   * - CFAR beam against the start's beam at detect and ``cut_magnitude``, from a core reset
     - ``make formal-cfar``
     - k-induction in three parts, 7 s
     - running sum with a wrong tap, and a decision with ``>=``
   * - The beam's environment on the whole block (sum load after ten bins, compare load one edge later), and an
       even write position between frames
     - ``make formal-cfar-environment``
     - k-induction, 3 s
     - early sum load, compare load a clock late, and a readout one bin short
   * - Writer and register file against the start's, from reset
     - ``make formal-units``
     - k-induction and PDR, 15 s
     - a stopped chirp count, and a drop counter's gate without frame drops

The whole block without black boxes stayed undecided after 1,559 s, because the CFAR windows are rings with running
sums where the start has shift registers, and that proof was not run again.

The composition rests on the unit proofs for the eight beams, the writer and the register file, holds ``scan_en``
at 0 and does not look for glitches or crossings. The beam's proof covers the beam from the first compare load after
a core reset, reads its clock gates as enables and holds ``scan_en`` low. The block-level proof of the beam's
environment models ``clk_core`` alone and leaves free the one output of the register port that reaches the beam.

The environment proof also shows control mutant 102 (``in_valid`` stuck at 1 in a CFAR window entry's enable)
equivalent in functional mode. With no valid bin the write position is always even, so the faulty enable equals the
true one in every cycle. The locked bench does not catch the mutant and sign-off counts it as a survivor, so it stays
in signoff/pending.

Release 2.1's RTL is proved equal to release 2.0.1's (commit bf90207) from both resets by composition, in the
proofs of the following table, which ``make signoff`` also runs (run proofs_2). The spatial FFT with the magnitude
stage, and the frame reader with the read rotator, keep their outer boundary but no register that pairs one to one
with release 2.0.1, so each pair is one black box in the block's proof and stands on its own group proof. The CFAR
is release 2.0.1's and is compared register by register.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Proof
     - Run by
     - Method and result
     - Broken copy that fails it
   * - Block with the two pairs as black boxes, their inputs compared and outputs shared
     - ``make equiv-release-previous``
     - equivalence checker, equivalent in 12 s
     - register port writing CFAR_SCALE from the wrong data bits
   * - Spatial FFT with magnitude against release 2.0.1's pair, valid in every cycle and the rest from the first
       load of the output register, from a core reset
     - ``make formal-datapath-release``
     - k-induction over stage invariants, 10 s
     - an absolute value one short, and a wrong butterfly
   * - Frame reader with read rotator against release 2.0.1's pair, from a core reset
     - ``make formal-reader-release``
     - k-induction, 6 s
     - a rotation decoded from bin + 1
   * - Rotation register equal to the decode of the capture bin in every cycle after a core reset
     - ``make formal-rotation``
     - k-induction, 1 s
     - a rotation register without the reset

The composition compares the boxes' outputs in every cycle, while the group proofs compare the magnitudes and the
beat from their first load on and the reader's held settings from the first ``frame_done`` on. Before those points
the valid flags are low and the RTL does not read the values, but no proof shows that. Scan mode, crossings, resets
between clock edges and other interpolator counts are outside these proofs, as in release 2.0's. The whole block
without boxes was undecided after 985 s. ``equiv-release-start`` keeps proving release 2.0's RTL, taken from
release 2.0.1's commit, against the start, so release 2.1 reaches the start through both proofs.

From release 4.1 on, release 2.0.1's RTL takes the release's register port bridge in ``equiv-release-previous``,
because the bridge changed on purpose (section 12.2). With release 2.0.1's own bridge the checker reports a
difference at ``cfg_rdata``, in a trace that it marks incomplete and in which both clocks rise together in every
frame. No proof compares the two bridges; the bench and the bridge reset check judge the bridge.

13.6 Known limits
~~~~~~~~~~~~~~~~~

The checks of the sections above leave out the items in the table below. Each row gives the limit and, where one
exists, what covers it instead.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check or figure
     - Limit
   * - Sign-off's rtl check
     - It rests 50 of its 24,916 compare points in both revisions, the CFAR beams' detect registers among them, on
       20,000 random cycles rather than on a proof (run signoff_12, where release 1.1 had 231 of 24,214). Synthesis
       already keeps every register under its own name, and these registers are fed by fused adder trees. The
       proofs of section 13.4 cover them without a random step.
   * - RTL and netlist comparisons
     - They hold ``scan_en`` at 0 and leave out the scan outputs. The scan shift check covers the chains.
   * - Coverage
     - The default branch of the configuration write decode is left out, because the configuration clock gate makes
       it unreachable. The sign-off settings give that reason.
   * - Synthesis
     - Two configuration register bits (``u_register_file.cfar_scale[4]`` and ``[5]``) are kept inverted although
       synthesis is told to keep every register's polarity. Sign-off's equiv and rtl checks and the proofs of the
       routed netlists pass with them.
   * - Testbench
     - The start-up resets fall twice, which two-state simulation needs. The test of the clear-wins rule sees
       PEAK_DROPS only through reads: it takes the edge of a bin's peak drops from the first read of each frame and
       accepts any edge from T+4+b to T+23+b, so it does not hold the block to the edge T+19+b that the
       Linlithgow-BF Port and Register Interface gives (section 4.2). It assumes that reads and writes take the same
       number of edges after the register port's request is captured.
   * - Crossings
     - The check is structural. Pulse widths and data stability rest on the bench.
   * - Bridge reset check
     - It splits the fall of the core reset alone. In test mode ``rst_cfg_n`` reaches ``take`` and the clear of
       ``access_valid``, the response flop and the acknowledge level directly, and no check splits its fall; the
       command capture holds no reset term, so a write so cut is still performed whole or not at all. The
       ``clk_cfg`` half, metastability of a synchronizer's first stage, the real register file and a clock gate
       that passes a short pulse are left out, and no proof compares release 4.0's bridge with release 4.1's.
   * - Corner-turn proofs
     - The SRAM is taken as an abstract memory (section 5.1).
   * - DRC and LVS
     - The SRAM is a black box, and DRC did not check density.
   * - Antennas
     - The result rests on the diodes at the bank pins, since the macro abstract carries no antenna figures.
   * - Static IR drop
     - The drop is static, and the chip's TopVia2 arrays at the feed points are not counted.
   * - Power
     - Sign-off's figures leave glitches out. With delays the workload draws about 137.6 mW on the base, so the aim
       of 123.0 mW is missed by about 14 mW (run power_4, section 16.5). The stepping was not simulated with delays.
       Sign-off's bank power is also low, by 18.7% on release 3.0's base, because it weighs the bank clock's access
       states as independent pin duties (section 17.3).
   * - ECO transition repair
     - The repair reads slews with the flow's own extraction, about 14% lower than sign-off's, so its target lies
       25% below 0.9 ns (section 14.2) and sign-off judges the result. The flow's extraction, and so the layout's
       own SPEF, takes the platform's via resistance, a tenth of the technology LEF's. The hand-off views extract
       with the LEF's values (Linlithgow-BF Integration Notes, section 8).
   * - Stepping hold
     - The stepping's hold slack, +0.094 ns at the fast corner with 60 ps, is the thinnest timing margin of release
       2.0.
   * - Routing
     - Global routing leaves overflow in the gaps between the banks, and the detailed router takes some nets across
       a gap the long way round. The flow repairs slew once more on the routed nets, which caught two such nets in
       run signoff_6's layout, but the overflow stays.
   * - Spare cells
     - Their reach is measured between cell centres and group centres, not along a route. The spare flops are on no
       scan chain, so a register added from them is not tested by scan. The groups beyond the lattice are placed
       for the logic of the first global placement. Release 2.0 has 51 groups against 53 in release 1.x, because
       fewer logic cells lie beyond the lattice's reach (section 10.4).
   * - Outline
     - Release 2.0 keeps the start's core, so the floorplan's utilization is 53.9% instead of the 53% that sized it,
       with the CFAR rings' 2,000 cells inside it (section 11.1).
   * - Function after scan
     - The CFAR windows and running sums are cleared by the core reset only, so after scan a core reset must come
       before functional frames, or the sums disagree with their windows.

----------------------
14 Automotive stepping
----------------------

14.1 The ECO
~~~~~~~~~~~~

The automotive stepping is the base revision after a timing-only ECO on its routed database, for a hold uncertainty
of 60 ps and a maximum transition of 0.9 ns on core nets (section 13.1). The base RTL, constraints and flow are not
changed, so ``make`` rebuilds the base database, and the ECO is a stage of its own that starts from it. It takes
these steps:

1. The base database is read with the constraints of both modes and the stepping's uncertainty and transition, and
   extracted by the flow.
2. Flops, latches, clock gates, every cell that drives a clock net, the banks and the spare cells of section 10.4
   with their tie nets are marked untouchable. The scan
   enable and test mode trees, which the base holds whole, are released, and the case analysis on ``scan_en`` and
   ``test_mode`` is lifted while slew is repaired, because the timer gives a constant net no slew.
3. Slew is repaired in up to four rounds. A cell that the repair enlarges keeps its base place if the larger cell
   fits there, and otherwise gets its base size, place and orientation back and is marked untouchable, so that the
   next round buffers its net instead. The case analysis is then restored.
4. Hold is repaired at the failing endpoints only, with no margin.
5. Only new cells are legalized, every base cell being locked and then given its own placement status back, so
   the spare cells stay fixed. The fillers that were taken out go back where nothing new stands, and the gaps are
   filled again.
6. Only the nets whose pins changed lose their wires, and they are routed again incrementally. Antennas are checked,
   and the database, DEF, netlist, SPEF and merged GDS are written. The hand-off views give the stepping's SPEF at
   both corners.

14.2 Budgets
~~~~~~~~~~~~

The stepping's budgets and the reasons for their values are given in the table.

==============================  =====================  =========================================================
Budget                          Value                  Reason
==============================  =====================  =========================================================
Slew target of the repair       0.675 ns               0.9 ns less 25%, because sign-off read the worst base pin
                                                       14% slower than the flow's extraction (1.186 ns against
                                                       1.04 ns, run eco_1)
Instances touched               1,413 (3%)             3% of the base's 47,118 placed standard cells in release
                                                       1.1, fill cells and the 954 spare cells and ties aside,
                                                       counting added, resized and removed cells (46,859 in
                                                       release 1.0)
Hold and delay cells            under 10% of area      of standard-cell area after the ECO, the base's and the
                                                       spare cells included
Spare cells and ties changed    0                      a metal-only fix relies on each spare where it was placed
Hold repair margin              0                      the base held 0.099 ns at 60 ps of uncertainty (run eco_3)
Base cells moved or removed     0                      only sizes and buffers may differ from the base
==============================  =====================  =========================================================

The kept cells, the spare cells, the count of touched cells and the hold-cell share are measured by the project's
ECO budget check on the two final DEFs. Slack, transition, the frozen cells, clock tree, logic and placement are judged by sign-off
at the stepping's level.

14.3 Figures
~~~~~~~~~~~~

The table compares the two revisions of release 4.1 at 120 MHz, each under its own limits, from run signoff_17.
Those of release 3.0 are given in run signoff_15, those of release 2.1 in run signoff_14, those of release 2.0 in
run signoff_12, those of release 1.1 in run signoff_6, and those of release 1.0, with its base taken under the
stepping's limits, in run eco_3.

================================  ================  ================
Figure                            Base              Stepping
================================  ================  ================
Setup slack, ``func``, slow       +1.071 ns         +1.070 ns
Hold slack                        +0.114 ns, 40 ps  +0.069 ns, 60 ps
Worst transition, slow            1.079 ns          0.778 ns
Workload power, typical           122.04 mW         122.06 mW
Workload power with delays        134.36 mW         134.37 mW
Cells added, resized, removed     --                34, 5, 0
Instances touched                 --                39 (0.08%)
Spare cells and ties changed      --                0 of 1,044
Hold and delay cells, area share  --                1.58%
================================  ================  ================

-------------------------
15 Range start register
-------------------------

15.1 Function
~~~~~~~~~~~~~

RANGE_START at word 8 spares the point-cloud packer the near-range detections of the receive window and the
housing. Its behaviour at the ports is given in the Linlithgow-BF Port and Register Interface, section 4.4. Record
format, latency (22 cycles) and ``frame_cycles`` (512) do not change. Releases 1.2 and 1.2.1 added the register to
both revisions of release 1.1 by a change of metal and vias only, on the spare cells, and their specification at
commit d50e2b4 describes that change, its stage and its two metal levels. Release 2.0 holds it in the RTL and lays
both revisions out again.

15.2 RTL
~~~~~~~~

The register takes two units of the RTL.

- ``register_file`` holds the 9-bit register behind a clock gate of its own, enabled by a write to word 8, reset by
  the core reset, and read back through the read multiplexer.
- ``cfar_control`` takes a copy of the register with the other frame settings, at edge T+11 where the frame's bin
  0 enters the window, and loads result valid with (compare load AND sum bin >= copy). Because the test sits ahead
  of the result valid register, a frame's last tested bin (506), which that register takes at the edge that loads
  the next frame's copy, is judged with its own frame's value (review item M1). The copy has no reset, which is
  harmless because result valid is reset and the copy is loaded before the first comparison of every frame.

Synthesis keeps the register behind its own gate and the copy in the CFAR control's settings group, and both are on
the scan chains, which stay balanced (chains 0 to 7 of 923 or 924 flops in release 2.0).

----------
16 Power
----------

16.1 Aim
~~~~~~~~

Sign-off's workload power (``power_mw``, typical corner, ``test=workload``) is the release's power figure. The banks
take 63.3 mW in every release, because eight banks are written and eight read on every clock at full load, which the
256-bit input and output flow sets. Release 2.0 aims at a ``power_mw`` of at most 123.0 mW on the base, which asks
the standard cells for at most 59.7 mW, 10% below release 1.2.1's 66.6 mW. The aim is the project's own and is not
a sign-off limit. Idle standard-cell power stays at most 15% of full load, setup slack at the slow corner keeps at
least 0.2 ns for the stepping's ECO and later metal fixes, and every other target keeps its limit.

16.2 Start
~~~~~~~~~~

The start of release 2.0 is commit e4acbd7, with the range start in the RTL and release 1.1's flow (run signoff_11).
``make power-breakdown`` splits its standard-cell power by unit and by class, from the workload's load window on the
routed netlist at the typical corner with sign-off's parasitics. It needs a sign-off run of the layout, and gives
the stepping's breakdown with ``BREAKDOWN_LAYOUT=build/eco BREAKDOWN_SIGNOFF=build/signoff/linlithgow_bf_eco``. The
clock tree class holds the clock cells and the switching of every clock net, gated ones included. The flop clock
class is each flop's power with its clock running less that with its clock stopped, its outputs held still both
times, about 32.7 fJ a clock for a flop that loads every cycle. The table gives the classes of the start's base, in
mW.

=====================  ===========  ===========
Class                  Start        Release 2.0
=====================  ===========  ===========
Clock tree and nets    12.48        9.68
Clock gates            0.26         0.58
Flop clock pins        19.93        14.30
Flops, other           12.81        12.18
Combinational cells    4.98         5.11
Data net switching     16.03        16.40
Leakage                0.01         0.01
Total                  66.50        58.27
Sign-off's figure      67.06        58.83
=====================  ===========  ===========

The breakdown reads 0.84% (start) and 0.95% (release 2.0) below sign-off, all of it in the banks' capture registers,
whose input slews differ between sign-off's bank model and the kit's. Its units, in mW, are given in the next table.

=====================  ===========  ===========
Unit                   Start        Release 2.0
=====================  ===========  ===========
CFAR beams (8)         15.97        10.08
Spatial FFT            13.69        13.77
Clock buffers          12.41        9.61
Bank pairs (8)         6.34         6.26
Repair buffers         5.91         6.45
Read rotator           3.83         4.09
Spectra writer         2.56         2.42
Magnitude              2.38         2.35
Hold buffers           0.71         0.70
Register file          0.25         0.01
Other                  2.45         2.55
=====================  ===========  ===========

16.3 Levers
~~~~~~~~~~~

Each lever was taken where the start's breakdown shows the power, and measured on a routed layout with the same
workload. The table gives the change of ``power_mw`` that each made where it was measured, in the runs named.

==========================================  ==============================================  ==========  ========
Lever                                       Reason in the start's breakdown                 Change      Run
==========================================  ==============================================  ==========  ========
CFAR window as a ring of ten gated entries  CFAR flop clock pins 8.30 mW, 190 window flops  -7.1 mW     power_2
with a running reference sum                clocked a bin per beam
Drop counters and writer tags behind event  register file 0.24 mW and writer 0.16 mW of     -0.4 mW     power_2
gates                                       clocks every cycle
Clock leaves of up to 150 um, filled to 8   1,732 leaf buffers, 4.2 sinks each, 7.8 mW      -1.1 mW     power_1
Spare clock gates on the tree (P2)          none (a rule for later fixes)                   +1.2 mW     power_1
Start outline kept                          none (the die area goal)                        +0.5 mW     power_3
Placement density 0.65                      data nets 16.5 mW, repair buffers 6.7 mW        -1.2 mW     power_3
Power recovery by sizing                    combinational cells 5.0 mW                      none        power_1
Clock nets at twice the spacing             clock wire 200,000 um                           -0.1 mW     power_1
==========================================  ==============================================  ==========  ========

The last two were not kept. The CFAR ring's ten-input selects and its running sum's adders change the beams' logic
depth, so the glitches that the zero-delay activity leaves out differ there between the start and release 2.0. The
event gates change no logic depth.

16.4 Release 2.0
~~~~~~~~~~~~~~~~

Run signoff_12 gave ``power_mw`` 122.08 mW on the base and 122.11 mW on the stepping, against 130.31 and 130.35 mW at
the start, so the aim of 123.0 mW is met. The standard cells take 58.83 mW on the base. Idle standard-cell power is
6.35 mW, 10.9% of full load in the breakdown, of which the clock buffers take 3.25 mW and the banks'
address registers, whose clocks run while idle, 1.03 mW. The project's idle check, at the slow corner, gave 10.3% on
both revisions with the layout tool's power engine, which reads the scan flop's internal power 28% low. From
release 2.0.1 on it computes power as sign-off does and gives 10.7% on the base (run power_4), within the 15% limit.

16.5 Power with delays
~~~~~~~~~~~~~~~~~~~~~~

The figures above, like sign-off's, come from zero-delay activity, in which a net switches at most once a clock. Run
power_4 simulated the workload on the routed base netlists with the delays of the typical corner and computed power
from that activity (``make power-breakdown-timed``, which also needs a sign-off run). The table gives the
standard-cell power of the load window, in mW, with the banks' 63.2 mW on top in every case.

=========================  ==========  ==========
Activity                   Start       Release 2.0
=========================  ==========  ==========
Zero delay                 66.50       58.27
Typical-corner delays      80.57       73.80
Added by glitches          14.07       15.53
=========================  ==========  ==========

With delays the workload power is about 137.6 mW in release 2.0 and 144.4 mW at the start, sign-off's figures plus
the glitch power, so the aim of 123.0 mW is missed by about 14 mW and release 2.0 saves 6.8 mW instead of 8.2 mW.
The figure is an estimate on the typical corner's models, which counts each glitch as a full transition. The
magnitude stage (+4.5 mW), the spatial FFT (+4.0 mW), the CFAR beams (+3.7 mW) and the read rotator (+1.5 mW) carry
nine tenths of it. Each computes a chain of carry-propagate adders, comparators or selects within one clock. The
levers are a register behind the magnitude stage's absolute values, carry-save sums in the FFT's twiddle and
butterfly adders, the CFAR's three selected cells registered a bin ahead with the running sum in carry-save form,
and a rotation decoded into a register a clock ahead in the read rotator. The CFAR's running sum glitches for
2.4 mW more than the start's adder tree, which takes back part of the ring's saving. None of the levers is in
release 2.0.1.

16.6 Release 2.1
~~~~~~~~~~~~~~~~

Release 2.1 aims at a workload power with delays of at most 130.0 mW on each revision, which is sign-off's
``power_mw`` plus the glitch power of the timed breakdown on the same routed layout. ``make check-delay-power``
computes it on both revisions in ``make signoff`` and fails above the aim, and the zero-delay ``power_mw`` keeps the
aim of 123.0 mW. Run power_6 tried the levers and kept two of them. The FFT's registers moved so that each stage
ends one adder or product after the one before, and the absolute values moved from the magnitude stage into the
FFT's output register (section 6.1). The read rotation is decoded into a register a clock ahead (section 5.1).
Carry-save rows in the FFT, the magnitude and the CFAR's running sum, a CFAR select register shared by the beams,
and synthesis weighted for power were measured and dropped, because synthesis builds each chain of sums as one
adder tree however the RTL writes it. The table gives the base's standard-cell power of the load window in mW,
from runs power_5 and power_6.

=====================  ==========  ======  ==========  ======
Unit                   2.0.1       2.0.1   2.1         2.1
                       zero-delay  delays  zero-delay  delays
=====================  ==========  ======  ==========  ======
Spatial FFT            13.77       17.72   13.91       19.06
Magnitude              2.35        6.83    2.00        3.04
CFAR beams (8)         10.08       13.80   10.06       14.32
Read rotator           4.09        5.60    4.47        5.29
Clock buffers          9.61        9.61    10.16       10.16
Repair buffers         6.45        7.43    6.39        7.34
Other units            11.92       12.81   11.71       12.59
Standard cells         58.27       73.80   58.70       71.80
=====================  ==========  ======  ==========  ======

Glitch power falls from 15.53 to 13.10 mW in run power_6, and the workload power with delays from 137.6 to about
135.6 mW. On the release's layouts (run signoff_14, after the routing and spare-cell fixes of that run) the figure is
134.87 mW on the base and 134.83 mW on the stepping, so the aim of 130.0 mW is missed by 4.9 mW and stays open in
signoff/pending; release 3.0's layouts, laid out again for the 135 MHz grade, give 135.10 mW on both (run
signoff_15). The FFT's stages now hold one adder each. The CFAR's running sum reads three ten-input selects,
and registering the selected cells a bin ahead would take 456 flops, about 1.7 mW of clock power, more than the
0.98 mW left below 123.0 mW at zero delay. A register for their sum alone (176 flops, about 0.85 mW) would fit that
budget, but it moves logic inside the CFAR group and needs a group proof of its own, and it was not tried in this
release. Section 13.2 gives the other figures of the sign-off run.

16.7 The 135 MHz grade
~~~~~~~~~~~~~~~~~~~~~~

The module's thermal budget is fixed, and frames back to back at 135 MHz would draw about 137 mW at zero delay. The
grade therefore keeps the 120 MHz part's average frame rate: at most one frame every 576 clk_core cycles (4.267 us)
on average, with frames back to back allowed in bursts, so that a frame's readout ends 0.47 us sooner and the block
is idle for the rest. The grade's average power is (512 x full load + 64 x idle) / 576, from the workload's load and
idle windows simulated at 7.407 ns at the typical corner, with the banks included. ``check-grade-power`` holds it to
123.0 mW at zero delay, with sign-off's ``power_mw`` of level ``linlithgow_bf_135`` as full load, and
``check-grade-delay-power`` adds the glitch power of both windows and holds it to 130.0 mW. Idle stays at most 15%
of full load and static IR drop at most 3% at 135 MHz. Since full load scales with the clock, the average is the
base's power at 120 MHz plus the idle share: on release 3.0's base, 138.14 mW x 512 / 576 = 122.79 mW plus
7.80 mW x 64 / 576 = 0.87 mW, 123.65 mW against the aim of 123.0 mW, and 135.96 mW with 13.85 mW of glitch power
(run grade_2). On release 4.1's base (run signoff_17) the average is 137.29 mW x 512 / 576 = 122.04 mW plus
7.15 mW x 64 / 576 = 0.79 mW, 122.83 mW, which meets the aim of 123.0 mW by 0.17 mW, and 135.15 mW with 13.86 mW
of glitch power, which misses 130.0 mW and is listed in signoff/pending with the 120 MHz part's power with delays.
The zero-delay margin is thin: the layout's own spread between trials that differ only in the lead was about
0.4 mW (run grade_2). The bank clock lead, when the tree builder made it as skew, cost 1.1 mW of clock power, and
is therefore built after a balanced tree (section 3.4).

-------------------------
17 Wide-bank derivative
-------------------------

The wide-bank derivative is the block of release 3.0 with its corner-turn buffer built on sixteen
``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros. A 64-bit word holds two range bins of one pixel, so a bank is read at
most every second clock and written at most every second beat, and a bin written and read costs 28% less bank
energy than on the 512x32. The macro's clock-to-output is about 1.2 ns shorter, so the bank read meets 135 MHz with a
balanced clock tree. The derivative is timed with ``clk_core`` at 7.407 ns and frames back to back, and its sign-off
level is ``linlithgow_bf_wide``.

The top module keeps the name ``linlithgow_bf``, the ports and the parameter ``INTERPOLATORS``, and the function is
release 3.0's, cycle for cycle at every port. Five files take the place of the base's: the top, the bank wrapper
``sram_256x64``, the bank pair ``wide_bank_pair``, the write rotator ``wide_write_rotator`` and the frame reader
``wide_frame_reader``. The frame writer, the read rotator and every unit after it, the register port and the other
wrappers are the base's files. The design description ``design_wide.json`` lists the derivative's sources, and
each level reads only its own list. Release 3.0's levels (``linlithgow_bf``, ``linlithgow_bf_eco`` and
``linlithgow_bf_135``) therefore read no file of the derivative and are built from unchanged RTL. Their layout
scripts gained only settings that leave them as they were: lists of bank column and row gaps, placement fences, a
capture select depth of 0 and a bank clock lead made only where an offset is planned. The base's placed and routed
DEF and its netlist stayed byte-identical to release 3.0's.

17.1 Banks and mapping
~~~~~~~~~~~~~~~~~~~~~~

The two macros compare as follows, from the kit's LEF and Liberty views, with energies at the typical corner. In
both, an enabled clock without an access and a deselected clock cost no energy.

================================  ================================  ================================
Figure                            512x32 (base)                     256x64 (derivative)
================================  ================================  ================================
Size                              416.64 x 191.34 um                784.48 x 118.78 um
Signal pins, on one long edge     188                               346
Clock to output, slow corner      6.38 to 6.52 ns                   5.15 to 5.29 ns
Write energy                      42.3165 pJ a clock                63.4365 pJ a clock
Read energy                       36.0099 pJ a clock                49.6340 pJ a clock
A_DIN energy                      0.0823 pJ a toggle                0.1667 pJ a toggle
Bin written and read              78.33 pJ                          56.54 pJ
Sixteen banks                     1,275,518 um^2                    1,490,889 um^2
================================  ================================  ================================

Bins 2k and 2k+1 of one pixel form pair k and share a word. Their bits are interleaved, with bit i of bin 2k on word
bit 2i and bit i of bin 2k+1 on word bit 2i+1. The macro's A_DOUT[j] lies at x = 10.62 + 11.24j um along its pin
edge, so the two bits that one capture register selects between are 11.24 um apart, where a low and a high half
would put them 414.54 um apart. The interleave is wiring in the write rotator.

Pair k of pixel p is stored in bank (p + k) mod 8 of the set at address 32p + floor(k/8). A write beat of pixel p
and bin group g holds pairs 4g to 4g+3, and pair 4g+m goes to bank (p + 4g + m) mod 8 for m = 0 to 3, all four at
address 32p + floor(g/2). The write rotator marks the four banks with ``bank_write``. A read of pair k takes pixel p
from bank (p + k) mod 8, so all eight banks of the set are read at once, bank j at address
32((j - k) mod 8) + floor(k/8). Each bank is thus touched at most once a beat and once every two read cycles.

17.2 Read timing and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wrapper ``sram_256x64`` drives A_REN with enable AND NOT write, so A_REN is low on writes. The macro changes
A_DOUT only on a read, or on a write with A_REN high, so A_DOUT holds from one read to the next. The frame reader
issues the base's sequence of bins 0 to 511, and decodes its one-hot rotation from bits 3:1 of the bin, because both
bins of pair k come from bank (p + k) mod 8. A bank pair reads a word only for an even bin
(``read_valid & ~read_bin[0]``). The even bin is captured at the next edge, as in the base, and the odd bin one edge
later from the held A_DOUT. Each capture register stands behind one select of two adjacent DOUT bits, which
synthesis builds as an AND-OR-invert cell (``a22oi``) and an inverter. With T the edge that samples a frame's 512th
beat, pair k runs through the edges below.

========  ===========================================================  ==================================
Edge      Derivative                                                   Base
========  ===========================================================  ==================================
T+2+2k    bank input registers load pair k's address                   bin 2k's address
T+3+2k    SRAM read of pair k                                          read of bin 2k
T+4+2k    bin 2k captured from the even word bits, and pair k+1's      bin 2k captured, read of bin 2k+1
          address loaded
T+5+2k    bin 2k+1 captured from the odd bits of the held A_DOUT,      bin 2k+1 captured
          and SRAM read of pair k+1
========  ===========================================================  ==================================

Every bin b is therefore captured at edge T+4+b, as in the base, so each record leaves at the edge given in the
Linlithgow-BF Port and Register Interface, section 3.3, and a frame takes 512 cycles. Counted from its own bank
read, an even bin reaches the output register in 22 cycles and an odd bin in 23, within the limit of 24. The latency
figure of section 13.1 counts from edge T+3+b and stays 22.

With frames back to back the last pair of a set is read at edge T+513 and bin 511 is captured at T+515. The first
write of the next frame into the same set comes at that edge. No write reaches a bank between its read and its odd
capture, and the write at the hand-off edge could change A_DOUT only after the capture has sampled it, so the
function would hold even with A_REN high on writes (the corner-turn proof's capture part proves such a copy). A_REN
stays low on writes because a write with A_REN high costs the read's energy as well (72.56 against 63.44 pJ) and
toggles A_DOUT and the capture selects, and the hand-off part of the proof holds A_DOUT still at every edge without
a read. The assertion ``set_collision`` in ``wide_bank_pair`` checks in every simulation that the set being read is
not written.

No multicycle path is set, so the timer takes both captures one cycle after the read edge, which is a cycle
pessimistic for the odd bin. At 7.407 ns the bank read leaves 7.407 - 5.29 x 1.05 - 0.25 - 0.35 = 1.25 ns for the
select, the DOUT wire and the clock difference between a bank and its capture registers. The clock tree is
balanced and has no bank clock lead, and the bank clock pins count in the skew limit like any flop.

A_DIN hold at a clock slew of 0.2 ns is 1.09 ns at the slow corner and 0.43 ns at the fast one, against 0.94 and
0.37 ns on the 512x32. About two delay cells stand at each of the 75 driven inputs of a bank (8 address, 64 data,
A_MEN, A_WEN and A_REN). That is about 2,400 cells, 38,000 um^2 or 4.8% of the cell area, added after placement and
outside the 53% of the floorplan.

17.3 Power
~~~~~~~~~~

A toggle on the derivative's A_DIN costs twice the energy of one on the 512x32. If each bank index's data register
loaded on every beat and drove both sets, as in the base, 1,024 pins would toggle at 0.5 a clock, 11.5 mW at
135 MHz. The RTL therefore keeps the bank pins still wherever no access needs them:

- The 64-bit write data register of a bank index loads only on that index's own writes. Its clock gate is enabled by
  ``write_valid`` and the write rotator's ``bank_write[m]``.
- A flag ``data_set``, loaded with the data, selects the set whose A_DIN sees it, and AND gates hold the other
  set's A_DIN at zero.
- The address registers load only for an access.

The write set's 512 data pins then toggle at 0.25 a clock, 2.9 mW at 135 MHz. The estimate made before the RTL,
from release 3.0's figures at 7.407 ns, is given in mW below.

=========================================================  ========
Item                                                       mW
=========================================================  ========
Release 3.0's base at full load, ``power_mw``              138.14
Bank accesses scaled by the energy per bin (0.722)         -19.8
No bank clock lead                                         -0.6
Capture selects                                            +0.3
Data pins beyond the scaled share                          +0.9
Bank enables switching every clock                         +0.2
Isolation gates                                            +0.2
Estimate at full load, zero delay                          119
=========================================================  ========

Sign-off's bank figure, which the estimate scaled, proved low. ``make check-bank-power`` sets sign-off's power of
each bank beside the workload's counted reads, writes and A_DIN toggles of that bank, priced with the macro's
Liberty energies. Sign-off weighs the bank clock's Liberty ``when`` conditions (read, write, read and write
together, enabled idle) as products of independent pin duties. It thus prices states that the wrapper never gives,
such as A_WEN with A_REN, in place of the counted accesses. The table gives both figures in mW at the typical
corner, with ``power_mw`` and the same figure with the counted bank power in place of sign-off's.

=====================================  =======  ==============  ==============  ===========  ===================
Layout                                 Clock    Banks,          Banks,          power_mw     power_mw, banks
                                                sign-off        counted                      counted
=====================================  =======  ==============  ==============  ===========  ===================
Release 3.0's base, run signoff_15     120 MHz  63.25           77.82           122.79       137.37
Release 3.0's base, run signoff_15     135 MHz  71.15           87.55           138.14       154.53
Derivative, first routed, run wide_1   135 MHz  31.31           64.24           111.00       143.93
Derivative, kept, run wide_1           135 MHz  31.32           64.25           108.14       141.07
Release 4.1's base, run signoff_17     120 MHz  63.25           77.83           122.04       136.62
Release 4.1's base, run signoff_17     135 MHz  71.16           87.55           137.29       153.69
Release 4.1's derivative, signoff_17   135 MHz  31.32           64.25           106.60       139.53
=====================================  =======  ==============  ==============  ===========  ===================

On the derivative the check counts 4.000 reads and 4.000 writes a clock over the sixteen banks and 128.8 A_DIN
toggles a clock, where frames back to back should give 4, 4 and 128 (512 pins at 0.25 a clock). The rules above thus
work as intended. The standard cells of the kept layout draw 76.82 mW against release 3.0's 66.99 mW at 135 MHz.
Most of the rise lies in repair buffers (+4.53 mW), the clock tree (+1.56 mW), hold cells (+1.14 mW), slew buffers
(+0.76 mW) and the bank pairs' own registers and selects (+1.51 mW), on the long nets from the west column and along
the channels. The estimate of 119 mW is missed by about 22 mW, about 12 mW of it in the banks, whose scaled figure
started from sign-off's low one, and about 10 mW in the standard cells.

Priced on counted bank accesses, the full load of the kept layout is 141.07 mW, and that of release 4.1's layout
139.53 mW, so the derivative misses the module's thermal budget of 123.0 mW with frames back to back at 135 MHz. Sign-off's ``power_mw`` meets
the budget, and that figure is what the goal of level ``linlithgow_bf_wide`` judges. The bank power check fails
wherever the two bank figures differ by more than 2%, as they do on every layout above. With delays the aim is
130.0 mW. Idle stays at most 15% of full load and static IR drop at most 3%. Section 17.6 gives the figures of the
final layout.

17.4 Floorplan and outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan computes the outline from the synthesized netlist as for the base (section 11.1), at 53% and 1.4:1,
with every flop counted as a scan flop and the core snapped to the site and row grids. The table derives it for
run wide_1.

==================================================  ==================================================
Item                                                Value
==================================================  ==================================================
Standard-cell area at the floorplan                 822,747 um^2
Banks, 16 x 784.48 x 118.78 um                      1,490,889 um^2
Core area at 53%                                    (822,747 + 1,490,889) / 0.53 = 4,365,351 um^2
Core on the grids                                   2,472.00 x 1,765.26 um, 53.02%, 1.400:1
Die, with margins of 10.08 and 11.34 um             2,492.16 x 1,787.94 um = 4,455,833 um^2
Die area goal                                       4,470,000 um^2
==================================================  ==================================================

The banks stand in eight rows of two, listed below. The macro's pins lie on its south edge in R0, so each R0 row
faces the MX row below it across a channel, and bank A_m sits directly above B_m. The write data of a bank index
then runs straight across the channel to both sets, and each channel takes the 128 write data bits of its two bank
indices.

====================  ===========  =================  =========
Rows, north to south  Orientation  Banks              Pins face
====================  ===========  =================  =========
1 and 2               R0 and MX    A0 A1 over B0 B1   channel 1
3 and 4               R0 and MX    A2 A3 over B2 B3   channel 2
5 and 6               R0 and MX    A4 A5 over B4 B5   channel 3
7 and 8               R0 and MX    A6 A7 over B6 B7   channel 4
====================  ===========  =================  =========

Each bank row and each gap is placed on the row grid from the north edge down, so the gaps come out a little
wider than planned. The regions across and down the core are as follows.

=========================================  ==========================================================
Region                                     Size
=========================================  ==========================================================
West column                                199.68 um (200 um planned, on the site grid)
Bank columns and the gap between them      2 x 784.48 + 20 = 1,588.96 um
East column                                683.36 um
Above row 1                                2.18 um
Bank rows                                  8 x 118.78 = 950.24 um
Channels                                   4 x 123.14 = 492.56 um (120 um planned)
Gaps between back-to-back rows             3 x 13.52 = 40.56 um (10 um planned)
South strip                                279.72 um
=========================================  ==========================================================

No signal crosses a bank from north to south. The west column holds the frame writer and the write rotator and
feeds the four channels. Placement fences hold the writer, the write rotator, the frame reader and the bank pairs
in the west column and the channels, and the read rotator in a strip of the east column 150 um wide beside the
channel ends. The FFT, magnitude, CFAR and the other units settle in the rest of the east column and in the south
strip, and the interpolators, FIFO and output register end at the east edge. Without the fences the read rotator
and the FFT filled the middle channel, and global routing overflowed there with 1,325 nets across 869 tracks (run
wide_1). Each capture register and its select are placed at the DOUT pins they take (``capture_select_levels``
2), and the floorplan check holds every capture register within 50 um of the farther of its two pins.

Spectra pins lie on the west edge beside the bank rows, ordered by bit as in the base, detection pins on the east
edge south of the banks, and clocks, resets, register port and test pins on the south edge under the east column.
The banks stay in R0 and MX. Turned by 90 degrees their Metal4 supply straps would run east to west beside the
Metal5 stripes, which would then no longer cross them, and their Metal2 pins would stand on a side edge against
Metal2's direction. The floorplan check fails any other orientation.

The layout's repairs keep a setup margin of 0.3 ns and a slew margin of 30%, because sign-off's extraction read the
write path from the west column to the far channels 0.64 ns slower than the layout's own, and the slew of long
channel nets up to 1.87 ns where the layout saw it met (run wide_1). The repair on the routed nets works to 40%
below the limit, since write data nets that reach the same bit of two bank rows read 1.58 times the layout's slew
at sign-off (run wide_2).

17.5 Level, checks and CI
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is built by ``make VARIANT=wide TARGET`` or ``make wide-TARGET`` from ``design_wide.json`` in
``build/wide``, with ``flow/wide/settings.tcl`` read over the base's layout settings. Its level is configured in
``signoff/linlithgow_bf_wide.toml``, which includes the locked ``signoff/linlithgow_bf_wide.limits.toml``, the
shared ``signoff/common.toml``, the macro entry ``signoff/wide_macro.toml`` and the feed points of its own layout in
``signoff/feed_points_wide.toml``. The constraints are the base's SDC files by mode with ``CLK_CORE_PERIOD`` at
7.407 ns. The limits are those of ``linlithgow_bf_135`` (section 16.7), with the goals below. The derivative has no
automotive stepping.

=======================  ==========================================
Goal                     Limit
=======================  ==========================================
``bench_frame_cycles``   512
``die_area_um2``         4,470,000 um^2
``power_mw``             123.0 mW at full load, 7.407 ns
=======================  ==========================================

``make ci`` runs the derivative's steps after the base's, as section 13.3 gives them. ``make signoff`` judges level
``linlithgow_bf_wide`` beside the base's three and then runs the derivative's own checks on its routed layout. These
are scan shift, reset state, idle power, power with delays, clock tree, utilization, the floorplan check, bank
power, feed points, the hand-off views and their power report, the proofs of its synthesized and routed netlists
against its RTL (``equiv-synth``, ``equiv-final``) and the corner-turn proof. The checks that simulate or time the
block run at 7.407 ns. The utilization check holds the floorplan at or below 53.5%, and the floorplan check holds
the bank rows, orientations, gaps and capture registers to the settings above.

The corner-turn proof, ``make formal-wide``, runs at full size by k-induction. It compares the frame writer, the
wide write rotator, the sixteen macros, the wide frame reader and the read rotator with the plain 8 x 512 memory of
the base's proof (section 5.1), at the capture registers in every cycle that captures a bin and at the read
rotator's output a cycle later. Its write side, read side and hand-off parts check the pair mapping at the pins of
all sixteen macros and the held A_DOUT. A further part shows that the abstract macro covers the kit's functional
model. Broken copies of the write rotation, the read address, the parity select and the wrapper's A_REN must each
fail it, and so must two more that sign-off's mutant check leaves alive because they change no bin, a bank read
whatever set is read and a capture register clocked on writes.

17.6 Figures
~~~~~~~~~~~~

The table gives the derivative's figures at 7.407 ns with the run or commit that made each. They come from the
whole sign-off of level ``linlithgow_bf_wide`` in run signoff_17, on the layout of release 4.1 (commit a7548a7),
unless another source is named. Release 4.0's figures are in runs wide_1 and signoff_16.

================================================  ==================================  ====================
Figure                                            Derivative                          Source
================================================  ==================================  ====================
Synthesized cells and flops                       42,402 and 7,754                    signoff_17
Latency and ``frame_cycles`` (locked bench)       22 cycles and 512                   signoff_17
Utilization at the floorplan and after routing    53.0% and 57.5%                     signoff_17
Capture register to farther DOUT pin (own check)  43.1 um worst, limit 50 um          signoff_17
Setup slack, ``func``, slow corner                +0.100 ns                           signoff_17
Bank read setup slack, slow corner                +0.118 ns, layout timer, derated    signoff_17
Hold slack, worst mode and corner                 +0.063 ns                           signoff_17
Worst transition, slow corner                     1.143 ns, limit 1.2 ns              signoff_17
``clk_core`` insertion, slow corner (own check)   2.873 ns, limit 3.0 ns              signoff_17
``clk_core`` skew, every sink (own check)         0.586 ns, limit 0.6 ns              signoff_17
Hold cells, area share                            2,565 cells, 33,595 um^2, 3.35%     signoff_17
Workload power at full load, typical corner       106.60 mW, banks 31.32 mW           signoff_17
Full load with counted bank power (own check)     139.53 mW, banks 64.25 mW           signoff_17
Power with delays (own check, estimate)           119.65 mW                           signoff_17
Idle standard-cell power (own check)              11.1% of full load, limit 15%       signoff_17
Static IR drop, VDD and VSS                       0.142% and 0.144%, limit 3%         signoff_17
Router violations, DRC, LVS, antenna              clean                               signoff_17
Time of ``make ci``, base and derivative          20.2 min, bridge reset check in     commit 31e8082
================================================  ==================================  ====================
