.. ============================================================================
.. views_signoff_4.rst  Hand-off view reports of both revisions
.. ============================================================================

===============
views_signoff_4
===============

The hand-off views of both revisions were built by run signoff_4 (``make views`` inside ``make signoff``, commit
d4c013a) and read back by ``make check-views``, which passed for both and whose self-test failed each damaged
copy. The timing reports come from the views' own sessions, one corner each, with the SPEF of the views, so their
slacks differ a little from sign-off's. The table gives the worst slack of each path group and the worst
transition, in ns.

=========================  =================  =================  =================  =================
Report                     Base, slow         Base, fast         Stepping, slow     Stepping, fast
=========================  =================  =================  =================  =================
``func`` setup, clk_core   +0.488             +3.136             +0.668             +3.133
``func`` setup, clk_cfg    +18.278            +19.198            +18.276            +19.197
``func`` hold, clk_core    +0.299             +0.119             +0.280             +0.107
``func`` hold, clk_cfg     +0.402             +0.137             +0.382             +0.117
``shift`` setup, clk_core  +20.712            +22.553            +20.710            +22.550
``shift`` hold, clk_core   +0.299             +0.119             +0.280             +0.107
Worst transition           1.047 (limit 1.2)  0.119              0.769 (limit 0.9)  0.105
=========================  =================  =================  =================  =================

The hold figures of the stepping are taken at 60 ps of uncertainty and those of the base at 40 ps. No pin is over
its transition limit in any report. The worst base transition is ``u_spatial_fft._08785_/A`` and the worst of the
stepping ``u_spatial_fft._09620_/A2``.

The workload power reports of both revisions, taken from their sign-off runs at the typical corner, are given in
mW below.

==============  ========  =========  =======  ========
Revision, part  Internal  Switching  Leakage  Total
==============  ========  =========  =======  ========
Base, cells     44.614    22.008     0.011    66.632
Base, SRAMs     63.170    0.080      0.003    63.253
Base, total     107.784   22.087     0.014    129.885
ECO, cells      44.659    22.030     0.011    66.699
ECO, SRAMs      63.170    0.080      0.003    63.253
ECO, total      107.829   22.110     0.014    129.952
==============  ========  =========  =======  ========
