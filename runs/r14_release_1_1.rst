=============================
r14: the release 1.1 run
=============================

r14 was meant as the release run of release 1.1: one
``make signoff NUM_CORES=12`` from a clean clone of commit 78255da, with the
locked files beside it, so that ``signoff lock`` compared them, and then
``make release`` in the same clone. The clone was made at b8b3c69 and took
one later commit before any sign-off step had started, which emptied
``signoff/pending`` and changed no input of the flow or the ECO. The
sign-off run of the ECO's database failed on hold at FF by 1.7 ps, so
release 1.1 is not signed off and ``make release`` was not started.

================  ========  ===============================================
stage             took      result
================  ========  ===============================================
synthesis         7 min
floorplan         3 min
placement         18 min
clock tree        30 min    329 delay buffers, 2,964 hold buffers
global route      19 min    overflow 0, WNS +0.46 ps (estimate), 445 hold
                            buffers
detailed route    60 min    20,025, 1,735, 778, 11, 0 violations
final stage       14 min    GDS
ECO               76 min    94 hold buffers, reroute clean after six passes
================  ========  ===============================================

The tree stage ran the committed leaf matching for the first time in a
routed run. Its three matching passes changed 106 of 1,782 leaf cells in the
last pass and left 329 delay buffers, against 1,049 in r12 and 1,586 in
release 1.0.

ECO
===

On the extracted wires of the routed database, before any repair, setup
WNS at SS was +6.97 ps and hold WNS +1.94 ps. The ECO found three slew
misses (four buffers), gave five trunk drivers the next stronger buffer and
split five ``BUFx24`` clock nets, the worst of them 72.3 ps at the loads of
``clkbuf_5_18_0_clk_core_root`` at SS, the net behind r12's slew miss:

.. code-block:: text

   eco: clock driver clkbuf_5_19_0_clk_core_root BUFx16f_ASAP7_75t_SL, 54.1 ps at its loads, made BUFx24_ASAP7_75t_SL
   eco: clock driver clkbuf_5_18_0_clk_core_root BUFx24, 72.3 ps at its loads, split for its 5 farthest loads
   eco: clock driver clkbuf_5_16_0_clk_core_root BUFx24, 56.7 ps at its loads, split for its 5 farthest loads
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 95 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 94 hold buffers.
   worst slack min 5.05

The hold repair read every port's min delay 6 ps tighter. r12's ECO, without
that margin, added two hold buffers; how many of r14's 94 sit on port paths
was not counted.
The reroute on the updated guides was clean after six passes (19,785,
1,861, 828, 3, 1 and 0 violations).

Sign-off of the ECO's database
==============================

