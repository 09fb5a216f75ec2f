=========================================================
Run wide_2: layouts of both designs with the mended bridge
=========================================================

The register port bridge changed for release 4.1 (Linlithgow-BF Beamformer Specification, section 12.2), so both
designs were laid out again from synthesis with ``make THREADS=8 final eco gds`` and ``make VARIANT=wide
THREADS=8 final gds``. Each trial is a full layout of one or both designs, judged by sign-off's ``--only
slack,electrical`` on the levels' own configurations and, where it says so, by ``make check-clock-tree`` on
sign-off's slow-corner extraction of that run. Release 4.0's commit 3728516 was rebuilt the same way in a checkout
of its own, and its derivative gave sign-off's recorded figures to the last digit (setup +0.033454 ns, hold
+0.099833 ns), so the layouts repeat exactly at eight threads and the trials below differ only by what they name.

Trials
------

Setup and hold in ns from sign-off (setup of ``func`` at the slow corner; hold the worst over modes and corners).

=====  ==============================================  ======================================  ==========================================
Trial  Change                                          Base (120 MHz / 135 MHz / stepping)      Derivative
=====  ==============================================  ======================================  ==========================================
A      new bridge, release 4.0's flow                  setup +1.010 / +0.084 / +1.010,         setup +0.097, hold +0.067; slew over
                                                       hold +0.118 / +0.081; fanout 10, 10     1.2 ns on 12 pins, worst 1.652 ns at read
                                                       and 9 on three clock nets: fails        rotator SCE pins: fails
B      A, the bank clock lead kept off full clock      setup +1.201 / +0.275, hold +0.115 /    slew 1.900 ns at the top buffers' inputs,
       nets, scan enable leaf groups within 200 um     +0.095: passes                          hold -0.045 ns (5 endpoints): fails
       and sg13g2_buf_16 above the leaves
C      B, a strong buffer beside the scan enable       setup +1.161 / +0.235, hold +0.116 /    recovery -0.188 ns at the core reset
       port's driver                                   +0.096: passes                          synchronizer, hold -0.027 ns (33
                                                                                               endpoints), slew 1.368 ns: fails
D      A, with only the fanout limit of the lead       setup +1.056 / +0.130 / +1.033, hold    as A
                                                       +0.111 / +0.091: passes; clock tree
                                                       check skew 0.640 ns: fails
E      D, the scan enable and test mode trees sized    as D (no driver sized)                  2 drivers sized; slew over 1.2 ns on 3
       after routing                                                                           write data pins, worst 1.235 ns: fails
F      E, the derivative's post-route slew margin 40%  as D                                    setup +0.100, hold +0.063, 6 drivers
                                                                                               sized: passes; clock tree check passes
G      F, banks at most 0.45 ns ahead of the latest    setup +1.072 / +0.145 / +1.070, hold    as F
       register (was 0.5)                              +0.114 / +0.069: passes; clock tree
                                                       check passes
=====  ==============================================  ======================================  ==========================================

Trial G is the flow of commit a7548a7, the release's.

Causes
------

Fanout of the base's clock nets (trial A). The bank clock lead moves a bank pair's leaf buffer onto the net one
level up the tree, round by round, and 28 moves put 9 and 10 loads on three nets, over the kit's limit of 8,
which sign-off's electrical group holds on clock nets too. Release 4.0's layout needed 13 moves and stayed within
the limit. With moves onto full nets refused, 23 moves were made and 5 refused.

Skew of the base (trial D). With fewer moves, the banks led by 0.122 to 0.431 ns and the earliest bank clock pin
(1.394 ns) met the latest sink, a spare group's clock gate (2.034 ns), 0.640 ns apart. The lead keeps a bank at most
the skew budget ahead of the latest register on the placement's estimates; the extraction moved the latest sink
0.085 ns later and that bank 0.055 ns earlier, 0.14 ns where 0.1 ns had been left. A budget of 0.45 ns held 6 moves
back and gave a skew of 0.573 ns (insertion 2.026 ns, bank offsets 0.120 to 0.434 ns) with the 135 MHz setup at
+0.145 ns.

Scan enable slew of the derivative (trial A). Both modes hold ``scan_en`` constant, so the layout's timer gives its
tree no slew and repair leaves it alone, while sign-off judges it. The placement groups the enable's loads by eight
in their order along the scan bands, and one leaf group ran along a band past the banks: a ``sg13g2_buf_4`` at
(1333, 892) um drove five read rotator flops at x = 1869 to 1901 um, one bank register at x = 865 um and two writer
flops at x = 187 um (1.652 ns at the far pins). A second level's net drove its loads at 1.31 ns.

Trials B and C mended that tree in the placement, with leaf groups held within 200 um and strong buffers above
them. The base passed both, but the derivative's whole placement moved with the larger tree: in C the clock's
latest register rose to 3.02 ns (a bank pair's data gate sat 300 um from its registers), which took the core reset
port's budget, counted from the mean clock arrival, below the synchronizer's recovery time. Both were dropped.
Trial E instead sizes the trees after routing, in the slew repair on the extraction: with the ports' case
analysis lifted, each tree driver whose loads see more than the limit less the margin takes the next size, and the
case analysis is set back from what each mode had. The placement stays as in A.

Write data slew of the derivative (trial E). Three ``data_in`` pins read 1.209 to 1.235 ns at sign-off. Each hangs
on a fanout-two net that a ``sg13g2_buf_4`` drives to the same bit of two bank pairs in different rows, 0.39 to
0.42 pF of wire; the layout's extraction gave them 0.766 and 0.782 ns, 1.58 times less. The post-route repair of
the derivative now works to 40% below the limit (37% covers 1.58), while placement and the tree keep their 30%.

Figures of trial G
------------------

- Base: sign-off setup +1.072 ns at 120 MHz and +0.145 ns at 135 MHz, hold +0.114 ns; stepping setup +1.070 ns, hold
  +0.069 ns; electrical passed on all three. Clock tree check: insertion 2.026 ns, skew 0.573 ns, bank clock slew
  0.161 ns, port spread 0.131 ns.
- Derivative: setup +0.100 ns, hold +0.063 ns, electrical passed. Clock tree check: insertion 2.873 ns, skew
  0.586 ns, bank clock slew 0.100 ns, port spread 0.206 ns, both limits met with spare gates from 2.288 to 2.841 ns.
