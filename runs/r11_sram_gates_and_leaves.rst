================================================
r11 and r13: SRAM clock gates and matched leaves
================================================

r11 took the RTL of commit 255d8ce (the SRAM clock gates and the removal of
the 42 tied flops, before the quiet registers were gated) through global
routing with the spare cells of commit 3007a11 and a first cut of leaf
matching, and was stopped there, since its RTL was about to change. Its
purpose was to see what the SRAM gates and the spares do to the tree and to
timing, and whether matching leaf cells removes the delay buffers. r13 is
the tree stage alone, run again on r11's placement with the clock balance of
commit 3f7fce4. Both used 8 threads for the flow (r13: 3).

The SRAM gates
==============

Each SRAM's clock pin now hangs on the clock gate of its wrapper, which the
leaf level places beside the pin in place of release 1.0's ``BUFx4f``. The
slew repair makes every SRAM gate an ``ICGx4`` or ``ICGx5`` in SLVT, and the
SRAM pins arrive 278.5 to 290.0 ps at SS on the tree stage's estimate, the
latest pins of ``clk_core``, as they were in release 1.0. The pins' slew is
55.4 ps at SS against their 227 ps limit, and 50.0 ps at TT at the feature
SRAM's gate output, the worst clock pin of the tree at TT.

Timing after global routing was as close to release 1.0's as the two runs
can be compared (r09's figures from the same stage of its flow):

===============================  ============  ============
figure at global route           r09           r11
===============================  ============  ============
setup WNS at SS (estimate)       +0.46 ps      +0.59 ps
hold buffers, tree stage         3,228         3,505
hold buffers, global route       444           478
wire length                      664,431 um    666,031 um
===============================  ============  ============

Leaf matching
=============

The first cut matched each leaf cell's size and flavour to the target of
release 1.0 (the 90th percentile of ``clk_core`` register arrivals after the
first slew repair), then balanced with delay buffers, repaired slew and
balanced again, as before. It changed 1,240 of 1,789 leaf cells but still
placed 677 and then 640 delay buffers. A reading of its tree stage with the
delay buffers taken out (placement parasitics, arrivals averaged over each
leaf's registers) showed the cause. The target had been set before matching
by the heavy leaves, which matching then made faster, so it lay above the
95th percentile of the matched arrivals (the 90th was 271.3 ps, the target
276.0 ps), and 886 leaves stayed more than 12 ps early.

r12 (see its record) then took the target afresh after each matching pass.
That raised the target by 3.6 ps a pass instead of lowering it, and the slew
repair between the two rounds of delay buffers left 562 leaves early again.
The slew repair's own log, which now names each driver it changes, showed
why in r13. After matching, two third-level trunk buffers
(``clkbuf_3_4_0`` and ``clkbuf_3_5_0``) crossed 50 ps of slew and became
``BUFx12f``, which made a quarter of the tree faster after it had been
balanced.

The committed script matches twice to the one target, repairs slew, matches
a third time, and only then places delay buffers, once. In r13:

.. code-block:: text

   leaf matching: 1461 of 1789 leaf cells changed size or flavour
   matching pass 1: 90th percentile 278.9 ps, target 276.0 ps
   leaf matching: 24 of 1789 leaf cells changed size or flavour
   matching pass 2: 90th percentile 278.7 ps, target 276.0 ps
   clock slew 53.0 ps behind clkbuf_3_4_0_clk_core_root/Y, BUFx8_ASAP7_75t_SL made BUFx12f_ASAP7_75t_SL
   leaf matching: 188 of 1789 leaf cells changed size or flavour
   matching pass 3: 90th percentile 273.8 ps, target 276.0 ps
   clock balance round 1: 802 delay buffers
   after the last slew repair: 4 clk_core leaves more than 12 ps early, left as they are

The project's clock report on the tree stage's database (placement
parasitics, clock wires at the M6 estimate), same placement:

==================================  ================  ================
figure                              r11 (first cut)   r13 (committed)
==================================  ================  ================
delay buffers                       1,317             802
clock-network pins                  20,607            19,577
clk_core skew, SS                   40.5 ps           26.7 ps
clk_core skew, FF                   35.3 ps           22.6 ps
clk_core latest clock pin, SS       303.7 ps          290.0 ps
clk_core mean insertion, SS         278.2 ps          273.2 ps
clk_core and clk_ctrl means apart   1.0 ps            6.3 ps
worst clock-pin slew, TT            50.0 ps           50.0 ps
hold buffers, tree stage            3,505             3,246
setup WNS after the tree stage      -2.00 ps          -1.94 ps
tree stage run time                 17.8 min (8 th)   33.9 min (3 th)
==================================  ================  ================

Release 1.0 had 1,575 delay buffers on its leaves. The remaining 802 are
leaves that even ``ICGx1`` or ``BUFx2`` in RVT cannot bring within 12 ps of
the target, mostly light leaves whose trunk input arrives early. A lower
target would need fewer of them but would leave the heavy leaves later than
the rest, which the skew and port-register limits do not allow for much.

What was not run
================

r11 stopped after global routing, and r13 after the tree stage, so neither
has routed, extracted or signed-off figures. r13's tree was not routed. The
clock report's figures above rest on placement parasitics.
