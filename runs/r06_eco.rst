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
