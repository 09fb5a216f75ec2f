Sign-off 2: make signoff from a clean checkout, route 4 flow
============================================================

Sign-off 2 ran ``make signoff THREADS=4`` in a clean checkout of commit
f243cf7, which rebuilt synthesis, the layout (the flow of route 4, with the
bank diodes and the frozen RTL of commit 1c78ba2) and the GDS, then ran the
full sign-off command and the project's own checks. The run took about 76
min, of which the sign-off command took 70 min.

1 Verdict
---------

.. code-block:: text

   SIGNOFF FAIL linlithgow_bf (not signed off): 29 passed; failed: record;
   not applicable: frozen, rebuilt, levels, faults
   error run: runs/signoff.csv has no row for linlithgow_bf: run once with
   --record, and commit it

Every design check passed. The record check failed because no figures had been
recorded; ``make signoff`` now takes ``SIGNOFF_FLAGS=--record`` for that, and
run signoff_3 records them.

2 Excerpts
----------

.. code-block:: text

   size cells                      34473 cells (at most 96000), buffers and ties aside
   slack setup/func/slow_1p08V_125C 0.75624 ns, gen_bank[2].u_bank_pair.u_sram_a.u_macro/A_DOUT[29]
                                    to gen_bank[2].u_bank_pair.capture_a[29]$_DFF_P_/D
   slack hold/func/fast_1p32V_m40C  0.023284 ns, gen_bank[7].u_bank_pair.address_b[7]$_DFF_P_/Q
                                    to gen_bank[7].u_bank_pair.u_sram_b.u_macro/A_ADDR[7]
   electrical slew/func/slow        0 pins over; worst u_spatial_fft._09107_/B 1.139 ns (at most 1.2)
   clocks port_skew/func/slow/clk_core 0.18004 ns (at most 0.5), 0 of 343 port registers over
   power total                     129.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
   ir drop/VDD                     0.15333 % (at most 3), 1.84 mV
   lvs top/linlithgow_bf           compared 177812 instances, 46532 nets and 414 ports
   routing opens                   0 of 47246 signal nets open
   drc deck                        ran 862 KLayout rules
   mutants all                     100 % (at least 85), 30 of 30 caught (1 proved equivalent, 2 set aside)
   mutants control                 100 % (at least 70), 20 of 20 caught (2 set aside)
   coverage lines                  99.778 %, 449 of 450; not rtl/register_file.sv:72
   coverage branches               99.099 %, 110 of 111; not rtl/register_file.sv:72 (case)
   figures: die_area_um2=3.8855e+06 core_area_um2=3.7995e+06 cell_area_um2=8.4219e+05
            wire_length_um=2.9095e+06 power_mw=129.36 setup_slack_ns=0.75624 hold_slack_ns=0.023284

Notes the command gave with passing checks, which are limits of what was
checked:

- rtl and equiv compared with ``scan_en`` at 0 only, and without the scan
  outputs; the rtl check rests 372 of 24,223 compare points, in the CFAR beams'
  detect and reference-level registers, on 20,000 random cycles, not a proof.
- drc and lvs treat the SRAM as a black box; density was not checked.
- routing: the router's checker skips some LEF58_ENCLOSURE rules.
- power: activity from a run without cell delays, so glitch power is left out.
- ir: static, with ideal supplies on the TopMetal1 pins.
- crossings: structure only; pulse widths and data stability are left to the
  bench; the shift mode was not searched.

3 The project's own checks
--------------------------

.. code-block:: text

   chain lengths 894 895 895 895 894 895 895 895 57
   SCAN SHIFT PASS                 200 bits checked on each chain, 0 errors
   RESET STATE PASS                samples 3999, unknown det_valid 0, cfg_ack 0
   idle is 8.5% of full load, limit 15%, slow corner, extracted parasitics
                                   load 5572.279 to 43767.001 ns, idle 48634.057 to 65543.743 ns
   clk_core insertion 2.438 ns (limit 3.0), skew 0.361 ns (limit 0.6),
            port spread 0.294 ns (limit 0.3), 7174 sinks with 16 SRAM clock pins
   floorplan utilization 53.0%, final 55.7%

Each self-test failed its check as intended: a scan enable tied low on one flop
broke chain 3, a reset tied high left ``det_valid`` unknown, 99 clock gates held
open raised idle power to 60.1%, eight delay cells raised insertion to 7.143 ns,
and dropping the banks from the floorplan gave 19.4%.

The worst hold, 23 ps at the fast corner into a bank address pin, is the
weakest figure of this run; route 6 gives the bank clock pins more hold
margin during repair.
