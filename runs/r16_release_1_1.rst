=============================
r16: the release 1.1 run
=============================

r16 is the release run of release 1.1: one ``make signoff NUM_CORES=14``
from a clean clone of commit acc7010, with the locked files beside it, so
that ``signoff lock`` compared them, and then ``make release`` in the same
clone. It differs from r15 only in the post-route ECO, which now sets the
project's dont-use list and keeps 10 ps of setup in its hold repair. The
clone's ``build`` folder began empty.

Flow
====

================  ========  ===============================================
stage             took      result
================  ========  ===============================================
synthesis         8 min
floorplan         5 min
placement         29 min    placement database byte for byte equal to r15's
clock tree        36 min    21 delay buffers, 2,882 hold buffers
global route      19 min    overflow 0, 455 hold buffers
detailed route    56 min    19,802, 1,801, 760, 9, 0 violations
final stage       14 min    GDS
ECO               75 min    3 hold buffers, reroute clean after seven passes
Vt step           8 min     9,322 cells changed flavour
================  ========  ===============================================

``make signoff`` started at 11:58 and reached the steps after the ECO at
16:01, 4 h 3 min later. Nothing else ran on the machine in that time but a
trial of the fixed ECO on r15's routed database up to its reroute (4
threads, in its first 45 minutes), a spare-cell list and a layout picture.
Up to the end of detailed routing the run printed the same figures as r15.

ECO
===

The ECO read +19.09 ps of setup and +2.75 ps of hold on the extracted wires
before its changes, as in r15. It gave the same three trunk drivers the next
stronger buffer (``clkbuf_5_21_0``, ``clkbuf_5_18_0`` and ``clkbuf_3_6_0``,
52.3 to 52.8 ps at SS), left eleven leaf clock gates between 50.0 and
52.8 ps, since it resizes only buffers, and found no setup miss. Its hold
repair, with the dont-use list set and 10 ps of setup kept, fixed three
endpoints with three ``BUFx2_ASAP7_75t_R`` cells, where r15's had put a
130 ps ``HB4xp67`` on ``cand_tready``:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   worst slack min 5.63
   eco: 14 nets with new, moved or resized pins

The reroute of every signal net on the updated guides went 20,017, 1,842,
817, 18, 6, 6 and 0 violations.

Sign-off of the ECO's database
==============================

The ``signoff`` run of the ECO's database (6 jobs, ``--record``) took
56 minutes beside the Vt step, its own sign-off run and the views, and
ended:

.. code-block:: text

   SIGNOFF PASS fdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_window_cycles=78.14 bench_crop_cycles=1327.5 bench_lanes=24 synth_cells=96640
     die_area_um2=41225 core_area_um2=39453 cell_area_um2=14547 wire_length_um=5.0049e+05
     power_mw=51.766 period_ns=0.943 setup_slack_ns=0.0293 hold_slack_ns=0.005182
     timed_endpoints=60772 exceptions=4 excepted_endpoints=0 window_rate=0.9157 crop_rate=0.97231

=====================  ===========  ===========  ===========
slack (ps)             SS           TT           FF
=====================  ===========  ===========  ===========
setup, func            +29.3        +147.2       +207.5
hold, func             +24.3        +17.9        +5.2
setup, shift           +1,512.1     +1,652.2     +1,729.8
hold, shift            +24.3        +17.9        +5.2
=====================  ===========  ===========  ===========

The path that missed in r15, from ``cand_tready`` to the clock-gate enables
of the candidate output, is not among the ten worst setup paths at SS that
sign-off's report lists. Other figures of the run:
``power_mw`` 51.77 mW at SS on the workload (r15 not read, r14 51.87 mW),
clock skew 42.1 ps, port registers at most 16.1 ps from their clock's mean
at SS (47.2 ps allowed), register clock-pin slew at TT at most 37.5 ps,
static IR drop 0.61% on VDD and 0.71% on VSS, 90,817 cells without buffers
and ties, 102,272 placed, utilization 56.33%, 500,491 um of wire,
coverage 99.83% of lines and 98.86% of branches, mutants 30 of 30 and
17 of 20 in control. The figures were written to ``runs/signoff.csv`` and
committed (a9d7e54) before the release run, whose ``record`` check compares
with them.

Vt step and its sign-off
========================

The Vt step started with the ECO's sign-off run, on the ECO's own
extraction, and ended in 7.3 minutes:

.. code-block:: text

   vt: before: SLVT 28438 (27.81%), LVT 8746 (8.55%), RVT 65088 (63.64%)
   vt: before: func_ss   setup worst     29.30 ps  tns       0.00 ps
   vt: before: func_ff   hold  worst      2.03 ps  tns       0.00 ps
   vt: SL to L: 4000 of 4000 swapped, 4000 in all, SLVT 24438 (23.90%), LVT 12746 (12.46%), RVT 65088 (63.64%)
   vt: SL to L: 4000 of 4000 swapped, 8000 in all, SLVT 20438 (19.98%), LVT 16746 (16.37%), RVT 65088 (63.64%)
   vt: L to R: 4000 of 4000 swapped, 4000 in all, SLVT 20438 (19.98%), LVT 12746 (12.46%), RVT 69088 (67.55%)
   vt: after: func_ss   setup worst     29.30 ps  tns       0.00 ps
   vt: after: func_ff   hold  worst      2.03 ps  tns       0.00 ps
   vt: 9322 cells changed flavour

