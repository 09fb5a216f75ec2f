.. ============================================================================
.. eco_2.rst  ECO with in-place resizing and the held trees repaired
.. ============================================================================

=====
eco_2
=====

The ECO script of commit bf57046 ran on the base layout of commit 008b065. Its log and the budget check gave these
lines.

::

    eco: round 1, 8 resized in place, 15 given back their size
    eco: round 2, 8 resized in place, 0 given back their size
    eco: 44 cells added or resized, 87 nets rerouted
    added 36  resized 8  removed 0  moved 0  touched 44 (0.09%, limit 3%)
    hold and delay cells 1685, 22782 of 847221 um2 of standard cells (2.69%, limit 10%)
    ECO BUDGET PASS

The detailed router cleared the 78 violations of its first pass by the second and left none, and no antenna
violation remained. Sign-off (``--only slack,electrical,frozen,routing,antenna,placement,clocks``) passed all
seven checks.

::

    pass slew/func/slow_1p08V_125C: 0 pins over; worst scan_enable_l0_790_buffer/A 0.8065 ns (at most 0.9)
    pass setup/func/slow_1p08V_125C: 0.78988 ns (at least 0), gen_bank[2].u_bank_pair.u_sram_a.u_macro/A_DOUT[29] to gen_bank[2].u_bank_pair.capture_a[29]$_DFF_P_/D
    pass hold/func/fast_1p32V_m40C: 0.085681 ns (at least 0), gen_bank[7].u_bank_pair.address_a[8]$_DFF_P_/Q to gen_bank[7].u_bank_pair.u_sram_a.u_macro/A_ADDR[8]
    figures: cells_added=36 cells_removed=0 cells_resized=8 cells_moved=0 nets_rerouted=120

The table compares the stepping with the base under the stepping's limits (run eco_0).

=================================  ==========  ==========
Figure                             Base        eco_2
=================================  ==========  ==========
Pins over 0.9 ns, slow corner      42          0
Worst transition, slow corner      1.186 ns    0.807 ns
Worst setup slack, ``func`` slow   +0.791 ns   +0.790 ns
Worst hold slack at 60 ps          +0.086 ns   +0.086 ns
Cells touched                      --          44 (0.09%)
Hold and delay cells, area share   2.69%       2.69%
``clk_core`` latency and skew      --          2.062 / 0.355 ns (sign-off)
=================================  ==========  ==========

The router rerouted 120 nets, more than the 87 whose pins changed, because it moves neighbours to make way. The
whole sign-off of the stepping, its equivalence and the project's checks on its layout were not part of this run.
