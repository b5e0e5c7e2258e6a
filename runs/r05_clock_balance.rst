==================================================
r05: balanced clock leaves and a denser top mesh
==================================================

This run takes the frozen RTL (commit 5b89e17, r04's synthesised netlist)
from the floorplan to GDS with the flow of commit 9188a65. It answers r04's
sign-off misses:

=====================================  ==============================================================
r04 miss                               change in r05
=====================================  ==============================================================
clock skew 141.7 ps, port skew         every register leaf more than 12 ps before the 90th percentile
59.2 ps                                of clk_core is delayed by a chain of ``BUFx4`` cells
clock slew 79.6 ps at TT               clock nets with over 50 ps at SS get a stronger or a second driver
scan enable slew 376 ps                ``SLEW_MARGIN`` = 20 in every ``repair_design``
hold -4.7 ps at FF on an input         ``HOLD_SLACK_MARGIN`` 15 ps instead of 10
VDD drop 2.81%                         M7, M8 and M9 straps at a 10.8 um pitch instead of 21.6 um
=====================================  ==============================================================

The two M4 spacing violations of r04 sit where the stacked tile memories
abut (``u_tile_store/u_ram1`` under ``u_ram0``, ``u_ram3`` under ``u_ram2``):
the pin at the top corner of the lower memory is reached by a wire that ends
inside the upper memory's outline. The macro placement is unchanged in this
run.

Clock trees
===========

Trial trees on r04's placement (``flow/clock_balance.tcl`` in the tree stage,
placement parasitics at SS with the M5 clock-wire estimate, arrivals at
register and SRAM clock pins):

============================================  ===========  ===========  ==========
tree                                          earliest     latest       spread
============================================  ===========  ===========  ==========
r04 (gates not balanced)                      219          369          150
leaves balanced, slew repair once at the end  298          353          55
slew repair first and last, balanced once     285          365          80
============================================  ===========  ===========  ==========

The third trial showed two causes. The last slew repair made some leaves
faster after they were balanced, and a copy of the core register bank's
configuration gate fed registers spread over half of the die, behind two
``BUFx24`` levels. The committed script balances again after the last slew
repair and clones a gate for every 40 um tile that holds four of its
registers rather than eight.

The tree stage of r05 added 1,257 delay buffers in its first balancing and
190 in its second, and placed 1,424 hold buffers against 2,308 in r04. The
clock report on the tree stage's database, with placement parasitics and the
platform's default clock-wire resistance (pessimistic, as in r04)::

   func   SS  clk_core  ungated registers 1349 from 335.0 to 400.5, gated registers 12327 from 333.2 to 401.9, macros 8 from 372.5 to 412.5
   func   SS  clk_ctrl  ungated registers 17 from 314.3 to 325.6, gated registers 221 from 317.7 to 342.3
   func   SS  clocks    mean insertion delays differ by 23.8 ps (clk_core 356.2, clk_ctrl 332.4), at most 30 ps
   func   SS  result    missed: clk_core insertion delay 412.5 ps over 350 ps; clk_core skew 79.2 ps over 60 ps

Against r04 on the same estimate (243.9 to 409.3 ps, skew 165.3 ps) the
spread halved, and the SRAM clock pins are now the latest, since each one
shares the delay chain of the leaf that it hangs on.

Power grid
==========

The drop was estimated with OpenROAD's ``analyze_power_grid`` on r04's
routed database, with the same instance powers, SRAM powers, layer
resistances and M9 feed points as the sign-off check, once with r04's grid
and once with the grid rebuilt by ``pdngen``. This is a trial, not a
sign-off figure:

===============================================================  ===========
grid                                                             VDD drop
===============================================================  ===========
r04: M7 to M9 at 21.6 um                                         2.81%
M7 to M9 at 10.8 um (this run)                                   1.23%
and M5 and M6 straps over the memories at 1.35 and 2.7 um        0.81%
===============================================================  ===========

The first row equals r04's sign-off figure. The denser mesh alone meets the
2% limit, so the memories keep the core grid's M5 and M6 straps.

Placement and global route
==========================

================================  ===============  ===============
figure                            r04              r05
================================  ===============  ===============
setup WNS after the tree (ps)     0.0              +0.1
hold after the tree (ps)          +9.7             +5.2 (margin 15)
global route overflow             0                0
M2 / M3 usage after global route  36.3% / 27.3%    49.3% / 34.6% of the adjusted capacity
setup WNS after global route      +0.4             +0.3
utilization after global route    56.3%            57.7%
instances after global route      not counted      113,061
================================  ===============  ===============

M2 and M3 show a higher usage because the adjustments of 0.6 and 0.45
remove that share of their tracks from the global router's capacity.

Detailed routing
================

Detailed routing ran at 12 threads. Its first pass took 42 minutes and left
22,076 violations (r04: 52 minutes at 10 threads, 26,472). The second pass
was at 40% with 15,829 violations after 24 minutes, on the same pace as
r04's, which needed 3 h 36 min in all. The run was stopped there, because it
could not have finished and been signed off within the working session, and
the machine went to the ECO trial on r04's database instead. The global-route
database of r05 is kept for the next detailed route.

The larger M2 and M3 adjustments moved wire up (M2 112,902 um and M3
166,089 um after the first pass, against 156,495 and 194,480 in r04), but did
not shorten detailed routing much. The first pass's violations are still
mostly on M2 (6,108 end-of-line keep-out, 5,140 recheck, 1,145 shorts, 801
end of line) and M3 (3,215 recheck, 995 spacing). Most of the pass's time
went to its last fifth, whose location has not been read.

Not run on r05: detailed routing to the end, the final stage, GDS and any
``signoff`` group except ``--early`` on the placed database (passes), and the
floorplan check on the placed database (passes).
