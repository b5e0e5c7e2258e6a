==========================================================
r06: designed clock tree, scan-enable tree, memory spacing
==========================================================

This run takes the frozen RTL (commit 5b89e17, r05's synthesised netlist) from
the floorplan with every fix for r04's sign-off misses that could be justified
before routing. Flow commits 2df008f to a6fbe2c.

==================  ====================================================  =====================================================
r04 miss            cause                                                 change in r06
==================  ====================================================  =====================================================
routing             a wire to the upper tile memory's lowest M4 pin ran   one M4 pitch (0.048 um) between stacked memories,
                    0.048 um from the lower memory's obstruction, where   derived in ``flow/macros.tcl`` from the pin and the
                    wide metal needs 0.072 um                             spacing rule; the floorplan check holds it
ir                  the last M8 and M9 straps stopped 20 um short of      M7 to M9 at 10.8 um, centred on the core, so the
                    the east edge, at the NMS memory                      outer straps stand within 3 um of both edges
electrical          one enable buffer per scan chain, each chain a        ``scan_en`` built as a tree by location after
                    column of the die; repair left a ``BUFx24`` with      stitching: 13,934 pins, 597 leaf ``BUFx4f`` cells of
                    92 loads over 60 um                                   at most 32 pins within 14 um, four levels
clocks              gated registers sat one gate and a subtree deeper     a leaf level of gate copies and buffers, one per
                    than ungated ones, and the tree builder balanced      24 registers within 12 um, with the tree builder
                    neither                                               balancing only the trunk to them
slack (hold, input  the flow froze each port's reference register at the  no change before routing; the post-route ECO reads
port)               tree stage, and sign-off picks its own on the         the constraints again on extracted wires and repairs
                    routed layout; r04's skew of 141.7 ps made the two    hold there, and the smaller skew of r06 keeps the two
                    far apart                                             references close
==================  ====================================================  =====================================================

Clock tree estimate
===================

On r04's final layout the register clock arrivals were computed with
placement parasitics and different clock-wire resistances, and compared with
the routed arrivals from sign-off's SS parasitics (13,914 register clock pins):

====================================  =================  ==============  ================
clock-wire estimate                   mean over routed   5th to 95th     latest pin
====================================  =================  ==============  ================
platform default                      +53.3 ps           +44 to +70      409.3 ps
M5 layer                              +19.0 ps           +13 to +24      366.2 ps
M6 layer                              +8.6 ps            +1.3 to +14.4   352.8 ps
routed (sign-off SPEF)                                                   338.6 ps
====================================  =================  ==============  ================

The tree stage and the project's clock report now use the M6 estimate.

Tree stage
==========

``pre_cts.tcl`` made 1,388 gate copies and 200 leaf buffers (8 of them for
the SRAM clock pins). The tree builder built a six-level trunk to 1,780 leaf
cells of ``clk_core`` and a two-level trunk to 24 of ``clk_ctrl``. Arrivals at
SS with the M6 estimate, before and after the trim (a trial of the same
scripts on r05's placement gave the first column):

=====================================  ======================  ======================
clock pins                             before the trim         after the trim (r06)
=====================================  ======================  ======================
``clk_core`` trunk to the leaf cells   252.3 to 278.8          246.2 to 279.1
``clk_core`` registers                 268.1 to 334.7          288.3 to 326.6
``clk_core`` SRAMs                     310.3 to 320.2          299.6 to 320.6
``clk_ctrl`` registers                 103.7 to 128.0          291.0 to 313.3
=====================================  ======================  ======================

The trim added 8 root stages to ``clk_ctrl`` and 1,532 ``BUFx4`` delay buffers
under early leaves (1,368, 89 and 75 in three rounds). The project's clock
report on the tree stage's database::

   func   SS  clk_core  15267 sinks (13676 registers, 8 macros, 1583 gates)  insertion 246.2 min 326.6 max  mean 301.3  skew 38.3
   func   SS  clk_ctrl    259 sinks (238 registers, 0 macros, 21 gates)  insertion 257.4 min 313.3 max  mean 298.4  skew 22.3
   func   SS  clocks    mean insertion delays differ by 2.8 ps (clk_core 301.3, clk_ctrl 298.4), at most 30 ps
   func   TT  clk_core  slew 21131 pins, worst 58.4 ps at clk_core_port_buffer/A, 0 over 60 ps
   func   SS  result    met

Every limit is met on the estimate, with 23 ps of insertion and 22 ps of skew
to spare. Two weak points remain. The trunk itself spreads 33 ps, and the
delay buffers are as many as in r05, because the leaf delay still varies with
each cluster's load. The slew at the ``clk_core`` port buffer's input is
58.4 ps at TT, within 2 ps of its limit.

Post-tree repair placed 2,850 hold buffers (r05: 1,424) and left setup met and
hold 14.1 ps (margin 15) on placement parasitics.

Global route
============

================================  ===============  ===============
figure                            r05              r06
================================  ===============  ===============
overflow                          0                0
setup WNS after repair (ps)       +0.3             -0.5 (one endpoint)
hold after repair (ps)            met, margin 15   +15.0, margin 15
hold buffers at global route      not counted      461
instances                         113,061          108,591
utilization                       57.7%            56.7%
M2 / M3 / M7 usage                49.3 / 34.6 /    49.3 / 34.9 /
                                  0.25%            0.27%
================================  ===============  ===============

Detailed routing started from this database without further change, since
the global route had no overflow and its one setup miss of 0.5 ps is well
inside what r04 gained from extraction (+31.5 ps at sign-off).

Detailed routing
================

Detailed routing ran at 11 threads and ended clean after five passes, in
68 minutes with pin access (r04: 3 h 36 min at 10 threads, r05 stopped after
66 minutes in its second pass). It wrote a violation report after every pass.

=====  =====================  =============  =====================  =============
pass   r04 violations         r04 minutes    r06 violations         r06 minutes
=====  =====================  =============  =====================  =============
0      26,472                 52             20,267                 18.5
1      2,489                  79             1,621                  27.1
2      1,345                  37             730                    10.1
3      18                     16             5                      3.1
4      5                      2              0                      0.1
5-63   2 (M4, tile memories)  about 25       (not run)
=====  =====================  =============  =====================  =============

The first pass's violations have the same mix as in r04 and r05 (M2
end-of-line keep-out 6,075, M2 recheck 5,175, M3 recheck 3,124, M2 shorts
1,149), but the pass took 3 CPU hours instead of 8 in r05, and each tenth
of the die took the same time (1.4 to 2.8 minutes), where r05's grew from
1.4 to 8 minutes towards the north, over the memories and the register
bank. The second pass's 1,621 violations are spread over the whole die, with
no bin of 20 um holding more than 71; most are M2 end-of-line keep-out (564)
and rechecks on M2 and M3.

Three changes touch the north half, and the run did not separate them. The
largest difference that the databases show is in the non-default rules:
r05 routed 720 clock nets (2,405 pins) with the tree builder's double
spacing, one set for every gate's own subtree, against 6 nets in r06, where
the tree builder builds only the trunk's root. The ``scan_en`` tree also
replaced 16 column-long enable nets of about 100 pins each, and the stacked
memories no longer abut. The removed tail of passes 5 to 63 is due to the
memory gap alone.

Sign-off
========

The whole ``signoff`` run on r06's final database (flow variant ``base``, both
modes, 53 minutes at ``-j 8``) ended ``SIGNOFF FAIL`` with 23 groups passed.
Five of the six failing groups failed only because their rows in
``signoff/pending`` named misses that no longer exist::

   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row fdp:slack: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row fdp:ir: remove the row
   FAIL  record       17 of 19 items passed
           fail power_mw: 73.669, recorded as 70.52 (within 1.41)
           fail timed_endpoints: 60826, recorded as 58276 (within 1.17e+03)

