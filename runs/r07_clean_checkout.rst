===============================================
r07: the flow and make signoff in a clean clone
===============================================

r07 is the flow run of ``make signoff`` in a fresh clone of the repository,
with its own empty build folder, at 4 threads up to global routing and 10
from detailed routing on. The flow stages were made at commit b7ec3f2. The
later commits that the clone takes before ``make signoff`` change no file
under ``flow/``, ``rtl/`` or ``constraints/`` but ``flow/eco.tcl``, so the
flow's databases stay valid and only the ECO and what follows are run again.

Its flow differs from r06's in the clock port buffers, which the tree stage
now puts back inside their pins before its own slew repair and balancing,
and in the names of the scan-enable and clock leaf buffers.

Tree stage and global route
===========================

The project's clock report on the global-route database, with the M6
clock-wire estimate:

==============================  =====================  =====================
figure (SS unless named)        r06 tree stage         r07 global route
==============================  =====================  =====================
``clk_core`` latest insertion   326.6 ps               300.4 ps
``clk_core`` skew               38.3 ps                36.1 ps
``clk_ctrl`` skew                                      19.3 ps
means apart                                            0.4 ps
worst tree pin slew at TT       not recorded           50.5 ps
==============================  =====================  =====================

The tree stage inserted 3,228 hold buffers (r06: 2,850) and global routing
444 more (r06: 461). Global routing left no overflow, a worst setup slack of
+0.46 ps at SS and 57% utilization.

Detailed routing
================

================  ===========  ===========
pass              r06          r07
================  ===========  ===========
0                 20,267       21,044
1                 1,621        1,752
2                 730          716
3                 5            12
4                 0            1
5                              0
elapsed           58 min 55 s  59 min 32 s
peak memory       34.4 GB      34.9 GB
================  ===========  ===========

Final stage
===========

The final stage reported setup WNS 0 and a worst slack of +33.2 ps at SS on
its own extraction (r06: +25.1 ps at sign-off). The project's clock report
on r07's final database and the flow's SPEF passes at every corner and in
both modes, where r06 failed it:

==========  ======  ====================  ==========  ==========
clock       corner  insertion delay (ps)  mean (ps)   skew (ps)
==========  ======  ====================  ==========  ==========
clk_core    SS      214.5 to 293.7        270.0       39.2
clk_ctrl    SS      231.0 to 290.0        275.3       22.3
clk_core    FF      142.5 to 192.8        179.5       26.8
clk_ctrl    FF      152.3 to 191.4        180.3       16.9
==========  ======  ====================  ==========  ==========

The means are 5.3 ps apart at SS. The worst tree pin slew at TT is 58.3 ps
at ``clkbuf_leaf_24_clk_core_root/A`` (limit 60 ps), and the port buffers
stand at their pins. This is not a sign-off figure: the database has not yet
been through the ECO and a ``signoff`` run.

make signoff
============

``make signoff NUM_CORES=10`` started in the clone at commit c429759, after
``git pull``. The pull touched no flow stage's input, and ORFS only merged the
GDS again before the ECO began on the final database. The ECO's repair on the extracted
wires:

.. code-block:: text

   worst slack max 29.57
   worst slack min 6.58
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   eco: clock driver clkbuf_5_7_0_clk_core_root BUFx16f_ASAP7_75t_SL, 61.6 ps at its loads, made BUFx24_ASAP7_75t_SL
   eco: clock driver clkbuf_2_2_0_clk_core_root BUFx8_ASAP7_75t_SL, 56.2 ps at its loads, made BUFx12f_ASAP7_75t_SL
   [INFO RSZ-0033] No hold violations found.
   eco: 103741 cells held in place
   eco: 16 nets with new, moved or resized pins
   eco: wires of 104502 nets removed

Eight clock drivers in all got a stronger buffer, each with 51.1 to 61.6 ps
at its loads at SS. The port buffers already stood at their pins. The
reroute ended clean after eight passes (21,195, 1,836, 805, 15, 2, 1, 1 and
0 violations) in 1 h 2 min at 10 threads, with a peak of 36.7 GB.

Where r07 stopped
=================

The run was cut off twice and never reached a sign-off run.

The first ``make signoff`` was stopped while the ECO's final stage wrote its
reports, after ``6_final.odb`` had been written but before the GDS. The
``make eco`` target of that commit was the database itself, so a second
``make`` would have taken the cut-off stage as made. Commit 965a2ae made the
target a stamp that is written after the GDS, and the recipe removes the
ECO's earlier outputs before it starts.

``make signoff NUM_CORES=10`` was then started again at 965a2ae. ORFS merged
the base GDS once more (31 s, cause not looked into), and the ECO ran from the
start. Its repair printed the same lines as the first time (worst slack max
29.57 and min 6.58, two slew buffers, the same eight clock drivers, 16 nets
changed), so the step repeats at a fixed thread count. The machine was
replaced while the reroute was in its first pass, and its build folder was
lost with it. Run r08 is the next ``make signoff`` from a clean checkout.
