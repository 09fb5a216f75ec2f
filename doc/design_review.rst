.. ============================================================================
.. design_review.rst  Findings of the design review and their cover
.. ============================================================================

===========================
Linlithgow-BF Design Review
===========================

----------
1 Findings
----------

The plan was reviewed before design work, from the requirements and the plan alone, by working concrete cases
through it and recomputing its budgets. Only faults that could be shown with a failing case were kept. R1 to R9
come from that review. R10 and R11 come from a later review of the register port reset and the chirp tag, and
the rules they led to are part of the Linlithgow-BF Port and Register Interface, sections 2.3 and 6.2. The table
gives each failing case, its severity, the fix now in the specification and what covers it. Bench runs are named
by their test, layout runs by their name in the runs table, and checks by their sign-off or make target name.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frame N completes in set A and is being read. Frame N+1 in set B is dropped by an early chirp start about
       100 cycles in. With strict alternation of the sets, frame N+2 is written into set A during its readout, the
       banks see a write and a read in one cycle, and frame N loses its bins from about 120 on.
     - serious
     - The write set changes only when a frame completes, so a dropped frame's set is reused. The assertion
       ``set_collision`` in ``bank_pair`` checks that the set being read is not written.
     - ``make formal``, whose hand-off proof shows by induction that no write meets a read of the same set and
       whose drop mutant is caught. ``test=frame_errors``, with early chirp starts and sideband errors during a
       readout and the later frames checked bit-exact. The assertion ``set_collision`` in every bench run.
   * - R2
     - Bank clock pins 0.3 to 0.5 ns ahead of the registers take most of the 0.6 ns skew limit and leave 0.1 to
       0.3 ns for about 7,400 flops behind clock gates of 0.41 ns at the slow corner.
     - serious
     - The bank clock pins are balanced with the registers. The SRAM input hold is met by delay cells at the bank
       inputs in the channels, and the read path keeps 0.96 ns without a clock offset.
     - The sign-off ``clocks`` and ``slack`` checks of signoff_3 (hold 0.106 ns at the fast corner into a bank
       address pin) and the clock tree check of ``make signoff`` in the same run, over every ``clk_core`` sink with
       the bank clock pins (skew 0.374 ns).
   * - R3
     - ``det_data`` taken from the FIFO's 32-to-1 read multiplexer, whose select drives 384 multiplexer inputs,
       needs about 2 ns after the launch edge against the 4.33 ns left by the output budget. The path passes on
       paper, but only with the select tree in series.
     - serious as raised, moderate after checking
     - ``det_valid`` and ``det_data`` come from an output register beside the east pins. The latency rises from
       21 to 22 cycles.
     - The sign-off ``slack`` check of signoff_3, which times the ``det_*`` output budget. ``FIGURE
       latency_cycles`` of ``test=workload``.
   * - R4
     - For pixel 4 the banks on channel 1 take lanes 4 to 7. With the spectra pins in lane order, 256 nets cross
       from north to south, and a west column of 100 um gives only 416 vertical tracks.
     - moderate
     - The west column is about 200 um wide, and the spectra pins are ordered by bit, so each bit of the write
       rotator is a local 8-to-8 selection and only 128 nets cross between the tiers.
     - The global route overflow of routes 1 to 6 (runs table), and the west column and pin side checks of
       ``make floorplan-check``.
   * - R5
     - A CFAR_SCALE write lands 100 cycles into a readout. Settings sampled at the next readout start reach bins
       500 to 506 of the frame still in the CFAR window, so one frame is judged with two settings.
     - moderate
     - The settings travel with the frame and are taken when its bin 0 reaches the cell-under-test position.
     - ``test=settings``, with settings written during back-to-back frames and each frame checked against the
       model.
   * - R6
     - The core raises the acknowledge of a FRAME_DROPS read. A core reset of 40 ns drops the acknowledge and
       clears the counter, the pending request is served again, and the read data register changes near the
       ``clk_cfg`` capture edge. A write can be served twice.
     - moderate
     - The bridge's ``clk_core`` half is reset by ``rst_cfg_n``, not by ``rst_core_n``. It stops taking commands
       as soon as ``rst_core_n`` falls, serves nothing while ``clk_core`` is in reset and never drops a raised
       acknowledge.
     - ``test=core_reset``, with a core reset in each handshake phase and an access in the first cycle after the
       reset. ``make check-bridge-reset``, with the reset's fall seen or not by each register that samples it.
   * - R7
     - Frame N+1 has more peaks in bins 190 to 199 than frame N, so a record of one bin waits in the FIFO and
       leaves 522 cycles after the same bin of frame N. A correct design then reports ``frame_cycles`` above 512.
     - minor
     - For each frame S is the least value of leave cycle less range bin over its records, and ``frame_cycles``
       is the largest difference of S between consecutive frames.
     - ``FIGURE frame_cycles`` of ``test=workload`` against 512.
   * - R8
     - One section of the plan resumed frames at the next chirp start after a core reset, and another reset
       CONTROL to 0. A testbench written from one disagrees with RTL written from the other.
     - minor
     - CONTROL resets to 0, and frames resume once ENABLE is set and a chirp start follows.
     - ``test=core_reset``, which checks that no record appears before ENABLE is written.
   * - R9
     - The CFAR windows alone need 1,672 flops, and the FIFO and rotator multiplexers about twice the area
       allowed. The cell area grows from 0.74 to about 0.82 mm^2 and the core to about 3.96 mm^2.
     - minor
     - The estimate was revised to 13 um^2 per logic cell, and the floorplan computes the outline from the
       synthesized netlist.
     - The synthesis count run (Synthesis cell counts), ``make floorplan-check`` and the utilization check of
       ``make signoff``.
   * - R10
     - ``rst_cfg_n`` falls while the bridge presents a write to ``register_file``. With the bridge's
       ``clk_core`` half cleared asynchronously, the access strobe can end inside the setup window of the
       configuration registers' clock gate, and a live configuration register takes a partial or metastable
       value.
     - serious
     - The ``clk_core`` half is cleared synchronously from a ``bit_synchronizer`` copy of ``rst_cfg_n``, so a
       write is performed whole or not at all and the register holds its old or its new value. ``rst_cfg_n``
       must stay low for at least 3 ``clk_core`` cycles plus 2 ``clk_cfg`` cycles.
     - ``test=cfg_reset``, with ``rst_cfg_n`` low across every phase of a write and of a read, during traffic,
       with both resets and in ``test_mode``. The sign-off ``crossings`` check, with its entries for both reset
       synchronizers and for the copy of ``rst_cfg_n`` into ``clk_core``.
   * - R11
     - 100 chirp starts arrive with ENABLE at 0, then ENABLE is set and a frame follows. The plan called the tag
       a count of chirp starts without saying whether disabled or dropped ones count, so the frame's records
       carry tag 0 by one reading and tag 100 by the other.
     - minor
     - The tag counts every valid chirp start after the ``clk_core`` reset, disabled and dropped ones included,
       and the first is tagged 0.
     - ``test=chirp_tag``, whose frame must carry tag 100.

