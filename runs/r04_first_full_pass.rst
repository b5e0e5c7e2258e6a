=======================================================
r04: clock trees, repair and routing on the full design
=======================================================

This run took the RTL of commit 5b89e17 (unchanged since, and frozen) from
r03's placed database through the clock trees, post-tree repair, global
routing, detailed routing, fill and the final stage to GDS, with the flow of
commit 10f79ce. Later flow commits only renamed the clk_ctrl delay nets and
added the final hook's renaming of nets named like an instance, which a
rebuild would show in names alone. Detailed routing ran all 64 passes at 10
threads in 3 h 36 min and left two M4 spacing violations. The final stage
wrote the database, DEF and netlist, and its extraction and drop analysis were
stopped unfinished; the GDS was merged afterwards from that DEF
(``do-gds``), and ``signoff`` extracts its own parasitics. The whole
``signoff`` run in both modes and the project's checks on the final database
are in the last two sections.

.. image:: r04_final.png

Clock trees
===========

A first tree with the stock settings on r03's placement gave clk_core a mean
insertion delay of 387 ps and a latest one of 438 ps at SS, over the 350 ps
limit. The tree builder put the SRAM clock pins and the 216 clock gates on a
macro tree of their own, balanced it against the register tree with about
100 delay buffers, and gave the widest gates (the MAC array's result gate
with 369 registers over 90 x 121 um, the requantizer's stage gates) die-wide
subtrees. The fixes, all in ``flow/pre_cts.tcl``, ``flow/sram_clocks.tcl`` and
``flow/clock_balance.tcl``, are described in the specification's Clock trees
section: SRAM clock pins moved to leaves of the register tree, gates cloned
per 40 um tile (113 copies) and moved among their registers, every gate made
``ICGx2`` SLVT, a ``BUFx12f`` at each clock port, the gates left unbalanced
(``-no_insertion_delay``), and clk_ctrl delayed at its root (11 stages).

Trial trees, placement parasitics at SS, M5 clock-wire estimate:

==================================================  ==========  ==========
tree                                                mean (ps)   latest (ps)
==================================================  ==========  ==========
stock settings, SRAMs on the root                   387         438
SRAMs on leaves, gates cloned                       345         402
and port buffers, ICGx2, macro clusters of 40 um    327         384
and gates moved and left unbalanced                 293         369
==================================================  ==========  ==========

The clock report on the tree stage's database (``make measure-clocks``,
placement parasitics with the platform's default clock-wire resistance, so
pessimistic against the M4 to M7 routing) misses every limit::

   func   SS  clk_core  14004 sinks (13676 registers, 8 macros, 320 gates)  insertion 243.9 min 409.3 max  mean 329.7  skew 165.3
   func   SS  clk_core  ungated registers 1349 from 243.9 to 304.8, gated registers 12327 from 304.0 to 409.3, macros 8 from 270.1 to 312.5
   func   SS  clk_ctrl    247 sinks (238 registers, 0 macros, 9 gates)  insertion 229.8 min 300.3 max  mean 288.7  skew 70.5
   func   SS  clocks    mean insertion delays differ by 41.1 ps (clk_core 329.7, clk_ctrl 288.7), at most 30 ps

The skew is the unbalanced gates: ungated registers arrive 60 to 100 ps before
the gated ones. The latest pins sit behind the core register bank's
configuration gate, whose three copies still span 47 x 100 um. Balancing the
gated branches without the tree builder's delay chains is the next step.

Repair and routing
==================

The first attempt at this stage left setup at -746 ps before repair and
-160 ps after it, because the gate copies loaded their enable nets (a 527 ps
slew into six copies) and the flow timed the 14,000-pin ``scan_en`` tree at
the core period. With ``repair_design`` ahead of ``repair_timing`` in the
post-tree hook, and ``scan_en`` timed for hold only in the flow's copy of
the functional SDC, the stage met setup.

==============================  ===================  ===================
figure                          after the tree       after global route
==============================  ===================  ===================
WNS at SS, func (ps)            0.0                  +0.4
TNS at SS, func (ps)            0                    0
hold, worst (ps)                +9.7 (margin 10)     repaired, margin 10
hold endpoints repaired         2,308                472
standard cells, taps aside      not counted          101,817
utilization over the core       not counted          56.3%
global route overflow           n/a                  0
==============================  ===================  ===================

