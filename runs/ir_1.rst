.. ============================================================================
.. ir_1.rst  Static IR drop from the chip grid's feed points
.. ============================================================================

====
ir_1
====

The sign-off IR check (``--only ir``) ran on the routed layout of commit 008b065, which equals that of run
signoff_3, with each rail fed only at the crossings of the assumed chip grid's TopMetal2 straps with the block's
TopMetal1 stripes (519 points on VDD, 496 on VSS, listed in ``signoff/feed_points.toml``). Run signoff_3 had fed
every stripe over its whole length. The grid and the points are described in the Linlithgow-BF Integration Notes,
section 7.

The report gave the following lines.

::

    PASS  ir           2 of 2 items passed, 246 s
            pass drop/VDD: 0.1555 % (at most 3), 1.87 mV at gen_bank[1].u_bank_pair.data_in[21]$_DFF_P_ (195.038, 1269.59)
            pass drop/VSS: 0.11567 % (at most 3), 1.39 mV at fanout12912 (510.685, 1364.79)
            note: static, with ideal supplies: VDD at the 519 points of power.sources; VSS at the 496 points of power.sources

The table compares the two feeds.

======  ==================  ===============
Rail    signoff_3, stripes  ir_1, crossings
======  ==================  ===============
VDD     0.149%              0.156%
VSS     0.115%              0.116%
======  ==================  ===============

The feed points move the drop by under 0.1 mV, because the drop lies almost wholly in the standard-cell rows below
the stripes. A trial with the straps moved by half a pitch read 0.150% and 0.118%. The drop is static, and the
resistance of the chip's TopVia2 arrays lies outside the block and is not counted.