1.1 Release 1.2
~~~~~~~~~~~~~~~

The metal-only change of release 1.2 (specification section 15) was reviewed in the same way, from the
requirements, the plan's section on the change and the released interface, specification and RTL. M1 to M5 come
from that review, and the table gives them in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Frames N and N+1 back to back. The edge that loads N+1's range start copy as its bin 0 enters the CFAR
       window also loads N's last tested bin (506) into the result registers. A gate after result valid judges
       bin 506 of N with N+1's value, so with 0 then 507 N loses its bin 506 record, and with 507 then 0 N
       gives one it should not.
     - serious
     - The test sits at the D input of result valid, ahead of the register, so bin 506 meets its own frame's
       copy.
     - ``test=range_register`` (frames back to back with 0, 507 and 0 and a detection at bin 506) and
       ``test=range_start`` (ten frames back to back, the model's case), on the patched RTL in the bench and on
       the synthesized and both routed metal netlists in sign-off's ``gatesim``. Both fail on a copy of the RTL
       with the test after result valid.
   * - M2
     - The register's nine flops lie in at least five spare groups 455 um apart. One spare clock gate for all
       of them drives a clock net of over 1,200 um (about 225 fF, 1.41 ns transition, about 1.16 ns more
       insertion and a fanout of 9). Joining the copy flops to the settings' gated clock adds nine sinks to a
       net at its fanout limit.
     - serious
     - Each used group's own gate clocks only its two flops, with its clock from the nearest ``clk_core`` leaf
       net with fewer than 8 sinks and its test enable on ``scan_en``. The enables travel as data nets, the
       write enable behind a group buffer.
     - The clock tree check of ``make signoff`` on both metal layouts, and sign-off's ``electrical`` (transition
       and fanout) and ``clocks`` checks of the metal levels.
   * - M3
     - With scan enable and scan input tied, a stuck RANGE_START bit or a comparison stuck at "in range" cannot
       be seen by scan, and the copy flops can be neither loaded nor observed.
     - moderate
     - Every new flop is passed into a ``clk_core`` chain in metal, two flops to a cut link, with its scan
       enable on ``scan_en``.
     - The scan shift check of ``make signoff`` on both metal netlists, which traces every chain with the new
       flops, and sign-off's ``slack`` check in shift mode.
   * - M4
     - A patched decode that uses address bit 3 alone makes words 9 to 15 write and read RANGE_START, and a proof
       with ``cfg_addr[3]`` held at 0 passes on it. Without the reset the proof fails on a correct design, since
       the new register can power up nonzero and suppress every record.
     - moderate
     - Both RTLs are compared from reset, each behind the same wrapper that passes no request for word 8, under
       any access sequence. Word 8 itself is left to the bench.
     - ``make equiv-release-1-1`` on the whole block, which ends undecided (a listed miss) and gives a
       difference on a copy whose decode aliases word 9 to word 8. ``make formal-release``, which proves the
       claim in parts and fails on the same copy. ``test=range_register``, which reads words 8 to 15.
   * - M5
     - The spares hold 530 logic gates, not 583. The word 8 select drives nine read-back gates and the write
       decode, a fanout of 10. The AND of two true signals needs two cells.
     - minor
     - The counts come from the group table, synthesis maps the change with fanouts of 8 at most and splits the
       select, and the AND is mapped as two cells.
     - The table of the change's cells in the specification, and sign-off's ``electrical`` fanout check of both
       metal levels.

