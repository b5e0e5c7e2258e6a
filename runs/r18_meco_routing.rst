=================================================
r18: the release 1.2 ECO's routing in passes
=================================================

r18 is the second trial of release 1.2's metal-only ECO on r16's hand-off
database (the Vt step's ``6_final.odb``, release 1.1), after r17. It differs
from r17's fifth database only in the routing step: the ECO now routes in
passes, with the router's own check between them (Specification, Release 1.2
ECO, Routing). Like r17 it is a trial: release 1.1's databases came from
r16's build folder, not from a ``make signoff`` of this commit, and ``fdp``
and ``fdp_vt`` were not run. The ECO's first step found r16's database
equal to the committed digest of release 1.1's base layers.

The ECO ran as ``make meco-copy`` and ``make meco-eco NUM_CORES=5`` in a
clone of commit a54053a, and ``fdp_meco`` and the project's checks ran on
its database in the same clone. A second ``fdp_meco`` run at commit a67cfeb,
which changed only ``signoff/pending``, gave the verdict and the figures
recorded in ``runs/signoff.csv``.

Routing passes
==============

``runs/meco_route_check.txt`` holds the log lines. The first pass drew the
17 new nets and 12 branches as r17's fifth database had, and its database
equals that one byte for byte (the same input and five router threads). The
router reported no violation, and its check then found the two corners of
M3 that sign-off's ``routing`` check and the kit's deck had found on r17's
fifth database. This is the check seen failing on a bad input:

.. code-block:: text

   meco_check: 1 regions to check, 16411 um2
   meco_check: Corner Spacing on M3 at 127.278 146.683: net9340 scan_enable_l1_316
   meco_check: Corner Spacing on M3 at 228.510 56.477: u_nms/_00807_ u_nms/ram_rdata[51]
   meco_check: 2 markers: 2 nets to draw again with 2 keep-outs

The second pass drew the two branches again with the two keep-outs. The
branch of ``u_nms/_00807_`` then took another path and met the line end
of ``u_nms/net8359`` at 226.458, 51.149 um, and the third pass, with all
three keep-outs, left nothing:

=====  =====================================  ============  ==========================
pass   drawn                                  took          check after it
=====  =====================================  ============  ==========================
1      17 new nets, 12 branches, 35 nets cut  18.4 min      2 corners, 4.6 min
2      2 branches, 2 keep-outs                2.0 min       1 corner, 0.3 min
3      1 branch, 3 keep-outs                  1.3 min       none, 0.3 min
=====  =====================================  ============  ==========================

The same passes run by hand in a second folder, before the commit, gave
the same three databases byte for byte. The whole ``make meco-eco`` (digest check,
connections, three passes and checks, the final report and GDS) took
36.6 minutes, of which the final report took 9 minutes.

Sign-off of the ECO's database
==============================

The first ``fdp_meco`` run (twelve jobs, 42 minutes) still had r17's pending
rows for ``routing`` and ``drc``, and failed only on those rows:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1739 s
           fail pending/*: nothing fails under the pending row fdp_meco:drc: remove the row
   FAIL  routing      6 of 7 items passed, 1740 s
           fail pending/*: nothing fails under the pending row fdp_meco:routing: remove the row
   OPEN  rtl          5 of 6 items passed, 1767 s
   SIGNOFF FAIL fdp_meco (not signed off): 26 passed; failed: routing, drc; open: rtl; ...

Routing found no opens, shorts or rule violations, and the deck no marker
outside the rules that stock blocks break too. The two rows were removed
(commit a67cfeb) and ``fdp_meco`` ran again (twelve jobs, 42 minutes,
``--record``):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1490 s
   PASS  drc          3 of 3 items passed, 1866 s
   OPEN  rtl          5 of 6 items passed, 1784 s  [open: tool: ...]
   SIGNOFF OPEN fdp_meco (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``.

Every figure of the ECO's database is r17's fifth database's but for the
wire length (501,226 um against 501,227 um) and 0.001 ps of setup slack:

=======================================  ==================  ==================
figure                                   r16 (release 1.1)   r18
=======================================  ==================  ==================
``frozen`` base layers, ports, pins      n/a                 pass, 20 of 20
cells added, removed, resized, moved     n/a                 0, 0, 0, 0
nets rerouted                            n/a                 35
setup at SS, func                        +29.3 ps            +28.9 ps
hold at FF                               +5.2 ps             +5.2 ps
hold at SS                               +35.2 ps            +35.2 ps
setup at SS, shift                       +1,498.2 ps         +1,498.0 ps
``power_mw``                             51.11 mW            51.11 mW
IR drop, worst rail                      0.71%               0.71% (4.44 mV)
routing, drc                             pass                pass
clk_core skew at SS (clock report)       59.7 ps             59.7 ps
port-path hold at FF (port script)       +13.3 ps            +12.8 ps
scan flush                               13,862 flops        13,863 flops, pass
Vt mix, SLVT LVT RVT (%)                 20.0 12.5 67.6      19.98 12.46 67.55
bench runs on the patched copy           n/a                 11 of 11
coverage, lines and branches             99.83%, 98.86%      99.83%, 98.86%
mutants, all and control                 30 of 30, 17 of 20  30 of 30, 17 of 20
=======================================  ==================  ==================

The project's checks on the ECO's database all passed: ``make meco-scope``
(changed units: the top, ``u_box`` on its scan path and ``u_core_regs``),
the views (written in 641 s at two threads) and their read-back, the LEF
equal to r16's byte for byte (``make meco-lef-same``), the floorplan check
with the spare rule, the Vt mix, the scan flush (chain 7 with 909 flops),
the power target (51.11 mW against 65.0 mW), the clock report (met at SS,
FF and TT) and the port script (+12.8 ps from inputs, +52.9 ps to outputs
at FF).

The rtl check
=============

``rtl`` again reports 44 registers of the unchanged resampler. Two runs of
that check alone (``signoff run --only rtl``, in a scratch clone with
configurations that were not committed) on release 1.1's hand-off netlist,
r16's Vt step database:

- release 1.1's RTL, copied unchanged to a path under ``build/`` like the
  patched copy's: passes, 6 of 6 items;
- release 1.1's RTL in which ``fdp_nms.sv`` only gains the output
  ``capacity_lost`` and its assignment, which nothing reads, so that the
  design is release 1.1's in logic: fails with the same 44 registers, the
  same 4 registers of ``u_nms`` and 53 of ``u_resample`` without a partner.

So the check reads the unchanged resampler differently when the NMS unit
gains an output, whatever the rest of the patch. The item stays in
``signoff/pending`` with a reason that starts with ``tool:``; ``equiv``
(the ECO's netlist proved equal to a fresh synthesis of the patched RTL),
``gatesim`` and ``make meco-scope`` stand in for it. While it stands,
``fdp_meco`` ends ``SIGNOFF OPEN`` at best and ``make meco-release`` cannot
pass. ``make meco-release NUM_CORES=8`` on r18's database, once the figures
were recorded (commit 6703076), took 61 minutes and ended so:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 3027 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL fdp_meco (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults

Not run
=======

No ``make signoff`` ran at this commit: release 1.1's databases were not
rebuilt, and ``fdp`` and ``fdp_vt`` were not run.
