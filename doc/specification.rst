===========================================
Haweswater-FDP face-detection region pruner
===========================================

Haweswater-FDP sits between the ISP and the NoC of the smart-camera SoC. It takes
luma tiles from the ISP, resamples each tile to one pyramid level, scores every
12x12 window position of the level with a small convolutional network, refines
the passing windows as 24x24 crops with a second network, removes overlapping
boxes, and sends the surviving boxes to the NoC as 64-bit records. The host sets
thresholds and loads the weights over AXI4-Lite.

The block is one flat ASAP7 hard macro with eight SRAM macros, closed at
1.06 GHz at the slow corner. Ports, registers and record formats are in the
Interface document. The reference model in ``model/`` implements every
arithmetic rule below and is the source of the testbench's expected results.

Data flow
=========

.. code-block:: text

   pix_* -> pixel input -> resampler -> tile store (2 halves) -> window fetch --+
                                              |                                 |
                                              +-> crop resampler -> feature <---+
                                                                    store       |
   weight store --(128-bit word, broadcast)--> MAC array (LANES lanes) <--------+
                                                   |
                                               requantizer -> feature store
                                                   |
                                      box unit (stage one) -> candidate queue
                                      box unit (stage two) -> NMS -> cand_*

A tile is one 64x64 block of one pyramid level. The pixel input decodes the
tile's descriptor, the resampler writes the level pixels into the free half of
the tile store, and stage one scores the tile's 196 window positions. Windows
whose score reaches the stage-one threshold enter the candidate queue with a box.
For each candidate the crop resampler samples a 24x24 crop of the box from the
tile, and stage two scores and refines it. Boxes that pass stage two go to the
NMS unit, which keeps up to 128 boxes a frame and emits them when the frame ends.

Units
-----

========================  ==================================================================
module                    function
========================  ==================================================================
``fdp``                   top level, clock and reset wrappers
``fdp_pix_in``            AXI4-Stream skid buffer, descriptor decode and checks
``fdp_resample``          horizontal then vertical bilinear scaling, 8 level pixels a cycle
``fdp_resample_columns``  source column positions, weights and count of each pixel beat
``fdp_tile_store``        four 256x64 SRAMs as two ping-pong halves, half ownership
``fdp_window``            stage-one first-layer operands from the tile store
``fdp_crop``              bilinear 24x24 crop of a candidate box into the feature store
``fdp_weight_store``      two 256x128 SRAMs, word register, broadcast
``fdp_mac_array``         ``LANES`` instances of ``fdp_lane`` and their control pipeline
``fdp_lane``              int8 multiply, two 24-bit accumulator contexts, result banks
``fdp_requant``           result drain, bias add and four ``fdp_requant_lane`` instances
``fdp_requant_lane``      scale, round, ReLU and saturation of one drained lane
``fdp_feature_store``     64x256 SRAM, port arbiter, operand windows and write combining
``fdp_sequencer``         window and crop jobs, issue choice, candidate count
``fdp_box``               thresholds, box regression, clamping, candidate queue
``fdp_nms``               IoU test by multiplication, kept list, frame-end emission
``fdp_cand_out``          64-bit AXI4-Stream output with a skid buffer
``fdp_csr``               AXI4-Lite slave on ``clk_ctrl``, staging and interrupt
``fdp_core_regs``         core-side registers: thresholds, shifts, weight writes, status
``fdp_clock_gate``        wrapper around the kit's integrated clock gate
``fdp_reset_sync``        two-flop reset synchronizer with scan bypass
``fdp_sram_*``            wrappers around the SRAM macros
========================  ==================================================================

Tile protocol
=============

Every tile starts with one descriptor beat (``pix_tuser`` high), followed by the
source pixels in raster order, eight pixels a beat, with ``pix_tlast`` on the
tile's last beat. Pixel ``x`` of a beat is ``pix_tdata[8x+7:8x]``. A source row
of width ``W`` takes ``ceil(W/8)`` beats, and the padding pixels of its last beat
are ignored. The descriptor fields are listed in the Interface document. The
source is the frame's full-resolution luma, so one scale step maps level
coordinates to frame coordinates.

Every destination tile is 64x64 level pixels. The tiler pads a level whose size
is not a multiple of the tile pitch, and it supplies the overlap between tiles
(a pitch of 56 level pixels covers every window position exactly once).

Start phase
-----------

The step ``S`` is an unsigned Q4.12 number of source pixels per level pixel, at
least 1.0. The level pixel at level coordinate ``X`` samples the source at
``X*S/4096``. A tile whose destination origin is ``(OX, OY)`` starts at the
source pixel ``BX = floor(OX*S/4096)`` (``BY`` alike), which is the tile's first
source pixel. The tiler must start the source tile there. Destination column
``x`` of the tile then samples local source position ``LX = (OX+x)*S - BX*4096``
(Q.12), whose integer part is ``ix = LX >> 12`` and whose weight is
``wx = (LX >> 4) & 255``. Rows use ``OY`` and the same ``S``. The start phase is
therefore the fraction of origin times step, and neighbouring tiles sample the
same level grid.

The source tile must hold every sample and its right and lower neighbour:
``ix(63) + 1 < W`` and ``iy(63) + 1 < H``. A descriptor that breaks this, or has
a step below 1.0, is malformed: the tile's beats are discarded, no window of it
is scored, and the ``desc`` error flag is set.

Bilinear rule
-------------

Both resamplers interpolate horizontally, then vertically, with Q0.8 weights and
round half up after each pass, on unsigned 8-bit pixels::

   h(p0, p1, w) = (p0*(256 - w) + p1*w + 128) >> 8
   level(x, y)  = h( h(s[iy][ix], s[iy][ix+1], wx),
                     h(s[iy+1][ix], s[iy+1][ix+1], wx), wy )

Framing
-------

The pixel input counts beats against ``H * ceil(W/8)``. If ``pix_tlast`` comes
early the tile is dropped; if the expected last beat lacks it, beats are
discarded up to and including the next ``pix_tlast``, descriptors among them
too. Both set the ``length`` error flag, and the discarded beats set no other
flag. A descriptor beat with ``pix_tlast`` high counts as an early
``pix_tlast``. A pixel beat where a descriptor is expected is discarded and sets
the ``framing`` flag. A malformed tile's beats are counted like any other tile's,
so they can set the ``length`` or ``framing`` flag as well. A beat with ``pix_tuser`` high where a pixel beat is expected sets
the ``framing`` flag and is taken as the next descriptor, and the tile that it
cut short is dropped. A dropped tile scores no window. A tile of which only
the descriptor was taken scores no window either. A dropped tile whose
descriptor has the ``last`` flag still ends its frame.

