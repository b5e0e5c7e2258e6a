==================================
r23: release 1.2's release run
==================================

r23 is ``make signoff NUM_CORES=14`` in a clean clone of commit 3a40f57
(RTL commit a81a35d, one result bank at 24 lanes), followed by
``make release NUM_CORES=12`` in the same clone at commit 1dc563e, which
adds only the figures that the sign-off run recorded in
``runs/signoff.csv`` and empties ``signoff/pending``. ``make signoff`` took
3 h 15 min and ended ``make signoff: PASS``. Both sign-off runs ended
``SIGNOFF PASS``, and every project step passed.

Flow
====

================  =========================================================
stage             result
================  =========================================================
synthesis         98,983 cells (r21: 100,458), 92,808 without buffers and
                  ties
floorplan         54.63% utilization (r21: 55.54%)
clock tree        2,487 hold buffers (17.6 min)
global route      no overflow, 187 hold buffers, setup met on the estimate
detailed route    22,067, 1,927, 995, 19, 6, 3, 3, 0 violations (26.7 min)
ECO               +31.0 ps setup and +6.4 ps hold on extracted wires, two
                  slew buffers, two hold buffers (+7.9 ps), eleven clock
                  gates at 50.0 to 52.4 ps at their loads left as they are,
                  reroute clean after seven passes
Vt step           10.3 min
================  =========================================================

Sign-off
========

.. code-block:: text

   figures: bench_window_cycles=70.27 bench_crop_cycles=1145.7 bench_lanes=24 synth_cells=98983 ... cell_area_um2=14665 wire_length_um=5.0354e+05 power_mw=53.956 period_ns=0.943 setup_slack_ns=0.031998 hold_slack_ns=0.007403 timed_endpoints=60746 ...
   SIGNOFF PASS fdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdp_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``rtl`` passed on both levels, with every register proved:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 2717 s
           registers: 13911 of 13911 registers' next states proved equal to the RTL
           note: nothing fails under the pending row fdp:rtl in signoff 1.6d: remove the row if its fault is mended

The check failed in r21 (RTL commit 8b5cf75, 14,814 registers) on 44
resampler registers, and its two rows left ``signoff/pending`` with this
run. What made r21's comparison differ was not found. The mutant check
passed with survivors 99, 103 and 106, which the Interface document lists.

Project steps
=============

.. code-block:: text

   PASS  utilization            54.63% at floorplan (53 to 55%), 56.63% at 6_final; die 248.67 x 165.78 um, aspect 1.5000 (1.5 within 1%)
   func   SS  clk_core  15239 sinks (13626 registers, 8 macros, 1605 gates)  insertion 200.8 min 274.8 max  mean 251.6  skew 49.4
   func   TT  clk_core  slew 18011 pins, worst 43.3 ps at u_weight_store/u_ram0/u_gate/u_icg/GCLK, 0 over 60 ps
   PASS  port_timing            worst port-path hold 10.1 ps from inputs and 48.1 ps to outputs at FF in func mode on 6_final.odb
   PASS  vt_mix                 SLVT 17.71% (at most 25%), LVT 16.74%, RVT 65.55% (at least 35%) of 103732 standard cells in 6_final.odb by instance count (taps, fill, decap and macros left out)
   PASS  power_target           power_mw 52.79 mW against 65.0 mW, from build/signoff/fdp_vt/report.json
   SCAN PASS                    16 chains, 13860 flops

The four-state check, floorplan check (35 spare groups, none used), views
and read-back, leakage (1.366 mW before the Vt step, 1.263 mW after) and
power split (25.84 mW at TT before, 25.42 mW after) passed.
``ERROR[3]`` is on chain 6.

``make release`` ran the release bars on the ECO's database in 35.7 min,
beside the last project steps:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

========================================  ================  ================
figure                                    r21 (b352933)     r23 (3a40f57)
========================================  ================  ================
synthesised cells                         100,458           98,983
utilization at floorplan                  55.54%            54.63%
setup at SS (``fdp``, ECO's database)     +35.2 ps          +32.0 ps
hold at FF (``fdp``)                      +4.4 ps           +7.4 ps
``power_mw`` (Vt step's database)         53.14 mW          52.79 mW
IR drop, VDD and VSS                      0.61%, 0.69%      0.55%, 0.62%
worst clock slew at TT                    45.4 ps           43.3 ps
clk_core skew at SS                       41.4 ps           49.4 ps
scan flops                                14,780            13,860
bench rates at 24 lanes                   70.27, 1,137.71   70.27, 1,145.68
``rtl``                                   fail              pass
========================================  ================  ================
