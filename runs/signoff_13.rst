.. ============================================================================
.. signoff_13.rst  Release 2.0.1: both levels from a clean checkout
.. ============================================================================

==========
signoff_13
==========

Release 2.0.1 (commit bf90207) adds proofs and power checks to release 2.0 and changes no layout stage or input
that reaches the GDS. ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of bf90207 beside the lock in 56 minutes, with exit code 0. The recorded figures of both levels equal those of
run signoff_12, so runs/signoff.csv is unchanged.

::

    SIGNOFF PASS linlithgow_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS linlithgow_bf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run --release`` then ran on both configurations of the same build, each with its own ``--out``:

::

    SIGNOFF PASS linlithgow_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS linlithgow_bf_eco: 31 passed; not applicable: rebuilt, levels, faults

Every project check in ``make signoff`` passed with its self-test on both layouts. The next table gives their
results in this run.

==========================  =============================================================================
Check                       Result
==========================  =============================================================================
Scan shift                  chains of 923 or 924 flops (0 to 7) and 57 (8), 200 bits each, no error
Reset state                 pass on both revisions
Idle power                  10.7% of full load on both, now computed in OpenROAD; gates held open 71.7%
Clock tree                  insertion 2.323 / 2.339 ns, 51 of 51 spare gates, bank clock slew 0.101 ns
Utilization, floorplan      pass, with every spare rule
ECO budget                  54 instances touched (0.11%)
Routed netlist proofs       ``equiv-synth``, ``equiv-final``, ``equiv-eco``, ``equiv-eco-base`` EQUIVALENT
Release proofs              ``formal-units``, ``formal-cfar``, ``formal-cfar-environment`` proved, every
                            broken copy failing; ``equiv-release-start`` EQUIVALENT, its broken copy
                            NOT-EQUIVALENT
Views                       both revisions read back, self-test caught
==========================  =============================================================================

Sign-off's mutants check again counts control mutant 102 as the one survivor (19 of 20). Run proofs_1 shows it
equivalent in functional mode, and it stays in signoff/pending with that reason.

GDS against release 2.0
=======================

Release 2.0 (commit be69366) was built again from a clean checkout in this session, and ``make gds-compare`` set
both revisions' GDS of this run beside it. Both are identical record for record apart from the dates that every
merge writes (the SHA-256 over the records without dates is given):

::

    GDS COMPARE IDENTICAL: 7107310 records equal apart from dates, sha256 without dates 81b4ffb76299b9d2...
    GDS COMPARE IDENTICAL: 7110579 records equal apart from dates, sha256 without dates bb4668566620121d...

The layout picture of release 2.0 (runs/signoff_12.png) therefore shows release 2.0.1 as well. The DEF and netlists
of both revisions are byte-identical to release 2.0's, and the synthesized netlist too, although the synthesis
script gained the black boxes of the release proof, which an ordinary run does not use.

Not run
=======

The stepping was not simulated with delays (run power_4 covers the base). ``make formal``, the corner-turn proofs,
is outside ``make signoff`` and was not run.
