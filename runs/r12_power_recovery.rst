====================================================
r12: the release 1.1 changes through the flow to GDS
====================================================

r12 took the RTL of commit 3d1e8e0 (the SRAM clock gates, the removal of the
42 tied flops and the clock gates on quiet registers) from synthesis to GDS
with the flow of commit 7cf31f1, in one ``make route`` and ``make eco`` at 12
threads. Its tree stage ran the leaf matching that took the target afresh
after each pass (see the r11 and r13 record), not the committed one. A
``signoff`` run of the slack and power groups on its routed database,
before the ECO, gave the first power figure of release 1.1, and a whole
``signoff`` run (12 jobs, without ``--record``) judged the ECO's database.
The Vt step was not made in r12.

================  ========  ===============================================
stage             took      result
================  ========  ===============================================
synthesis         6 min     234 clock gates, 13,866 flops before scan
floorplan         3 min     54.1% utilization
placement         19 min    35 spare groups, 560 cells, farthest placed
                            cell 24.3 um from a group
clock tree        25 min    1,049 delay buffers, 3,046 hold buffers
global route      17 min    overflow 0, WNS +0.37 ps (estimate), 462 hold
                            buffers
detailed route    44 min    20,227, 1,747, 739, 6, 1, 1, 0 violations
final stage       9 min     56.6% utilization, GDS
================  ========  ===============================================

Power
=====

Sign-off's power group on the routed database, before the ECO:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1608 s
   figures: power_mw=52.141 period_ns=0.943 setup_slack_ns=-0.001202 hold_slack_ns=-0.001806

That is 20.57 mW below release 1.0's 72.71 mW on its Vt step database, and
12.86 mW inside the specification's 65.0 mW, before the Vt step has removed
any leakage. The project's power script on the same database, parasitics and
activity splits the instances' part (sign-off adds 29.0 mW of SRAM estimate
and 0.17 mW for its own SRAM views):

============================  ===========  ===========  ===========  ===========
group, mW                     r10 at SS    r12 at SS    r10 at TT    r12 at TT
============================  ===========  ===========  ===========  ===========
clock port buffers            0.017        0.017        0.019        0.018
clock trunk                   5.411        5.306        6.386        6.263
clock leaf buffers            0.727        0.409        0.791        0.520
clock gates and copies        1.861        1.208        1.481        1.170
clock delay buffers           1.475        0.862        1.456        0.829
clock split drivers           0.104        0.056        0.109        0.059
register clock pins           2.241        1.975        2.844        2.507
flops, other                  1.130        1.138        1.374        1.385
SRAM clock pins               22.821       3.323        22.821       3.323
SRAMs, other                  1.039        1.039        1.039        1.039
combinational logic           6.712        7.637        6.432        6.754
spare cells                   n/a          0.001        n/a          0.000
total                         43.537       22.969       44.749       23.867
leakage in the total          3.286        3.584        1.369        1.427
============================  ===========  ===========  ===========  ===========

r10 is release 1.0 after its Vt step, and r12 is before any Vt step. Its
combinational logic leaks 2.11 mW at SS against r10's 1.49 mW. The SRAM clock pins
fell from 22.82 to 3.32 mW, as the access shares predicted (3.34 mW). The
clock network fell from 9.60 to 7.86 mW at SS, of which 0.61 mW from the
delay buffers (1,049 against 1,586) and 0.65 mW from the gates and their
copies, which are now mostly RVT and LVT leaf cells. The register clock pins
fell by 0.27 mW with the new gates on quiet registers (0.25 mW forecast).

Timing
======

The same sign-off run's slack group on the routed database found one setup
miss and one hold miss:

.. code-block:: text

   fail setup/func/SS: -0.001202 ns (at least 0), u_box/crop_read_pointer$_SDFFE_PP0P_/QN to u_box/feed_size[6]$_DFF_P_/D; 1 of 30263 endpoints miss
   fail hold/func/FF: -0.001254 ns (at least 0), csr_awaddr[4] to u_csr/write_address[4]$_DFF_P_/D; 1 of 30263 endpoints miss