The whole ``signoff`` run (12 jobs, ``--record``) took 43 minutes and
ended:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 714 s
           fail hold/func/FF: -0.001709 ns (at least 0), u_mac_array/u_requant/g_lane[1].u_lane/product[17]$_DFF_P_/QN to u_mac_array/u_requant/g_lane[1].u_lane/partial_shift[2]$_DFF_P_/SI; 3 of 30263 endpoints miss, by 0.004062 ns in all
           fail hold/shift/FF: -0.001709 ns (at least 0), (the same path)
   PASS  grid         7 of 7 items passed, 452 s
   PASS  ir           2 of 2 items passed, 2539 s
   SIGNOFF FAIL fdp (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

``grid`` and ``ir``, which r12 failed on unpowered spare cells, pass. Every
other group passed, ``clocks``, ``drc``, ``lvs``, ``gatesim``, ``equiv``,
``power`` and ``mutants`` among them.

===============================  ================  ================  ================
figure (sign-off)                r09, ECO          r12, ECO          r14, ECO
===============================  ================  ================  ================
``power_mw``                     73.71 mW          52.17 mW          51.87 mW
setup WNS at SS, func            +31.5 ps          +23.4 ps          +2.9 ps
hold WNS at FF                   +6.3 ps           +3.9 ps           -1.7 ps
hold WNS at SS                   +31.7 ps          +16.0 ps          +32.8 ps
shift setup at SS                +1,518.1 ps       +1,522.8 ps       +1,486.3 ps
``clock_skew_ns``                n/a               36.3 ps           46.2 ps
``clock_slew_ps``                39.4              41.8              43.2
placed cells                     n/a               103,422           102,644
cell area                        14,697.7 um2      14,652.9 um2      14,579.0 um2
===============================  ================  ================  ================

The three failing paths are scan paths inside the requantiser, each from one
flop's ``QN`` straight into the next flop's ``SI``. All three are captured
behind ``clkbuf_3_4_0_clk_core_root``, whose net the ECO's copies had
joined: two through the copy ``eco_clock_split_4`` (52.9 ps at FF) and one
through ``clkbuf_5_17_0_clk_core_root`` (50.0 ps), the driver that copy
was split from. The worst is launched through an unchanged trunk net:

.. code-block:: text

   Startpoint: u_mac_array/u_requant/g_lane[1].u_lane/product[17]$_DFF_P_
   Endpoint: u_mac_array/u_requant/g_lane[1].u_lane/partial_shift[2]$_DFF_P_
        6   28.5749    0.0255    0.0235    0.0936 ^ clkbuf_3_5_0_clk_core_root/Y (BUFx8_ASAP7_75t_SL)
       10   38.4385    0.0207    0.0287    0.1223 ^ clkbuf_5_20_0_clk_core_root/Y (BUFx24_ASAP7_75t_SL)
       13    6.9968    0.0205    0.0157    0.1599 ^ u_mac_array/u_requant/u_product_gate/u_icg_clone28/GCLK (ICGx2_ASAP7_75t_SL)
        3    2.3146    0.0225    0.0424    0.2031 v u_mac_array/u_requant/g_lane[1].u_lane/product[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                       0.0225    0.0001    0.2033 v u_mac_array/u_requant/g_lane[1].u_lane/partial_shift[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.2033   data arrival time
        8   42.1872    0.0341    0.0254    0.1048 ^ clkbuf_3_4_0_clk_core_root/Y (BUFx8_ASAP7_75t_SL)
        5   22.2397    0.0189    0.0529    0.1576 ^ eco_clock_split_4/Y (BUFx24_ASAP7_75t_SL)
        6   18.9153    0.0142    0.0210    0.1787 ^ clkbuf_leaf_188_clk_core_root/Y (BUFx12f_ASAP7_75t_SL)
       12    8.5313    0.0243    0.0194    0.1981 ^ u_mac_array/u_requant/u_partial_gate/u_icg_clone39/GCLK (ICGx2_ASAP7_75t_SL)
                       0.0245    0.0013    0.1993 ^ u_mac_array/u_requant/g_lane[1].u_lane/partial_shift[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0069    0.2050   library hold time
                                          -0.0017   slack (VIOLATED)

The ECO places each copy at the centre of the loads it takes, so a long
wire joins it to the trunk net above. The hold repair runs before the
reroute, on the extracted wires of the nets that existed, and the copies'
nets had none. A session that ran the ECO's script up to the split on
r14's ECO input, then timed the same path (``report_checks -format
full_clock_expanded`` at the fast corner), shows what the repair saw:

.. code-block:: text

   22.7088   20.4032   27.7325  107.0454 ^ clkbuf_3_4_0_clk_core_root/Y (BUFx8_ASAP7_75t_SL)
   14.1618   12.7309   18.3196  125.3650 ^ eco_clock_split_4/Y (BUFx24_ASAP7_75t_SL)
   18.8535   13.7075   13.5120  138.8770 ^ clkbuf_leaf_188_clk_core_root/Y (BUFx12f_ASAP7_75t_SL)
             23.9710    1.1775  159.1983 ^ u_mac_array/u_requant/g_lane[1].u_lane/partial_shift[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 36.4118   slack (MET)

The capture clock arrived at 159.2 ps there and at 199.3 ps in sign-off, so
the repair saw +36.4 ps where sign-off found -1.7 ps. The copy alone
accounts for 34.6 ps of the difference (18.3 against 52.9 ps). Running the
placement estimate and reading the SPEF again did not give the copies'
nets any wire in that session (the same 18.3 ps), so the split cannot be
timed before the reroute. Setup WNS at SS fell from +23.4 ps in r12 to
+2.9 ps, at the box unit's ``feed_size[6]`` behind the 20 fF wire of r12's
pre-ECO miss, whose clocks pass no copy. The ECO read a worst setup slack
of +6.97 ps before its changes and found no setup miss to repair. Sign-off's ``clock_skew_ns``
rose from 36.3 to 46.2 ps, and how much of that the copies caused was not
measured.

The split was the ECO's answer to r12's TT slew miss behind
``clkbuf_5_18_0_clk_core_root``. r14's tree put that net at 49.9 ps at SS
on the tree stage's wires, and the extracted wires gave 72.3 ps. Over the
32 level-5 trunk nets of ``clk_core`` the extracted slew rose by 16% at
most elsewhere (``clkbuf_5_16_0``, 49.5 to 57.0 ps). That net's wire is not
long (66 um on M4 to M6, 9.6 fF, 2.1 kOhm in the SPEF against 2.8 and
3.2 kOhm on two neighbours with lower slew), and why it slows so much more
was not found.

Fix
===

The ECO no longer splits a clock net. It reports a ``BUFx24`` net over
50 ps at SS and leaves it, since a second driver adds wires that its
repairs cannot time before the reroute.

A 45 ps slew bar for trunk nets at the tree stage, in place of 50 ps, was
tried as the place to split such nets, where the tree's own matching and
every later repair time them. On r14's final tree-stage estimates 17 trunk
nets lie over 45 ps, four of them ``BUFx24`` nets (``clkbuf_5_16_0``,
``5_17_0``, ``5_18_0`` and ``5_20_0``). The tree stage alone with that bar,
rerun on r14's placement at three threads, split those four besides the two
nets that r14's tree had split (``clkbuf_5_2_0`` and ``5_22_0``), but the
stronger trunk drivers loaded the level-2 nets, whose drivers the last slew
repair then made stronger after the delay buffers were in place:

.. code-block:: text

   clock slew round 4: 0 drivers made stronger, 6 split
   matching pass 3: 90th percentile 284.5 ps, target 280.8 ps
   clock balance round 1: 727 delay buffers
   clock slew 61.3 ps behind clkbuf_2_0_0_clk_core_root/Y, BUFx8_ASAP7_75t_SL made BUFx12f_ASAP7_75t_SL
   clock slew 56.5 ps behind clkbuf_2_2_0_clk_core_root/Y, BUFx8_ASAP7_75t_SL made BUFx12f_ASAP7_75t_SL
   after the last slew repair: 1183 clk_core leaves more than 12 ps early, left as they are

r14's own tree stage left 329 delay buffers and no early leaf. The bar was
therefore withdrawn, and the tree stage is as r14 ran it. The slew behind
``clkbuf_5_18_0_clk_core_root`` stays open.

Other steps
===========

Beside the sign-off run, the four-state check, the floorplan check and the
TT leakage of the ECO's database passed:

.. code-block:: text

   PASS  spares                 35 groups, 560 cells; farthest cell 24.5 um from a group (limit 30);
   PASS  scan_chains            16 of 16 chains, 13862 flops;
   PASS  leakage                1.3491 mW at TT (cells 0.3179 mW, macros 1.0312 mW) in 6_final.odb; TT Liberty for LVT RVT SLVT and 4 memories
   PASS  power_split            23.641 mW at TT, report_power 23.641 mW (0.002% apart), SRAM figures from typical-only views

The port script on the ECO's database with sign-off's FF parasitics, which
``make signoff`` runs only on the Vt step's database, was run by hand. With
every port's min delay read 6 ps tighter in the ECO's hold repair, the
worst input path has +13.2 ps (``csr_rready``), against +3.9 ps in r12 and
+8.5 ps in release 1.0:

.. code-block:: text

   group  kind     ports      hold     setup  worst hold path
   pix    input       67      20.5     261.9  pix_tdata[5] -> u_pix_in/tail_data[5]$_DFFE_PP_/D
   cand   input        1      13.3     220.8  cand_tready -> u_cand_out/skid_valid$_SDFFE_PP0P_/D
   csr    input       65      13.2     697.5  csr_rready -> u_csr/read_response$_SDFFE_PP0P_/D
   scan   input       18      20.6     422.2  scan_in[14] -> u_box/feed_step[2]$_DFF_P_/SI
   reset  input        2      21.5     418.5  rst_ctrl_n -> u_reset_ctrl/stages[0]$_DFF_P_/D
   cand   output      66      62.3     215.4  u_cand_out/cand_tdata[15]$_DFF_P_/QN -> cand_tdata[15]

``make signoff`` goes on after a failed step, so the Vt step started on the
ECO's database. It began from SLVT 27.74%, LVT 8.52% and RVT 63.74%, above
the 25% SLVT bar before any swap, with 26,298 candidates for LVT, and had
swapped two batches of 2,000 (SLVT 23.90%) after 13 minutes. The later
steps had not run when this record was written, and their results are not
part of it.

Before r14, the ECO of commit b8b3c69 ran on r12's routed database up to its
reroute. It split five ``BUFx24`` clock nets, and its hold repair added 93
buffers. That run was stopped in its reroute, at 32.6 GB on three threads,
so that r14's detailed routing had the memory, and it never reached a
sign-off run that would have shown the hold miss.

What was not run
================

``make release``, since the ECO's sign-off run failed. The Vt step's
database, its sign-off run, the hand-off views, the scan flush, the clock
report and the power split after the Vt step have no figures in this
record. No routed run has used the ECO without its split.
