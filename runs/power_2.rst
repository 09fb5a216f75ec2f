.. ============================================================================
.. power_2.rst  Release 2.0, attempt 2: registers that load without need
.. ============================================================================

=======
power_2
=======

The start's breakdown (run signoff_11) gives the flop clock pins 19.9 mW of 67.1 mW, and the CFAR beams 8.3 mW of
that. The second attempt changed the RTL where registers take the clock on every cycle or every valid bin without
need, each change cycle-exact at the ports. Each was judged by a routed layout and sign-off's ``--only power``, and
by the locked bench with sign-off's ``bench``, ``coverage`` and ``mutants`` checks.

CFAR window and reference sum
=============================

Each beam's window was a shift register of ten 19-bit cells, and its reference sum added eight cells with seven
adders. The window is now a ring of ten entries, each behind its own clock gate, and a Johnson count of five flops
selects the entry that takes the next bin, so that one entry of 19 flops is clocked per bin. The taps window[2],
window[5] and window[9] are read through one-hot AND-OR selects, and a running sum keeps the seven registered
reference cells: each bin adds window[5] and removes window[2] and window[9], so four adders serve a beam in place
of seven (24 of the 56 adders go, review finding P4). The entries, the count and the sum take the core reset, so
that the sum agrees with its window after either reset, and after scan once the core reset has followed.

=====================================  =============  =============
Flops clocked per valid bin, a beam    Start          Release 2.0
=====================================  =============  =============
Window                                 190            19
Write position                         0              5
Running sum                            0              22
Reference level, decision              42             42
Total                                  232            88
=====================================  =============  =============

Three separate rings (3, 3 and 4 entries) would need smaller selects but clock 37 more flops a bin, and were not laid
out. On the start's flow with the 150 um leaves and the spare gates (commit deaddb5), the beams fell from 15.97 to
9.98 mW, the clock figure from 12.75 to 11.39 mW and the flops from 37.47 to 31.26 mW, while the logic rose from
17.08 to 17.54 mW; ``power_mw`` fell from 130.55 to 123.43 mW. The beams gained 2,026 cells and 80 clock gates, and
slow-corner setup stayed at +0.83 ns in the layout tool's report. The worst CFAR path now runs from the write
position through a select into the running sum.

Event-gated registers
=====================

The three 16-bit drop counters of the register file took the clock every cycle (0.246 mW) and now sit behind one
gate that opens on a register write or a drop. The spectra writer's chirp count, current and frame tags and frame
set (34 flops, about 0.16 mW) share a gate that opens on a chirp's first beat or a frame's last. Together they gave
0.40 mW in their units. Other candidates were measured or estimated and left out: the reader's bin as a counter
(0.11 mW saved in the reader, 0.36 mW lost in the read rotator's select logic), the bin sideband through the FFT,
rotator and magnitude (about 0.3 mW, but the corner-turn proofs read the rotator's bin), and the banks' input
register, which repeats the writer's data a cycle later (about 1.3 mW, but every bank write would move a cycle and
the corner-turn buffer would need a new review).

Checks
======

* Locked bench: 16 of 16 tests pass, coverage 100% of lines and branches (with the existing exclusion), mutants 30
  of 30 and 20 of 20 caught on the event gates alone. On the merged RTL the mutants check passes with 30 of 30 and
  19 of 20 caught: control mutant 102 (in_valid stuck at 1 in the entry enable of beam 1, entry 9) survives, and is
  listed in signoff/pending with the test it would need.
* ``make formal-units`` proves the register file (PDR) and the writer (k-induction) equal at their outputs to the
  start's units from reset, and fails on a faulty copy of each.
* ``make formal-cfar`` compares the new beam with the start's from reset at ``detect`` and ``cut_magnitude``. Its
  base case and cover pass, and a copy with a wrong tap fails in 2 s, but the induction step timed out (20 min with
  one solver, 10 min with another), so it is undecided and listed in signoff/pending.
* The activity is from a zero-delay run, so the glitches of the ten-input selects are not counted. The selects and
  the running sum's adders change logic depth in the beams, and the drop counters' and writer's gates change none.
