.. ============================================================================
.. proofs_2.rst  Release 2.1 RTL proved against release 2.0.1
.. ============================================================================

========
proofs_2
========

Release 2.1 must keep the function of release 2.0.1 (commit bf90207) cycle for cycle at every port. Two pairs of
units changed across their shared boundary. The spatial FFT now registers the absolute value of each beam part,
which the magnitude stage took before, and the frame reader decodes the read rotation a clock ahead for the read
rotator. Neither pair keeps a register that pairs one to one with release 2.0.1, so each pair is proved against
the same pair of release 2.0.1 on its own, and the block is proved with both pairs as black boxes. Every run below
was made on commit 416c478, whose RTL is that of commit 272cabd, with at most four cores.

1 Group proofs
==============

Both group proofs run the changed pair beside the pair of release 2.0.1 in one SymbiYosys model. The core reset is
asserted in the first cycle and is free in every later one, as is every input. ``scan_en`` is held low, and the
clock gates are read as enables. The two proofs are listed in the following table.

+----------------------------------+--------------------------------------------+---------------------------------+
| Pair and target                  | Compared                                   | Result                          |
+==================================+============================================+=================================+
| ``spatial_fft`` with             | ``out_valid`` in every cycle; bin, first   | PASS, stage1 1 s and pair 9 s   |
| ``magnitude``,                   | flag and magnitudes in every cycle from    | on idle cores, 35 s beside the  |
| ``make formal-datapath-release`` | the first load of the output register on   | whole-block run                 |
+----------------------------------+--------------------------------------------+---------------------------------+
| ``frame_reader`` with            | read request, busy and beat valid in every | PASS, 6 s                       |
| ``read_rotator``,                | cycle; beat fields from their first load   |                                 |
| ``make formal-reader-release``   | on; frame settings from the first          |                                 |
|                                  | ``frame_done`` on                          |                                 |
+----------------------------------+--------------------------------------------+---------------------------------+

The datapath pair gives the released FFT the same beat only while ``beat_valid`` is high and free values
otherwise, because the reader proof gives the beat fields equal only from their first load on. Without helper
properties, k-induction at depth 6 was still open after 20 minutes, and a bounded run from reset made no progress
at the first cycle in which stage 2 is valid. The proof therefore relates every stage register of the new FFT to the
released FFT's registers of the same stage (new stage 2 even sum 0 equals released stage 2 lane sum 0 plus lane
sum 2, new stage 3 even beam 1 equals the released stage 4 input of beam 2, new stage 4 part equals the absolute
value of the released beam), each while its stage is valid, and closes by induction in one step.

Stage 1 is the same code in both releases, and its twiddle registers feed the 1/sqrt(2) products. With those
registers equal only while stage 1 is valid, the solver left the two copies of the products undecided for 10
minutes. The proof therefore starts both pairs' stage 1 registers from the same power-up value and proves them
equal in every cycle (part stage1, 1 s), and part pair assumes that equality. This loses nothing, because stage 2
loads from stage 1 only while stage 1 is valid, which needs a load after the reset.

Each broken copy runs as a bounded check of the outputs alone from reset, and every one failed as required.

+-----------+--------------------------------------------------------------+---------------------------------+
| Copy      | Change                                                       | Result                          |
+===========+==============================================================+=================================+
| absolute  | beam 5's imaginary part negated as ``~x``, one less than its | FAIL at step 6, magnitudes      |
|           | absolute value when negative                                 |                                 |
+-----------+--------------------------------------------------------------+---------------------------------+
| butterfly | beam 7's real part as the sum of its odd differences         | FAIL at step 6, magnitudes      |
+-----------+--------------------------------------------------------------+---------------------------------+
| rotation  | reader's rotation decoded from bin + 1                       | FAIL at step 5 (reader proof)   |
+-----------+--------------------------------------------------------------+---------------------------------+