1.2 Release 2.0
~~~~~~~~~~~~~~~

The power recovery of release 2.0 (specification section 16) was reviewed against the requirements, the plan's
section on the release and the start's layouts, with cases worked through for the base, the stepping and later metal
fixes. P1 to P5 come from that review, and the table gives them in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Sizing and clock changes judged only at the base's limits use up the stepping's ECO budget. Downsized
       drivers whose nets end between 0.9 and 1.2 ns pass the base and must be mended by the ECO, and a clock change
       that clocks the banks 31 ps later than their address registers turns the base's hold at 40 ps into misses at
       60 ps on up to 704 bank inputs.
     - serious
     - Every lever is judged at 0.9 ns and 60 ps as well. Each candidate layout gets the stepping's ECO, with its
       touched instances and hold-cell area recorded beside its power. Power recovery by sizing was tried at a
       transition limit of 0.72 ns and gave nothing, so no sizing lever was kept.
     - The ECO budget check on each candidate of runs power_1 and power_3 and on the release, and the stepping's
       sign-off (run signoff_12).
   * - P2
     - Full leaf nets leave a later metal fix nowhere to clock its flops. With the leaves filled to 8 sinks, a fix
       that joins one gives a fanout of 9, which metal alone cannot mend.
     - serious
     - Each spare group's clock gate is a sink of the built tree, with its enables tied low and its output open.
     - The floorplan check's rule, with a self-test case of a gate off the tree that must fail, and the clock check,
       which counts the gates the clock reaches and includes them in insertion and skew.
   * - P3
     - A clock change that leaves the bank clock pins slow passes sign-off's register clock slew bar but not the
       bank hold figures, which take 0.2 ns.
     - moderate
     - The bank clock pins' slew is held at 0.2 ns at the slow corner.
     - The clock check on both revisions, which fails above 0.2 ns and has a self-test case of a bank clock behind a
       loaded small buffer.
   * - P4
     - The running sum needs four adders a beam, not three, so it removes 24 of the 56 adders.
     - minor
     - Counted as four adders a beam.
     - The CFAR beam's RTL, run power_2, and the beam's proof against the start's beam (``make formal-cfar``, run
       proofs_1).
   * - P5
     - The idle bar falls with full load, and zero-delay activity leaves out the glitches that a removed register
       adds or a shallower adder tree removes.
     - minor
     - The idle window is broken down as well, and the records name the levers that change logic depth. From
       release 2.0.1 on, the workload is also simulated with typical-corner delays, which adds 15.5 mW to release
       2.0 and 14.1 mW to the start, so the aim of 123.0 mW is missed with delays (specification section 16.5).
     - The idle power check, ``make power-breakdown`` in runs signoff_11 and signoff_12, runs power_2 and
       power_3, and ``make power-breakdown-timed`` in run power_4.

1.3 Release 2.1
~~~~~~~~~~~~~~~

