Route 3: held scan trees, bank diodes and hold margin
=====================================================

Route 3 is the third pass, on commit bf6c431, with the ``scan_en`` and
``test_mode`` trees kept as placed. Three further passes followed it on the
same flow, and this record covers all four. Route 4 (commit 7201425) added
diodes at the banks and took up the RTL of commit 1c78ba2, which holds the
detection FIFO entries in one packed register vector. Route 5 (commit 23aa03b)
raised the hold margin of repair, and route 6 (commit 6aa1dc5 with the bank
clock margin below) was timed by sign-off from a trial folder.

1 Held trees
------------

With the trees below ``scan_en`` and ``test_mode`` marked as not to be touched,
the electrical check of sign-off passed in both modes at every corner, and the
slack and clock checks passed as before.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=8.333 setup_slack_ns=0.55806 hold_slack_ns=0.057139

2 Diodes at the banks
---------------------

The bank abstract has no antenna figures, so the router cannot judge the gate
behind a bank input or the wire from a bank output to its capture register.
Route 4 puts an ``sg13g2_antennanp`` beside each of the 704 driven bank inputs
and each of the 512 loads of bank outputs, 1,216 diodes in all. The tied bank
pins and the clock pins get none. Utilization rose by about 0.3%, and the
router again closed with no violation and no antenna fault.

3 Hold into the banks
---------------------

Every pass so far met hold at sign-off by only 23 to 57 ps, always from a bank
input register to a bank data or address pin at the fast corner. The flow's
own extraction put the same paths about 70 ps higher.

.. code-block:: text

   hold/func/fast_1p32V_m40C  0.024609 ns, gen_bank[7].u_bank_pair.data_in[0]$_DFF_P_/Q
                              to gen_bank[7].u_bank_pair.u_sram_a.u_macro/A_DIN[0]

   sign-off  A_CLK 0.9606 ns  data_in[0]/CLK 0.9057 ns  slack 0.0246 ns
   flow      A_CLK 0.8729 ns  data_in[0]/CLK 0.8557 ns  slack 0.0925 ns

A wider hold margin for every endpoint (route 5) raised the flow's worst hold
to 0.07 ns but left sign-off's at 0.025 ns, because the shortfall lies in the
clock arrival at the bank, which sign-off's fast extraction puts about 40 ps
later than the flow does. The margin stays, since the automotive ECO needs
20 ps more on every endpoint. Route 6 then gives the bank clock pins a hold
uncertainty of 0.11 ns during repair only. Sign-off reads the constraints
without it.

4 Figures
---------

The table gives sign-off's figures, with the cell counts from the flow. For
route 6, only sign-off's slack check ran, on a trial folder.

==============================  =========  =========  =========  =========
Figure                          Route 3    Route 4    Route 5    Route 6
==============================  =========  =========  =========  =========
Setup slack, ns                 0.558      0.756      0.735      0.791
Hold slack, fast, ns            0.057      0.023      0.025      0.106
Electrical check                pass       pass       pass       not run
clk_core mean latency, ns       not kept   2.08       2.06       not run
clk_core skew, ns               not kept   0.34       0.31       not run
Hold cells                      not kept   1,164      1,317      1,401
Hold cell area of cell area     not kept   not kept   2.0%       2.2%
Bank diodes                     0          1,216      1,216      1,216
Utilization                     not kept   55.7%      55.8%      55.9%
==============================  =========  =========  =========  =========

The project's clock tree check on route 5 gave an insertion of 2.35 ns, a skew
of 0.11 ns over every ``clk_core`` sink with the 16 bank clock pins, and a
spread of 0.15 ns over the 316 port registers, all with estimated parasitics.

.. image:: route_3.png
   :width: 600

5 Not checked
-------------

Routes 3, 5 and 6 were judged by sign-off's slack, electrical and clock
checks only. The full sign-off ran on the flow of route 4 from a clean
checkout (run signoff_2), and runs again on the flow of route 6 (run
signoff_3). The global route still puts about 1,200 gcell edges over the
adjusted capacity, none over the real one, in the gaps between bank columns 0
and 1 and in the trunk gap, where read data of the lower tier runs south to
the datapath that placement puts below the banks rather than in the east
column.
