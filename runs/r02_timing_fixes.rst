=====================================
r02: placement after the timing fixes
=====================================

Run r01 missed placed timing by 124 ps in the requantizer. This run placed the
RTL of commit d061a6b, with the requantizer split into four stages, the box
unit's stage-two operands registered ahead of its multiplies, and the
resampler's column loop in a module of its own, using the flow of commit
0fef87a and the outline in ``flow/outline.mk``. An earlier trial of the same
fixes, before the step multiples moved into ``fdp_resample_columns``, placed at
-60.2 ps, all in the crop resampler; it is not counted as a run.

.. image:: r02_placed.png

Results
=======

==============================  ===================  ===================
figure                          r01                  r02
==============================  ===================  ===================
synthesized cells               97,190               96,984
placed cells, taps aside        98,743               94,324
scan flops                      13,440               13,893
die (um)                        246.24 x 164.16      248.67 x 165.78
utilization, placed             55.1%                53.4%
global placement overflow       0.19                 0.20
WNS at SS, func (ps)            -124.2               -19.6
TNS at SS, func (ps)            -7,885               -337
failing endpoints               130                  28
SLVT, RVT share of cells        25.4%, 62.3%         29.1%, 62.0%
==============================  ===================  ===================

From `make placed-timing` (scripts/placed_timing.tcl) on the placed database::

   worst slack max -19.58
   tns max -337.16
   UNIT u_mac_array endpoints 26 worst -19.578062
   UNIT u_crop endpoints 2 worst -11.004697

Cause and next fix
==================

The three paths of r01 now meet: the requantizer's product stages with 176 ps
and more to spare, its bias add with 70 ps, the box unit's multiplies with
106 ps and the resampler's column loop with 141 ps. Synthesis maps each module's
adders for the module's deepest path, so giving the requantizer lanes and the
column loop modules of their own also kept their adders from becoming ripple
carries.

Placed timing is within the aim of 47 ps of the period. Two groups of endpoints
still miss:

* 26 lane accumulators, -19.6 ps, reached through the broadcast of the
  pipelined job select (``stage4_job``) with about 410 ps of buffering. This is
  the accumulator loop that stays as written; the fix belongs to placement
  (the lanes around the weight SRAMs) and to a replicated select register.
* 2 endpoints in the crop resampler, -11.0 ps, from its vertical blend into the
  write word. Commit 5b89e17 registers the blend and is placed in the next run.

Not checked
===========

No clock tree, routing or hold repair was run. The Vt mix is 29.1% SLVT, over
the 25% limit, because repair used SLVT cells; the Vt step after closure has to
bring it down. Figures on SRAM paths rest on the typical-only fakeram views.