The setup path ends behind a 20 fF wire in the box unit that the tree stage
had estimated shorter. The ECO repaired hold only, so a setup repair with
2 ps of margin now runs ahead of it (commit after 7cf31f1). In r12's ECO it
swapped the flavour of one cell, and the hold repair added two buffers:

.. code-block:: text

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.

The ECO's reroute was clean after seven passes (20,152, 1,723, 862, 19, 2,
2 and 0 violations). The whole ``signoff`` run on the ECO's database took
about 29 minutes and ended:

.. code-block:: text

   ERROR ir           0 of 1 items passed, 1689 s
           error run: the current of spare_4_6_13, spare_4_6_12, spare_4_6_11 and 487 more cannot be counted, since their supply pins are on no supply net
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 52.167, recorded as 73.71 (within 1.47)
   SIGNOFF FAIL fdp (not signed off): 26 passed; failed: grid, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The ``grid`` group had failed first, on 980 supply pins of 490 spare cells
on no net. The spare script makes every spare but the flops ``dont_touch``,
and ``global_connect`` skips a ``dont_touch`` cell (the final stage's log
holds 490 ``ODB-0383`` warnings), so only the 70 spare flops were powered.
The spare script now runs ``global_connect`` before it sets ``dont_touch``,
and the floorplan check fails on an unpowered spare. That check failed on
r12's global placement, and on r12's floorplan database the mended script
left no spare supply pin open. ``ir`` could not run for the same cause.
``record`` compares with ``runs/signoff.csv``, which holds release 1.0's
figures until the release 1.1 run records its own. The other 26 groups
passed, ``slack``, ``clocks``, ``gatesim``, ``equiv``, ``drc``, ``lvs``,
``power`` and ``mutants`` among them.

===============================  ================  ================
figure (sign-off)                r09, ECO          r12, ECO
===============================  ================  ================
``power_mw``                     73.71 mW          52.17 mW
setup WNS at SS, func            +31.5 ps          +23.4 ps
hold WNS at FF                   +6.3 ps           +3.9 ps
hold WNS at SS                   +31.7 ps          +16.0 ps
shift setup at SS                +1,518.1 ps       +1,522.8 ps
``clock_skew_ns``                n/a               36.3 ps
``clock_slew_ps``                39.4              41.8
placed cells                     n/a               103,422
cell area                        14,697.7 um2      14,652.9 um2
===============================  ================  ================

The worst setup path at SS is a clock-gating check. It runs from the
resampler's ``step`` register to the enable of a copy of its stage-1 gate,
which the leaf matching had made an ``ICGx2`` in RVT for its delay. That
cell's setup time at SS is 69.7 ps, against about 45 ps for the SLVT gate it
replaced:

