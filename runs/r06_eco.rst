==================================
r06 ECO: post-route repair, reroute
==================================

The post-route ECO (``flow/eco.tcl``, commit b7ec3f2) ran on r06's routed
database (RTL 5b89e17, flow a6fbe2c) through ``build/eco_r06.sh``, which runs
the ``make eco`` recipe on that database, at 11 threads.

Repair
======

The ECO extracted the routed wires and read the SPEF at both corners:

.. code-block:: text

   worst slack max 25.09
   worst slack min 6.62
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
   [INFO RSZ-0033] No hold violations found.
   eco: clk_core port buffer moved inside its pin
   eco: clk_ctrl port buffer moved inside its pin
   eco: 103750 cells held in place
   eco: 15 nets with new, moved or resized pins
   eco: wires of 104496 nets removed

The ``clk_core`` port buffer had stood 83 um from its pin since the tree
stage, which gave the port's driver 83.4 ps of slew at TT in the project's
clock report on r06.

Reroute
=======

Three earlier attempts kept the wires of unchanged nets and rerouted only the
changed ones: two on r04 (guides for every net, then guides only for the
1,215 rerouted nets) and one on r06 (15 nets). Each reported some 850,000 to
960,000 violations at 30% of the first pass, single-net markers on wires that
the ECO had not touched, and used 31 to 37 GB at 3 to 5 threads. The
router's checker also reports 54 violations (34 end-of-line keep-out, 10
metal spacing, 5 corner spacing, 4 end-of-line spacing, 1 minimum width) in a
30 um box of r06's own clean ``5_2_route.odb``, so it judges wires read back
from a database differently from those it has just written. This run removed
every signal wire and routed the whole design again on the guides, which the
incremental global router had updated for the changed nets.

===============  =======================  ============================
pass             r06 detailed routing     ECO reroute
===============  =======================  ============================
0                20,267                   20,403
1                1,621                    1,653
2                730                      780
3                5                        13
4                0                        1
5                                         1
6                                         0
elapsed          58 min 55 s              50 min 44 s
peak memory      34.4 GB                  37.2 GB
===============  =======================  ============================

The whole ECO took 1 h 13 min, pin access and repair included (peak
38.1 GB). The final stage then reported setup WNS 0 and worst slack
+23.6 ps at SS on its own extraction.

Sign-off
========

The whole ``signoff`` run on the ECO's database (``make signoff-run`` with
``--record``, both modes, 8 jobs, 46 minutes) ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 572 s
   PASS  clocks       16 of 16 items passed, 1694 s
   PASS  drc          3 of 3 items passed, 2668 s
   SIGNOFF PASS fdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================================  ================  ================
figure                                     r06               r06 ECO
=========================================  ================  ================
setup at SS, func                          +25.1 ps          +23.6 ps
hold at FF / SS / TT                       +7.2 / +28.8 /    +6.8 / +29.0 /
                                           +17.5 ps          +17.5 ps
setup at SS, shift                         +1,508.9 ps       +1,507.5 ps
port registers from the clock mean         17.9 ps           18.2 ps
register clock pin slew at TT              41.3 ps           42.4 ps
IR drop VDD / VSS at SS                    1.15% / 1.29%     1.15% / 1.29%
power (workload, SS)                       73.7 mW           73.7 mW
placed cells                               103,752           103,758
wire length                                497,048 um        497,078 um
=========================================  ================  ================

The worst setup path is now ``u_resample/step[0]`` to the enable of a clock
gate copy, and the worst hold at FF is a weight SRAM write-data pin.

Vt step and the steps after it
==============================

``make signoff-steps`` then ran the Vt step on the ECO's database, the Vt
step's own sign-off run, the views and the project's checks.

.. code-block:: text

   vt: before: SLVT 31745 (30.60%), LVT 8502 (8.19%), RVT 63511 (61.21%)
   vt: after: SLVT 19745 (19.03%), LVT 20502 (19.76%), RVT 63511 (61.21%)
   PASS  frozen       27 of 27 items passed, 592 s
   PASS  slack        36 of 36 items passed, 762 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fdp_vt: run once with --record, and commit it
   SIGNOFF FAIL fdp_vt (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The Vt step's sign-off run passed every check group but ``record``: the
target did not give it ``--record``, and it now does. The frozen check found
no change to ports, pins, outline, placement, clock tree, logic or any layer.
Its power at SS fell from 73.7 to 72.7 mW, and its leakage at SS from 3.95 to
3.28 mW.

=======================  ======================================================  =======
project check            result on the Vt step's database                        verdict
=======================  ======================================================  =======
views-check              27 checks on every view read back                       pass
utilization              54.25% at floorplan, 56.71% final                       pass
Vt mix                   SLVT 19.03%, LVT 19.76%, RVT 61.21%                     pass
leakage at TT            1.4072 mW before the step, 1.3034 mW after              pass
scan flush               16 chains, 1,232 shift cycles                           pass
four-state check         166 ``clk_core`` edges                                  pass
floorplan check          every verdict                                           pass
clock report             one ``clk_core`` pin at 63.7 ps at TT (limit 60)        fail
=======================  ======================================================  =======

The scan flush failed first, because the Vt step did not copy the chain
report beside its database. ``scripts/vt.mk`` now copies it, and the flush
was run again by hand with the copied report (``make scan-flush``).

The clock report's miss is at ``clkbuf_3_4_0_clk_core_root/A`` (63.7 ps at
TT, 62.5 ps at FF), on the trunk net ``clknet_2_2_0_clk_core_root``, which a
``BUFx8`` at (187.7, 84.8) um drives to three trunk buffers up to 60 um away.
The tree stage sized that driver on estimated wires. r06's report had two
pins over 60 ps, the port buffer's input at 83.4 ps and one more, which was
not named in its log. The ECO now gives such drivers the next stronger
buffer on the extracted wires; a read-only trial of that step on this
database names this ``BUFx8`` (68.9 ps at its loads at SS) and seven more
drivers between 50.7 and 56.3 ps. It has not run on a routed database.
