.. ============================================================================
.. spares_1.rst  First layout with spare cells, judged by sign-off
.. ============================================================================

========
spares_1
========

The first layout with spare cells was made from the working tree after commit 8bb1446, with the placement stage of
commit 063cd08 in an earlier form. It placed 51 groups (40 on the lattice) in 14,250 um^2, measured the reach from
each logic cell's corner, and kept no group out of the gaps between banks, so that one group stood in the trunk
between the second and third bank columns beside row 4, where the congestion map of release 1.0 is densest. The
base was routed and the stepping's ECO of release 1.0 ran on it. Both levels were then judged by a whole sign-off
run (``signoff run`` of both configurations, 7 threads each), to learn whether any sign-off check flags the spares:
open outputs, tied clock pins and unclocked flops could have met the structure, constrained, equiv, rtl and gatesim
checks.

::

    SIGNOFF PASS linlithgow_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_eco: 31 passed; not applicable: rebuilt, levels, faults

No check flagged a spare. Structure, crossings, constrained, equiv, rtl, gatesim and LVS passed at both levels, and
the frozen check of the stepping passed with the spares in its start layout.

================================  ==============  ==============
Figure                            Base            Stepping
================================  ==============  ==============
Setup slack, slow corner          +0.629 ns       +0.629 ns
Hold slack, fast corner           +0.107 ns       +0.087 ns
Cells added by the ECO            --              37
================================  ==============  ==============

The equivalence proof of a routed netlist with spares against the RTL (``make equiv-final``) passed on the next
layout, with the spare flops as registers that reach nothing.

Before release 1.1 the stage was changed in three ways. The gaps between banks and 20 um beyond their ends were
kept clear of groups again, the reach was measured from each logic cell's centre, and a fine search was added for a
group that the coarse search could not place. The ECO then failed on the new base (``DPL-0033``, a restored filler
over ``gen_bank[4].u_bank_pair._138_``), because a cell that slew repair had moved to a row of the other
orientation kept that orientation when it got its base size and place back. The legalizer then moved it onto the
filler. The ECO now restores the orientation as well (commit ca69388).