Networks
========

Activations are int8. A level or crop pixel ``p`` enters the first layer as
``p - 128``. Weights are int8, biases int24, scales unsigned 16-bit and layer
shifts 0 to 31. Accumulators are 24-bit two's complement and wrap. Each layer's
outputs are requantized per output channel ``k``::

   s = acc + bias[k]                      (exact, 25 bits)
   m = s * scale[k]                       (exact, 41 bits)
   r = (m + (1 << (shift - 1))) >> shift  (arithmetic; no rounding term for shift 0)
   if the layer has ReLU and r < 0: r = 0
   y = min(127, max(-128, r))

Stage one runs on each tile's level pixels ``a[y][x]``, 64x64.

=========  ==========  ============  ======  ===================================
layer      kernel      channels      ReLU    output
=========  ==========  ============  ======  ===================================
S1 conv1   4x4, s4     1 to 8        yes     ``c1[r][c][k]``, r, c in 0..15
S1 conv2   3x3, s1     8 to 16       yes     ``c2[r][c][k]``, r, c in 0..13
S1 head    1x1         16 to 5       no      ``h1[r][c][k]``, r, c in 0..13
=========  ==========  ============  ======  ===================================

::

   c1[r][c][k] = rq( sum(ky,kx) a[4r+ky][4c+kx] * W[k][ky][kx] )
   c2[r][c][k] = rq( sum(ky,kx,i) c1[r+ky][c+kx][i] * W[k][ky][kx][i] )
   h1[r][c][k] = rq( sum(i) c2[r][c][i] * W[k][i] )

Window position ``(r, c)`` covers tile pixels ``4r`` to ``4r+11`` and ``4c`` to
``4c+11``. Channel 0 of the head is the score, channels 1 to 4 the box offsets.

Stage two runs on a crop ``b[v][u]``, 24x24.

=========  ==========  ============  ======  ===================================
layer      kernel      channels      ReLU    output
=========  ==========  ============  ======  ===================================
S2 conv1   3x3, s3     1 to 8        yes     8x8x8
S2 conv2   2x2, s2     8 to 16       yes     4x4x16
S2 conv3   2x2, s2     16 to 16      yes     2x2x16
S2 head    2x2x16      64 to 5       no      5
=========  ==========  ============  ======  ===================================

The head is a full connection over the 2x2x16 map, with input index
``(y*2 + x)*16 + i``.

Multiply-accumulate counts
--------------------------

========  =========================  ===========
stage     layer                      MACs
========  =========================  ===========
1         conv1                      32,768 a tile
1         conv2                      225,792 a tile
1         head                       15,680 a tile
2         conv1, conv2, conv3, head  17,216 a crop
========  =========================  ===========

Candidates and boxes
====================

Offsets are Q0.7 fractions of the box size, rounded half up::

   rnd(o, n) = (o*n + 64) >> 7      (arithmetic)

A window at ``(r, c)`` passes stage one when ``h1[r][c][0] >= T1`` (signed). Its
box in tile coordinates, with ``left, top`` inclusive and ``right, bottom``
exclusive, is::

   left   = 4c      + rnd(h1[1], 12)      top    = 4r      + rnd(h1[2], 12)
   right  = 4c + 12 + rnd(h1[3], 12)      bottom = 4r + 12 + rnd(h1[4], 12)

and is clamped to the held tile: ``left`` and ``top`` to 0..63, ``right`` and
``bottom`` to 0..64, then ``right = left + 1`` where ``right <= left`` and
``bottom = top + 1`` where ``bottom <= top``.

Crop
----

With ``w = right - left`` and ``h = bottom - top``, the crop steps are
``SX = w * 171`` and ``SY = h * 171`` (Q.12, about w/24). Crop pixel ``(u, v)``
samples ``X = left*4096 + u*SX`` and ``Y = top*4096 + v*SY`` with the bilinear
rule above, ``ix = X >> 12``, ``wx = (X >> 4) & 255``, and the right neighbour
``min(ix + 1, 63)`` (rows alike). The crop reads only the held tile.

Stage two passes when the head's score ``z[0] >= T2``. The refined box in tile
coordinates is::

   left2 = left + rnd(z[1], w)     top2    = top    + rnd(z[2], h)
   right2 = right + rnd(z[3], w)   bottom2 = bottom + rnd(z[4], h)

Each coordinate becomes a level coordinate by adding the tile origin (``OX`` or
``OY``), is clamped below at 0, and becomes a frame coordinate
``F = min(4095, (L*S + 2048) >> 12)``. The record carries ``x0, y0`` (inclusive)
and ``x1, y1`` (exclusive) in frame coordinates and the stage-two score. The
refined edges are not reordered, so ``x1`` can lie at or left of ``x0``. Such a
box has zero area for NMS.

Non-maximum suppression
=======================

The NMS unit holds a kept list of 128 slots for the current frame. Boxes arrive
in candidate order: tiles in input order, windows in raster order of ``(r, c)``
within a tile. For two boxes ``A`` and ``B`` in frame coordinates::

   area(A)  = max(0, x1 - x0) * max(0, y1 - y0)
   inter    = max(0, min(x1) - max(x0)) * max(0, min(y1) - max(y0))
   overlap  = 256*inter > Tiou * (area(A) + area(B) - inter)

``Tiou`` is an unsigned Q0.8 threshold, so the test is IoU > Tiou/256 done by
multiplication. For each arriving box ``N``:

1. If some valid slot overlaps ``N`` and scores at least as high as ``N``,
   ``N`` is dropped.
2. Otherwise every valid slot that overlaps ``N`` is cleared, and ``N`` is
   written into the lowest free slot.
3. If no slot is free after step 2 (128 valid boxes, none overlapping), the
   valid slot with the lowest score, and of those the lowest index, is replaced
   by ``N`` if ``N`` scores higher; otherwise ``N`` is dropped.