Timing here is the flow's own, with placement and then global-route
parasitics, both corners loaded and ``scan_en`` free. The tree and repair added
1,847 clock buffers, 1,081 dummy clock loads, 113 gate copies, 11 clk_ctrl
delay stages and 3,509 hold buffers.

Global route used 36.3% of M2, 27.3% of M3, 14.9% of M4 and under 10% above.
Detailed routing ended its first pass with 26,472 violations, almost all on
M2 (8,040 end-of-line keep-out, 5,950 recheck, 2,318 shorts, 1,400 end of
line) and M3, and wire length of 156,495 um on M2 and 194,480 um on M3
against 1,044 um on M7.

==========  ==========  ===========
pass        minutes     violations
==========  ==========  ===========
1           52          26,472
2           about 60    2,489
3           about 37    1,345
4           16          18
5 to 7      about 5     5, 5, 2
8 to 64     under 1     2
==========  ==========  ===========

From the 7th pass on, two M4 metal-spacing violations remained, and the last 57
passes did not clear them. Wire length was 499,380 um, with 976,650 vias. The
flow's antenna check after routing found no violation. The next run gives M2 and M3 larger global-route
adjustments, so that long nets climb to M4 to M7 and the lower layers keep
their tracks for pin access. A global route of this run's tree-stage database
with 0.6 on M2, 0.45 on M3, 0.2 on M4 and 0.1 above cut the demand on M2 from
309,328 to 196,580 and on M3 from 316,535 to 255,437, with no overflow; it has
not been detail-routed.

Sign-off run
============

