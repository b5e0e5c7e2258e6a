=============================================
r03: placement with the crop blend registered
=============================================

This run placed commit 5b89e17, which registers the crop resampler's vertical
blend before the write word is packed, with the flow of commit 0fef87a. Nothing
else changed from r02.

.. image:: r03_placed.png

==============================  ===================  ===================
figure                          r02                  r03
==============================  ===================  ===================
placed cells, taps aside        94,324               94,653
utilization, placed             53.4%                53.5%
WNS at SS, func (ps)            -19.6                +18.6
TNS at SS, func (ps)            -337                 0
failing endpoints               28                   0
==============================  ===================  ===================

From `make placed-timing` on the placed database::

   worst slack max 18.56
   tns max 0.00

The 26 lane accumulators that missed in r02 also meet here, with no change to
the lanes; their margin depends on where placement puts the lanes relative to
the job-select buffers, so it is small and may move in later runs.

No clock tree, routing or hold repair was run. Figures on SRAM paths rest on the
typical-only fakeram views.
