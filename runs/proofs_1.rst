.. ============================================================================
.. proofs_1.rst  Release 2.0.1: the CFAR rewrite and release 2.0 proved
.. ============================================================================

========
proofs_1
========

Release 2.0's one functional rewrite, the CFAR window as a ring of ten gated entries with a running reference sum,
rested on the locked testbench. ``make formal-cfar`` (the beam against the start's beam) and ``make
equiv-release-start`` (the block against the start's RTL) ended undecided, and control mutant 102 of the beam
survived. This run closes the three. Every proof below was run on commit 7160ef4 or later with the RTL of release
2.0, and each passes only on its wanted verdict: a time-out, an error or a missing status fails it.

1 CFAR beam
===========

The old check proved the window, the running sum, the level and the outputs in one induction. Without assertions on
the outputs the decision stage's multiplier drops out of the model (0 multipliers in 323 cells), but the induction
still did not end, because the running sum's update, ``((in + running_sum) - w2 + w5) - w9``, must be shown equal to
the seven-cell window sum in another order. The solver proves that identity at once when the write position is a
constant, and not within 10 minutes at bit level over a free position. The proof is therefore split in three parts,
whose results are given in the following table (four cores, FORMAL_TIMEOUT 1,200 s).

===========  =========================================  ==============  =====================  ======  ======
Part         Proves                                     Model           Engine, depth          Time    Result
===========  =========================================  ==============  =====================  ======  ======
window       ring entries against the shift window,     323 cells,      smtbmc yices, k = 1    5 s     PASS
             Johnson position, tested cell, zeros in    0 multipliers
             and after a core reset, compare load only
             after a sum load with the ring full
reach        a compare with a nonzero level from reset  same            smtbmc yices, 20       1 s     PASS
step         running sum and level after one clock,     2,450 cells,    smtbmc yices, k = 1    1 s     PASS
             for each of the ten write positions, idle  0 multipliers
             or valid
decision     next detect and cut_magnitude the same     21 cells,       smtbmc yices, k = 1    1 s     PASS
             function in both beams, cut from each      2 multipliers
             RTL at the tested cell and the level
===========  =========================================  ==============  =====================  ======  ======

The window part also passed at depth 2 (4 s) and with abc pdr (133 s), and the decision part with abc pdr at once.
The step part with abc pdr proved 1 of 60 assertions in 20 minutes. Together the parts prove the outputs equal from
the first compare load after a core reset, as the script's header argues.

The broken copies of ``--mutate`` fail as wanted: a running sum that takes ``window[3]`` where ``window[2]`` leaves
fails the step part in 1 s, and a start beam that detects at equal products (``>`` turned into ``>=``) fails the
decision part in under 1 s.

Three attempts at one induction came first, and none ended: the whole model without the product (yices at depth 1
stopped after 17 minutes, abc pdr out of time at 20 minutes with 14 assertions proved, z3 stopped at 8 minutes, the
sum alone stopped at 10 minutes), the same with the identities written in the beam's own adder order (yices out of
time at depth 1 and 2), and a case split on extra registers holding the previous position (stopped after 3
minutes).

Not covered: the clock gate cells, which are read as enables of the ungated clock, scan mode (``scan_en`` low in the
window and step parts), and the outputs before the first compare load, which neither beam resets.

2 Release 2.0 against its start
===============================

``make equiv-release-start`` now proves the block by composition. The units that changed for power (the eight CFAR
beams, the spectra writer and the register file) are black boxes in both designs. Apart from them release 2.0
changed one line of RTL, which joins each beam's new reset pin to the core reset, and the start's top gets the same
line, so that the pin is a compare point. The checker pairs the 26 boxes (the 16 banks included) by instance path,
compares their 3,404 input pins in every cycle, and shares their outputs as free inputs of both designs. The beams
and the writer sit in shells: on the release side a shell passes a box output on only in the cycles where the unit's
own proof compares it (the beams' outputs after a compare load since the core reset, the writer's address and data
with ``write_valid``, its tag with ``frame_done``), and a free value otherwise. The proof therefore also shows that
the block reads them in no other cycle.

=========================================================  ===================  ======
Run                                                        Verdict              Time
=========================================================  ===================  ======
``make equiv-release-start``                               EQUIVALENT (0)       131 s
``make equiv-release-start-self-test`` (register port      NOT-EQUIVALENT (1)   12 s
takes write data from ``cfg_wdata``, not the held command)
Beam shell never passing its box's values                  NOT-EQUIVALENT (1)   43 s
Bank pair's write data register loaded every cycle         NOT-EQUIVALENT (1)   6 s
CFAR scale reset 0x31 (the old self-test), inside a box    EQUIVALENT, hidden   --
=========================================================  ===================  ======

The old self-test's fault sits in the register file, which a box hides, so the self-test now breaks the register
port's bridge, outside every box. The register file's own proof (``make formal-units``) fails on the old fault at
its first step.

The composition rests on three unit proofs from reset: the beam on ``make formal-cfar`` (section 1), the writer and
the register file on ``make formal-units``, which now compares their outputs in reset as well. Their environments
are the following.

- Writer and register file: every input free at each clock edge, reset held in the first cycle and free later, so
  nothing is left to prove at the block. The writer's fields that its proof compares only in some cycles are
  covered by its shell.
- CFAR beam: a sum is loaded only once ten valid bins have entered since the core reset, and compare load is sum
  load one edge later (section 3).

Left out: scan mode (``scan_en`` at 0), the glitches and crossings that the checker's control rule would look for
(off with two clocks), contents of registers without reset other than the ones the checker picks after the first
reset, the unit proofs' one-clock model with inputs and resets changing at clock edges, and parameter values other
than one interpolator. The release side is the synthesized netlist of release 2.0's RTL.

3 The beam's environment and mutant 102
=======================================

``make formal-cfar-environment`` proves three properties on the whole block (writer, reader, read rotator, spatial
FFT, magnitude stage, CFAR control and all eight beams) from a core reset, with ``rst_core_n`` free to be asserted
again in any later cycle, also in mid-frame. The register file's ``enable``, the one register output that reaches
them, is free in every cycle, so the register port, ``clk_cfg`` and ``rst_cfg_n`` drive nothing in the model, and
the script checks that. The datapath falls out of the model because nothing in it reaches the properties.

========  ==========================================================  ==============  ======  ======
Property  Holds in every cycle                                        Engine, depth   Time    Result
========  ==========================================================  ==============  ======  ======
P1        a sum is loaded only once ten valid bins have entered the   smtbmc yices,   1 s     PASS
          CFAR since the core reset                                   k = 1
P2        compare load is low in the first cycle after a core reset,  smtbmc yices,   1 s     PASS
          then the sum load of the cycle before                       k = 1
P3        with no valid bin into the CFAR, every beam's write         smtbmc yices,   1 s     PASS
          position is on an even entry and every odd select is low    k = 1
========  ==========================================================  ==============  ======  ======

P1 and P2 are the two rules that the beam's proof assumes (section 1), so that proof stands in the block. P1 and P3
close with invariants that are proved with them: no frame completes during a readout, the writer's beat count is
never ahead of the reader's bin count, the ten stages from the read request to the CFAR hold consecutive bins
where neighbours are valid, a run of valid bins starts at 0 and ends at 511, and every beam's position equals beam
0's with a parity of valid and bin bit 0. Without the invariants P3 stayed undecided at depth 3. abc pdr proved P2
in 1 s and gave no answer on P1 or P3 in 10 minutes, nor on all three in 20.

Each property fails on a copy with one fault, run as a bounded check from reset (ABC's bmc3), about 9 minutes for
the three.

=============  ==========================================  ========  ===============
Copy           Fault                                       Property  Fails at step
=============  ==========================================  ========  ===============
sum_early      a sum is loaded from bin 9                  P1        534
compare_late   compare load registered twice               P2        536
reader_early   the readout ends after bin 510              P3        1036
=============  ==========================================  ========  ===============

The reader's fault shows only after a whole frame has been written and read. From free inputs its check slowed to
4 s a step by step 780, so its run drives frames back to back. At step 1036 the first frame's last valid bin has
left and the position stands on entry 1 with no valid bin.

Mutant 102 sets ``in_valid`` to 1 in the enable of entry 9 of beam 1. By P3, entry 9's select is low in every cycle
without a valid bin, so the faulty enable equals the true one in every functional cycle after a core reset, and in
scan shift ``scan_en`` opens the gate either way. No bench case can catch it, and no trace of the RTL breaks the
property. The mutant stays in signoff/pending, with this proof as its reason, while sign-off counts it as a
survivor.

Not covered by these properties: scan mode (``scan_en`` and ``test_mode`` low, so state after a scan load is not
covered), resets between clock edges and their recovery and removal timing, power-up before the first reset, the
clock gate latches (read as enables), and ``clk_cfg``, whose side is free.
