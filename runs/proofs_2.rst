.. ============================================================================
.. proofs_2.rst  Release 2.1 RTL proved against release 2.0.1
.. ============================================================================

========
proofs_2
========

Release 2.1 must keep the function of release 2.0.1 (commit bf90207) cycle for cycle at every port.
``make equiv-release-previous`` proves release 2.1's RTL equal to release 2.0.1's from both resets, and
``make equiv-release-previous-self-test`` shows that it fails on a broken copy. Both are revision checks of ``make
signoff``. Every run below was made on commit a94a5d1 with three threads, while the RTL on that commit was
still release 2.0.1's, so the release side of each run is release 2.0.1 or a throwaway copy of it. The target
passes only when the equivalence checker exits with 0, and the self-test only on a difference found.

1 Composition
=============

The spatial FFT and the magnitude stage keep every register, so the checker can follow their carry-save rewrites
directly. Inside the CFAR group (``cfar_control`` with the eight ``cfar_beam`` instances) and the reader group
(``frame_reader`` with ``read_rotator``) the registers no longer pair one to one, while the nets between each group
and the rest of the top stay as they were. Each group is therefore replaced by one black box in copies of both
tops, written by ``formal/release_composition/group_boxes.py``. The script reads the port directions from the
modules' RTL and the connections from the top, takes as box pins the nets that the rest of the top also names,
and drops the nets that run only inside the group (``cfar_select`` of the CFAR rewrite among them). It stops with a
message when a group's module has no instance, an instance leaves a port open, connects by ``.*`` or sits in a
loop with other logic, or a net has no constant width. The target stops as well when the two tops give different
boxes.

The checker pairs the two boxes and the 16 banks by instance path, compares the box input pins in every cycle and
takes the box outputs as free inputs shared by both designs. The box pins are listed in the following table.

+----------------------+----------------------------------+-------------------------------+-------------------------------+
| Box and instance     | Inputs                           | Outputs in every cycle        | Outputs with their valid      |
+======================+==================================+===============================+===============================+
| ``cfar_group_box``   | ``clk_core``, ``core_reset_n``,  | ``result_valid``              | ``result_bin``,               |
| ``u_cfar_group``     | ``scan_en``,                     |                               | ``result_tag``, ``detect``,   |
|                      | ``magnitude_valid``,             |                               | ``cut_magnitudes``            |
|                      | ``magnitude_bin``,               |                               |                               |
|                      | ``magnitude_first``,             |                               |                               |
|                      | ``magnitudes``, ``held_scale``,  |                               |                               |
|                      | ``held_magnitude_threshold``,    |                               |                               |
|                      | ``held_noise_floor``,            |                               |                               |
|                      | ``held_tag``, ``range_start``    |                               |                               |
|                      | (235 bits)                       |                               |                               |
+----------------------+----------------------------------+-------------------------------+-------------------------------+
| ``reader_group_box`` | ``clk_core``, ``core_reset_n``,  | ``read_valid``, ``read_set``, | ``beat_bin``, ``beat_first``, |
| ``u_reader_group``   | ``scan_en``, ``frame_done``,     | ``read_bin``,                 | ``beat_pixels``               |
|                      | ``frame_set``, ``frame_tag``,    | ``reader_busy``,              |                               |
|                      | ``cfar_scale``,                  | ``held_tag``, ``held_scale``, |                               |
|                      | ``magnitude_threshold``,         | ``held_magnitude_threshold``, |                               |
|                      | ``noise_floor``, ``capture_a``,  | ``held_noise_floor``,         |                               |
|                      | ``capture_b`` (577 bits)         | ``beat_valid``                |                               |
+----------------------+----------------------------------+-------------------------------+-------------------------------+

An output of the last column is passed on by the release side only in the cycles where its valid
(``result_valid`` or ``beat_valid``) is high, and takes an extra free box output in all other cycles, as the beam
and writer shells of release 2.0 did. The proof therefore also shows that the block never reads these outputs
outside their valid. ``read_bin`` cannot be treated in this way, because the bank pairs load it into the address register
in every cycle. With it qualified by ``read_valid`` the check failed at a bank's ``A_ADDR[8]`` after 2 frames.

2 Runs
======

The following table gives every run. Check time is the checker's own wall time, and the total includes the
reference, the synthesis of the release side and the boxes.