The step's own timing reads hold at FF 3.1 ps lower than sign-off, which
gives +5.2 ps on both databases. Its sign-off run (6 jobs, ``--record``)
took 58 minutes and ended:

.. code-block:: text

   SIGNOFF PASS fdp_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_window_cycles=78.14 bench_crop_cycles=1327.5 bench_lanes=24 synth_cells=96640
     die_area_um2=41225 core_area_um2=39453 cell_area_um2=14547 wire_length_um=5.0049e+05
     power_mw=51.106 period_ns=0.943 setup_slack_ns=0.029301 hold_slack_ns=0.005182
     timed_endpoints=60772 exceptions=4 excepted_endpoints=0 window_rate=0.9157 crop_rate=0.97231

Its ``frozen`` group found no change to ports, pins, pin order, outline,
placement, clock tree, logic or any metal and via layer. ``power_mw`` on the
hand-off database is 51.11 mW, against the specification's 65.0 mW and
release 1.0's 72.71 mW; ``make power-target`` passed on it. Hold at SS is
+35.2 ps and at TT +18.8 ps, shift setup at SS +1,498.2 ps, and the static
IR drop 0.61% on VDD and 0.71% on VSS. Its figures were written to
``runs/signoff.csv``.

Worst paths
===========

Both paths are from the sign-off run of the Vt step's database, the one
handed off (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of
that run, each report's first path), in the functional mode on extracted
parasitics. Columns: fanout, capacitance (fF), slew (ns), delay (ns), time
(ns). Lines marked ``...`` are left out: the launch clock path and the
middle of the logic path.

Worst setup path at SS, +29.3 ps, in the box regression's feed register:

.. code-block:: text

   Startpoint: u_box/crop_read_pointer$_SDFFE_PP0P_
   ...
   Endpoint: u_box/feed_size[6]$_DFF_P_
   ...
                       0.0205    0.0010    0.2528 ^ u_box/crop_read_pointer$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.4912    0.0399    0.0888    0.3416 ^ u_box/crop_read_pointer$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
        6   11.9742    0.0565    0.0434    0.3850 ^ u_box/place9307/Y (BUFx3_ASAP7_75t_L)
        1    0.5726    0.0137    0.0471    0.4321 ^ u_box/_4553_/Y (AND2x2_ASAP7_75t_R)
        2    1.8749    0.0343    0.0320    0.4640 ^ u_box/_4554_/Y (AO21x1_ASAP7_75t_R)
   ...
        1    0.9877    0.0148    0.0257    0.9738 v u_box/_5207_/Y (XOR2x2_ASAP7_75t_SL)
        1    0.6635    0.0329    0.0161    0.9899 ^ u_box/_5208_/Y (NAND2x1_ASAP7_75t_R)
        1   18.4941    0.1086    0.0561    1.0460 ^ u_box/_5209_/Y (OA21x2_ASAP7_75t_SL)
                       0.1168    0.0167    1.0627 ^ u_box/feed_size[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           1.0627   data arrival time
   ...
                       0.0278    0.0007    1.1571 ^ u_box/feed_size[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0280    1.1291   clock uncertainty
                                 0.0146    1.1437   clock reconvergence pessimism
                                -0.0517    1.0920   library setup time
                                           1.0920   data required time
   ...
                                           0.0293   slack (MET)

The capture register's clock arrives 38.7 ps before the launch register's
(0.2141 ns after the edge against 0.2528 ns), and 22 cells follow the
launch register.

Worst hold path at FF, +5.2 ps, into the feature store's SRAM write data:

.. code-block:: text

   Startpoint: u_feature_store/g_writer[0].u_combiner/g_lane[2].lane_data[21]$_DFF_P_
   ...
   Endpoint: u_feature_store/u_ram/u_ram
   ...
        4    2.1821    0.0141    0.0131    0.1354 ^ u_feature_store/g_writer[0].u_combiner/g_lane[2].u_lane_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
                       0.0142    0.0003    0.1357 ^ u_feature_store/g_writer[0].u_combiner/g_lane[2].lane_data[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.3525    0.0168    0.0382    0.1739 ^ u_feature_store/g_writer[0].u_combiner/g_lane[2].lane_data[21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1    0.5599    0.0053    0.0141    0.1880 ^ u_feature_store/g_writer[0].u_combiner/hold10954/Y (BUFx2_ASAP7_75t_R)
        1    0.4850    0.0042    0.0040    0.1920 v u_feature_store/g_writer[0].u_combiner/_462_/Y (INVx1_ASAP7_75t_R)
        1    0.4999    0.0054    0.0096    0.2016 v u_feature_store/_09899_/Y (AO22x1_ASAP7_75t_SL)
        1    0.5267    0.0047    0.0116    0.2132 v u_feature_store/u_ram/hold10956/Y (BUFx2_ASAP7_75t_R)
        1   11.0979    0.0310    0.0183    0.2315 v u_feature_store/u_ram/place6411/Y (BUFx2_ASAP7_75t_L)
                       0.0257    0.0050    0.2365 v u_feature_store/u_ram/u_ram/wd_in[85] (fakeram7_64x256)
                                           0.2365   data arrival time
   ...
        1   25.4874    0.0323    0.0247    0.1775 ^ u_feature_store/u_ram/u_gate/u_icg/GCLK (ICGx5_ASAP7_75t_SL)
                       0.0262    0.0052    0.1827 ^ u_feature_store/u_ram/u_ram/clk (fakeram7_64x256)
                                 0.0080    0.1907   clock uncertainty
                                -0.0093    0.1813   clock reconvergence pessimism
                                 0.0500    0.2313   library hold time
                                           0.2313   data required time
   ...
                                           0.0052   slack (MET)

The SRAM's clock, behind its own clock gate, arrives 47.0 ps after the
launch register's (0.1827 against 0.1357 ns), which the two hold cells on
the path cover.

Project checks
==============

The steps of ``make signoff`` after the ECO ran in their three lanes from
16:01 and ended at 17:19, 5 h 21 min after the start, with
``make signoff: FAIL in scan-flush``. Every other step passed:

=======================  ======  =========================================================
step                     took    result
=======================  ======  =========================================================
signoff-run              59 min  ``SIGNOFF PASS fdp``, 28 groups
vt-step                  8 min   SLVT 19.98%, RVT 67.55%
signoff-vt               58 min  ``SIGNOFF PASS fdp_vt``, 29 groups
views-final              13 min  every view written from the Vt step's database
views-check              2 min   44 checks pass
measure-clocks           8 min   met at SS, FF and TT in both modes; clk_core skew at SS
                                 59.7 ps (60 ps allowed), worst tree-pin slew at TT 47.3 ps
measure-utilization      7 s     54.10% at floorplan, 56.33% final
measure-vt               8 s     SLVT 19.98%, LVT 12.46%, RVT 67.55% of 102,272 cells
measure-leakage-before   69 s    1.3553 mW at TT (cells 0.3241 mW)
measure-leakage          87 s    1.2834 mW at TT (cells 0.2522 mW)
measure-power-before     158 s   23.467 mW of instances at TT, clock network 8.465 mW
measure-power-final      143 s   23.275 mW of instances at TT, clock network 8.465 mW
measure-ports-final      145 s   port-path hold at FF at least +13.3 ps from inputs,
                                 +52.5 ps to outputs
power-target             1 s     ``power_mw`` 51.11 mW against 65.0 mW
xcheck                   8 s     pass
check-floorplan          28 s    pass; spares 35 groups, farthest cell 24.5 um
scan-flush               12 s    FAIL: no models for the netlist cells
=======================  ======  =========================================================

The scan flush builds its simulation from the netlist, the locked bench's
cell models and models that ``scripts/liberty_models.py`` writes from the
kit's Liberty files. That script wrote combinational cells only, and
stopped on six integrated clock-gate variants (``ICGx1`` to ``ICGx5`` in
L, R and SL flavours) that the tree stage's leaf matching places and for
which the locked model folder has no file. It failed before any
simulation, so the step judged nothing of the design. Release 1.0's tree
had only the three variants that the folder holds. No run of release 1.1
had reached this step before: r14's and r15's steps after the ECO stopped
earlier.

The script now writes a model for every kit clock gate of the kind
``latch_posedge_precontrol`` from the Liberty roles of its pins, the same
latch and AND as the locked models, and still fails on any other
sequential cell without a model (seen on a netlist with a ``DHLx1`` latch).
With that change committed (5df53d6), ``make scan-flush`` on r16's Vt step
database, in the same clone at commit a9d7e54, passed: 16 chains of 236 to
909 flops, 13,862 in all, shifted for 1,229 cycles with no output, unknown
or flop error. ``make signoff`` was not run again as a whole.

Release run
===========

Once the ECO's sign-off run had passed, its figures were committed to
``runs/signoff.csv`` (a9d7e54), the clone was brought to that commit (which
changed no input of the flow), and ``make release NUM_CORES=6`` ran
``signoff --release`` on the ECO's database in the same clone, beside the
Vt step's sign-off run and the project's steps. It took 56 minutes and
ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true`` and no check left out.

What was not run
================

* ``make signoff`` as a whole at or after the scan flush fix: only its
  ``scan-flush`` step was run again, on r16's Vt step database.
* A second repeat of the release run at one commit, as r09 was for
  release 1.0.
* The project's clock report on the ECO's database: ``make signoff`` runs it
  on the Vt step's database only, and the Vt step leaves the clock network
  as it is (its ``frozen`` group found no clock-tree change).