The glitch power recovery of release 2.1 was reviewed against the requirements, the plan's section on the release
and the layouts and power figures of release 2.0.1, with cases worked through at full load, across resets and scan,
and against the power, latency, utilization and stepping budgets. G1 to G5 come from that review, and the table
gives them in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The magnitude lever takes the absolute values into the spatial FFT's output register. ``spatial_fft`` then
       gives abs(Re X) where release 2.0.1 gives Re X and ``magnitude`` takes unsigned inputs, so neither unit can be
       compared with its release 2.0.1 copy. Selects moved into the CFAR control give the beams new inputs and no
       write position of their own. The composition of unit proofs then fails where the whole-block proof is
       undecided.
     - serious
     - Where a lever moves logic or a register across a unit boundary, the units are grouped until the group's
       outer boundary is unchanged, and the group is proved against the same group of release 2.0.1 at its
       outputs from reset.
     - ``make equiv-release-previous``, with the spatial FFT and magnitude stage as one box and the frame reader
       with the read rotator as another, each proved against release 2.0.1's pair by ``make
       formal-datapath-release`` and ``make formal-reader-release``, each with a broken copy that fails it (run
       proofs_2). The CFAR group's lever was dropped (run power_6), so the CFAR is compared register by register.
   * - G2
     - Scan shift leaves the CFAR control's one-hot select register, decoded a bin ahead, at all ones. The core
       reset clears the write position, the windows and the running sums but not that register, so bin 0 of the
       first frame is written into every selected entry and later subtracted as cells that were never added. The
       running sums stay offset until the next reset, and a core reset in mid-frame leaves a stale decode in the
       same way.
     - serious
     - Every select or rotation register decoded a bin ahead is cleared by the core reset to the decode of the
       position that the reset gives, and equals that decode in every cycle after a core reset.
     - ``make formal-rotation`` on the read rotation register, whose copy without the reset fails (run proofs_2).
       ``check-scan-shift``, which ends with the resets and the workload's first frame against the model, and
       whose self-test catches that copy. The CFAR's shared select register was dropped (run power_6).
   * - G3
     - A lever adds 250 flops that load every cycle and saves 2 mW of glitch power. Charged against the glitch
       power alone it passes, but sign-off's zero-delay figure rises to 122.08 + 250 x 0.00372 = 123.01 mW, above
       the 123.0 mW aim, before the clock tree's share. Computing both candidate sums of the magnitude every clock
       adds zero-delay logic power that no rule charges.
     - serious
     - The flops, clock tree and logic that each lever adds are charged against the 0.92 mW left below 123.0 mW at
       zero delay as well as against the glitch power that it saves, and the run record gives both.
     - Run power_6, lever by lever and in total, and ``check-delay-power`` on both revisions in ``make
       signoff``.
   * - G4
     - At a bin b with b mod 8 = 7 a read rotator lane changes from bank 7's capture register to bank 0's, about
       1.3 mm away, so the lane settles twice however the rotation is decoded. A run of the rotator alone, with
       every input switching at the clock edge, credits a saving that the routed block does not show.
     - minor
     - The read rotator's lever is judged only on the timed breakdown of the routed block.
     - Run power_6, in which the read rotation was judged on the routed base alone (1.52 to 0.81 mW).
   * - G5
     - The plan allowed 53% +/- 2 at the floorplan while the die goal holds the outline, so a layout at 54.8%
       would pass although the target is 53%.
     - minor
     - The floorplan's utilization stays at or below release 2.0.1's 53.9%, and the outline may grow within the
       die goal (3,920,000 um^2) to bring it nearer 53%. The run record gives the figure against 53%.
     - ``floorplan-check`` and ``check-utilization``, which fail above 53.94%, and the utilization row of run
       power_6 (53.8% in a core grown by one row and 22 sites a row).

1.4 Release 3.0
~~~~~~~~~~~~~~~