+----------------------------------------------+----------------------------------------+---------+---------+
| Run                                          | Verdict and first difference           | Check   | Total   |
+==============================================+========================================+=========+=========+
| Release 2.0.1 against itself, ``make         | EQUIVALENT (exit 0), 3,609 compare     | 38 s    | 43 s    |
| equiv-release-previous``                     | points (82 outputs, 3,308 box pins)    |         |         |
+----------------------------------------------+----------------------------------------+---------+---------+
| Self-test, FFT rounding constant 16,383 in   | NOT-EQUIVALENT (exit 1),               | 29 s    | 36 s    |
| place of 16,384                              | ``u_cfar_group.magnitudes[142]``       |         |         |
+----------------------------------------------+----------------------------------------+---------+---------+
| FFT stage 4 even beams as two carry-save     | EQUIVALENT (exit 0)                    | 38 s    | 45 s    |
| rows and one adder each, registers unchanged |                                        |         |         |
+----------------------------------------------+----------------------------------------+---------+---------+
| The same with one carry in dropped           | NOT-EQUIVALENT (exit 1),               | 37 s    | 44 s    |
| (``beam_real[4]``)                           | ``u_cfar_group.magnitudes[76]``        |         |         |
+----------------------------------------------+----------------------------------------+---------+---------+
| Register renamed in ``cfar_control`` and in  | EQUIVALENT (exit 0)                    | 38 s    | 44 s    |
| ``frame_reader``                             |                                        |         |         |
+----------------------------------------------+----------------------------------------+---------+---------+
| CFAR group rewrite of commit 3e01583 (one    | EQUIVALENT (exit 0)                    | 38 s    | 44 s    |
| write position and a select register in      |                                        |         |         |
| the control)                                 |                                        |         |         |
+----------------------------------------------+----------------------------------------+---------+---------+
| Boundary net ``held_tag`` renamed in the top | boxes differ, stopped before the proof | --      | 1 s     |
+----------------------------------------------+----------------------------------------+---------+---------+
| ``read_bin`` qualified by ``read_valid``     | NOT-EQUIVALENT (exit 1), a bank's      | 28 s    | 34 s    |
|                                              | ``A_ADDR[8]``                          |         |         |
+----------------------------------------------+----------------------------------------+---------+---------+
| Whole block, release 2.0.1 against itself    | EQUIVALENT (exit 0), 3,124 compare     | 121 s   | 127 s   |
| (``PREVIOUS_GROUPS=``)                       | points                                 |         |         |
+----------------------------------------------+----------------------------------------+---------+---------+
| Whole block, commit 3e01583 against release  | INCONCLUSIVE (exit 2), no relation     | 1,015 s | 1,021 s |
| 2.0.1 (``PREVIOUS_GROUPS=``)                 | between the registers found            |         |         |
+----------------------------------------------+----------------------------------------+---------+---------+

The carry-save trial rewrote the four even beams of the FFT's last stage, each a sum of four lane sums with two
adder levels, as two rows of full adders and one adder, with the +1 of each subtracted operand as a row's carry
in. The checker proved it in the same time as the unchanged RTL, and found the dropped carry in 18 frames after
the reset. The renamed registers and commit 3e01583, an early state of the CFAR rewrite, were hidden by the boxes
as intended. Without the qualified outputs the unchanged RTL took 18 s of check time and the self-test 28 s.

3 Whole block
=============

Without boxes the checker decides release 2.0.1 against itself in 121 s, since every register has its twin. On
commit 3e01583 it found no relation between the two CFAR groups' registers and ended without an answer after
1,015 s of its 1,200 s budget. That commit moves the beams' forty Johnson position flops into one position and a
ten-bit select register in the control, so no register of one design equals one of the other. The composition
is needed for this reason. The reader group's new one-hot rotation register has no twin in release 2.0.1
either.

4 Not covered
=============

The composition rests on the two group proofs, which are run separately on the same groups of both releases and
are not part of this target. Each must show, from a core reset and for equal inputs, that every box output
listed above is equal in every cycle, and those of the last column in every cycle where their valid is high.
``read_bin``, ``read_set`` and the held frame settings are compared in every cycle here, so the reader group's
proof must compare them in every cycle as well, also before the first frame after a reset.

The following is also left out.

- Scan mode. ``scan_en`` is held at 0, so state loaded by shift is left to the scan shift check.
- Glitches on clocks and resets, and the crossings. The control rule is off with two asynchronous clocks, and
  sign-off's crossing check covers them.
- Power-up before the first reset. Registers without reset may take whatever value serves after it.
- Resets between clock edges. Both resets are asserted together for one tick of each clock at the start and are
  free later, and the group proofs keep their own model of the core reset.
- Synthesis. The release side is a synthesized netlist of release 2.1's boxed RTL, so the proof covers that RTL
  as synthesis reads it.
- Other parameter values. The proof takes one interpolator, the top's default, as the other proofs do.
- Renamed boundary nets. The box pins carry the top's net names, so a boundary net renamed in release 2.1 stops
  the target although the function is unchanged.
- A later self-test fault. The self-test edits the text ``34'sd16384`` of ``spatial_fft.sv`` and stops with an
  error when the carry-save rewrite no longer holds that text. It then needs another fault outside the boxes.
