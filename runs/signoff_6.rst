.. ============================================================================
.. signoff_6.rst  Both revisions with spare cells, against release 1.0
.. ============================================================================

=========
signoff_6
=========

Run signoff_6 is ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` on a clean checkout of commit
3d2895d beside the locked limits. It rebuilt the base with 53 spare-cell groups, ran the stepping's ECO on it and
judged both levels. It took 37 minutes.

::

    SIGNOFF PASS linlithgow_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record check had nothing to judge, because the run wrote runs/signoff.csv. Every project check passed on both
layouts but the read-back of the hand-off views, which failed on both revisions.

::

    FAIL slow_1p08V_125C: 689 drivers are not annotated by the SPEF
    FAIL fast_1p32V_m40C: 689 drivers are not annotated by the SPEF
    VIEWS FAIL build/views/base

The 689 drivers are the outputs of the spare cells, which are left open and so have no net to annotate. The check
was wrong for a netlist with open outputs: it now fails on each unannotated driver of a net and passes open outputs
(commit 2b58d93), with a self-test case that drops one net's parasitics. Run on this run's views, it passed both
revisions and caught all four of its damaged copies. The release run signoff_7 repeats the whole target on the
release commit.

An earlier clean-checkout run of commit 58be947 was stopped after the base failed the 1.2 ns transition limit on two
nets (1.289 ns at ``u_read_rotator.beat_pixels[1]$_DFF_P_/D``). The flow changes that followed are in the message of
commit 3d2895d: a slew margin of 20% in repair, a slew repair on the routed nets, and no signal routing on Metal1.

The project's checks gave these lines for the base.

::

    spare groups 53, spare cells 689, ties 265, area 14809 um2, 1.72% of 860191 um2 standard-cell area
    spare reach worst 244.0 um at scan_enable_l0_790_buffer (limit 250.0 um), 42895 logic cells, 53 groups
    insertion            2.303 ns  limit 3.0 ns  at gen_bank[0].u_bank_pair.u_sram_a.u_macro/A_CLK
    skew                 0.369 ns  limit 0.6 ns
    port spread          0.262 ns  limit 0.3 ns  at u_spectra_writer.beat_valid$_DFF_PP0_/CLK
    idle is 8.1% of full load, limit 15%, slow corner, extracted parasitics
    added 53  resized 3  removed 0  moved 0  touched 56 (0.12%, limit 3%)
    spare-group cells 954 in the base, 0 changed
    hold and delay cells 1798, 23858 of 860922 um2 of standard cells (2.77%, limit 10%)

The table compares release 1.0 (run signoff_5) with this run. Each cell gives the base, then the stepping.

===========================================  ==========================  ==========================
Figure                                       Release 1.0, signoff_5      Release 1.1, signoff_6
===========================================  ==========================  ==========================
Setup slack, slow corner                     +0.610 / +0.732 ns          +0.741 / +0.740 ns
Hold slack, 40 ps / 60 ps                    +0.119 / +0.107 ns          +0.051 / +0.071 ns
Worst transition (limit 1.2 / 0.9 ns)        1.036 / 0.764 ns            1.102 / 0.784 ns
``clk_core`` insertion (own check)           2.082 / 2.084 ns            2.303 / 2.303 ns
``clk_core`` skew (own check)                0.248 / 0.249 ns            0.369 / 0.369 ns
Port register spread (own check)             0.165 / 0.174 ns            0.262 / 0.261 ns
Idle power against full load (own check)     7.8% / 7.8%                 8.1% / 8.1%
Idle and full-load standard cells            3.65 of 46.96 mW            3.83 of 47.08 mW
Workload power, typical corner               129.9 / 130.0 mW            130.0 / 130.0 mW
Utilization after routing (own check)        55.9% / 55.9%               56.4% / 56.4%
IR drop VDD, VSS                             0.182%, 0.164%              0.159%, 0.120% / 0.123%
Cells touched by the ECO                     71 of 46,859 (0.15%)        56 of 47,118 (0.12%)
Nets rerouted by the ECO (sign-off)          213                         123
Hold and delay cells, stepping               2.01%                       2.77%
Spare groups, area share                     none                        53, 1.72%
===========================================  ==========================  ==========================

Setup improved with the new placement around the fixed groups. The old worst path (``u_read_rotator.beat_pixels[33]``
into the FFT) is no longer the worst, which is now a CFAR reference sum from ``u_magnitude``. Hold at
40 ps fell to +0.051 ns, at a bank data input (``gen_bank[3]`` ``data_in[3]`` to ``A_DIN[3]``, fast corner). The base
transition is higher because its limit is 1.2 ns and repair now aims 20% below it rather than at it. The clock tree
is 0.22 ns longer with 0.12 ns more skew, its latest sink now the clock pin of bank A0, and the port registers
spread 0.26 ns, 38 ps inside the project's own bound. Idle standard-cell power rose by 0.18 mW, which was not broken
down. These figures moved with both the new placement and the routing from Metal2 up, and no run separated the two
causes. The IR drop is lower at its worst points (a register beside the west column for VDD, a clock buffer in
channel 2 for VSS) at the same total power. The stepping's repair, on a base now repaired 20% below its own limit, added 53 buffers and
enlarged 3 cells against 60 and 11. The stepping holds 1,798 hold and delay cells against 1,306, which raises their
share.
The limits were all met.

Not run or not judged here: the views' self-test ran after the check was changed, on this run's views and outside
``make signoff``. The base's hold margin at the bank data inputs is the thinnest figure of the release.
