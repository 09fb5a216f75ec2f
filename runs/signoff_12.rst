.. ============================================================================
.. signoff_12.rst  Release 2.0: both levels from a clean checkout
.. ============================================================================

==========
signoff_12
==========

``make -j2 signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran on a clean checkout of release commit
be69366 beside the lock in 51 minutes and recorded the figures of both levels into runs/signoff.csv:

::

    SIGNOFF PASS linlithgow_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run --release`` then ran on both configurations of the same build, each with its own ``--out``:

::

    SIGNOFF PASS linlithgow_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_eco: 31 passed; not applicable: rebuilt, levels, faults

Every project check in ``make signoff`` passed with its self-test on both layouts: scan shift through the nine
chains (923 or 924 flops in chains 0 to 7, 57 in chain 8), reset state, idle power (10.3% on both), clock tree
(51 of 51 spare gates reached, bank clock slew 0.101 ns), utilization, floorplan and spares, the ECO budget, the
feed points, the views of both revisions and their read-back, ``equiv-synth``, ``equiv-final``, ``equiv-eco`` and
``equiv-eco-base`` (all EQUIVALENT) and ``formal-units`` (both units proved, both faulty copies caught). Each of the
four equivalence targets gave NOT-EQUIVALENT on a copy of its netlist with the NAND ``u_config_bridge._169_``
changed to a NOR, run by hand on the same netlists.

Release 1.2.1, start and release 2.0
====================================

Release 1.2.1's figures are those of its release 1.1 levels in run signoff_10, the start's those of run
signoff_11. Power is sign-off's at the typical corner, the classes and units are ``make power-breakdown`` on each
layout (its total reads 0.8 to 1.0% below sign-off's, in the banks' capture registers), and clock figures are the
project's clock check on sign-off's slow extraction.

==================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                              1.2.1 base  Start base  2.0 base    1.2.1 step  Start step  2.0 step
==================================  ==========  ==========  ==========  ==========  ==========  ==========
``power_mw``                        129.99      130.31      122.08      130.04      130.35      122.11
Standard cells, sign-off            66.74       67.06       58.83       66.79       67.10       58.86
Clock tree and nets                 11.94       12.48       9.68        11.94       12.48       9.68
Clock gates                         0.26        0.26        0.58        0.26        0.26        0.58
Flop clock pins                     19.90       19.93       14.30       19.90       19.93       14.30
Flops, other                        12.82       12.81       12.18       12.82       12.81       12.18
Combinational cells                 5.33        4.98        5.11        5.37        5.02        5.14
Data net switching                  15.91       16.03       16.40       15.92       16.03       16.40
Leakage                             0.01        0.01        0.01        0.01        0.01        0.01
CFAR beams (8)                      15.97       15.97       10.08       15.97       15.97       10.08
Spatial FFT                         13.79       13.69       13.77       13.79       13.68       13.76
Clock buffers                       11.87       12.41       9.61        11.87       12.41       9.61
Bank pairs (8)                      6.32        6.34        6.26        6.30        6.33        6.24
Repair buffers                      5.44        5.91        6.45        5.59        6.06        6.56
Read rotator                        3.99        3.83        4.09        3.91        3.74        4.04
Spectra writer                      2.58        2.56        2.42        2.58        2.56        2.42
Magnitude                           2.35        2.38        2.35        2.35        2.38        2.35
Hold buffers                        1.14        0.71        0.70        1.14        0.71        0.70
Idle share (breakdown)              8.9%        8.5%        10.9%       8.9%        8.5%        10.9%
Setup slack, slow (ns)              +0.741      +0.536      +0.691      +0.740      +0.535      +0.691
Hold slack (ns)                     +0.051      +0.107      +0.114      +0.071      +0.080      +0.094
Worst transition (ns)               1.102       1.200       1.024       0.784       0.811       0.796
Insertion / skew (ns)               2.303/.369  2.189/.353  2.323/.314  2.303/.369  --          2.339/.331
Bank clock slew (ns)                --          0.103       0.101       --          --          0.101
Logic cells                         34,509      34,629      36,597      same        same        same
Flops                               7,212       7,230       7,446       same        same        same
Placed cells                        48,072      47,927      50,434      48,125      47,983      50,483
Cell area (um^2)                    860,191     858,725     896,383     860,922     859,412     897,054
Utilization, final                  56.4%       56.2%       57.2%       56.4%       56.2%       57.2%
Wire length (um)                    2,947,158   2,991,853   3,235,406   2,947,112   2,990,573   3,234,437
ECO instances touched               --          --          --          56 (0.12%)  68 (0.14%)  54 (0.11%)
Hold-cell area                      --          --          --          2.77%       2.04%       2.07%
==================================  ==========  ==========  ==========  ==========  ==========  ==========

Power rows are in mW, and a dash marks a figure that the run did not measure. Release 1.2.1's bank clock slew was
not measured, since the clock check reports it from release 2.0 on, and the start's stepping clock was not checked.
The start's breakdown of the idle window and release 2.0's are in runs signoff_11 and in
``build/power_breakdown/release_base/breakdown_idle.txt``, whose largest rows are:

::

    unit (mW)           clock tree clock gates  flop clock  flop other       logic   data nets     leakage       total
    clock buffers            3.248       0.000       0.000       0.000       0.000       0.000       0.001       3.249
    gen_bank[*]              0.000       0.043       0.990       0.000       0.000       0.000       0.001       1.033
    u_spectra_writer         0.000       0.004       0.072       0.646       0.000       0.000       0.000       0.722
    total                    3.248       0.415       1.531       0.646       0.335       0.157       0.011       6.345

Idle power rose from 5.67 to 6.35 mW while full load fell, mostly in the clock buffers (2.42 to 3.25 mW), whose
tree now reaches 80 more CFAR entry gates and 51 spare gates that stay clocked while idle.

Not met or not checked
======================

* ``make equiv-release-start`` and ``make formal-cfar`` end undecided, and one control mutant of the CFAR beam
  survives the locked bench; all three are listed in signoff/pending.
* Power is from a zero-delay run, so the CFAR selects' and running sums' glitches are not counted.
* The hand-off views were rebuilt and read back in this run; their power reports copy sign-off's instances.
