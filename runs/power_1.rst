.. ============================================================================
.. power_1.rst  Release 2.0, attempt 1: the clock network and sizing
.. ============================================================================

=======
power_1
=======

The first attempt changed only the flow, on the start's RTL (commit e4acbd7), and judged each lever by a routed
layout (``make final gds THREADS=4``) and sign-off's ``--only power,slack`` on it. Release 1.2.1's base gave
129.99 mW in the same way, and the start 130.31 mW.

Clock leaves
============

Sign-off's power instances of release 1.2.1 gave the 1,732 leaf buffers of ``clk_core`` 7.8 mW, with 4.2 sinks a
leaf on average, although the kit's fanout limit allows 8. The clusters were bounded by their 60 um diameter. With
clusters of up to 150 um, the tree builder made 1,308 clock buffers in place of 2,106, 611 of its leaves drive 8
sinks, its own latency fell from 1.87-1.97 ns to 1.74-1.84 ns, and its wire from 220,891 to 199,821 um.

Sizing and spacing
==================

Power recovery by ``repair_timing -recover_power 100`` after the tree's repair, with the transition limit held at
0.72 ns (the stepping's 0.9 ns with the flow's margin) and a setup margin of 0.45 ns, gave nothing measurable.
Twice the spacing on every clock net (``create_ndr -spacing *2``, ``assign_ndr -all_clocks``) lowered the clock
figure by 0.1 mW only, so neither was kept.

Spare clock gates
=================

The release makes each spare group's clock gate a sink of the built tree (review finding P2). With the 150 um
clusters as well, that cost 1.24 mW of clock power: 75 more clock buffers and 16,030 um more clock wire, since
several groups stand far from any register.

==============================  =========  =========  =========  =========  ==============
Layout                          power_mw   clock      flops      logic      setup (slow)
==============================  =========  =========  =========  =========  ==============
Release 1.2.1 base              129.99     12.20      37.86      16.68      +0.741 ns
150 um leaves                   128.86     11.51      37.42      16.67      +0.734 ns
150 um leaves, power recovery   128.88     11.49      37.45      16.68      +0.652 ns
150 um leaves, spaced clocks    128.80     11.40      37.42      16.73      +0.793 ns
150 um leaves, spare gates      130.55     12.75      37.47      17.08      +0.739 ns
==============================  =========  =========  =========  =========  ==============

Figures are in mW at the typical corner, from each run's report.json. The stepping's ECO on the 150 um layout
touched 84 instances (0.18%) and left hold cells at 1.81% of the standard-cell area, and hold was +0.040 ns at the
base's 40 ps, the thinnest of these layouts. The 150 um clusters were kept, since they pay for the spare gates,
and the clock lever alone could not reach the aim. Each layout is one run, and the differences of a few tenths of
a mW between the last three rows are within the variation of one layout to the next.
