=======================================
r01: first placement of the full design
=======================================

The whole RTL at 24 lanes (commit 2e0db85) was synthesized and placed with the
flow of commit 23deba2, with ``OUTLINE_SYNTH_AREA=12633`` and the outline's old
flop estimate of 8,000. It was the first run of the real design through
detailed placement, and it decided the lane count and the first RTL timing fixes.

.. image:: r01_placed.png

Colours: MAC array red, resampler blue, pixel input cyan, crop green, feature
store orange, box unit olive, sequencer brown, NMS grey, SRAMs dark grey.

Results
=======

===============================  ==========================================
figure                           value
===============================  ==========================================
synthesized cells                97,190 (12,633 um2 of standard cells)
placed cells, taps aside         98,743, of which 13,440 scan flops
taps                             4,791
die                              246.24 x 164.16 um
utilization                      54.5% at floorplan, 55.1% placed
global placement overflow        0.19 at the end, routability target met
WNS, TNS at SS, func             -124.2 ps, -7,885 ps
signoff run --early              PARTIAL: lock, placement, sdc, constrained
                                 and exceptions pass
===============================  ==========================================

Placed timing was read with placement parasitics, the functional SDC and
``scan_en`` held at 0, from the project's own STA script, by unit of the
endpoint::

   UNIT u_mac_array endpoints 114 worst -124.173729
   UNIT u_box endpoints 11 worst -30.967506
   UNIT u_resample endpoints 5 worst -12.331358
   worst slack max -124.17

Cause and fix
=============

The flow's own report gave a worst slack of -1,476 ps, on ``scan_en`` to the
scan flops' SE pins. The flow leaves ``scan_en`` free so that shift paths get
hold repair, which also times its 13,000-pin tree at the functional period. In
the functional mode ``scan_en`` is held at 0, and in the shift mode the period
is 10 ns, so that figure is not a functional path.

The real misses are three RTL paths:

* The requantizer's 25x17 multiply and its rounding add in one stage
  (``sum_shift`` to ``product``), 999 ps of arrival against 875 ps required.
  It is split into two stages.
* The box unit's stage-two select ahead of the step and offset multiplies
  (``crop_read_pointer`` to ``step_product``), -31 ps.
* The resampler's column position loop, -12 ps.

The MAC array was placed below the weight SRAMs rather than around them; its
paths met timing, so the placement was left as it was for this run.

Not checked
===========

No clock tree, routing or hold repair was run, so hold was not judged. The
timing figures rest on the fakeram views, which have a typical corner only, and
are estimates for the SRAM paths.
