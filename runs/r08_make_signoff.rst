=======================================
r08: make signoff from a clean checkout
=======================================

r08 is one ``make signoff NUM_CORES=12`` in a fresh clone of the repository,
with an empty build folder, from synthesis to the last project check. It
started at commit 7a7503f. The clone took commits b6db369 and b7bc297 during
synthesis, which change only the order of the steps after the ECO and add the
``release`` target, so no flow input changed during the run. Every step ran
at 12 threads, the views and the short checks at 2 beside the sign-off runs.

The flow
========

The flow repeated r07 exactly up to its final stage, although r07 placed at
4 threads and routed at 10. The tree stage inserted 3,228 hold buffers and
global routing 444, as in r07, and detailed routing went through the same
violation counts.

================  ===========  ===========
pass              r07          r08
================  ===========  ===========
0                 21,044       21,044
1                 1,752        1,752
2                 716          716
3                 12           12
4                 1            1
5                 0            0
elapsed           59 min 32 s  36 min 24 s
peak memory       34.9 GB      35.1 GB
================  ===========  ===========

The final stage reported setup WNS 0 and a worst slack of +33.2 ps at SS on
its own extraction, as in r07.

================  ========  ========
stage             ended     took
================  ========  ========
synthesis         02:30     5 min
floorplan         02:33     3 min
placement         02:46     13 min
clock tree        02:59     13 min
global route      03:12     13 min
detailed route    03:55     43 min
final stage, GDS  04:04     10 min
ECO               05:00     56 min
================  ========  ========

The ECO
=======

The ECO's repair printed the same lines as in r07 (worst slack max 29.57 and
min 6.58 on the extracted wires, two slew buffers, eight clock drivers made
stronger, no hold violation, 16 nets with new or changed pins). Its reroute
went through the same counts as r07's (21,195, 1,836, 805, 15, 2, 1, 1 and
0) in 37 min 38 s at 12 threads, with a peak of 37.4 GB. The ECO's final
stage reported setup WNS 0 and a worst slack of +29.0 ps at SS.

Sign-off of the ECO's database
==============================

The whole ``signoff`` run on the ECO's database (``--record``, both modes, 12
jobs) took 33 min 24 s and ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 526 s
   PASS  clocks       16 of 16 items passed, 919 s
   PASS  drc          3 of 3 items passed, 1650 s
   PASS  ir           2 of 2 items passed, 1986 s
   SIGNOFF PASS fdp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``lock`` group was not applicable in this run, because the clone had no
locked copy of the limits beside it for ``signoff`` to compare with. Its line
in the report said so, naming the folder where that copy is looked for. The
line is left out above. The limits file in the clone is the committed one, and
``signoff lock`` passed on it in the project's own checkout.

=========================================  ================  ================
figure                                     r06e              r08
=========================================  ================  ================
setup at SS, func                          +23.6 ps          +31.5 ps
hold at FF / SS / TT                       +6.8 / +29.0 /    +6.3 / +31.7 /
                                           +17.5 ps          +19.5 ps
setup at SS, shift (output)                +1,507.5 ps       +1,518.1 ps
port registers from the clock mean         18.2 ps           13.4 ps
register clock pin slew at TT              42.4 ps           39.4 ps
IR drop VDD / VSS at SS                    1.15% / 1.29%     1.15% / 1.29%
power (workload, SS)                       73.7 mW           73.7 mW
cell area                                  14,697 um2        14,698 um2
wire length                                497,078 um        496,745 um
=========================================  ================  ================

The worst setup path at SS runs from ``u_crop/stage4_lower[0][11]`` to
``u_crop/stage5_pixels[12]``, and the worst hold at FF from
``u_weight_store/word[109]`` to the scan input of
``u_mac_array/result_bias[86]``.

The Vt step
===========

.. code-block:: text

   vt: parasitics: Found 234 unannotated drivers. Found 0 partially unannotated drivers.
   vt: before: SLVT 31809 (30.66%), LVT 8475 (8.17%), RVT 63467 (61.17%)
   vt: 17856 cells on clock nets stay
   vt: after: SLVT 19809 (19.09%), LVT 20475 (19.73%), RVT 63467 (61.17%)
   vt: after: func_ss   setup worst     31.52 ps  tns       0.00 ps
   vt: after: func_ff   hold  worst      6.27 ps  tns       0.00 ps
   vt: after: shift_ss  setup worst   1516.42 ps  tns       0.00 ps
   vt: 12000 cells changed flavour
   vt: run time 10.6 min

The step swapped 12,000 cells from SLVT to LVT in six batches and reached
its 20% target, with no setup, hold, slew or capacitance violation before or
after. Shift setup at SS fell by 1.7 ps and hold at SS rose by 2.0 ps. The 234
drivers without parasitics have no load. They were listed afterwards with
``report_parasitic_annotation -report_unannotated`` on the ECO's database and
sign-off's SS SPEF. 221 are the outputs of the tree builder's dummy load cells
(``clkload*``), which have no net. 8 are the unread input ports
(``csr_araddr[1:0]``, ``csr_awaddr[1:0]``, ``csr_wstrb[3:0]``), and 5 are the
NMS memory's unread data outputs ``rd_out[63:59]``.

Sign-off of the Vt step's database
==================================

.. code-block:: text

   PASS  frozen       27 of 27 items passed, 549 s
   PASS  slack        36 of 36 items passed, 626 s
   PASS  clocks       16 of 16 items passed, 2175 s
   SIGNOFF PASS fdp_vt: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check found no change to ports, pins, pin order, outline,
placement, clock tree, logic or any layer. Setup at SS stayed at +31.5 ps and
hold at FF at +6.3 ps. Power on the workload at SS fell from 73.7 to 72.7 mW.
The run took 44 min, longer than the first, because the views and the
project's checks ran beside it.

Project checks
==============

=======================  ======================================================  =======
project check            result on the Vt step's database                        verdict
=======================  ======================================================  =======
clock report             insertion at most 288.1 ps at SS, skew 41.1 ps          pass
                         (``clk_core``) and 21.3 ps (``clk_ctrl``), means
                         6.6 ps apart, worst tree pin slew 57.1 ps at TT
views-check              29 checks on every view read back                       pass
utilization              54.25% at floorplan, 56.71% final                       pass
Vt mix                   SLVT 19.09%, LVT 19.73%, RVT 61.17%                     pass
leakage at TT            1.4083 mW before the step, 1.3039 mW after              pass
scan flush               16 chains, 13,910 flops, 1,232 shift cycles             pass
four-state check                                                                 pass
floorplan check          every verdict                                           pass
=======================  ======================================================  =======

The clock report passes where r06e's failed with 63.7 ps at one trunk pin.
The ECO's driver sizing is the fix: the eight drivers that it strengthened
had 51.1 to 61.6 ps at their loads at SS. The worst tree pin is now a leaf
buffer input (``clkbuf_leaf_24_clk_core_root/A``, 57.1 ps at TT), and the
worst clock slew at SS is 73.6 ps at a memory leaf buffer, within its
320 ps limit.

``make signoff`` ended ``make signoff: PASS`` after 4 h 14 min, with a peak
of 38.3 GB, in detailed routing.

Release run
===========

With every step of ``make signoff`` passed, the clock report's row left
``signoff/pending``, the figures of both runs were committed to
``runs/signoff.csv`` (commit fa352b8), and ``make release NUM_CORES=12`` ran
``signoff --release`` on the ECO's database in the same clone. It took
43 min and ended:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fdp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true`` and no check left out. The ``lock``
group was not applicable here either, for the reason given above.

Not run or not followed up
==========================

* ``lock`` in the clone (see above).
