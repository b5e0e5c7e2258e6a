==============================================
r09: make signoff at one commit, lock compared
==============================================

r09 repeats r08 for two reasons. r08's clone took two commits during
synthesis, so its steps after the ECO ran at a later commit than its flow,
and its clone had no locked copy of the limits beside it, so the ``lock``
group was not applicable. r09 is one ``make signoff NUM_CORES=12`` in a fresh
clone of commit 61180d9 with an empty build folder, and its clone sits where
``signoff`` finds the locked copy. Nothing was pulled during the run.
``make release NUM_CORES=3`` followed in the same clone once the ECO's
sign-off run had passed, beside the Vt step and its sign-off run.

The flow and the ECO
====================

Every stage repeated r08 exactly. The metrics of placement, the tree stage
and global routing are identical, and detailed routing and the ECO's reroute
went through the same violation counts.

================  ===========================================  ===========
step              violations after each pass                   elapsed
================  ===========================================  ===========
detailed route    21,044, 1,752, 716, 12, 1, 0                 39 min 0 s
ECO reroute       21,195, 1,836, 805, 15, 2, 1, 1, 0           (in the ECO)
================  ===========================================  ===========

================  ========  ========
stage             ended     took
================  ========  ========
synthesis         08:12     5 min
floorplan         08:16     4 min
placement         08:33     17 min
clock tree        08:46     13 min
global route      09:01     15 min
detailed route    09:47     46 min
final stage, GDS  09:58     11 min
ECO               10:56     58 min
================  ========  ========

Sign-off of the ECO's database
==============================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 568 s
   PASS  clocks       16 of 16 items passed, 1080 s
   PASS  drc          3 of 3 items passed, 1903 s
   PASS  ir           2 of 2 items passed, 2773 s
   SIGNOFF PASS fdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 46 min 32 s. Its 98 figures equal r08's, except for the time
of the RTL simulation (37.8 s against 37.5 s). ``lock`` now passes, so the
limits file that the repository carries is the locked one.

The Vt step printed the same lines as in r08 (12,000 cells swapped, SLVT
19.09%, RVT 61.17%, setup at SS +31.52 ps and hold at FF +6.27 ps before and
after) in 13.8 min.

Sign-off of the Vt step's database
==================================

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       27 of 27 items passed, 694 s
   PASS  slack        36 of 36 items passed, 804 s
   PASS  clocks       16 of 16 items passed, 1894 s
   SIGNOFF PASS fdp_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal r08's, except for the time of the RTL simulation, 44.8 s
against 39.3 s. The run shared the machine with the release run, and its bench
group noted that the runs took over 40 s, which slows gatesim and mutants. It
is a note, and the group passed.

Project checks
==============

Every project check passed with r08's figures: the clock report (insertion
at most 288.1 ps at SS, skew 41.1 and 21.3 ps, means 6.6 ps apart, worst tree
pin slew 57.1 ps at TT at ``clkbuf_leaf_24_clk_core_root/A``), views-check,
utilization (54.25% at floorplan, 56.71% final), Vt mix (SLVT 19.09%, RVT
61.17%), TT leakage (1.4083 mW before the step, 1.3039 mW after), scan flush,
the four-state check and the floorplan check.

``make signoff`` ended ``make signoff: PASS`` after 4 h 47 min, with a peak
of 38.2 GB. It took 33 min longer than r08 because the release run shared
the machine with its last hour.

Release run
===========

``make release NUM_CORES=3`` started at 11:45 in the same clone, once the
ECO's sign-off run had passed, and took 2 h 9 min at three jobs. It ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true`` and no check left out.
