.. ============================================================================
.. metal_2.rst  Metal-only layouts of release 1.2 with the final stage
.. ============================================================================

=======
metal_2
=======

The metal stage of commit 4875d7e made both metal revisions from the routed layouts of release 1.1 (checked against
their committed checksums), and sign-off judged slack and electrical at both levels with ``--only``.

::

    linlithgow_bf_metal      PASS electrical 19 of 19; PASS slack 36 of 36; setup +0.756 ns, hold +0.050 ns
    linlithgow_bf_eco_metal  PASS electrical 19 of 19; PASS slack 36 of 36; setup +0.753 ns, hold +0.018 ns

The change uses the same 115 spares in both revisions: 18 flops, 10 clock gates, 24 group buffers, 57 logic gates
of the change and 6 inverters for hold. Of the buffers, 1 drives the register load enable, 7 branch the scan enable
tree, 1 the core reset tree and 15 take nets whose estimated slew passed 0.6 ns. The inverters stand in pairs in
front of two scan inputs and one copy flop's data input, where no group buffer was left within reach. The flow's
worst slew on a touched net is 0.93 ns on the base (the read multiplexer's ``nand4_1`` with its new read-back
load), within its 1.2 ns, and 0.79 ns on the stepping. Some inputs keep less than the flow's 0.14 ns hold margin
with no spare left in reach, and sign-off passes them. The stepping's +0.018 ns is the thinnest hold margin of the
four levels.

Proofs tried on these layouts, each with its verdict:

=============================================  ===================  ======================================
Proof                                          Verdict              Note
=============================================  ===================  ======================================
Routed metal base against the patched RTL      undecided (exit 2)   no partner for the range start copy
                                                                    flops behind five spare clock gates,
                                                                    also with reset mode, and with cloned
                                                                    gates and gates as enables
Patched synthesis against the patched RTL      equivalent (exit 0)  33 s, ``make equiv-metal-synth``; a
                                                                    copy with one comparison NOR made a
                                                                    NAND ended undecided (exit 2), a fail,
                                                                    naming that gate first
Whole block, release 1.1 against 1.2, filter   undecided (exit 2)   622 s and 1,587 s budgets
Register port pair, filter, from reset         undecided (exit 2)   no relation for RANGE_START found
CFAR control pair, range start 0               not equivalent       the copy is read before its first
                                                                    load when the CFAR stands alone
``formal/release.sh`` (three parts)            proved               2.4 min; aliased decode and reversed
                                                                    comparison each caught
=============================================  ===================  ======================================

The CFAR control pair differs only when the environment lets a compare happen before the frame's first bin, which
the block's reader never does; the proof in ``formal/release.sh`` states that as an assumption.

A whole ``make -j4 signoff THREADS=8 SIGNOFF_JOBS=3`` on these layouts (in the working tree, not a clean checkout)
then found three faults that the partial runs had not shown:

::

    SIGNOFF PASS linlithgow_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL linlithgow_bf_metal (not signed off): 29 passed; failed: record; open: frozen
    skew                 0.787 ns  limit 0.6 ns     (project clock check, metal base)
    CLOCK TREE FAIL
    FAIL slow_1p08V_125C: spare_10_tie_0/L_LO is not annotated by the SPEF    (views read-back, metal base)

- The new flops, behind one spare gate on a clock leaf, arrived at 1.52 ns, 0.4 ns before release 1.1's earliest
  sink, so the skew over every ``clk_core`` sink grew from 0.369 to 0.787 ns.
- Spare tie nets whose every load the change took kept their driver alone, and the views' parasitics have nothing
  for them. New nets named after bus bits were escaped differently in the netlist and the parasitics.
- The record check had no recorded figures of the metal levels yet, which the release run records. The stepping's
  metal level was killed (exit 137) with four sign-off runs side by side in 47 GB, so release runs take two at a time.

The fixes are in run metal_3.