The same holds for routing, clocks and electrical, so those five rows were
removed. ``record`` compares the figures with r04's recorded ones, because
this run was not started with ``--record``.

=====================================  =======================  =======================
figure                                 r04                      r06
=====================================  =======================  =======================
setup, worst at SS (func)              +31.5 ps                 +25.1 ps
hold, worst at FF / SS / TT (func)     -4.7 / -1.0 / -1.0 ps    +7.2 / +28.8 / +17.5 ps
shift setup at SS                      +1,519 ps                +1,509 ps
routing                                2 M4 spacing             clean
static drop, VDD / VSS at SS           2.81% / not read         1.15% / 1.29%
clock skew, sign-off's figure          not read                 40.1 ps
port registers from the mean           59.2 ps (47.2 allowed)   17.9 ps
register clock-pin slew at TT          64.8 ps                  41.3 ps
``scan_en`` slew                       376 ps (320 allowed)     within the limit
drc                                    85 of 425 windows        85 of 425 windows
power (sign-off's activity)            70.5 mW                  73.7 mW
=====================================  =======================  =======================

Every other group passes as in r04, with the same notes: the kit has no
antenna rules, lvs traces metal only, and figures that touch the SRAMs rest
on their typical-only views. The mutant survivors are 28, 98, 102 and 105,
whose reasons are in the Interface document's mutation results.

Project checks
==============

The project's clock report on the final database with its extracted
parasitics (``6_final.spef``)::

   func   SS  clk_core  15267 sinks (13676 registers, 8 macros, 1583 gates)  insertion 239.1 min 321.5 max  mean 297.8  skew 42.4
   func   SS  clk_ctrl    259 sinks (238 registers, 0 macros, 21 gates)  insertion 251.9 min 308.7 max  mean 293.6  skew 23.8
   func   SS  clocks    mean insertion delays differ by 4.2 ps (clk_core 297.8, clk_ctrl 293.6), at most 30 ps
   func   FF  clk_core  15267 sinks (13676 registers, 8 macros, 1583 gates)  insertion 153.4 min 209.6 max  mean 193.3  skew 31.5
   func   TT  clk_core  slew 21131 pins, worst 83.4 ps at clk_core_port_buffer/A, 2 over 60 ps
   func   TT  result    missed: 2 clk_core clock pins over 60 ps slew, worst 83.4 ps

Routed arrivals came out 3.5 ps earlier on average and 5 ps later at the
latest pin than the tree stage's estimate (mean 297.8 against 301.3 ps,
latest 321.5 against 326.6 ps, skew 42.4 against 38.3 ps). Every limit is
met except the slew at the input of the ``clk_core`` port buffer and at one
other pin of that net. The tree builder had moved the port buffer, the root
net's driver, to the root of the trunk at the die centre, 83 um from its pin,
so the port's own driver, the SDC's ``BUFx4``, drives that wire. The flow now
puts the buffer back inside its pin after the tree is built, and the
post-route ECO does the same on a routed database.

