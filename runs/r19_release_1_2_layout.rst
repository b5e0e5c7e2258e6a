============================================
r19: release 1.2's layout and its clock slew
============================================

r19 is the first layout of release 1.2's RTL (commit 4be7c98: the capacity
flag and the three fixes). ``make eco NUM_CORES=14`` ran in a clean clone of
that commit, with release 1.1's flow, outline and pins, then the Vt step and
the project's clock report on the ECO's database and its extraction. The
clock report found two clock pins over the specification's 60 ps at TT, so
the routing of clock nets was changed and the clone's layout built again
from global routing (r19b below). Both ran beside other work, so their
times are only a guide.

First layout
============

================  ========  ===============================================
stage             took      result
================  ========  ===============================================
synthesis         4 min
floorplan         3 min     54.1% at floorplan; floorplan check passes
placement         13 min    worst setup slack +7.2 ps (placement estimate)
clock tree        20 min    2,792 hold buffers; worst setup -0.7 ps
global route      14 min    overflow 0, 473 hold buffers, +0.7 ps
detailed route    31 min    20,794, 1,840, 724, 27, 5, 5, 0 violations
final stage       10 min    GDS
ECO               30 min    50 hold buffers, reroute clean after seven passes
================  ========  ===============================================

The floorplan check passes on the global placement (scan chains of 236 to
909 flops, 13,860 in all; 35 spare groups, farthest cell 24.3 um from one),
and ``signoff --early`` passes on it.

The ECO read +22.7 ps of setup and -5.3 ps of hold on the extracted wires.
It gave four trunk drivers the next stronger buffer, among them
``clkbuf_5_22_0_clk_core_root`` (``BUFx16f`` to ``BUFx24``, 53.7 ps at its
loads at SS), left nine leaf clock gates at 50.1 to 54.5 ps, and fixed hold
with 50 buffers:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 40 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 50 hold buffers.
   worst slack min 5.18
   eco: 103 nets with new, moved or resized pins

Clock report
============

``make measure-clocks`` on the ECO's database with the ECO's own extraction
(the file that sign-off extracts) met every limit but one:

.. code-block:: text

   func   SS  clk_core  15182 sinks (13626 registers, 8 macros, 1548 gates)  insertion 209.7 min 289.9 max  mean 261.5  skew 51.0
   func   SS  clk_ctrl    258 sinks (238 registers, 0 macros, 20 gates)  insertion 206.9 min 268.8 max  mean 256.6  skew 22.3
   func   TT  clk_core  slew 17908 pins, worst 62.9 ps at clkbuf_leaf_134_clk_core_root/A, 2 over 60 ps
   func   TT  result    missed: 2 clk_core clock pins over 60 ps slew, worst 62.9 ps
   FAIL  clock_report           2 of 6 mode and corner runs missed on 6_final.odb with SPEF 6_final.spef (func TT, shift TT), see their result rows

Both pins are on ``clknet_5_22_0_clk_core_root``, the net whose driver the
ECO had just made a ``BUFx24``: twelve leaf buffers spread over 38 um, the
three farthest at 59.8 to 62.9 ps at TT. Before the ECO, with the
``BUFx16f`` and the detailed router's wires, the same pins read 43.7 to
46.5 ps at TT. The ECO removes every signal wire and routes again, and its
wires for this net, on M4 and M5 as before, have 1,242 ohm from the driver
to ``clkbuf_leaf_134`` against 1,003 ohm before (from the two SPEF files).
So the stronger driver came with a worse wire, and the net's far end got
slower.

The cause lies in the tree stage as much as in the ECO. The tree stage
judges its drivers with M6's wire resistance (11.9 ohm/um in the kit's RC
table), and the router draws trunk nets on M4 and M5 (20.3 and 19.3
ohm/um). In release 1.1 the same estimate held, and the ECO's reroute
happened to leave every tree pin within 47.3 ps at TT.

The Vt step on this database read -5.2 ps of hold at SS and -2.6 ps at FF
(four endpoints) before its swaps and +6.7 ps and +0.8 ps after them, on
the same extraction.

Fix
===

The global route stage now sets the clock nets' layers to M6 and M7
(``set_routing_layers -clock`` in ``flow/pre_global_route.tcl``), so that the
routed trunk has the resistance that the tree stage assumed. The block keeps
the range in its database, so the ECO's incremental global route uses it
for the nets that it changes. On r19's tree the global route drew
``clknet_5_22_0`` on M4 to M7 (22 and 20 guides on M4 and M5, 22 on M6
and 6 on M7, besides the pin stacks), with overflow 0 and 201 hold
buffers.

r19b
====

r19b rebuilt the clone's layout from global routing with the fix and 12
threads: detailed routing clean after seven passes (20,823, 1,814, 652, 18,
4, 4, 0), and the ECO read +14.8 ps of setup and -5.1 ps of hold, fixed hold
with 24 buffers (+5.8 ps) and rerouted clean after five passes. It again gave
``clkbuf_5_22_0_clk_core_root`` a ``BUFx24`` (50.7 ps at its loads at SS),
and the clock report on the ECO's database now meets every limit:

.. code-block:: text

   func   SS  clk_core  15182 sinks (13626 registers, 8 macros, 1548 gates)  insertion 200.4 min 279.1 max  mean 252.2  skew 47.8
   func   SS  clk_ctrl    258 sinks (238 registers, 0 macros, 20 gates)  insertion 205.6 min 265.9 max  mean 254.8  skew 22.7
   func   TT  clk_core  slew 17908 pins, worst 57.7 ps at clkbuf_leaf_134_clk_core_root/A, 0 over 60 ps
   PASS  clock_report           insertion delay at most 350 ps, skew at most 60 ps, mean insertion delays within 30 ps, clock slew at most 60 ps at TT and within max_transition at SS and FF, in all 6 mode and corner runs on 6_final.odb with SPEF 6_final.spef

=====================================  ===============  ===============
figure (ECO's database)                r19              r19b
=====================================  ===============  ===============
worst clock slew at TT                 62.9 ps          57.7 ps
clk_core skew at SS                    51.0 ps          47.8 ps
clk_core latest insertion at SS        289.9 ps         279.1 ps
setup before the ECO's repair (SS)     +22.7 ps         +14.8 ps
hold before the ECO's repair           -5.3 ps          -5.1 ps
=====================================  ===============  ===============

The fix leaves 2.3 ps of margin on the slew limit at the same pin, so the
trunk driver's choice in the ECO still matters. r19b ran no sign-off.

r20
===

r20 was a ``make signoff NUM_CORES=14`` in a clean clone of commit 0ef631b,
the same RTL and flow as r19 without the fix. Its databases repeated r19's
figures exactly, and it took 2 h 54 min. Its ``fdp`` sign-off run on the
ECO's database passed every check (``SIGNOFF PASS fdp: 28 passed``, setup
+18.6 ps at SS, hold +0.5 ps, 51.48 mW), and ``make signoff`` ended
``FAIL in measure-clocks`` on the Vt step's database with the same two pins
(62.9 ps at TT). Since the MAC array then changed, r20 is not a release run.

