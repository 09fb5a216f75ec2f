Sign-off 3: make signoff from a clean checkout, route 6 flow, recorded
=====================================================================

Sign-off 3 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
checkout of commit 31f7457, which rebuilt synthesis, the layout with the flow
of route 6 (hold uncertainty of 0.11 ns at the bank clock pins during repair
only) and the GDS, ran the full sign-off command and wrote its figures into
runs/signoff.csv, then ran the project's own checks. It took 77 min, 70 of
them in the sign-off command, most of that in its DRC deck.

1 Verdict
---------

.. code-block:: text

   SIGNOFF PASS linlithgow_bf: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record
   N/A   record       19 figures were written to runs/signoff.csv, not compared

The record check had nothing to compare in the run that wrote the figures;
later runs compare with the committed runs/signoff.csv. The make target
exited 0: the sign-off verdict and every own check passed.

2 Excerpts
----------

.. code-block:: text

   slack setup/func/slow_1p08V_125C 0.79078 ns, gen_bank[2].u_bank_pair.u_sram_a.u_macro/A_DOUT[29]
                                    to gen_bank[2].u_bank_pair.capture_a[29]$_DFF_P_/D
   slack hold/func/fast_1p32V_m40C  0.10566 ns, gen_bank[7].u_bank_pair.address_a[8]$_DFF_P_/Q
                                    to gen_bank[7].u_bank_pair.u_sram_a.u_macro/A_ADDR[8]
   slack hold/shift/fast_1p32V_m40C 0.10569 ns, same path
   electrical slew/func/slow        0 pins over; worst u_read_rotator.beat_pixels[78]$_DFF_P_/D 1.186 ns (at most 1.2)
   clocks port_skew/func/slow/clk_core 0.17542 ns (at most 0.5), 0 of 343 port registers over
   power total                     129.6 mW on the run test=workload, mode func, corner typ_1p20V_25C
   ir drop/VDD                     0.14858 % (at most 3), 1.78 mV
   ir drop/VSS                     0.1145 % (at most 3), 1.37 mV
   lvs top/linlithgow_bf           compared 177836 instances, 46772 nets and 414 ports
   routing opens / rules           0 of 47486 signal nets open, 0 violations
   drc deck                        ran 862 KLayout rules, all passed
   mutants all                     100 % (at least 85), 30 of 30 caught (1 proved equivalent, 2 set aside)
   mutants control                 100 % (at least 70), 20 of 20 caught (2 set aside)
   coverage lines                  99.778 %, 449 of 450; not rtl/register_file.sv:72
   coverage branches               99.099 %, 110 of 111; not rtl/register_file.sv:72 (case)
   size cells                      34473 cells, buffers and ties aside
   figures: die_area_um2=3.8855e+06 core_area_um2=3.7995e+06 cell_area_um2=8.4674e+05
            wire_length_um=2.9096e+06 power_mw=129.57 setup_slack_ns=0.79078 hold_slack_ns=0.10566

The notes with passing checks are the same as in run signoff_2: the rtl check
rests 374 of 24,223 compare points in the CFAR beams on 20,000 random cycles
rather than a proof; rtl and equiv compare with ``scan_en`` at 0 and without the
scan outputs; DRC and LVS treat the SRAM as a black box and DRC did not check
density; the router's checker skips some LEF58_ENCLOSURE rules; power leaves
glitches out; IR drop is static; the crossing check is structural only.

3 The project's own checks
--------------------------

.. code-block:: text

   chain lengths 894 895 895 895 894 895 895 895 57
   SCAN SHIFT PASS                 200 bits checked on each chain, 0 errors
   RESET STATE PASS                samples 3999, unknown det_valid 0, cfg_ack 0, acknowledges 5 of 5
   load standard cells 46.701 mW, idle standard cells 3.979 mW (macros apart)
   idle is 8.5% of full load, limit 15%, slow corner, extracted parasitics
                                   load 5572.279 to 43767.001 ns, idle 48634.057 to 65543.743 ns
   clk_core insertion 2.427 ns (limit 3.0), skew 0.374 ns (limit 0.6),
            7174 sinks with 16 SRAM clock pins
   port spread 0.288 ns (limit 0.3) over 316 port registers, mean arrival 2.062 ns
   floorplan utilization 53.0%, final 55.9%
   FLOORPLAN CHECK PASS            utilization 0.5295, aspect 1.3989, channels 122.40 um,
                                   32 keep-outs with no cell inside, pin sides and macro orientation

Each self-test failed its check as intended, as in run signoff_2 (chain 3
broken, ``det_valid`` unknown, idle at 60.0% with the clock gates held open,
insertion 7.134 ns with eight delay cells, 19.4% with the banks dropped). The
floorplan check joined ``make signoff`` after this run; it was run alone on the
same build afterwards, passed, and its self-test caught a broken chain and a
wrong utilization.

The port spread is 12 ps inside the project's own 0.3 ns bound, the thinnest
margin of the run; sign-off's own port-skew limit of 0.5 ns is met by 0.32 ns.

.. image:: signoff_3.png
   :width: 600
