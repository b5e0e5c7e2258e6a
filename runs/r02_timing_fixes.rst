=====================================
r02: placement after the timing fixes
=====================================

Run r01 missed placed timing by 124 ps in the requantizer. This run took the
RTL with the requantizer split into four stages, the box unit's stage-two
operands registered ahead of its multiplies, and the resampler's column loop
shortened, through synthesis and placement with the flow of commit 0fef87a and
the outline now in ``flow/outline.mk``. The RTL was the snapshot committed with
this record, except that the resampler's step multiples were then moved from
``fdp_resample`` into ``fdp_resample_columns`` without a change of logic.

.. image:: r02_placed.png

Results
=======

==============================  ===================  ===================
figure                          r01                  r02
==============================  ===================  ===================
synthesized cells               97,190               97,807
placed cells, taps aside        98,743               95,051
scan flops                      13,440               13,877
die (um)                        246.24 x 164.16      248.67 x 165.78
utilization, placed             55.1%                53.6%
global placement overflow       0.19                 0.19
WNS at SS, func (ps)            -124.2               -60.2
TNS at SS, func (ps)            -7,885               -807
failing endpoints               130                  20
SLVT, RVT share of cells        25.4%, 62.3%         29.6%, 61.6%
==============================  ===================  ===================

From `make placed-timing` (scripts/placed_timing.tcl) on the placed database::

   worst slack max -60.17
   tns max -806.67
   UNIT u_crop endpoints 20 worst -60.172256

Cause and next fix
==================

The requantizer, box unit and resampler paths now meet with 70 ps or more to
spare. The 20 remaining endpoints are all in the crop resampler: its vertical
blend (``stage4_upper`` through the 8x8 blend multiply) and the packing of the
result into ``crop_wr_data`` are one stage, 920 ps of arrival against 860 ps
required. Registering the blended pixels before the write word is packed cuts
that path; it costs one cycle a crop row and no change of behaviour.

Placed timing is therefore 13 ps outside the aim of 47 ps, and stays open.

Not checked
===========

No clock tree, routing or hold repair was run. The Vt mix moved to 29.6% SLVT
because repair used SLVT cells; the Vt step after closure has to bring it
under 25%. Figures on SRAM paths rest on the typical-only fakeram views.
