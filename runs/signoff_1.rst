Sign-off 1: first full sign-off on the route 2 layout
=====================================================

Sign-off 1 ran the full sign-off command on commit 3a12713 with the layout of
route 2, from a trial folder rather than a clean checkout, with 4 threads.

1 Verdict
---------

.. code-block:: text

   SIGNOFF FAIL linlithgow_bf (not signed off): 27 passed; failed: rtl,
   electrical, record; not applicable: frozen, rebuilt, levels, faults

2 Failures
----------

``electrical``: seven pins of the ``scan_en`` tree over the 1.2 ns transition
limit in both modes at the slow corner.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 7 pins over; worst rebuffer12225/A 1.352 ns (at most 1.2)
   fail slew/shift/slow_1p08V_125C: 7 pins over; worst rebuffer12225/A 1.352 ns (at most 1.2)

Timing repair had rebuffered the tree below ``scan_en``. Commit bf6c431 keeps
the ``scan_en`` and ``test_mode`` trees as placed (route 3), after which the
electrical check passed.

``rtl``: the sign-off command's RTL reader could not map the detection FIFO's
entries, an unpacked array written under per-entry clock gates, and stopped.

.. code-block:: text

   error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Commit 1c78ba2 holds the entries in one packed register vector; the RTL is
frozen there.

``record``: runs/signoff.csv did not exist yet.

3 Passed
--------

lock, design, size, structure, equiv, crossings, placement, antenna, bench,
grid, parasitics, slack (setup +0.762 ns, hold +0.032 ns), corners, macros,
exceptions, constrained, clocks, sdc, lvs, coverage, power, routing, ir,
gatesim, mutants, drc, goals.

The mutant check passed with survivors noted: ``read_set`` stuck in two bank
pairs, a bank write stuck at 0, a bank enable stuck at 1, and bit 2 of the
FIFO's drop count stuck at 0. The mutant summary of run signoff_2 shows all
of them caught or set aside by the command's rule.

The project's own checks were not run on this layout.
