.. ============================================================================
.. eco_1.rst  First ECO runs: moved cells and the held trees
.. ============================================================================

=====
eco_1
=====

The first ECO script, uncommitted on top of commit 6c73dfe and committed in its final form at bf57046, ran on the
base layout of commit 008b065. It repaired slew to 10% below 0.9 ns with the flow's own
extraction, then legalized every new and resized cell. The flow's extraction read the worst base pin at 1.04 ns,
where sign-off read 1.186 ns, so the margin was raised to 25% before the first sign-off trial. That run resized 22
cells and added 18 buffers. Sign-off (``--only slack,electrical,frozen,routing,antenna,placement``) gave these lines.

::

    FAIL  frozen       6 of 7 items passed, 65 s
            fail placement: 12 changes: gen_bank[1].u_bank_pair._138_ (was 848.64 1443.96 MX, is 848.64 1428.84 MX), gen_bank[2].u_bank_pair._137_ (was 1326.24 1364.58 R0, is 1324.32 1379.7 R0), load_slew10020 (was 706.08 876.96 MX, is 705.12 873.18 R0), load_slew10021 (was 714.72 850.5 R0, is 714.72 854.28 MX), rebuffer4001 (was 638.4 858.06 R0, is 642.24 861.84 MX) and 7 more
    FAIL  electrical   17 of 19 items passed, 68 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst scan_enable_l1_1011_buffer/A 0.9123 ns (at most 0.9), scan_enable_l1_1018_buffer/A 0.9082 ns (at most 0.9)
    PASS  slack        36 of 36 items passed, 69 s

Two causes were found. The repair moves a cell that it enlarges to nearby free sites, and the legalizer moved
others, so 12 base cells left their places. The script now keeps every base cell at its base place, keeps a
resized cell only where the larger cell fits there, and gives the others their base size back, so that a second
round of repair buffers their nets. The scan enable tree is held in the base database and is constant under case
analysis in both modes, so the repair saw no slew on it. The script now releases the held trees and lifts the case
analysis while slew is repaired.

A second trial with the in-place rule passed the frozen check and still failed on the same six scan enable pins.
Run eco_2 took both fixes.