The 135 MHz grade of release 3.0 was reviewed against the requirements, the plan's section on the grade and the
layout and figures of release 2.1, with the bank read, the clock tree, the constraints in both modes and the
module's thermal budget worked through at 7.407 ns. S1 to S5 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The grade's power was only to be reported, while the module's thermal budget is fixed. Release 2.1 at
       135 MHz with frames back to back draws 122.02 x 1.125 = 137.3 mW at zero delay and about 151.7 mW with
       delays, 14.3 mW over the 123.0 mW aim.
     - serious
     - The grade keeps the 120 MHz part's average frame rate, one frame per 576 clk_core cycles with bursts
       allowed. Its average power, (512 x full load + 64 x idle) / 576 from windows measured at 7.407 ns, is held
       to 123.0 mW at zero delay and to 130.0 mW with delays.
     - ``check-grade-power`` and ``check-grade-delay-power`` in ``make signoff``, and the integration notes (run
       grade_2; both aims missed and listed in signoff/pending).
   * - S2
     - Delaying the capture registers adds skew one for one where the banks are the latest sinks, on the stepping
       as well. A 0.25 ns gain needs 0.263 ns of offset under the 5% early derate, 0.276 ns late, which takes the
       skew to 0.598 ns on the base and 0.602 ns on the stepping.
     - moderate
     - The bank clock pins are clocked earlier, and the capture registers are left where the tree puts them. The
       offset is planned with late arrivals and bounded by the skew over every sink: each pair of banks takes its
       clock further up the balanced tree until the offset is met, and no pair comes more than 0.5 ns ahead of
       the latest other sink on the placement's estimates.
     - ``check-clock-tree``, which gives each bank's offset beside the planned one (0.268 to 0.472 ns against
       0.25 ns, skew 0.584 ns on the base, run grade_2).
   * - S3
     - The sharper bank clock was credited with 0.04 ns. Release 2.1's bank clock edge is already 0.094 ns, and the
       SRAM's delay falls by at most 0.031 ns with the derate at a 0.008 ns edge.
     - minor
     - At most about 0.03 ns is credited, and the rest comes from the offsets.
     - Run grade_1, in which the offsets alone gave the bank read +0.239 ns with a 0.093 ns bank clock edge, and
       run grade_2 (+0.198 ns, bank clock edges 0.045 to 0.176 ns).
   * - S4
     - With the grade's limit of 7.0 ns on the longest ``set_max_delay``, 8.0 ns bounds in ``shift`` fail sign-off's
       constraint check.
     - minor
     - The crossing and reset bounds follow the period in both modes, 7.0 ns at 135 MHz.
     - Sign-off's sdc and exceptions checks at level ``linlithgow_bf_135`` (run grade_1, max_delays_ns = 7).
   * - S5
     - The bank read cannot be judged at placement with ideal clocks, where it shows its 0.04 ns budget less the
       wire whatever offset is planned.
     - minor
     - The planned offset enters the placement's constraints as a latency on the bank clock pins, which the built
       tree replaces: the clock stage removes it and makes the lead in the tree.
     - The placement and clock tree reports of setup slack by unit pair (runs grade_1 and grade_2).

1.5 Release 4.0
~~~~~~~~~~~~~~~

