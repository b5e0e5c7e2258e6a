==========================================
r17: the release 1.2 ECO on r16's database
==========================================

r17 built release 1.2's metal-only ECO on r16's hand-off database (the Vt
step's ``6_final.odb``, release 1.1) and ran the level ``fdp_meco`` and the
project's checks on the result. It is a trial: the databases of release 1.1
came from r16's build folder, not from a ``make signoff`` of this commit.
A placement of the current commit from a clean clone (14 threads) gave a
``3_place.odb`` byte for byte equal to r16's, and the ECO's first step found
r16's database equal to the committed digest of release 1.1's base layers.

The ECO took five databases. Each was made by ``make meco-eco`` (digest
check, ``meco_connect.tcl``, ``meco_route.py``, the final report and GDS) or
its steps by hand, and signed off by ``make signoff-meco``, except the
third, which was stopped in its detailed routing.

=========  =============================================  ==========================================
database   change from the one before                     result
=========  =============================================  ==========================================
first      13 spares, every changed connection on M2, M3   slew 541 ps at SS on the set term; lvs:
                                                           33 shapes at the origin; routing: 3 corner
                                                           spacing on M3, 8 minimum area on M2
second     three ``BUFx4f`` repeaters on the set term;     routing: 5 corner spacing on M3, 1
           patches copied from the wire's own code         minimum area on M2; drc: 1 corner spacing
                                                           (M3.S.6); rtl: 44 registers
third      twice the spacing on every layer for the        stopped: 331 violations after six passes
           changed connections
fourth     0.022 um on M3 for new nets only; paths left    drc passes; routing: 1 corner spacing on M3
           hanging trimmed                                 (a branch), 2 minimum area (tie nets); rtl
fifth      a via whose metal meets nothing on one side     see below
           is trimmed too
=========  =============================================  ==========================================

First database
==============

The set term runs from the NMS unit (``spare_1_6``) to the core register bank
(``spare_4_3``), about 220 um. Unrepeated, its NOR2 drove all of it:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst spare_4_3_8/B 0.541 ns (at most 0.32), spare_4_3_10/A1 0.5409 ns (at most 0.32)
   fail gds/wires: 33 wires, vias or pins of the database are missing from the GDS: on M2 at 0.000 0.000 um, ...

The 33 shapes were the patches of the paths that the script copies when it
cuts a removed pin's path: the Python binding of the wire decoder cannot
return a patch's offsets, and the first way round it read the wrong shape,
which put every patch at the origin. The script now reads the offsets from
the wire's code (opcode 14 and the three data words after it), and checks
that a copied wire gains no shape. The set term got a spare ``BUFx4f``
about every 70 um (``spare_2_5``, ``spare_3_4``, ``spare_4_4``).

Second database
===============

.. code-block:: text

   fail rules/Corner_Spacing/M3: 5 ...: crop_done_cand[64] and meco_error_select_n at 98.811 147.053 um,
        meco_capacity_1 and u_feature_store/_09285_ at 180.603 94.219 um, meco_event_n and net9491 at ...
   fail rules/Min_Area/M2: 1 ...: u_box/_0291_ at 127.053 147.843 um
   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (125.38, 147.44)

The router keeps the side-to-side spacing to the held wires, which stand in
as fixed special wiring, but let five line ends of the new nets come within
the 0.020 um corner spacing of M3 (the side-to-side rule is 0.018 um). The
minimum-area miss was the via left on ``u_box/_0291_`` where the path to the
removed ``SI`` pin was cut. A rule of twice the spacing on every layer (the
third database) left 331 violations after six passes, nearly all at pins, and
was stopped. The fourth database has a rule of 0.022 um on M3 alone, and the
script now also cuts every path left hanging, back to one that joins two
others or a pin, without touching a via to M4.

The ``rtl`` check failed on the second database and has failed the same way
since:

.. code-block:: text

   fail registers: 44 of 13897 registers' next states differ from the RTL: u_resample.stage1_offset[1][0],
        u_resample.stage1_offset[1][1], u_resample.stage1_offset[1][2], u_resample.stage1_weight[1][0], ...
   note: 4 registers of the RTL have no partner: u_nms.scaled_sum[3], u_nms.scaled_sum[2], ...
   note: 53 registers of the final netlist have no partner: u_resample.stage1_offset[0][3], ...

The patch leaves ``fdp_resample.sv`` alone and the ECO changes no connection
in ``u_resample`` (``make meco-scope``). Two runs of the check alone settle
where the difference comes from. Release 1.1's hand-off netlist against the
patched RTL gives the same 44 registers (plus ``error_event`` and the new
flag, as it must), and the same netlist against release 1.1's RTL passes
(``fdp_vt``, 6 of 6, 362 s). So the check reads the unchanged resampler
differently once another file changes, and the item stands in
``signoff/pending`` with a reason that starts with ``tool:``. ``equiv``
(the ECO's netlist proved equal to a fresh synthesis of the patched RTL),
``gatesim`` (the patched bench on both netlists) and ``make meco-scope``
stand in for it.

Fourth database
===============

With the rule of 0.022 um on M3 given to the new nets alone, the reroute
went 197, 74, 50, 40, 32, 32, 5, 4, 4 and 0 violations in 16 minutes at six
threads (the rule on the branches as well still had seven after fifteen
passes, and was stopped). ``fdp_meco`` ran in 47 min at ten threads:
``drc`` passed, and every group but ``routing`` and ``rtl`` passed.

.. code-block:: text

   fail rules/Corner_Spacing/M3: 1 ...: u_nms/_00807_ and u_nms/ram_rdata[51] at 228.519 56.477 um
   fail rules/Min_Area/M2: 1 ...: spare_4_2_low at 91.197 148.005 um
   fail rules/Min_Area/M3: 1 ...: spare_2_5_low at 194.589 83.115 um

The corner is on the branch that joins the decide state's QN to the spare
NAND2, which had no spacing rule. The two minimum areas are vias left on
tie nets. Each joined two collinear pieces of one metal, so the trimming
kept it, but its other metal then met nothing: a via of ``spare_4_2_low``
at 91.197, 148.005 um kept a bare M2 landing, and one of ``spare_2_5_low``
kept a bare M3 landing. The fifth database trims a via whose metal meets
nothing on one side.

Fifth database
==============

The reroute, at five threads, went 194, 68, 59, 42, 34, 34, 5, 5 and 0
violations in 17 minutes, and every one of the 35 changed nets joins its
pins. ``fdp_meco`` ran in 45 minutes at twelve threads. The minimum
areas are gone, and two corners of M3 remain, both on branches, which carry
no spacing rule:

.. code-block:: text

   fail rules/Corner_Spacing/M3: 2 ...: net9340 and scan_enable_l1_316 at 127.287 146.683 um,
        u_nms/_00807_ and u_nms/ram_rdata[51] at 228.519 56.477 um
   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (127.29, 146.68)
   OPEN  rtl          5 of 6 items passed  [open: tool: ...]

Both stand in ``signoff/pending`` with the ``rtl`` item. The rule on the
branches as well (a sixth try, stopped at 30 violations after seven passes,
like the third database's fifteen) does not converge in the time of a
session. Routing the branches in a second pass with the rule, with the new
nets then held, is the next change to try.

Every other check passed on this database:

=======================================  ==================  ==================
figure                                   r16 (release 1.1)   r17, fifth database
=======================================  ==================  ==================
``frozen`` base layers, ports, pins      n/a                 pass, 20 of 20
cells added, removed, resized, moved     n/a                 0, 0, 0, 0
nets rerouted                            n/a                 35
setup at SS, func                        +29.3 ps            +28.9 ps
hold at FF                               +5.2 ps             +5.2 ps
hold at SS                               +35.2 ps            +35.2 ps
setup at SS, shift                       +1,498.2 ps         +1,498.0 ps
``power_mw``                             51.11 mW            51.11 mW
IR drop, worst rail                      0.71%               0.71%
clk_core skew at SS (clock report)       59.7 ps             59.7 ps
port-path hold at FF (port script)       +13.3 ps            +12.8 ps
scan flush                               13,862 flops        13,863 flops, pass
Vt mix, SLVT LVT RVT (%)                 20.0 12.5 67.6      the same
bench runs on the patched copy           n/a                 11 of 11
coverage, lines and branches             99.83%, 98.86%      99.83%, 98.86%
mutants, all and control                 30 of 30, 17 of 20  30 of 30, 17 of 20
=======================================  ==================  ==================

The worst setup path is r16's, ``u_box/crop_read_pointer`` to
``u_box/feed_size[6]``, 0.4 ps slower, since new M2 and M3 wires of the
core group run beside it. The flag's own paths have at least +72.0 ps of
setup at SS (read data bit 3, from the control domain) and its scan paths
+18.9 ps of hold into the flag and +38.0 ps out of it at FF in the shift
mode. The set term leaves its NOR2 at 139 ps of slew at SS and the event
NOR2 at 185 ps, against 320 ps. The views written from this database pass
their read-back (45 checks) and its LEF equals r16's byte for byte, and the
floorplan check, the four-state check of the copy and ``make meco-scope``
pass. The port script reads ``scan_in[12]`` 0.5 ps lower than on r16,
probably from the parasitics of the new wires, which the run did not trace.

Not run
=======

No ``make signoff`` ran at this commit, so ``fdp`` and ``fdp_vt`` were not
run again, the release 1.1 steps of ``make signoff`` were not run on a
rebuilt database, and ``make meco-release`` was not run.