At the end of a frame the valid slots are emitted in slot order, then one
frame-end record with the count of records emitted, and the list is cleared.

Frames
======

A frame is the run of tiles up to and including the tile whose descriptor has
the ``last`` flag. The frame number, ``T1``, ``T2``, ``Tiou`` and the seven layer
shifts are captured when the frame's first descriptor is decoded, and hold for
the whole frame. The first descriptor of a frame is decoded only after the
previous frame's frame-end record has left ``cand_*``, so frames never overlap
inside the block. A descriptor that cuts short a frame's last tile is taken at
once and waits in the block; its frame's number, thresholds and shifts are
captured when the previous frame-end record has left. The frame ends when the
last tile has been scored, every candidate of the frame has been through stage
two and NMS, and the records have been emitted.

Weight memory map
=================

Each stage has its own 256x128 weight SRAM, selected by bit 8 of the weight
address. A tap word holds one kernel tap for up to 16 output channels, byte
``k`` (bits ``8k+7:8k``) for channel ``k``. Unused bytes are ignored. Each group
of eight output channels (a channel pass) has three parameter words:

=====  ==================================================================
word   contents
=====  ==================================================================
P0     scales of channels 8p..8p+7, 16 bits each, channel 8p in bits 15:0
P1     biases of channels 8p..8p+3, one in the low 24 bits of each 32-bit
       field, channel 8p in bits 23:0; the upper 8 bits of a field are ignored
P2     biases of channels 8p+4..8p+7, the same way
=====  ==================================================================

=========  ======  ==============  ==============  ===========================
layer      SRAM    parameters      taps            tap order
=========  ======  ==============  ==============  ===========================
S1 conv1   0       0 to 2          3 to 18         ``ky*4 + kx``
S1 conv2   0       19 to 24        25 to 96        ``(ky*3 + kx)*8 + i``
S1 head    0       97 to 99        100 to 115      ``i``
S2 conv1   1       0 to 2          3 to 11         ``ky*3 + kx``
S2 conv2   1       12 to 17        18 to 49        ``(ky*2 + kx)*8 + i``
S2 conv3   1       50 to 55        56 to 119       ``(ky*2 + kx)*16 + i``
S2 head    1       120 to 122      123 to 186      ``(y*2 + x)*16 + i``
=========  ======  ==============  ==============  ===========================

Layers with 16 output channels have two channel passes, pass 0 parameters
first. Words 116 to 255 of SRAM 0 and 187 to 255 of SRAM 1 are unused.

MAC array
=========

The array has ``LANES`` lanes, grouped as ``P = LANES/8`` positions of ``G = 8``
output channels. Lane ``l`` serves position ``l / 8`` and channel ``l % 8`` of
the current channel pass ``p``, and so takes byte ``8p + l % 8`` of the broadcast
weight word. Every position of a group shares the weight, and every channel of a
position shares the activation.

Each cycle the sequencer issues one operation to the array: a tap of the window
job or of the crop job, a parameter read, or nothing. A tap carries the weight
address, the job, and whether it is the first or the last tap of the group. Its
pipeline is fixed:

=====  =====================================================================
edge   event
=====  =====================================================================
0      weight address register (sequencer)
1      weight SRAM registered read
2      weight word register beside the SRAM pins
3      lane weight register after the byte select, lane activation register
4      product register
5      accumulator of the job's context: ``acc <= first ? product : acc + product``
=====  =====================================================================

Each lane has one accumulator for the window job and one for the crop job, so
the sequencer can switch jobs on any cycle. A context whose last tap has been
added is full. Its sums move to a result bank at the first edge at which that
bank is empty, and the job's group and parameter registers move with them. The
requantizer drains a bank four lanes a cycle, so a group of ``n`` positions
holds it for ``2n`` cycles. The shortest group (stage-two conv1) issues in nine
cycles, so at 24 and 32 lanes one bank suffices, and at 40 lanes
(``RESULT_BANKS`` = 2) two banks are filled and drained in turn. Full contexts
move in the order of their last taps unless the window job's context and the
crop job's are full at once, when the window job's moves first.
Each set of four drained lanes takes its job, tag, position, bias, scale, shift
and ReLU with it through the requantizer's four stages, so a bank can be filled
again while its last lanes are still in them.

Let the last tap of a job's group issue at edge 0. From edge 1 until the group
moves, the job may issue the first tap of its next group if the next bank to be
filled is empty and the other job has no group between its last tap and its
move. The old sums then move at edge 6, which is no later than the edge at which
the new first tap reaches the accumulator. Without those conditions the first
tap issues in the cycle after the move. A parameter read has the same
conditions, and its edge 0 is no earlier than edge 3 of the last tap, so the
parameter register loads no earlier than the move, which takes the register's
value from before that edge. A last tap issues only after the previous group's
move, because it loads the job's group registers.

Parameter words are read like taps into the job's parameter register (eight
channels of bias and scale), so a job can read the next pass's parameters while
the sums of the previous pass are still in its context.

Lane mapping and schedule
-------------------------

A job runs its layers in a fixed order of loops: channel pass, output row,
group of up to ``P`` positions along the row, tap. Positions of a group lie in
one output row, so a group that passes the row's end leaves lanes idle.

========  =========================================================  =========================
layer     loop                                                       operand source
========  =========================================================  =========================
S1 conv1  one row r, groups of P of 16 columns, 16 taps              tile store
S1 conv2  2 passes, one row, groups of P of 14 columns, 72 taps      feature store, conv1 rows
S1 head   one row, groups of P of 14 columns, 16 taps                feature store, conv2 row
S2 conv1  8 rows, groups of P of 8 columns, 9 taps                   feature store, crop
S2 conv2  2 passes, 4 rows, groups of P of 4 columns, 32 taps        feature store, conv1 map
S2 conv3  2 passes, 2 rows, groups of up to P of 2 columns, 64 taps  feature store, conv2 map
S2 head   one position, 64 taps                                      feature store, conv3 map
========  =========================================================  =========================

The window job computes conv1 rows 0 and 1 of a tile, then for each window row
``r`` from 0 to 13: conv1 row ``r+2``, conv2 row ``r``, head row ``r``. A layer
that reads the previous layer's output waits until that output is written.

Cycle budget
------------

