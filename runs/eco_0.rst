.. ============================================================================
.. eco_0.rst  Base layout measured against the stepping's limits
.. ============================================================================

=====
eco_0
=====

The routed base layout of commit 008b065 (equal to that of run signoff_3) was judged by the sign-off command's
slack and electrical checks under the automotive stepping's configuration, with the layout folder pointed at the
base (``signoff run signoff/linlithgow_bf_eco.toml -D layout=build/flow --only slack,electrical``). Both checks
extract the layout themselves, so the figures below rest on sign-off's parasitics. The report gave these lines.

::

    FAIL  electrical   17 of 19 items passed, 97 s
            fail slew/func/slow_1p08V_125C: 42 pins over; worst u_read_rotator.beat_pixels[78]$_DFF_P_/D 1.186 ns (at most 0.9), rebuffer5984/X 1.169 ns (at most 0.9)
            fail slew/shift/slow_1p08V_125C: 42 pins over; worst u_read_rotator.beat_pixels[78]$_DFF_P_/D 1.186 ns (at most 0.9), rebuffer5984/X 1.169 ns (at most 0.9)
    pass hold/func/fast_1p32V_m40C: 0.085665 ns (at least 0), gen_bank[7].u_bank_pair.address_a[8]$_DFF_P_/Q to gen_bank[7].u_bank_pair.u_sram_a.u_macro/A_ADDR[8]
    pass hold/shift/fast_1p32V_m40C: 0.085695 ns (at least 0), gen_bank[7].u_bank_pair.address_a[8]$_DFF_P_/Q to gen_bank[7].u_bank_pair.u_sram_a.u_macro/A_ADDR[8]

The counts by corner and mode are given in the table.

==============================  ==========  ===========  ===========
Figure                          Corner      ``func``     ``shift``
==============================  ==========  ===========  ===========
Pins over 0.9 ns                slow        42           42
Pins over 0.9 ns                typical     0 (0.710)    0 (0.710)
Pins over 0.9 ns                fast        0            0
Hold endpoints under 0 at 60 ps every       0            0
Worst hold slack at 60 ps       fast        +0.086 ns    +0.086 ns
Worst setup slack               slow        +0.791 ns    +7.063 ns
==============================  ==========  ===========  ===========

The 42 pins lie on 15 nets, read from the base DEF by ``scripts/slew_nets.py`` for the 36 pins that the timer
lists with sign-off's parasitics and the scan enable net, which sign-off alone reports (its tree is held constant in
both modes, so the flow's timer gives it no slew). Lengths are those of the routed wires.

::

    Net                          Driver                               Cell              Loads    Length  Pins
    scan_enable_l2_1042          scan_enable_l2_1042_buffer/X         sg13g2_buf_4          8    3011.5     2
    net6001                      rebuffer6001/X                       sg13g2_buf_1          1    1162.1     2
    net5984                      rebuffer5984/X                       sg13g2_buf_1          1    1094.5     2
    net4001                      rebuffer4001/X                       sg13g2_buf_1          3    1058.5     4
    net10020                     load_slew10020/X                     sg13g2_buf_1          1    1050.4     2
    net4013                      rebuffer4013/X                       sg13g2_buf_1          3    1048.2     4
    net10031                     load_slew10031/X                     sg13g2_buf_1          1    1018.0     2
    net6007                      rebuffer6007/X                       sg13g2_buf_1          1     999.3     2
    net4002                      rebuffer4002/X                       sg13g2_buf_1          4     990.5     5
    net5989                      rebuffer5989/X                       sg13g2_buf_1          1     985.2     2
    net10021                     load_slew10021/X                     sg13g2_buf_1          1     970.0     2
    net7499                      rebuffer7499/X                       sg13g2_buf_1          1     900.0     2
    gen_bank\[6\].u_bank_pair.data_in\[2\] gen_bank[6].u_bank_pair.data_in[2]$_DFF_P_/Q sg13g2_sdfrbpq_1      2     640.8     3
    u_read_rotator._0296_        u_read_rotator._2166_/Y              sg13g2_a22oi_1        1     278.6     2
    u_read_rotator._0270_        u_read_rotator._2140_/Y              sg13g2_a22oi_1        1     272.8     2

Eleven of the nets are driven by ``sg13g2_buf_1`` repair buffers over about 1 mm, into the spatial FFT and the
read rotator. One is a scan flop's output into a bank input register (a flop, so its net can only be buffered), and
the scan enable net runs 3 mm from a ``sg13g2_buf_4`` to eight level-1 buffers. No hold endpoint misses with 60 ps
of uncertainty, so the ECO is a slew repair.

The base holds 1,685 hold and delay cells (``sg13g2_dlygate*`` and the cells named by hold repair), 22,782 um^2 or
2.69% of standard-cell area, against the stepping's bound of 10%. The placed standard cells number 47,158 without
fill cells, so 3% allows 1,414 cells touched.

The plan followed from this: resize the weak drivers where the larger cell fits in place, buffer the rest at the
far end of their nets, buffer the scan flop's net rather than resize the flop, lift the case analysis on the held
trees while they are repaired, and add hold cells only at failing endpoints, of which there were none.
