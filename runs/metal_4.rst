.. ============================================================================
.. metal_4.rst  Clock timing on extraction, slew after routing, frozen list
.. ============================================================================

=======
metal_4
=======

Release 1.2 left the new flops 0.17 ns before release 1.1's earliest ``clk_core`` sink (skew 0.536 and 0.539 ns,
run signoff_9), a change net at 0.899 ns against the stepping's 0.9 ns, and sign-off's frozen Metal1 item open.
This run laid out both metal revisions again after each change of the metal stage (``make metal THREADS=8``, about
a minute each) and read the stage's log. Arrivals and slews below are the flow's own extraction unless named.

Clock of the new flops
======================

The flow's extraction of the signoff_9 layouts showed where the estimate went wrong: a spare gate's clock to gated
clock is 0.16 to 0.21 ns routed (0.30 estimated), a pair of inverting spares 0.20 to 0.21 ns, and the gates sat
on leaves that feed release 1.1's clock gates, at 1.30 to 1.59 ns, so the new flops came at 1.66 to 1.80 ns
against 1.82 ns for release 1.1's earliest sink in the same extraction.

==========  ============================================================  ===============================================
Trial       Change                                                        New flops, routed (release 1.1: 1.82-2.15 ns)
==========  ============================================================  ===============================================
1           Aim 0.15 ns above release 1.1's earliest sink, leaves timed   1.66 to 2.28 ns: three gates shared one buf_2
            on release 1.1's SPEF, pairs added after routing              leaf, whose driver came 0.19 ns later
2           One gate to a leaf; the wire's delay by the leaf driver's     1.40 to 2.30 ns: groups without free inverting
            strength counts; the prediction aims 0.05 ns early            spares were left early, one leaf too late
3           Every clock tree net below the root may take a gate (the      1.90 to 2.11 ns; kept
            nets above the leaves arrive a buffer's delay earlier);
            pairs limited to the free inverting spares of the group
==========  ============================================================  ===============================================

With trial 3, two gates took one pair more after the first routing. Judged on sign-off's parasitics (``signoff run
... --only slack,electrical,clocks``) by the project's clock check, the 18 new sinks arrive from 2.012 ns
(``spare_50_sdfrbpq_1_1``) to 2.266 ns (``spare_21_sdfrbpq_1_0``) in the stepping's revision, inside release 1.1's
window, and the skew over all 7,189 sinks is 0.308 ns (base) and 0.305 ns (stepping). The earliest sink is now a
release 1.1 register (``u_register_file.drop_counts[29]``, 1.995 ns): the gates' wires on nets above the leaves
delay the sinks behind those nets by about 0.05 ns.

Slew of the change's nets
=========================

The estimate read the change's routed slews 1.3 to 1.6 times too high and in another order, and every net that
stayed over the routed target had no free group buffer within 250 um of its driver: the groups by the register
port are used up by the change itself.

=====  =====================================================================  =====================================
Trial  Change                                                                 Worst change net, base / stepping
=====  =====================================================================  =====================================
A      Routed pass: nets over 0.68 ns take a free buffer by the driver, or a  0.86 ns base (``_073_``); none mended
       pair of inverting spares beside a driver weaker than an inverter
B      As A, the estimated pass only for nets estimated over 0.9 ns (kept)    0.86 / 0.78 ns (``sum_bin[7]`` /
                                                                              ``range_start_033``); one mended
C      Every buffer handed out by the routed pass                             0.93 / 0.90 ns (``range_start_072``):
                                                                              the scan enable and reset branches
                                                                              took the port's buffers; dropped
D      Squared cost of length past a driver's reach in the assignment, and    1.12 ns base before the routed pass
       scan enable and reset branches that choose load and buffer by the     (``sum_bin[8]``), 0.86 ns stepping;
       drivers' reach                                                         the cost dropped, the branches kept
E      Nets spanning over 200 um routed with twice the spacing (kept)         0.79 / 0.82 ns (``range_start_033``)
F      E, and a clone of a spare inverter near its far loads, fed from its    0.91 / 0.88 ns on the input net
       input                                                                  (``range_start_032``); dropped
G      E, and nets still over routed again with three times the spacing      0.84 / 0.82 ns (``_073_``, a longer
                                                                              route); dropped
H      E, and a pair of free inverting spares near the farthest loads         no pair found (one free spare there);
                                                                              dropped
I      E, and the change synthesized with at most four readers a net          1.00 / 1.04 ns (``range_start_067``);
                                                                              dropped
=====  =====================================================================  =====================================

Trial E is the stage kept, with the clock of trial 3. On sign-off's parasitics its change nets over 0.80 ns are ``range_start_033`` (0.855 ns
base, 0.897 ns stepping, at ``spare_9_a22oi_1_0/A2``) and ``u_config_bridge._073_`` (0.812 ns base, 0.786 ns
stepping). ``range_start_033`` is the word 8 select: one spare inverter in group 10 drives seven read-back gates in
groups 10, 51, 15 and 9, up to 480 um away in three directions; the nearest free buffer is 935 um off, the far
groups hold one free inverting spare, and a clone fed from its input overloads that input's NAND (trial F).
``_073_`` is release 1.1's read multiplexer NAND for one bit, 345 um from the nearest spare NOR, with no free cell
nearer. Both causes are the spare lattice by the register port; the 0.80 ns asked of the change is missed there.

Frozen Metal1
=============

Sign-off's ``frozen`` item ``layer/Metal1`` prints, for each change, the net that gained or lost a Via1 cut and
where. ``scripts/frozen_except.py`` lists every net that owns a Metal1 wire or Via1 cut found in only one of the
start and changed DEFs, and ``make frozen-except`` writes the list into each metal level's included exception file.
Judged by ``signoff run ... --only frozen -v``, both levels then pass every frozen item, ``listed`` included (0 names
that match no change), with 271 and 266 changes excepted; the first version, which missed routes written with a
``TAPER`` keyword, left 70 changes and 12 unmatched names, and was mended.

Own checks of trial E
=====================

``make metal-checks`` passed on both layouts with every self-test: floorplan with the used spares, ECO budget, scan
shift (chains 896 900 901 897 894 896 894 895 and 57) and the layer comparison. The scan trace's new cases (a spare
NOR and XNOR on tie low traced; the XNOR with its other input on the scan enable and a NOR alone caught) passed, and
with the tie-low condition taken out of the rule the second case reported MISSED and the self-test failed. The views
of both metal revisions were built and read back without fault (the emptied tie nets are now removed after hold
mending too). ``make equiv-metal`` and ``make equiv-eco-metal`` ended undecided again (exit 2, about a minute).

Whole sign-off runs of both metal levels on the working tree of commit d0c544f (``signoff run ... -j 8``, into
scratch folders) ended in SIGNOFF PASS linlithgow_bf_metal (31 passed) and SIGNOFF PASS linlithgow_bf_eco_metal (31
passed), with setup +0.742 and +0.743 ns and hold +0.049 and +0.069 ns. Release 1.2.1 was then judged from a clean
checkout in run signoff_10.
