=============================
r15: the release 1.1 run
=============================

r15 is the release run of release 1.1: one ``make signoff NUM_CORES=14``
from a clean clone of commit 7b7c352, with the locked files beside it, so
that ``signoff lock`` compared them, and then ``make release`` in the same
clone. It is the first routed run with the last trunk level centred on its
loads, the ECO without a clock split, and the bounded Vt step.

Tree stage on r14's placement
=============================

r14's routed net of ``clkbuf_5_18_0_clk_core_root`` reached 72.3 ps of slew
at SS against 49.9 ps on the tree stage's estimate. Its driver stood at the
north-east corner of its nine sink-cluster buffers, which spread about 34 um to its
west, and its 66 um of wire ran on M4 to M6, while the estimate
takes M6's resistance throughout. Over r14's tree the last trunk level stood
up to 48.7 um (Manhattan) from its farthest load, and 24.5 to 35.0 um from
the centre of its loads' bounding box. The tree builder places these
buffers at the branch points of its own tree and does not move them to
their loads.

The tree stage now moves each of the 32 last-level trunk buffers to the
centre of its loads' bounding box before the trim. The stage alone, run on
r14's placement (8 threads, 33 minutes), gave:

.. code-block:: text

   32 last trunk buffers moved to the centre of their loads
   clock slew round 1: 430 drivers made stronger, 0 split
   clock balance target 257.1 ps
   matching pass 3: 90th percentile 276.2 ps, target 257.1 ps
   clock balance round 1: 21 delay buffers
   after the last slew repair: 0 clk_core leaves more than 12 ps early, left as they are

The project's clock report on that tree, with placement parasitics:

=================================  ==============  ==============
figure (tree stage, estimate)      r14             centred
=================================  ==============  ==============
delay buffers                      329             21
hold buffers                       2,964           2,882
clk_core skew at SS                29.7 ps         46.3 ps
clk_core latest pin at SS          290.1 ps        293.9 ps
worst tree-pin slew at TT          49.9 ps         42.9 ps
farthest load of a last-level      48.7 um         34.1 um
trunk buffer
=================================  ==============  ==============

The skew rose because the trunk got faster: the target, taken before the
matching, fell from 272.7 to 257.1 ps, while the matching left the 90th
percentile at 276.2 ps, so fewer leaves needed delay buffers and the late
ones stayed late. The level-3 trunk nets, whose drivers now reach their
moved loads over up to 61 um, were left to the trim's slew rule, which made
them stronger. The change was committed on these figures, and r15 started
from it. r15's placement came out identical to r14's, and its tree stage
printed the same lines.

Flow
====

================  ========  ===============================================
stage             took      result
================  ========  ===============================================
synthesis         10 min
floorplan         6 min
placement         28 min    placement equal to r14's
clock tree        35 min    21 delay buffers, 2,882 hold buffers
global route      23 min    overflow 0, WNS -0.0 ps (estimate), 455 hold
                            buffers
detailed route    56 min    19,802, 1,801, 760, 9, 0 violations
final stage       16 min    GDS
ECO               87 min    3 hold buffers, reroute clean after five passes
Vt step           13 min    9,323 cells changed flavour
================  ========  ===============================================

The stages ran beside short trials and reports of this session, so their
times are not a measure of the flow alone.

The project's clock report on the routed database before the ECO, with its
own extraction, in the functional mode:

.. code-block:: text

   func   TT  clk_core  slew 17986 pins, worst 47.9 ps at clkbuf_leaf_180_clk_core_root/A, 0 over 60 ps
   func   TT  result    met
   func   SS  clk_core  15240 sinks (13628 registers, 8 macros, 1604 gates)  insertion 207.8 min 293.0 max  mean 259.8  skew 54.6
   func   SS  clocks    mean insertion delays differ by 1.1 ps (clk_core 259.8, clk_ctrl 258.7), at most 30 ps
   func   SS  result    met

The TT slew that r12 and r14 missed behind ``clkbuf_5_18_0_clk_core_root``
is met there, with 12.1 ps to spare at the worst pin. The skew at SS is
54.6 ps against the specification's 60 ps. Its spread comes from the SRAM
clock pins (255.9 to 293.0 ps), while the registers lie between 238.4 and
279.0 ps.

ECO
===

Before its changes the ECO read +19.09 ps of setup and +2.75 ps of hold. It
gave three trunk drivers the next stronger buffer (``clkbuf_5_21_0``,
``clkbuf_5_18_0`` and ``clkbuf_3_6_0``, 52.3 to 52.8 ps at SS), reported
eleven leaf clock gates between 50.0 and 52.8 ps as left, since the ECO
resizes only buffers, and found no setup miss. Its hold repair, with the
6 ps port margin, fixed three endpoints with three hold cells:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.

Sign-off of the ECO's database
==============================

The ``signoff`` run (6 jobs, ``--record``) failed one check of the slack
group:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1130 s
           fail setup/func/SS: -0.018115 ns (at least 0), cand_tready to u_cand_out/u_skid_gate/u_icg_clone2/ENA; 2 of 30263 endpoints miss, by 0.03036 ns in all

Both failing endpoints are enables of clock-gate copies in the candidate
output, reached from ``cand_tready`` through a hold cell that the ECO had
added:

.. code-block:: text

                              0.4700    0.7289 v input external delay
     1    3.9997    0.0252    0.0099    0.7388 v cand_tready (in)
     1    2.4877    0.0209    0.0400    0.7788 v hold11993/Y (BUFx2_ASAP7_75t_R)
     2    3.8172    0.0232    0.0338    0.8126 v input36/Y (BUFx2_ASAP7_75t_L)
     1    2.3956    0.0617    0.1301    0.9428 v u_cand_out/hold14438/Y (HB4xp67_ASAP7_75t_R)
     4    2.4861    0.0528    0.0420    0.9847 ^ u_cand_out/_491_/Y (NOR2x1_ASAP7_75t_R)
     7   10.6298    0.1200    0.0609    1.0456 ^ u_cand_out/_499_/Y (AO21x1_ASAP7_75t_SL)
                    0.1223    0.0095    1.0551 ^ u_cand_out/u_skid_gate/u_icg_clone2/ENA (ICGx1_ASAP7_75t_R)
                                        1.0551   data arrival time
    10   29.8362    0.0287    0.0363    1.1205 ^ clkbuf_5_21_0_clk_core_root/Y (BUFx24_ASAP7_75t_SL)
     7   17.2206    0.0223    0.0252    1.1457 ^ clkbuf_leaf_193_clk_core_root/Y (BUFx12f_ASAP7_75t_SL)
                    0.0225    0.0012    1.1469 ^ u_cand_out/u_skid_gate/u_icg_clone2/CLK (ICGx1_ASAP7_75t_R)
                             -0.0280    1.1189   clock uncertainty
                             -0.0819    1.0370   library setup time
                                        1.0370   data required time
                                       -0.0181   slack (VIOLATED)

On the routed database before the ECO, timed with its own extraction at SS,
the same path had +124.1 ps and no ``hold14438``. ``HB4xp67`` matches the
project's dont-use list (``*xp*_ASAP7*``), but the ECO loads a database and
never set that list, which every flow stage sets for itself. The hold repair
judged the cell's setup cost on nets without wires (the EST-0027 warning),
and the routed cell took 130.1 ps with a 61.7 ps output slew.

Every other group that finished before the session ended passed, hold at FF
among them (+5.9 ps, from
``u_resample/fill_wr_data[9]`` to the data input of ``u_tile_store/u_ram3``):

.. code-block:: text

   func SS setup   -18.1 ps     func SS hold   +35.2 ps
   func TT setup  +130.6 ps     func TT hold   +18.9 ps
   func FF setup  +204.9 ps     func FF hold    +5.9 ps
   shift SS setup +1,511.8 ps   shift FF hold   +5.9 ps

Fix
===

The ECO now sets the project's dont-use list after loading its database,
and its hold repair keeps 10 ps of setup slack, since a new hold cell's nets
have no wires until the reroute. No routed run has used the fixed ECO.

Vt step
=======

The Vt step started with the ECO's sign-off run, on the ECO's own
extraction, and ended in 13 minutes:

.. code-block:: text

   vt: before: SLVT 28438 (27.81%), LVT 8746 (8.55%), RVT 65088 (63.64%)
   vt: before: func_ss   setup worst    -18.02 ps  tns     -30.16 ps
   vt: SL to L: 4000 of 4000 swapped, 4000 in all, SLVT 24438 (23.90%), LVT 12746 (12.46%), RVT 65088 (63.64%)
   vt: SL to L: 4000 of 4000 swapped, 8000 in all, SLVT 20438 (19.98%), LVT 16746 (16.37%), RVT 65088 (63.64%)
   vt: L to R: 4000 of 4000 swapped, 4000 in all, SLVT 20438 (19.98%), LVT 12746 (12.46%), RVT 69088 (67.55%)
   vt: after: func_ss   setup worst    -18.01 ps  tns     -30.16 ps
   vt: after: func_ff   hold  worst      2.76 ps  tns       0.00 ps
   vt: 9323 cells changed flavour
   vt: run time 12.7 min

Every batch was kept whole. The step held setup at its starting figure, so
its database carries the same setup miss. The TT leakage of the ECO's
database, before the step, is 1.355 mW (cells 0.324 mW, SRAMs 1.031 mW, an
estimate).

``runs/r15_eco.png`` is the layout picture of the ECO's database
(``make picture``).

What was not run
================

The sign-off run of the Vt step's database, the hand-off views, the scan
flush, the clock report, the power split and the port script on that
database were still running when the working session ended, and the
session's end stopped them. Of the steps after the ECO, the TT leakage
before the Vt step, the four-state check, the floorplan check, the Vt step
and the views (written in 1,402 s) had passed; ``make views-check`` was
stopped part way, after every Liberty check that it had reached had
passed. The sign-off run of the ECO's database was stopped too, after the
slack and corners groups: its ``power``, ``gatesim``, ``drc``, ``clocks``,
``ir`` and ``routing`` groups have no r15 figure. ``make release`` was not
started, since the ECO's sign-off run failed.

The fixed ECO was then run on r15's routed database, up to its reroute, as a
trial: its hold repair inserted three ``BUFx2_ASAP7_75t_R`` cells and no cell
of the dont-use list, found no setup miss, and left +5.63 ps of hold with
the port margin on the extracted wires. On global-route estimates of the
new wires, the path from ``cand_tready`` to
``u_cand_out/u_skid_gate/u_icg_clone2/ENA`` then had +176.9 ps at SS. The
trial did not route, so it gives no sign-off figure.