Counting taps and the three parameter reads of each pass, at 32 lanes a tile
takes 2 x 67 + 14 x 716 = 10,158 issue cycles of the window job, 51.8 a window
position, against a budget of 64. A crop takes 147 + 262 + 262 + 67 = 738 issue
cycles against a budget of 1,024. A change of group costs no cycle while the
next result bank is empty and the other job has no group between its last tap
and its move, and a pass's parameter reads then wait two cycles after its last
tap. The remainder covers group changes that miss those conditions (two jobs
whose last taps are a cycle apart wait for both moves), the waits at layer
boundaries, where a layer waits for the previous layer's output to be written,
the stage-one head groups that wait for the previous group's threshold to free
queue slots, the operand fetches of the three-tap segments of stage-two conv1,
and the pipeline fill.

=======  ===  ===============  ==============  ===============  ==============
LANES    P    window, cycles   window budget   crop, cycles     crop budget
=======  ===  ===============  ==============  ===============  ==============
24       3    65.9             85.3            1,066            1,365
32       4    51.8             64              738              1,024
40       5    40.4             51.2            738              819
=======  ===  ===============  ==============  ===============  ==============

At 40 lanes a crop has as many issue cycles as at 32, since five positions do
not divide rows of 8, 4 and 2, so 40 lanes is the tightest of the three. The
bench's workload run, in which every window position passes and gives a crop,
measures the rates below (commit a81a35d).

=======  ===============  ==============  ===============  ==============
LANES    window, cycles   window budget   crop, cycles     crop budget
=======  ===============  ==============  ===============  ==============
24       70.27            85.3            1,145.68         1,365
32       56.78            64              838.06           1,024
40       47.54            51.2            808.14           819
=======  ===============  ==============  ===============  ==============

Lane count and size
-------------------

The first synthesis of the whole block, at 32 lanes, mapped to 105,752 cells
(ASAP7, hierarchy kept, before scan and repair), and at 24 lanes to 97,190
cells and 12,633 um2 of standard cells. The first estimate of about 50,000
placed cells came from per-unit guesses that were far too low for the
resampler (15,200 cells), the requantizer's four 25x17 multipliers (14,600)
and the operand windows of the feature store (10,500). ``LANES`` is set to 24,
the accepted count that comes nearest to that estimate, and the planned size
is corrected to about 100,000 placed cells at 24 lanes. Release 1.2's final
database holds 103,732 standard cells, taps, fill and decap left out (run
r23), and the outline in the floorplan section follows from the 24-lane
synthesis. Nothing is removed from the function to reach a size.

Sequencer
=========

The candidate count ``n`` is the number of candidates in the queue plus those
taken by the crop resampler whose stage-two head result has not yet left the
requantizer. Each cycle the sequencer chooses a job:

* ``n = 0``: the window job.
* ``n >= 8`` (the high-water mark): the crop job.
* otherwise the two jobs alternate.

A job that cannot issue this cycle (its operands are not ready, its context
cannot take the operation yet, or it waits at a layer boundary) gives the cycle
to the other. The count,
the choice and the count update are one single-cycle loop.

A stage-one head group scores ``P`` windows at once. Before it issues the
group's first tap the sequencer reserves ``P`` queue slots, and it issues the
group only while queued plus reserved plus ``P`` is at most the queue depth of
eight. After the threshold the box unit enqueues the passing windows and frees
the rest of the reservation, so the queue never overflows and the requantizer
never waits on the queue.

A tile half is released to the resampler when stage one has scored all its
windows and the crop resampler has taken every candidate from it. A candidate
carries its tile's origin, step and level with it, so stage two does not need
the tile after the crop.

Feature store map
=================

The 64x256 feature SRAM holds 32-byte words. Maps are stored position-major,
eight channels to a position, and 16-channel maps as two planes of eight
channels, so that every write is a whole word and no write mask is needed.

=======  ==================================  =================================================
words    contents                            byte address within the region
=======  ==================================  =================================================
0-11     S1 conv1 rows, a ring of three      row slot ``r mod 3``, ``c*8 + k`` (128 bytes a row)
12-19    S1 conv2 row                        plane ``k/8`` at 128 bytes each, ``c*8 + k%8``
20-37    S2 crop                             ``v*24 + u``
38-53    S2 conv1 map                        ``(y*8 + x)*8 + k``
54-61    S2 conv2 map                        plane ``k/8`` at 128 bytes each, ``(y*4 + x)*8 + k%8``
62-63    S2 conv3 map                        plane ``k/8`` at 32 bytes each, ``(y*2 + x)*8 + k%8``
=======  ==================================  =================================================

Each job reads its operands through a window of two consecutive words (64
bytes). For one tap, position ``j`` of the group takes byte ``base + j*pitch``
of the window. The layouts and the row-wise groups above keep every group's
bytes of one tap inside such a window at 24, 32 and 40 lanes. Taps are ordered
so that one window serves eight or more consecutive taps, except in S2 conv1,
where one serves three. The first layer of stage one reads the tile store the
same way, with a window of four tile words.

The port is shared by five users. The window job's writes come first, then the
crop job's writes, the crop resampler's writes, and the two jobs' window reads
in turn. Writes go through a word-combining register for each writer.

Clocks and resets
=================

``clk_core`` (943 ps) runs everything but the register bank. ``clk_ctrl``
(1,886 ps) runs the AXI4-Lite slave and its registers. Both come from the SoC
clock controller, edge-aligned and synchronous, so the paths between them are
single-cycle 943 ps paths and no synchronizer is used. In analysis
``clk_ctrl`` is defined at exactly twice the core period so that the edges stay
aligned.

The core sees the phase of ``clk_ctrl`` through a register that toggles on every
``clk_ctrl`` edge. A core edge at which the toggle register has just changed is
a phase edge, where both clocks rise. Signals from the register bank are acted on
at phase edges only, so a strobe acts once. A core event for the register bank
(frame done, an error) is held until a phase edge has passed, so it is never
lost.

Clock trees
-----------

Both clocks are built from their ports to one insertion delay of about 300 ps
at SS, within the 350 ps cap, so that the block balances with its neighbours
on the same root. Each tree has two levels, a trunk and a leaf level, and
every register and SRAM clock pin sits exactly one cell below the trunk.