``signoff run signoff/fdp.toml -D build=build/flow-r04/results/asap7/fdp/base
--record -j 8`` on the final database, GDS and synthesised netlist took 47
minutes and ended::

   SIGNOFF FAIL fdp (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record; open: routing, ir, slack, clocks, electrical

Every group under "failed" failed only because the pending list still named
it (``nothing fails under the pending row``); those rows are now removed, so
each of them passes on this run. Five groups hold real misses, each listed
in ``signoff/pending``:

=============  ===================================================================  =====================================================
group          miss                                                                 next step
=============  ===================================================================  =====================================================
slack          hold at FF -4.7 ps on 3 endpoints, at SS and TT -1.0 and -0.01 ps,    a 15 ps hold margin in the flow, since the routed
               all from ``csr_wdata[2]`` into ``u_csr/request_wdata[2]``             leaf arrivals differ from the estimate
clocks         port registers on clk_core up to 59.2 ps from the mean at SS          delay the ungated registers to the gated ones' arrival
               (47.2 ps allowed, 11 of 239); 4 clock pins at 64.8 ps slew at TT      and give slow clock nets stronger drivers
electrical     128 scan enable pins over 320 ps of slew, worst 376 ps at SS,         repair with a 20% slew margin, since routing slowed
               all behind one ``BUFx24`` driving 92 loads in the resampler           the net that placement parasitics passed
ir             VDD drop 2.81% (17.7 mV) at the NMS memory on the east edge           M7 to M9 straps at half the pitch, so that one crosses
                                                                                    the memories on the east edge
routing        two M4 spacing violations at the pins of ``u_tile_store/u_ram1``     the larger M2 and M3 global-route adjustments; else an
               and ``u_ram3``                                                       ECO reroute of the two nets
=============  ===================================================================  =====================================================

The passing layout groups carry notes that limit what they show. The kit
has no antenna rules, so antenna passes without a rule to check. ASAP7 has
no LVS deck: lvs traced the GDS's metal and vias to the cells' pins and
extracted no device, and the SRAMs are black boxes taken as their LEF pins.
drc ran the deck on 85 of the die's 425 windows and left 33,775 markers in
18 rules that stock blocks break too. Power and drop take the SRAMs' power
from the specification's estimates, and the activity comes from a run
without cell delays, so glitch power is left out. The equivalence run
compares outputs with ``scan_en`` and ``scan_mode`` at 0 and leaves the scan
outputs out.

Timing from the run, in ns (``timing/MODE/CORNER`` of the output folder):

======  ======  ==========  ==========
mode    corner  setup WNS   hold WNS
======  ======  ==========  ==========
func    SS      +0.0315     -0.0010
func    TT      +0.1703     -0.0000
func    FF      +0.2259     -0.0047
shift   SS      +1.5191     -0.0010
shift   TT      +1.6575     -0.0000
shift   FF      +1.7291     -0.0047
======  ======  ==========  ==========

Setup passes at every corner, with 31.5 ps to spare at SS, better than the
flow's own +0.4 ps at global route. The hold misses are one input port path
with a single buffer (26 ps at FF). Its input delay counts from the
reference register ``u_csr/request_wdata[0]``, whose clock arrives at 163 ps
with the early derate, while the capturing register's arrives at 188 ps with
the late one, through the same clock gate but another leaf buffer. The recorded figures are in
``runs/signoff.csv``: 58,276 timed endpoints, 4 exceptions, wire length
499,380 um, power 70.5 mW at SS.

Project checks
==============

All on the final database, with the SPEF that the sign-off run extracted
where parasitics are needed.

==========================  =====================================================================
check                       result
==========================  =====================================================================
clock report                FAIL, see below
utilization                 PASS, 54.25% at floorplan, 56.33% final, die 248.67 x 165.78 um
vt_mix                      FAIL, SLVT 30.17%, LVT 8.37%, RVT 61.46% of 101,817 cells
leakage at TT               1.418 mW (cells 0.387, SRAMs 1.031), before the Vt step
scan flush                  PASS, 15 clk_core chains of 911 or 912 flops and one clk_ctrl chain
                            of 236, final netlist
four-state reset check      PASS (RTL)
views                       ``make views`` wrote GDS, LEF, netlist, SPEF, Liberty at SS and FF
                            and both SDCs from the final database
==========================  =====================================================================

The clock report with the routed SPEF::

   func   SS  clk_core  ungated registers 1349 from 197.0 to 235.1, gated registers 12327 from 257.0 to 338.6, macros 8 from 220.2 to 248.1
   func   SS  clk_ctrl  ungated registers 17 from 226.4 to 230.8, gated registers 221 from 280.0 to 296.1
   func   SS  clocks    mean insertion delays differ by 9.7 ps (clk_core 275.6, clk_ctrl 285.3), at most 30 ps
   func   SS  result    missed: clk_core skew 141.7 ps over 60 ps; clk_ctrl skew 69.7 ps over 60 ps
   func   TT  result    missed: clk_core skew 111.6 ps over 60 ps; 27 clk_core clock pins over 60 ps slew, worst 79.6 ps

Routed wires are faster than the placement estimate: the latest pin is at
338.6 ps against 409.3 ps, within the 350 ps limit, and the means are 9.7 ps
apart. Skew is still the gap between ungated and gated registers. The slow
edges are at the inputs of the tree's leaf buffers, driven by ``BUFx12f``
cells with fanouts of 9 or 10.

Not run: the flow's own extraction and drop analysis in the final stage,
which were stopped. The fakeram views are typical-only, so every SRAM path
figure is an estimate.

ECO trial
=========

``make eco`` (``flow/eco.tcl``) ran on this run's filled database at 12
threads. It extracted the wires, read the SPEF at both corners and reported
setup +31.5 ps and hold -8.4 ps (the sign-off run: +31.5 and -4.7). It then
repaired 83 slew misses with 91 buffers in 82 nets, which covers the scan
enable branch, and 11 hold endpoints with 5 buffers. Detailed placement and
the changed pins left 1,113 nets to reroute, among them the two nets of the
M4 spacing violations.

The incremental detailed route did not work. Its first pass reported 959,567
violations at 30%, after 12.6 minutes, with 38.5 GB in use and rising on a
48 GB machine, and it was stopped. The repaired database therefore has no
routing, and the stage is not part of ``make signoff``. An earlier attempt
stopped when it reached the router, because ``detailed_route`` no longer
takes the routing layers as arguments. The router's log showed that it read 879,603
guides, every net's. A second attempt cleared the guides of every net
outside the 1,215 rerouted ones (46,364 guides were left) and gave the same
picture: 959,600 violations at 30% of the first pass after 21.5 minutes, at
37 GB, and it was stopped too. So the guides are not the cause, and which
shapes the router flags has not been read. The next attempt
reads the router's violation report after a few minutes of the pass
(``-droute_end_iter 1``) to see which shapes it flags, and tries a smaller
patch (the hold and slew buffers without the placement's moves of their
neighbours).
