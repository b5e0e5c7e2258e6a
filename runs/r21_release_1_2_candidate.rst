=================================================
r21: release 1.2's make signoff with two banks
=================================================

r21 is ``make signoff NUM_CORES=14`` in a clean clone of commit b352933:
release 1.2's RTL with the MAC array's group overlap and two result banks
(commit 8b5cf75), and clock nets routed on M6 and M7 (the r19 record). It
ran beside r19b's detailed route and ECO for its first 70 minutes and took
3 h 46 min. It ended ``FAIL``: both sign-off runs failed ``rtl`` alone, and
the project's utilization script failed. Every other step passed.

Flow
====

================  =========================================================
stage             result
================  =========================================================
synthesis         100,458 cells (r20: 96,654), 20,575 um2 with the SRAMs
floorplan         55.54% utilization (r20: 54.1%)
clock tree        2,704 hold buffers
global route      180 hold buffers, worst setup -6.3 ps on the estimate,
                  ``u_mac_array/stage4_job`` to ``crop_acc[23]`` of lane 21
detailed route    22,274, 1,830, 863, 5, 0 violations (33 min)
ECO               +30.6 ps setup and +0.1 ps hold on extracted wires, 28
                  hold buffers (+5.0 ps), four trunk drivers and one
                  ``clk_ctrl`` driver made stronger, reroute clean after
                  five passes (22,419, 1,856, 834, 34, 0)
================  =========================================================

Sign-off
========

.. code-block:: text

   figures: ... synth_cells=1.0046e+05 ... cell_area_um2=15095 wire_length_um=5.149e+05 power_mw=54.201 period_ns=0.943 setup_slack_ns=0.035167 hold_slack_ns=0.004369 timed_endpoints=64516 ...
   SIGNOFF FAIL fdp (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fdp_vt (not signed off): 28 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults, record

``rtl`` failed on both levels with the register group that it gave in r18:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2387 s
           fail registers: 44 of 14814 registers' next states differ from the RTL: u_resample.stage1_offset[1][0], u_resample.stage1_offset[1][1], u_resample.stage1_offset[1][2], u_resample.stage1_weight[1][0], u_resample.stage1_weight[1][1] and 39 more
           note: 4 registers of the RTL have no partner: u_nms.scaled_sum[3], u_nms.scaled_sum[2], u_nms.scaled_sum[1], u_nms.scaled_sum[0]

The resampler is unchanged since release 1.1, r20's netlist of the RTL
before the MAC array change passed the same check, ``equiv`` (the final
netlist against a fresh synthesis) and ``gatesim`` (the bench on both
netlists) pass, and r18 gave the same registers on a netlist equal in logic
to its RTL. The row stands in ``signoff/pending`` as a fault of the
command.

Project steps
=============

.. code-block:: text

   FAIL  utilization            55.54% at floorplan (53 to 55%), 57.72% at 6_final; die 248.67 x 165.78 um, aspect 1.5000 (1.5 within 1%)
   func   SS  clk_core  16199 sinks (14546 registers, 8 macros, 1645 gates)  insertion 201.4 min 270.2 max  mean 250.8  skew 41.4
   func   TT  clk_core  slew 19031 pins, worst 45.4 ps at clkbuf_3_2_0_clk_core_root/A, 0 over 60 ps
   PASS  port_timing            worst port-path hold 11.7 ps from inputs and 52.5 ps to outputs at FF in func mode on 6_final.odb
   PASS  vt_mix                 SLVT 16.76% (at most 25%), LVT 16.24%, RVT 66.99% (at least 35%) of 105430 standard cells in 6_final.odb by instance count (taps, fill, decap and macros left out)
   PASS  power_target           power_mw 53.14 mW against 65.0 mW, from build/signoff/fdp_vt/report.json

The mutant check passed with survivors 3, 99 and 103. Survivor 3
(``move`` stuck at 1 in ``moved[1]`` of the MAC array) clears the crop
job's full and busy flags without a move whenever the window job's context
is not full. It loses sums only if the crop job's context is full while both
result banks are full, which, by reasoning and not by proof, groups of at
least nine taps and a requantizer output that nothing holds never allow. It
also survived the 40-lane ``workload``, ``traffic`` and ``edges`` runs (crop
808.02 cycles instead of 808.14). At commit a81a35d the draw changes, and
its survivors are 99, 103 and 106, which the Interface document lists.

The clock report, views and read-back, scan flush (14,780 flops on 16
chains), four-state check, floorplan check, leakage (1.370 mW before the
Vt step, 1.262 mW after) and power split (26.06 mW at TT before, 25.72 mW
after) passed.

The second result bank and its group registers (about 920 flops at 24
lanes) raised the utilization at floorplan from 54.1% to 55.54%, past the
outline's 53 to 55%. A bank holds a group's sums for ``2P`` cycles and the
shortest group issues in nine, so only 40 lanes needs two banks. Commit
a81a35d builds the second bank only there (24 lanes: 70.27 and 1,145.68
cycles, against 1,137.71 with two banks). r22 ran only its synthesis and
floorplan in a clean clone, which the project's utilization script puts at
54.63% at floorplan (13,876.5 um2 of cells), within the range. Its layout
has not run.

========================================  ==============  ==============
figure                                    r20 (0ef631b)   r21 (b352933)
========================================  ==============  ==============
synthesised cells                         96,654          100,458
utilization at floorplan                  54.1%           55.54%
setup at SS (``fdp``, ECO's database)     +18.6 ps        +35.2 ps
hold at FF (``fdp``)                      +0.5 ps         +4.4 ps
``power_mw`` (Vt step's database)         50.82 mW        53.14 mW
worst clock slew at TT                    62.9 ps         45.4 ps
clk_core skew at SS                       51.0 ps         41.4 ps
bench rates at 24 lanes                   78.14, 1,327.5  70.27, 1,137.71
========================================  ==============  ==============