Leaf level
   The registers of every clock gate are split, by halving their spread along
   its longer side, into clusters of at most 24 registers within 12 um. Each
   cluster gets its own copy of the gate (``ICGx2`` in SLVT) at its centre,
   which drives its registers directly. Ungated registers are clustered the
   same way and each cluster gets a ``BUFx4f``. Each SRAM clock pin is
   driven by the clock gate of its own wrapper (see SRAM clock gates), which
   is placed beside the pin. A copy's test enable comes from the
   nearest leaf of the ``scan_en`` tree, and its functional enable from the
   original gate's enable, which repair then buffers.

Root and trunk
   A ``BUFx12f`` stands inside the north edge at each clock port, so the trunk
   is not driven by the weak driver that the port budgets assume. The tree
   builder balances the trunk from that buffer to the leaf cells' clock inputs
   alone (``-clk_nets`` on the two root nets), with the SLVT ``BUFx12f``,
   ``BUFx8`` and ``BUFx4``. On ``clk_core`` the trunk is six buffers deep to
   about 1,780 leaf cells. It does not see the leaf nets, so it builds nothing
   below a gate. Clock nets are routed on M4 to M7.

   The tree builder leaves each buffer of the last trunk level at its branch
   point, not among the sink-cluster buffers that it drives. On r14's
   placement such a buffer stood up to 45 um from its farthest load, and the
   routed net of ``clkbuf_5_18_0_clk_core_root`` reached 72.3 ps of slew at
   SS against 49.9 ps estimated. Its 66 um of wire ran on M4 to M6, and the
   estimate takes the resistance of M6 throughout.
   Each of these buffers is therefore moved to the centre of the bounding
   box of its loads before the trim. On r14's placement that brings every
   last-level trunk net within 34 um of its driver, and the longer input
   wires are left to the trim's slew rule.

Trim
   After the trunk, a clock net whose loads see more than 50 ps of slew at SS
   gets a stronger driver, or a second one once it has the strongest buffer.
   The target is the 90th percentile of the ``clk_core`` register arrivals.
   ``clk_ctrl``, whose trunk is two buffers deep, is delayed at its root by
   ``BUFx12f`` stages until its latest leaf is near the target. Every leaf
   cell whose registers arrive more than 4 ps from the target on average
   then takes the size and flavour that brings them nearest it, within the
   slew rule, from ``ICGx1`` to ``ICGx5`` (or ``BUFx2`` to ``BUFx6f``) in
   SLVT and the smaller sizes in LVT and RVT. This matching runs twice, the
   slew repair runs again, and a third matching pass absorbs what the repair
   changed. Only a leaf whose registers are still more than 12 ps early then
   gets a chain of ``BUFx4`` delay buffers between its driver and its
   registers, and a last slew repair follows.

   A leaf of a few registers arrives about 20 ps before a leaf of 24 behind
   the same gate, and the trunk spreads the leaves' inputs by about 15 ps.
   Release 1.0 made that up with delay buffers alone, 1,575 ``BUFx4`` that
   took 1.5 mW at SS. A slower leaf cell costs no cell and no clock power.
   The slew repair after matching must come before the delay buffers,
   because it strengthens trunk buffers whose loads the matching changed,
   and on r12 a repair between two rounds of delay buffers left 562 leaves
   early again. On r11's placement the tree now takes 802 delay buffers.

The trees are judged at the tree stage with placement parasitics and the M6
wire resistance for clock nets. On r04's final layout that estimate read the
register arrivals 8.6 ps later than the routed parasitics on average (5th to
95th percentile 1.3 to 14.4 ps), against 53 ps later with the platform's
default clock-wire resistance, so the tree stage's figures are a slightly
pessimistic forecast of the routed ones.

The tree must meet these limits at SS, FF and TT in both modes. The project's
clock report measures them on the final layout with extracted parasitics and
fails on any miss.

=============================================  ==========================================
quantity                                       limit
=============================================  ==========================================
insertion delay, latest clock pin              350 ps at SS
skew within one clock, registers and SRAMs     60 ps
registers on port paths, from the mean         47.2 ps (5% of the period), sign-off's rule
difference of the two clocks' mean insertion   30 ps, since paths between them are
                                               single-cycle 943 ps paths
slew at every clock-network pin                60 ps at TT, the pin's Liberty limit at
                                               SS and FF (227 ps at the SRAM clock pins,
                                               whose views give only a default)
=============================================  ==========================================

SRAM clock gates
----------------

The SRAM macros charge their clock pin on every edge, whether or not the
cycle accesses them, so each SRAM wrapper gates the macro's clock with the
macro's chip enable. The gate is the kit's ``ICG`` cell behind the
``fdp_clock_gate`` wrapper, like every other clock gate. Its functional
enable is the chip enable ``ce`` that also drives the macro's ``ce_in``, and
its test enable is ``scan_en``.

The macro acts at a rising clock edge only when ``ce_in`` is high, and the
gated clock rises exactly at those edges, so the macro does the same reads
and writes in the same cycles as with a free-running clock. Its read data
holds between accesses in both cases. The gate does not open during reset,
unlike the register gates. The SRAM holds no state that a reset clears, and a
chip enable that is high in reset still clocks the macro, as before.

The gate's enable latch closes at the rising edge of its own clock pin,
which is one trunk leaf ahead of the macro's. ``ce`` must therefore arrive
at the gate one gate delay earlier than it had to arrive at the macro, and
meet the gate's setup time instead of the macro's 50 ps. Each ``ce`` is
decoded from registers within one cycle, so the path is an ordinary
single-cycle path, which sign-off times as a clock-gating check at every
corner.

In the ``shift`` mode ``scan_en`` holds every SRAM gate open, so the macros
are clocked at every shift edge and act on the chip enable and write enable
that the scan flops happen to hold. SRAM contents are therefore not kept
across a scan test, which was already the case with a free-running clock.
In the ``func`` mode with ``scan_en`` low, only ``ce`` opens the gate.

Resets
------

Each reset pin passes through a two-flop synchronizer in its own domain. After
it, every register resets synchronously, and every register clock gate opens
while its domain is in reset, so registers behind a closed gate still reset.
The SRAM clock gates are the exception, since an SRAM holds nothing that a
reset clears (see SRAM clock gates). In
``scan_mode`` the synchronizer is bypassed and the pin drives the reset.