The wide-bank derivative of release 4.0 (specification section 17) was reviewed against the requirements, the plan's
section on the derivative, the kit's views of both macros and the base's corner-turn RTL. Cases were worked through
in ordinary operation, at drops, resets and scan, and against the timing, power, hold, outline and channel budgets.
W1 to W6 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A toggle on A_DIN costs 0.1667 pJ on the 256x64 against 0.0823 pJ on the 512x32. With the base's data
       register loading on every beat and shared by both sets, 1,024 pins toggle at 0.5 a clock, 11.5 mW at 135 MHz
       against 2.8 mW in the base, which puts the full load at 127 to 129 mW, over the 123.0 mW budget.
     - serious
     - A bank index's data register loads only on its own writes, and AND gates hold the other set's A_DIN at zero,
       so 512 pins toggle at 0.25 a clock (2.9 mW). Address registers load only for an access. Sign-off's bank
       power is checked against the counted accesses priced with the macro's Liberty energies.
     - ``check-bank-power`` in ``make signoff``, and sign-off's ``power_mw`` goal at level ``linlithgow_bf_wide``.
       The check counts the reads, writes and pin toggles that the rules give, and finds sign-off's bank figure low
       on every layout. Priced on counted accesses the derivative's full load misses 123.0 mW, while ``power_mw``
       meets it (run wide_1, specification section 17.3).
   * - W2
     - With bin 2k in the low half of a word and bin 2k+1 in the high half, A_DOUT[i] and A_DOUT[i+32] lie at
       x = 10.62 + 11.24i and 425.16 + 11.24i um. No capture register can then be within 50 um of both its pins,
       and each bank adds 32 wires of 207 to 415 um to its channel.
     - moderate
     - The bits of a pair are interleaved, bit i of bin 2k on word bit 2i and of bin 2k+1 on word bit 2i+1, 11.24 um
       apart, by wiring in the write rotator. Each capture register and its select are placed at the two pins.
     - The capture register rule of ``make floorplan-check``, which holds every capture register within 50 um of
       the farther of its two DOUT pins and has a self-test case of a register moved 60 um away. Run wide_1
       (specification section 17.6).
   * - W3
     - The base top passes 32 write bits to each bank pair and only the pixel to the write rotator, so the
       derivative needs another top file defining ``linlithgow_bf``. The shared sign-off settings name only the
       512x32 macro, and the feed points are taken from the base's layout, so editing either changes release
       3.0's levels.
     - moderate
     - The derivative has its own top file, source list (``design_wide.json``), build folder (``build/wide``),
       macro entry (``signoff/wide_macro.toml``) and feed points (``signoff/feed_points_wide.toml``). Release
       3.0's levels read none of them, and their layout scripts gained only settings that leave them unchanged.
     - ``make gds-compare`` against a build of release 3.0 (commit eb949a5): the base's and the stepping's GDS of
       release 4.0 are identical to release 3.0's apart from dates (run signoff_16).
   * - W4
     - Bin 2k+1 is read with bin 2k at edge T+2+b and loaded into the output register at T+25+b, 23 cycles after
       its bank read, where 22 were planned.
     - minor
     - Even bins take 22 cycles from their bank read and odd bins 23, within 24. Every bin is captured at the
       base's edge, so the ports are unchanged.
     - The locked bench at level ``linlithgow_bf_wide`` at 7.407 ns, whose records must leave at release 3.0's
       edges, and the specification's latency section (section 17.2).
   * - W5
     - Turned to R90, the banks' Metal4 straps run east to west beside the Metal5 stripes, which no longer cross
       them, and the Metal2 pins stand on a side edge against Metal2's direction.
     - minor
     - The banks stay in R0 and MX.
     - The orientation rule of ``make floorplan-check``, which fails a bank row planned in any other orientation
       and a placed bank that differs from its plan, with a self-test case of a turned bank.
   * - W6
     - A_DIN hold at a clock slew of 0.2 ns is 1.09 ns at the slow corner and 0.43 ns at the fast one (base 0.94
       and 0.37 ns), so about 2,400 delay cells (38,000 um^2, 4.8% of the cell area) stand at the bank inputs
       against the base's 1,360.
     - minor
     - The figures are stated in the specification, and the cells are added after placement, outside the
       floorplan's 53%.
     - The hold-cell area of the derivative's sign-off run, in its run record and in the specification's figures
       of the derivative (section 17.6).

-------------------------
2 Checked without a fault
-------------------------

The first review also worked through these parts of the plan and found no fault: the bank mapping (each bank once
per beat and once per read), the word widths (FFT outputs within 20 bits signed, magnitudes within 19 bits,
reference sums within 22 bits), the peak rule (D at least 1, fraction from -31 to +32, at most four peaks), the
latency count, the SRAM timing figures against the kit's Liberty, the channel demand (about 280 of 570 tracks), the
reach of the clock insertion, the spectra and register port budgets, and the idle power (about 7% of full load).
Static IR drop and the ECO's limit of 3% of instances could not be judged from the plan and are left to the
sign-off runs. Run signoff_4 measured them at 0.182% on VDD and 0.164% on VSS from the chip grid's feed points, and
71 instances touched (0.15%).

The review of release 1.2 also found these sound: the read-back insertion point (the held read data loads the
read multiplexer directly), release 1.1's write decode (a word 8 write touches no existing register), the value
range 0 to 5 and above 506 against the tested bins 5 to 506, the resets (register to 0, and a copy flop without
reset is harmless because result valid is reset), no new crossing and no new pipeline stage (latency stays 22), the
spare flop's drive for the data nets, 18 of 106 flops, and the layers that a fix changes.

The review of release 2.1 recomputed the glitch figures (122.08 + 73.80 - 58.27 = 137.6 mW, of which the aim of
130.0 mW removes 49%), the clock pin cost of a flop that loads every cycle (3.72 uW at 120 MHz) and the latency of
22 cycles, and found them sound.

The review of release 4.0 recomputed the address mapping (one to one, four distinct banks a beat, eight a pair
read) and the hand-off with frames back to back, where bin 511 is captured at the edge of the next frame's first
write into its set and A_DOUT holds. It also recomputed the bank read slack (1.25 ns), the access energies (78.33
and 56.54 pJ a bin), the outline (2,439 um of width needed in 2,460) and the channel wire counts (about 220 wires
against 570 tracks), and found them sound.