Both datapath copies also fail the induction of part pair. Note that a stage 3 beam with both parts negated
cannot serve as a broken copy, because it leaves every magnitude unchanged.

2 Composed release proof
========================

``make equiv-release-previous`` replaces each pair by a black box in copies of both tops and proves the rest of
the block with the equivalence checker, from both resets. The CFAR is unchanged and is no longer boxed, so its
registers pair by name. The box input pins are compared in every cycle, and the box outputs are free inputs shared
by both designs. The boxes are listed in the following table.

+------------------------+------------------------------------------+---------------------------------------------+
| Box and instance       | Inputs                                   | Outputs                                     |
+========================+==========================================+=============================================+
| ``datapath_group_box`` | ``clk_core``, ``core_reset_n``,          | ``magnitude_valid``, ``magnitude_bin``,     |
| ``u_datapath_group``   | ``scan_en``, ``beat_valid``,             | ``magnitude_first``, ``magnitudes``         |
|                        | ``beat_bin``, ``beat_first``,            | (163 bits)                                  |
|                        | ``beat_pixels`` (270 bits)               |                                             |
+------------------------+------------------------------------------+---------------------------------------------+
| ``reader_group_box``   | ``clk_core``, ``core_reset_n``,          | ``read_valid``, ``read_set``, ``read_bin``, |
| ``u_reader_group``     | ``scan_en``, ``frame_done``,             | ``reader_busy``, ``held_tag``,              |
|                        | ``frame_set``, ``frame_tag``,            | ``held_scale``,                             |
|                        | ``cfar_scale``,                          | ``held_magnitude_threshold``,               |
|                        | ``magnitude_threshold``,                 | ``held_noise_floor``, ``beat_valid``,       |
|                        | ``noise_floor``, ``capture_a``,          | ``beat_bin``, ``beat_first``,               |
|                        | ``capture_b`` (577 bits)                 | ``beat_pixels`` (339 bits)                  |
+------------------------+------------------------------------------+---------------------------------------------+

No box output is qualified by its valid. With ``magnitude_bin``, ``magnitude_first`` and ``magnitudes`` passed
on only with ``magnitude_valid``, the checker found no relation between the CFAR registers and ran out of budget.
The beat fields run only from the reader box into the datapath box, so a qualified beat field would differ at the
datapath box's inputs, which are compared in every cycle.

The self-test fault of release 2.0 lay in the FFT, which is now inside a box. It moved first to the CFAR decision
(``>=`` in place of ``>`` in the threshold compare), which the checker could not decide within its budget. That
difference reaches the ports only through a peak whose scaled magnitude equals its threshold. The fault in the
target is now the register file writing CFAR_SCALE from bits 8:1 of the write data, which shows at the reader box's
``cfar_scale`` pins after one register write.

The following table gives the runs. Check time is the checker's own wall time, and the total includes the
reference, the synthesis of the release side and the boxes.

+----------------------------------------------+----------------------------------------+---------+---------+
| Run                                          | Verdict and first difference           | Check   | Total   |
+==============================================+========================================+=========+=========+
| ``make equiv-release-previous``              | EQUIVALENT (exit 0), 82 outputs and    | 6 s     | 12 s    |
|                                              | 3,343 box pins compared                |         |         |
+----------------------------------------------+----------------------------------------+---------+---------+
| ``make equiv-release-previous-self-test``,   | NOT-EQUIVALENT (exit 1),               | 14 s    | 19 s    |
| CFAR_SCALE written from bits 8:1             | ``u_reader_group.cfar_scale[7]`` after |         |         |
|                                              | 20 frames                              |         |         |
+----------------------------------------------+----------------------------------------+---------+---------+
| Magnitude fields qualified by                | INCONCLUSIVE (exit 2), no relation     | 1,054 s | 1,063 s |
| ``magnitude_valid``                          | between the registers found            |         |         |
+----------------------------------------------+----------------------------------------+---------+---------+
| Self-test with the CFAR decision fault       | INCONCLUSIVE (exit 2), budget spent    | --      | 1,198 s |
|                                              | with the 8 ``detect`` registers        |         |         |
|                                              | suspected                              |         |         |
+----------------------------------------------+----------------------------------------+---------+---------+
| Whole block, ``PREVIOUS_GROUPS=``            | INCONCLUSIVE (exit 2), no relation     | 979 s   | 985 s   |
|                                              | between the registers found            |         |         |
+----------------------------------------------+----------------------------------------+---------+---------+