============  ============================================================================
reset         effect
============  ============================================================================
rst_core_n    clears every core pipeline, the candidate queue, the kept list, the error
              flags and the core registers (thresholds, shifts) to their reset values.
              SRAM contents are kept. ``pix_tready`` and ``cand_tvalid`` are low while it
              lasts. The register bank answers accesses to core registers with SLVERR.
rst_ctrl_n    clears the AXI4-Lite slave, the weight staging registers, the interrupt
              enable and status. The core keeps running on its own registers, so
              thresholds and shifts keep their values and their read-back. The AXI4-Lite
              readies are low while it lasts. Core events that fall in it are lost.
============  ============================================================================

Both resets must be held low for at least four ``clk_core`` cycles (two
``clk_ctrl`` cycles). The synchronized reset then lasts at least four core
cycles, which the register bank sees at two of its edges, and clears every
pipeline and handshake, because every register resets in one edge. The port
behaviour in edges after each pin change is in the Interface document.

A write to a core register is answered OKAY only after the core has performed
it. If the core enters reset first, the answer is SLVERR and the write has not
been performed.

Test modes
==========

In the ``shift`` mode both clock ports run at 100 MHz with ``scan_en`` and
``scan_mode`` high. Every flop but the reset synchronizers' is a scan flop on one
of 16 chains, each within one clock domain, stitched by location after
placement. Every register group with an enable has a clock-gate wrapper whose
test enable is ``scan_en``.

With ``scan_en`` held at 1, OpenSTA passes no rising edge through an ``ICG``
cell, so the flow's own reports leave the registers behind clock gates
unclocked in the ``shift`` mode. Sign-off times them. In r04's sign-off run the
``shift`` mode at SS gave a clock arrival to 13,914 register clock pins, which
is every flop (13,910 scan flops and the four reset synchronizer flops). Every
one of the 27,782 data pins in its list was timed (13,872 D and 13,910 SI
pins). The 8 other entries of its register list are the SRAM clock pins. In release 1.0's final netlist 42
flops had their D input driven by a tie cell, so their D pins had no path to
time in the ``shift`` mode. They were the sign bits of the box unit's
``raw_right`` and ``raw_bottom``, bit 6 of ``left`` and ``top`` in the eight
candidate queue entries, and 24 bits of the sequencer's two segment queues.
The window job's queue held ``base`` bits 0, 1 and 5, ``last_index`` bits 1
and 3, ``addr`` bit 7, ``word`` bit 5 and ``tile_count`` bit 1, and the crop
job's queue held ``tag`` bit 9, ``last_index`` bits 1 and 4 and ``tile``, in
both entries. The four ``last_index`` bit 1 flops were tied high and the other
38 low. Synthesis keeps the hierarchy, so a constant that one module drives
does not reach the flops of another, and the two sign bits were found
constant only by the logic mapping, after the flops had been mapped. The RTL
now removes them. ``raw_right`` and ``raw_bottom`` are 7-bit unsigned sums
because they lie in 0 to 84, ``left`` and ``top`` of a candidate are 6 bits,
and at 24 lanes each segment queue registers only the bits that its job can
change (``WINDOW_SEGMENT_STORED`` and ``CROP_SEGMENT_STORED`` in the package)
and reads the others from ``SEGMENT_FIXED``. These masks were taken from the
24-lane netlist, and group bases, addresses and indices change with the lane
count, so at 32 and 40 lanes the queues register every bit. An assertion in
the queue checks every push against the masks.

Floorplan
=========

The outline is a 3:2 rectangle at 54% starting utilization. The flow derives
it from the synthesised area and flop count (12,633 um2 of cells and 13,533
flops before scan) and the SRAMs' LEF footprints. It was fixed at RTL freeze
at a die of 248.67 x 165.78 um.

.. code-block:: text

    north: csr_*, clk_core, clk_ctrl, rst_*, scan_*
    +------------------------------------------------------------------------+
    | register bank                     | sequencer, candidate queue         |
    | [tile0]  window  [tile2]  lanes   [wgt0][wgt1]   lanes       [feature] |
    | [tile1] registers[tile3] 0..15    |    |    |    16..31      [ SRAM  ] |
    |                                   requantizer            NMS [nms ram]|
    | resampler                         box unit              candidate out |
    +------------------------------------------------------------------------+
    west: pix_*                                                 east: cand_*

The macros keep orientation R0 or MY, since their pins are on one vertical edge
on M4. The tile halves stand as two columns of two 256x64 SRAMs, pins facing the
window fetch between them. The two weight SRAMs stand back to back in the middle
of the array, pins facing the two halves of the lanes, because the word register
to lane register hop crosses up to about 75 um. The feature and NMS SRAMs stand
near the east edge. Macros lie flush with the core edge or at least 14 um from
it, so that no short row loses its taps. Memories stacked in one column stand
one M4 pitch (0.048 um) apart. The lowest M4 pin of the upper memory sits
0.048 um above its bottom edge, and a wire to it must keep 0.072 um from the
lower memory's M4 obstruction, which counts as wide metal. The macro script
derives the gap from the pins and the rule, and the floorplan check holds it.

Power grid
----------

========  ===============================  =====================================================
layer     shapes                           role
========  ===============================  =====================================================
M1, M2    0.018 um rails on every row       standard-cell supply
M5        0.12 um straps, 5.4 um pitch      cross the SRAMs' M4 supply pins and the rails' vias
M6        0.288 um straps, 5.4 um pitch     spread the current between the M5 straps
M7        0.544 um straps, 10.8 um pitch    carry the current between M6 and M8, which run the
                                            same way
M8, M9    1.6 um straps, 10.8 um pitch      the mesh; the M9 straps are the block's supply pins
========  ===============================  =====================================================

Each strap layer above M6 holds one VDD and one VSS strap in every 10.8 um,
and the mesh is centred on the core, so the outer straps of M7, M8 and M9
stand within 3 um of both core edges. At a 21.6 um pitch the last M8 and M9
straps stopped 20 um short of the east edge, and the NMS SRAM there dropped
2.81% at SS (r04).

