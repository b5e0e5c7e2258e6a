=============================
r15: the release 1.1 run
=============================

r15 is the release run of release 1.1: one ``make signoff NUM_CORES=14``
from a clean clone of commit 7b7c352, with the locked files beside it, so
that ``signoff lock`` compared them, and then ``make release`` in the same
clone. It is the first routed run with the last trunk level centred on its
loads, the ECO without a clock split, and the bounded Vt step.

Tree stage on r14's placement
=============================

r14's routed net of ``clkbuf_5_18_0_clk_core_root`` reached 72.3 ps of slew
at SS against 49.9 ps on the tree stage's estimate. Its driver stood at the
north-east corner of its nine sink-cluster buffers, which spread about 34 um to its
west, and its 66 um of wire ran on M4 to M6, while the estimate
takes M6's resistance throughout. Over r14's tree the last trunk level stood
up to 48.7 um (Manhattan) from its farthest load, and 24.5 to 35.0 um from
the centre of its loads' bounding box. The tree builder places these
buffers at the branch points of its own tree and does not move them to
their loads.

The tree stage now moves each of the 32 last-level trunk buffers to the
centre of its loads' bounding box before the trim. The stage alone, run on
r14's placement (8 threads, 33 minutes), gave:

.. code-block:: text

   32 last trunk buffers moved to the centre of their loads
   clock slew round 1: 430 drivers made stronger, 0 split
   clock balance target 257.1 ps
   matching pass 3: 90th percentile 276.2 ps, target 257.1 ps
   clock balance round 1: 21 delay buffers
   after the last slew repair: 0 clk_core leaves more than 12 ps early, left as they are

The project's clock report on that tree, with placement parasitics:

=================================  ==============  ==============
figure (tree stage, estimate)      r14             centred
=================================  ==============  ==============
delay buffers                      329             21
hold buffers                       2,964           2,882
clk_core skew at SS                29.7 ps         46.3 ps
clk_core latest pin at SS          290.1 ps        293.9 ps
worst tree-pin slew at TT          49.9 ps         42.9 ps
farthest load of a last-level      48.7 um         34.1 um
trunk buffer
=================================  ==============  ==============

The skew rose because the trunk got faster: the target, taken before the
matching, fell from 272.7 to 257.1 ps, while the matching left the 90th
percentile at 276.2 ps, so fewer leaves needed delay buffers and the late
ones stayed late. The level-3 trunk nets, whose drivers now reach their
moved loads over up to 61 um, were left to the trim's slew rule, which made
them stronger. The change was committed on these figures, and r15 started
from it. r15's placement came out identical to r14's, and its tree stage
printed the same lines.

Flow
====

{{FLOW}}