Utilization is 56.70% (PASS). The scan flush passes on the final netlist
after a model for ``ICGx4`` was added, since the clock slew repair now
upsizes some gate copies to it. The four-state check passes. The Vt mix is
SLVT 30.60%, LVT 8.19%, RVT 61.21% (FAIL, the Vt step's task), and TT
leakage is 1.407 mW (cells 0.376 mW, SRAMs 1.031 mW).

Vt step trial
=============

``make vt-step`` ran on r06's final database with sign-off's SS and FF
parasitics (``BUILD=build/flow-r06``, 2 threads, 18 minutes for the swaps).
It moved 12,000 cells from SLVT to LVT in six batches and rejected none::

   vt: before: SLVT 31745 (30.60%), LVT 8500 (8.19%), RVT 63507 (61.21%)
   vt: after: SLVT 19745 (19.03%), LVT 20500 (19.76%), RVT 63507 (61.21%)
   vt: after: func_ss   setup worst     25.09 ps  tns       0.00 ps
   vt: after: func_ff   hold  worst      8.21 ps  tns       0.00 ps
   vt: after: shift_ss  setup worst   1501.79 ps  tns       0.00 ps

The project's Vt script passes on the result (SLVT 19.03%, RVT 61.21%), and
TT leakage falls from 1.407 to 1.303 mW. The step's own sign-off
configuration was not run on it, since the step belongs after the ECO.

Post-route ECO
==============

``flow/eco.tcl`` ran on r06's routed database (11 threads). With sign-off's
extraction rules it read setup +25.1 ps and hold +6.6 ps with both corners
loaded, inserted 6 buffers for 5 slew misses, found no hold miss at its 5 ps
margin, moved both clock port buffers inside their pins, and held every other
cell in place, so that it destroyed the wires of 15 nets only (1,215 in the
r04 trial, before cells were held). Its incremental detailed route then
failed as in both r04 trials::

   Completing 20% with 0 violations.
   Completing 30% with 847959 violations.
   Warning: marker bloat 4x width but could not find two grids to add marker cost
     marker -- src: scan_enable_l1_1_net
       bbox = ( 3.672, 31.788 ) - ( 3.69, 31.824 ) on Layer M2

The markers are tiny (0.018 by 0.036 um) and name one net each, nets whose
wires the ECO had not destroyed. The router reached 34 GB, and the run was
stopped at 40% of its first pass so that CI could run beside it. The count
does not depend on the number of rerouted nets (15 here, 196 and 1,215 on
r04), so the router flags wires that it read back from the database, not the
ECO's edits. Which rule it applies to them has not been found yet. The ECO
stage now stops with an error when its first pass leaves more than 10,000
violations, rather than run its 64 passes, and it is therefore not yet a
working part of ``make signoff``.

The router's own checker (``drt::check_drc_cmd``) was then run on a 30 by
30 um box at the south-west corner (x 0 to 30, y 20 to 50 um) of r06's
``5_2_route.odb``, the database that the same router had just reported clean.
It found 54 violations there (34 end-of-line keep-out, 10 metal spacing,
5 corner spacing, 4 end-of-line spacing, 1 minimum width), 48 of them naming
a single net, among them ``scan_enable_l1_1`` of the marker above. The final
database gives the same 54. So wires that the router wrote are judged
differently once they are read back from the database, and an incremental
reroute inherits those markers everywhere. The sign-off DRC deck passes the
same layout. A way round it (holding the untouched nets as special wires in a
session of their own and splicing the rerouted nets back) has not been tried.

``make views`` then wrote every hand-off view from the Vt step's trial
database (``VIEWS_DIR=build/views-r06vt``): the GDS, a LEF with 282 pins, the
netlist without fill, decap and tap cells, SPEF for SS and FF from one
extraction (104,496 nets), Liberty at SS and at FF (each with 143 setup,
143 hold and 123 clock-to-output arcs), and both SDCs. They were not read
back, and they are not the hand-off set, since the trial database was not
signed off.

Recorded sign-off
=================

With the five stale rows removed from ``signoff/pending``, ``signoff`` ran
again on r06's final database with ``--record`` (57 minutes at ``-j 6``,
beside a CI run)::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS fdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. The design is still not signed off,
because two of the project's own checks fail on this database: the clock
report (83.4 ps of slew at TT at the ``clk_core`` port buffer's input) and
the Vt mix (SLVT 30.60%), and because the run was made stage by stage rather
than by one ``make signoff`` with the ECO and the Vt step.
