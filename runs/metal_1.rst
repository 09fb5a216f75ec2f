.. ============================================================================
.. metal_1.rst  First metal-only layouts of release 1.2
.. ============================================================================

=======
metal_1
=======

The first layouts of the range start change were made from the working tree after commit fc072af, on the routed
base and stepping of release 1.1, with the change mapped by synthesis onto the spare functions and each cell placed
greedily on the free spare nearest its place in a relaxation from the tap pins. The trial was to learn whether
sign-off pairs the spare flops with the patched RTL's registers (the plan's open risk), and what the change costs in
slew, hold and the [frozen] table. Sign-off ran with ``--only`` on the base (equiv, frozen) and the stepping (slack,
electrical, frozen).

::

    PASS  equiv        6 of 6 items passed, 21 s
    FAIL  frozen       7 of 9 items passed, 66 s
            fail clock_tree: 28 changes: spare_10_sdfrbpq_1_0 (was on spare_10_tie_0.L_LO, is on spare_10_slgcp_1_0.GCLK), ...
            fail layer/Metal1: 194 changes: _0105_ (Via1_XY new at 2113.78 247.38), _0106_ (Via1_YY new at 1934.4 194.88), ...
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 13 pins over; worst spare_44_a21oi_1_0/A1 1.027 ns (at most 0.9)
    PASS  slack        36 of 36 items passed        (stepping, hold +0.030 ns)

Sign-off's equiv check paired every spare flop with its RTL register, so the risk is closed. The clock tree's 28
changes are exactly the change's 10 gates and 18 flops, which the configurations now list as exceptions. The
Metal1 item counts each Via1 that lands on a pin as a Metal1 change. A comparison of the merged Metal1 of the base's
two GDS files found no difference (0 of 1,965,614 shapes), so the item is open with a 'tool:' reason and the
project's layer check stands in.

The spare lattice is sparse where the change lands: only groups 4 and 10 lie within 300 um of the register port
bridge, and groups 44, 25, 26 and 20 around the CFAR control. The greedy pass spread the change's gates over 53,886
um of net span, left weak gates (a21oi, o21ai) driving up to 700 um, and put a buffer on every register-to-copy net,
which took the group buffers that the weak nets needed. The scan enable tree was full on 1,042 of its 1,047 nets, so
a group buffer has to branch it. A scan link cut next to a flop behind a deep gated tree missed hold by 0.168 ns at
the slow corner in the flow, because the new flops sit behind one gate on a clock leaf and launch 0.3 ns earlier.

Fixes, all in commit b04fe78 and the commits after it: cells move to free spares or swap while the net span
weighed by each driver's reach falls (section 15.3 of the specification); the per-bit buffers were dropped and a
buffer goes only where the estimated slew passes 0.6 ns; the read-back of four bits uses the whole of one group in
four forms; the scan link is chosen by the next flop's clock arrival; hold is mended with a group buffer or two
inverters within 500 um.

=========================================  ================  ================
Figure                                     metal_1           metal_2
=========================================  ================  ================
Stepping pins over 0.9 ns (sign-off)       13, worst 1.027   0, worst under 0.9
Stepping hold, sign-off                    +0.030 ns         +0.018 ns
Base hold, sign-off                        --                +0.050 ns
Group buffers used                         48                24
=========================================  ================  ================