3 Whole block
=============

Without boxes the checker ended without an answer after 979 s of its 1,200 s budget, as expected. Its suspects
are the frame reader's ``capture_bin`` registers, whose neighbours in release 2.1 include the one-hot rotation
register, and the FFT's stage registers have no twin in release 2.0.1 either. The composition is needed for this
reason. The run shared four cores with the CFAR environment proof.

4 Other proofs on release 2.1
=============================

The proofs that read the FFT, the magnitude stage or the whole block were run again on release 2.1's RTL. None
needed a change, because the FFT keeps its stage valids and its stage 1 to 3 bin registers, which the CFAR
environment proof follows.

+---------------------------------+---------------------------------------------------+---------+
| Target                          | Result                                            | Time    |
+=================================+===================================================+=========+
| ``make formal``                 | PASS, write_side, read_side, hand_off and         | 67 s    |
|                                 | end_to_end proved                                 |         |
+---------------------------------+---------------------------------------------------+---------+
| ``make formal-cfar-environment``| PASS, P1 to P3 proved, the three broken copies    | 659 s   |
|                                 | fail (reader_early, sum_early, compare_late)      |         |
+---------------------------------+---------------------------------------------------+---------+
| ``make formal-rotation``        | PASS, decode proved, copy without reset fails     | 2 s     |
+---------------------------------+---------------------------------------------------+---------+
| ``make formal-reader-release``  | PASS, release proved, off-by-one copy fails       | 9 s     |
+---------------------------------+---------------------------------------------------+---------+
| ``make formal-cfar``            | PASS, window, reach, step and decision proved,    | 9 s     |
|                                 | both broken beams fail                            |         |
+---------------------------------+---------------------------------------------------+---------+
| ``make formal-units``           | PASS, writer and register file proved, both       | 12 s    |
|                                 | faults caught                                     |         |
+---------------------------------+---------------------------------------------------+---------+

The broken copies of ``make formal`` are not part of its target and were not run.

5 Not covered
=============

The release proof takes each box output as equal in the two designs in every cycle, and the group proofs give
that only under conditions. The gaps are the following.

- The magnitude stage's bin, first flag and magnitudes, and the reader's beat fields, are equal only from their
  first load after power-up. Before it their valid is low, and the block does not read them then in the RTL, but
  no proof shows it, since the qualified release proof was undecided.
- The reader's held frame settings are equal only from the first ``frame_done`` on, and the CFAR takes them
  only with a frame's first bin. No proof shows that either.
- The datapath proof starts both pairs' stage 1 registers from the same power-up value, for the reason given in
  section 1.

The following is also left out.

- Scan mode. ``scan_en`` is held at 0, so state loaded by shift is left to the scan shift check.
- Glitches on clocks and resets, and the crossings. The control rule is off with two asynchronous clocks, and
  sign-off's crossing check covers them.
- Resets between clock edges. Both resets are asserted together for one tick of each clock at the start and are
  free later, and the group proofs keep their own model of the core reset.
- Synthesis. The release side is a synthesized netlist of release 2.1's boxed RTL, so the proof covers that RTL
  as synthesis reads it.
- Other parameter values. The proof takes one interpolator, the top's default.
- Renamed boundary nets. The box pins carry the top's net names, so a boundary net renamed in a later release
  stops the target although the function is unchanged.