.. code-block:: text

   Startpoint: u_resample/step[1]$_DFF_P_
   Endpoint: u_resample/u_stage1_gate/u_icg_clone7
             (rising clock gating-check end-point clocked by clk_core)
        1    0.8154    0.0172    0.0267    0.2506 ^ u_resample/u_tile_gate/u_icg_clone12/GCLK (ICGx1_ASAP7_75t_R)
        2    1.2286    0.0122    0.0244    0.2749 ^ clock_delay_1026/Y (BUFx4_ASAP7_75t_SL)
        4    2.3542    0.0505    0.0956    0.3706 v u_resample/step[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        2    1.8472    0.0212    0.0552    0.4258 v u_resample/_24237_/Y (OA22x2_ASAP7_75t_R)
        4   13.0471    0.0500    0.0443    0.4970 v u_resample/_24240_/Y (MAJx3_ASAP7_75t_SL)
        3    3.0472    0.0273    0.0388    0.7808 ^ u_resample/_24342_/Y (XNOR2x2_ASAP7_75t_SL)
        6   10.0302    0.0370    0.0365    0.9395 ^ u_resample/_24656_/Y (OR2x4_ASAP7_75t_SL)
        8   17.0915    0.0320    0.0379    1.0168 ^ load_slew9339/Y (BUFx12f_ASAP7_75t_R)
                       0.0474    0.0124    1.0291 ^ u_resample/u_stage1_gate/u_icg_clone7/ENA (ICGx2_ASAP7_75t_R)
                                           1.0291   data arrival time
        7   13.6593    0.0187    0.0210    1.1312 ^ clkbuf_leaf_6_clk_core_root/Y (BUFx12f_ASAP7_75t_SL)
                       0.0187    0.0006    1.1318 ^ u_resample/u_stage1_gate/u_icg_clone7/CLK (ICGx2_ASAP7_75t_R)
                                -0.0280    1.1038   clock uncertainty
                                 0.0184    1.1222   clock reconvergence pessimism
                                -0.0697    1.0525   library setup time
                                           1.0525   data required time
                                           0.0234   slack (MET)

The worst hold path at FF is the input ``pix_tuser`` into the pixel input's
``tail_user`` register, through a hold buffer:

.. code-block:: text

   Startpoint: pix_tuser (input port clocked by clk_core)
   Endpoint: u_pix_in/tail_user$_DFFE_PP_
        13    6.8507    0.0136    0.0158    0.1548 ^ clock_delay_887/Y (BUFx4_ASAP7_75t_SL)
                                  0.0000    0.1551 v input external delay
        1    2.7475    0.0093    0.0036    0.1587 v pix_tuser (in)
        1    3.4359    0.0127    0.0168    0.1755 v hold11886/Y (BUFx2_ASAP7_75t_R)
        5    3.4103    0.0113    0.0164    0.1919 v input159/Y (BUFx2_ASAP7_75t_L)
        3    2.1841    0.0186    0.0135    0.2054 ^ u_pix_in/_7563_/Y (NAND2x1_ASAP7_75t_R)
        1    0.6368    0.0079    0.0066    0.2119 v u_pix_in/_7564_/Y (OAI21x1_ASAP7_75t_R)
                       0.0079    0.0001    0.2120 v u_pix_in/tail_user$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           0.2120   data arrival time
        5   20.6234    0.0162    0.0364    0.1356 ^ clock_split_1/Y (BUFx24_ASAP7_75t_SL)
        1    0.7739    0.0063    0.0161    0.1706 ^ u_pix_in/u_tail_gate/u_icg_clone5/GCLK (ICGx5_ASAP7_75t_SL)
       17   12.4073    0.0206    0.0208    0.1915 ^ clock_delay_956/Y (BUFx4_ASAP7_75t_SL)
                                           0.2081   data required time
                                           0.0039   slack (MET)

The project's port script on the same database (``make measure-ports`` at
FF, func mode) gives the port paths' worst hold: inputs +3.9 ps
(``pix_tuser``), +4.8 ps (``cand_tready``), +6.0 ps (``csr_awaddr[2]``),
+13.8 ps (scan) and +21.7 ps (resets), outputs at least +49.3 ps. The top's
flat timing reads input paths 4 to 6 ps worse than the block alone.

The project's clock report on the ECO's database with sign-off's extracted
parasitics met its limits at SS and FF (clk_core skew 38.0 ps and latest pin
292.4 ps at SS, the two means 3.4 ps apart) but missed at TT:

.. code-block:: text

   func   TT  clk_core  slew 20010 pins, worst 69.8 ps at clkbuf_leaf_223_clk_core_root/A, 5 over 60 ps
   func   TT  result    missed: 5 clk_core clock pins over 60 ps slew, worst 69.8 ps

The five pins hang on ``clknet_5_18_0_clk_core_root``, ten trunk loads over
35 x 15 um driven by a ``BUFx24``. The ECO gives the next stronger buffer to
a clock driver over 50 ps at SS, but a ``BUFx24`` has none, and the slew
there is set by the wire (69.8 ps at TT, against 70.5 ps at SS on the ECO's
input). The ECO
now gives such a net a second ``BUFx24`` for its farther half of loads. On
r12's ECO input it would split three nets. No full ECO has run with it.

What was not run
================

r12 has no Vt step, no sign-off run of the Vt step's database, no hand-off
views and no scan flush. Its tree
was built by the leaf matching that the committed script replaced, and its
1,049 delay buffers are not the committed script's figure (802 on r11's
placement, r13).