M7 is a signal layer that also carries straps. A strap blocks every track
within the wide-metal spacing (0.072 um) plus half a wire of its edges, so one
pair blocks 1.44 um of each 10.8 um, which is 13% of the M7 tracks (0.064 um
pitch). The global router's M7 demand is far below what is left: in r05 it used
0.25% of M7's capacity, and detailed routing put 1,365 um of signal wire on
M7, against 112,902 um on M2. The straps could be narrower or farther apart,
but the IR limit of 2% (12.6 mV) at SS, with the SRAM powers of the
requirements, is the tighter constraint, and M7 is not short of tracks.

Spare cells
===========

The block carries spare cells, so that a fault found late can be mended in
metal only. They stand in 35 groups on a 7 x 5 grid over the core, one at the
centre of each grid cell, so that no point of the core is more than about
24 um from a group. A centre that falls on an SRAM or its halo moves to the
nearest free row beside it. Each group holds 15 RVT cells and the TIELO that
ties every one of their inputs low:

===============  =====  ==========================================================
cell             count  use
===============  =====  ==========================================================
``INVx2``        2      inversion, and the select inverter of a mux
``BUFx2``        1      buffering
``BUFx4f``       1      buffering a long or heavy net
``NAND2x1``      2      logic
``NOR2x1``       2      logic
``AOI21x1``      1      logic
``OAI21x1``      1      logic
``AOI22x1``      2      a 2:1 mux with an inverter, since the kit has no MUX2 cell
``XOR2x1``       1      compare and parity
``DFFHQNx1``     2      a register
===============  =====  ==========================================================

The groups are placed after global placement and legalized with the rest of
the cells. Every spare but the flops is ``dont_touch``, so that repair
neither removes nor resizes them. The flops stay free, because the tree
builder stops on a ``dont_touch`` flop, and no repair step removes a flop
without loads. The spare flops are not scan flops and are on no chain, and
their clock pins are tied low like their other inputs, so they carry no
clock and no timing path.

The 560 spare cells (ties included) are 0.54% of the standard cells and leak
0.07 uW at TT and 0.81 uW at SS, on r11's database after the tree. The
floorplan check requires every group to be complete, RVT and tied, and a
group within 30 um of every placed cell. On r11's global placement the
farthest cell lay 24.3 um from a group, and on r14's ECO database 24.5 um.
The spare supplies are connected before the cells are made ``dont_touch``,
which ``global_connect`` skips. The integration notes give each
group's location.

Post-route ECO
==============

The last timing and electrical misses are fixed on the routed database by a
scripted ECO, so that the flow's own stages stay as they are. The ECO
extracts the routed wires, reads the parasitics at every corner, and runs
slew and capacitance repair, then setup repair with a 2 ps margin, then hold
repair with a 5 ps margin, smaller than the flow's 15 ps because the wires
are now extracted rather than estimated. The hold repair keeps 10 ps of
setup slack, because the nets of a new hold cell have no wires until the
reroute. The ECO sets the project's dont-use list itself, since loading a
database does not. In r15, without both, the hold repair put a 130 ps
``HB4xp67`` on ``cand_tready``, and the routed path missed setup at SS by
18.1 ps. For the hold repair every port's
min delay is read 6 ps tighter (``FDP_PORT_HOLD_MARGIN`` in the functional
SDC, 0 everywhere else), because a top's flat timing reads a block's port
paths 4 to 6 ps worse than the block alone. r12, repaired without it, ended
at +3.9 ps on ``pix_tuser`` at FF. The setup repair was added when
r12's routed database had one endpoint 1.2 ps short at SS behind a wire that
the tree stage had estimated shorter. Clock nets are left out of that repair, so a clock driver whose
loads see more than 50 ps at SS on the extracted wires is given the next
stronger buffer, which keeps every tree pin within 60 ps at TT after routing
(the tree stage judged the drivers on estimated wires). A net that a
``BUFx24`` already drives is reported and left, because a second driver adds
wires that the repair cannot time until the reroute. In r14 the ECO split
five such nets, and their copies clocked three scan paths about 40 ps later
than the hold repair had seen, which missed hold at FF by 1.7 ps. Each clock port
buffer is then put back inside its pin, because
the tree builder moves the root driver to the trunk and leaves the port's
weak driver on the long wire. Only new, resized and moved cells may move in
the following legalisation, and every other cell is locked around it.

Every signal wire is then removed and the design is routed again on its
global-route guides, which the incremental global router has updated for the
changed nets. Keeping the wires of unchanged nets would be faster, but the
detailed router flags wires that it reads back from a routed database: an
incremental reroute reported some 850,000 violations on untouched wires in
its first pass on r04 and on r06, and the router's checker finds 54
violations in a 30 um box of r06's clean database. A full reroute on the
same guides converges like the flow's own detailed routing (on r08 at 12
threads, clean after eight passes in 38 minutes, against five passes in 36
minutes for the flow's own). The ECO fails if
the router leaves any violation, then fills and writes the final database,
netlist, parasitics and GDS, which sign-off reads.

Vt step
=======

The Vt step runs on the routed, closed database and changes only the
threshold-voltage flavour of standard cells. Each swap replaces a cell by the
same cell in another flavour (SLVT, LVT or RVT), with the same footprint and
pins, so no wire, via, pin or placement changes and nothing is rerouted. The
step writes a new database, DEF, netlist and GDS, and its own sign-off
configuration holds every layer, the ports, the placement and the clock tree
to the closed database.

Timing is judged on the ECO's extracted parasitics, which stay exact after a
swap because the swapped cell drives and loads the same wires. The ECO's
final stage and sign-off extract with the same tool, rules and via
resistances, and on r14 their files were equal byte for byte, so the step
starts as soon as the ECO ends, beside the ECO's sign-off run. Both modes are
timed at SS and FF. These cells keep their flavour:

* every cell on a clock net (tree buffers, clock gates, registers),
* taps, fill, decap and the SRAMs,
* every cell with less than 60 ps of setup slack at SS.

SLVT cells go to LVT first, because that removes most of a cell's leakage for
the smallest delay increase, and LVT cells then go on to RVT. Cells are taken in falling order of setup slack, in batches
of 4,000, and slack is measured again before every batch. A batch is kept only
if functional setup at SS keeps its starting value, every other setup and hold
check stays at or above the lower of its starting value and zero, no total
negative slack grows and no count of setup, hold, slew or capacitance
violations rises. A batch that fails is undone and tried again in halves,
down to parts of 1,000 cells, and a failing part smaller than that keeps
its flavour. Each tried half costs a timing update of both modes at both
corners, and on r14's ECO database a batch of 4,000 that was halved down to
125 cells took 22 minutes.

