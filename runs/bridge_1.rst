=================================================
Run bridge_1: register accesses against a split reset
=================================================

A core reset that falls just before the ``clk_core`` edge that takes a register access (step 3 of the Linlithgow-BF
Port and Register Interface, section 5.1) reached two registers of release 4.0's bridge through ``take``:
``access_valid`` and the latch of the command capture's clock gate. Falling inside their setup windows, it could
let ``access_valid`` take 1 while the latch closed on 0. The access flop then presented the previous command (a
write of MAGNITUDE_THRESHOLD, which the register file in reset ignored), the read data register kept the data of
the read before it, and the acknowledge of a NOISE_FLOOR read carried CFAR_SCALE's 0x30. A late-resolving
``access_valid`` could split the response flop from the read data gate in the same way. A zero-delay bench cannot
place an edge inside a setup window, so release 4.0's bench passed.

Check
-----

``make check-bridge-reset`` (commit 85c6e06, bench counts by kind from commit 6e39a56) reads the bridge RTL at word
level, gives every register or latch whose data or enable input sees the core reset through logic a view of the
reset of its own, and gives every register that reads one of those a view of its output that may hold the value
from before the edge for one more edge. The bench falls the core reset 0.2 ns before each of the first 31
``clk_core`` edges after a read request, after a read or a write of another word, in every combination of views.
``make check-bridge-reset-self-test`` runs the same on release 4.0's bridge, taken from commit 3728516.

=====================  ==============================================  ===========================================
Bridge                 Registers that sample the reset, late views     Result
=====================  ==============================================  ===========================================
release 4.0's          the command gate's latch, ``access_valid`` and  236 errors in 15,872 cases: 132 on the
                       the core-ready synchronizer's first stage; 5    command (``access_valid`` with the previous
                       late views (the command and read data gates'    command), 104 on read data (a read of word
                       latches, ``access_valid``, the response flop,   3 returning word 2's value)
                       the synchronizer's second stage)
release 4.1's          ``access_valid`` and the synchronizer's first   PASS, 3,968 cases
                       stage; 4 late views (the command gate's
                       latch, ``access_valid``, the response flop,
                       the synchronizer's second stage)
=====================  ==============================================  ===========================================

The failures of release 4.0's bridge come where the reset falls before edge 7 or 8 after the request, the take
edge at these clock phases, with the command gate seeing the fall and ``access_valid`` not, and also where only the
read data gate sees ``access_valid`` late.

Other checks of the change
--------------------------

- The locked bench, coverage and mutant checks of sign-off on the RTL (``make function``): 16 of 16 bench items,
  coverage 4 of 4, mutants 30 of 30 and 19 of 20 control (the survivor is the CFAR entry enable of
  signoff/pending). Five drawn mutants sat in the bridge or its synchronizers, and all were caught.
- ``make formal-cfar-environment`` and ``make formal-units`` on the new RTL: proved, their broken copies failing.
- ``make equiv-release-previous`` with release 2.0.1's own bridge: NOT-EQUIVALENT at ``cfg_rdata[1]`` after 225
  frames, in a trace that the checker marks incomplete and in which both clocks rise together in every frame and no
  acknowledge appears. With the release's bridge given to release 2.0.1's RTL: EQUIVALENT. The proof now runs so;
  no proof compares the two bridges.