The step stops at SLVT 20% and RVT 65% of the standard cells, five points
inside the SLVT limit and 30 points above the RVT one. An open-ended step on
r14's ECO database, which went on while any batch was kept, had swapped
23,561 cells and was still running after 85 minutes, with the batches' worst
setup slack down to 62 ps. The standard cells leak 0.32 mW of the block's
1.35 mW at TT there, so the swaps past these stops save a small part of
that. The figures below are release 1.0's.

======================================  ================  ================
figure (r08 after the ECO)              before            after
======================================  ================  ================
SLVT cells                              30.66%            19.09%
LVT cells                               8.17%             19.73%
RVT cells                               61.17%            61.17%
TT leakage                              1.408 mW          1.304 mW
TT leakage of standard cells            0.377 mW          0.273 mW
setup at SS, func                       +31.5 ps          +31.5 ps
setup at SS, shift                      +1,518.1 ps       +1,516.4 ps
hold at FF, func and shift              +6.3 ps           +6.3 ps
======================================  ================  ================

The step swapped 12,000 cells from SLVT to LVT in 11 minutes, on the ECO's
database and the parasitics of its sign-off run. The cell shares come from
the project's Vt script and the leakage from its leakage script, both on
the databases before and after the step. The SRAMs' leakage (1.031 mW, from
their typical-only views) is an estimate and cannot change.

Release 1.2
===========

Release 1.2 adds one register bit, ``ERROR[3]`` (``capacity``), which the
Interface document specifies, and is a new layout from its own RTL. In the
core register bank the flag is one more bit of ``error_flags``, and the NMS
unit gives its set term ``capacity_lost`` (decide state, neither
``hit_any`` nor ``free_found``). The same flag was also built as a
metal-only ECO of release 1.1's hand-off database on the spare cells. Its
patches and scripts are kept in ``eco/`` and run at commit 7220d74, and
release 1.2 does not use them.

Power
=====

Sign-off reports ``power_mw`` at SS on its simulated workload (the bench's
``workload`` run on the final netlist) as the power of the block's instances
plus the SRAM estimate of the requirements, 29.0 mW, which it adds as a
constant. ``power_mw`` must not exceed 65.0 mW. Release 1.0 gave 72.71 mW
on its Vt step database, of which the instances took 43.71 mW.

The project's power script (``make measure-power``) splits the instances'
power by group from the same activity, at SS or TT. The r10 record gives the
split of release 1.0, and the r12 record the split of the release 1.1 changes
on r12's routed database, where sign-off gave 52.14 mW before the Vt step.
The SRAM figures rest on the kit's typical-only views and are estimates.
``make signoff`` holds sign-off's ``power_mw`` on the Vt step's database to
65.0 mW.

An SRAM's clock pin draws 1.345 pJ at every clock edge, 2.85 mW at the
``clk_core`` rate, whether or not the cycle accesses the macro, and the eight
of them took 22.82 mW of release 1.0's 43.71 mW. The SRAM clock gates remove
the edges of idle cycles. Each saves about (1 - access share) x 2.85 mW,
where the access share is the duty of the macro's ``ce_in`` on the workload.

===============================  ============  ==============
SRAM                             access share  saving, mW
===============================  ============  ==============
feature store                    21.6%         2.23
NMS                              6.6%          2.66
tile store, each of four         2.3%          2.78
weight store 0 (stage one)       14.1%         2.45
weight store 1 (stage two)       65.0%         1.00
total                                          19.48
===============================  ============  ==============

The budget below sets each group of release 1.0 against the target. The
clock network covers the port buffers, the trunk, the leaf buffers, the
clock gates and their copies and the delay buffers, and from this release
the SRAM clock gates.

==========================================  ============  ============  ============  ============
group, mW at SS                             release 1.0   budget        r12           release 1.1
==========================================  ============  ============  ============  ============
clock network                               9.60          9.0           7.86          7.49
register clock pins                         2.24          2.4           1.98          1.98
flops, other                                1.13          1.3           1.14          1.14
combinational logic                         6.71          7.2           7.64          6.98
SRAM clock pins                             22.82         3.6           3.32          3.32
SRAMs, other                                1.04          1.1           1.04          1.04
SRAM views of sign-off                      0.18          0.2           0.17          0.16
SRAM estimate of the requirements           29.00         29.0          29.00         29.00
reserve                                                   11.2
``power_mw``                                72.71         65.0          52.14         51.11
==========================================  ============  ============  ============  ============

r12's combinational logic is over its budget line before any Vt step. Its
leakage at SS is 2.11 mW, against 1.49 mW after release 1.0's Vt step.
Release 1.1's column is r16's Vt step database, the one handed off
(``make measure-power`` at SS on the activity and SS parasitics of its
sign-off run, and sign-off's ``power_mw``): every group is within its
budget line, its combinational logic leaks 1.63 mW at SS, and the spare
cells draw 0.001 mW.

Sign-off reads its own copies of the SRAM views, whose read arc is
combinational, and charges 0.18 mW more than the kit's views for the read
outputs and their loads. That is the row of its own above.

The register clock gates leave little to gain on this workload. The 625
ungated flops whose output toggles at under 5% of the clock rate draw
0.60 mW at their clock pins, spread over 213 register groups, and the 795
gated flops whose enable is high over 60% of the time draw 0.50 mW. The
r10 record lists both.

Critical paths
==============

=================  ==========================================================================
path               design
=================  ==========================================================================
weight broadcast   address, SRAM read, word register, lane weight register: three cycles
operands           a staging register at the source and an operand register at the lane
accumulator        ``acc <= first ? product : acc + product`` in one cycle, product registered
sequencer          count, choice and count update in one cycle
tile read          SRAM output to the window registers through one 2:1 half select
IoU                eight stages: bounds, widths, carry-save products, two adds, margin alike
requantization     four stages: bias add, carry-save products, final add, shift and saturate
=================  ==========================================================================

The fakeram clock-to-output is 218 ps in its typical view, 240 ps with the 10%
derate, and its inputs need 50 ps of setup.
