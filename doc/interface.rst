=========================
Haweswater-FDP interface
=========================

The block has a pixel input stream and a candidate output stream on
``clk_core``, an AXI4-Lite register port on ``clk_ctrl``, and scan ports. This
document gives what is seen at the ports and in the registers. The arithmetic
behind the records is in the Specification, sections Networks, Candidates and
boxes, and Non-maximum suppression.

Ports
=====

=============  =====  =====  ==========  ==================================================
port           dir    bits   clock       function
=============  =====  =====  ==========  ==================================================
clk_core       in     1                  core clock, 943 ps
clk_ctrl       in     1                  control clock, 1,886 ps, edge-aligned with clk_core
rst_core_n     in     1                  core reset, active low
rst_ctrl_n     in     1                  control reset, active low
pix_tvalid     in     1      clk_core    pixel stream valid
pix_tready     out    1      clk_core    pixel stream ready
pix_tdata      in     64     clk_core    eight pixels, or a descriptor
pix_tuser      in     1      clk_core    high on a descriptor beat
pix_tlast      in     1      clk_core    last beat of a tile
cand_tvalid    out    1      clk_core    record valid
cand_tready    in     1      clk_core    record ready
cand_tdata     out    64     clk_core    record
cand_tlast     out    1      clk_core    high on a frame-end record
csr_awvalid    in     1      clk_ctrl    AXI4-Lite write address
csr_awready    out    1      clk_ctrl
csr_awaddr     in     12     clk_ctrl    byte address, bits [1:0] ignored
csr_wvalid     in     1      clk_ctrl    AXI4-Lite write data
csr_wready     out    1      clk_ctrl
csr_wdata      in     32     clk_ctrl
csr_wstrb      in     4      clk_ctrl    ignored: every write writes the whole register
csr_bvalid     out    1      clk_ctrl    AXI4-Lite write response
csr_bready     in     1      clk_ctrl
csr_bresp      out    2      clk_ctrl    OKAY (0) or SLVERR (2)
csr_arvalid    in     1      clk_ctrl    AXI4-Lite read address
csr_arready    out    1      clk_ctrl
csr_araddr     in     12     clk_ctrl    byte address, bits [1:0] ignored
csr_rvalid     out    1      clk_ctrl    AXI4-Lite read data
csr_rready     in     1      clk_ctrl
csr_rdata      out    32     clk_ctrl
csr_rresp      out    2      clk_ctrl    OKAY (0) or SLVERR (2)
csr_irq        out    1      clk_ctrl    interrupt, active high level
scan_en        in     1                  scan shift enable, test enable of every clock gate
scan_mode      in     1                  test mode, bypasses the reset synchronizers
scan_in        in     16                 scan chain inputs
scan_out       out    16                 scan chain outputs
=============  =====  =====  ==========  ==================================================

In functional use ``scan_en`` and ``scan_mode`` are held low.

Pixel stream
============

Both streams follow AXI4-Stream: a beat transfers at a ``clk_core`` edge where
valid and ready are both high. A tile is one descriptor beat, then
``H * ceil(W/8)`` pixel beats in raster order, the last with ``pix_tlast`` high.
Pixel ``i`` of a beat is ``pix_tdata[8i+7:8i]``, unsigned luma.

Descriptor
----------

=======  =========  =================================================================
bits     field      meaning
=======  =========  =================================================================
15:0     step       source pixels per level pixel, unsigned Q4.12, at least 1.0 (4096)
26:16    ox         tile origin x in level coordinates
37:27    oy         tile origin y in level coordinates
46:38    width      source tile width minus one (1 to 512 pixels)
55:47    height     source tile height minus one (1 to 512 pixels)
58:56    level      pyramid level, copied to the records
62:59    frame      frame number, taken from the first tile of a frame
63       last       last tile of the frame
=======  =========  =================================================================

The tile's first source pixel is ``(floor(ox*step/4096), floor(oy*step/4096))``
in frame coordinates. A descriptor is malformed when the step is below 4096 or
when the source tile does not hold every sample of the 64x64 level tile and its
right and lower neighbour (Specification, Tile protocol). A malformed tile's
pixel beats are taken and discarded.

``pix_tready`` is low while the core is in reset and while both tile halves are
in use. It is also low after each beat with ``pix_tlast`` until the framing has
taken that beat, for one cycle after a pixel beat and about six after a
descriptor beat. A new frame's first descriptor waits with ``pix_tready`` low until the
previous frame's frame-end record has left, unless it cuts short the previous
frame's last tile (Specification, Frames). A pixel beat offered while the next
frame waits may be taken or held; either way it is discarded with the
``framing`` flag.

Candidate stream
================

Records leave at the end of each frame: the kept boxes in slot order, then one
frame-end record with ``cand_tlast`` high.

Detection record (``cand_tlast`` low):

=======  =======  ==============================================
bits     field    meaning
=======  =======  ==============================================
11:0     x0       left edge in frame pixels, inclusive
23:12    y0       top edge in frame pixels, inclusive
35:24    x1       right edge in frame pixels, exclusive
47:36    y1       bottom edge in frame pixels, exclusive
55:48    score    stage-two score, signed
58:56    level    pyramid level of the tile
62:59    frame    frame number
63       end      0
=======  =======  ==============================================

Frame-end record (``cand_tlast`` high):

=======  =======  ==============================================
bits     field    meaning
=======  =======  ==============================================
7:0      count    number of detection records of the frame, 0 to 128
58:8     zero
62:59    frame    frame number
63       end      1
=======  =======  ==============================================

``cand_tdata`` and ``cand_tlast`` hold while ``cand_tvalid`` is high and
``cand_tready`` low. A frame with no detection still sends its frame-end record.

Registers
=========

Addresses are byte addresses, 32 bits a register. Registers marked core live in
the ``clk_core`` domain and are reached through the core's register port; the
others live in the register bank on ``clk_ctrl``. An unmapped address reads 0
and ignores writes, with OKAY. A write to a read-only register is ignored, with
OKAY. An access to a core register while the core is in reset gets SLVERR,
writes nothing and reads 0 (Resets at the ports gives the edges).

=======  ============  ======  ======  ========================================================
addr     name          access  domain  contents
=======  ============  ======  ======  ========================================================
0x000    ID            RO      ctrl    0x46445031
0x004    LANES         RO      ctrl    the lane count
0x008    STATUS        RO      core    [0] idle: no tile, candidate or record in the block;
                                       [1] a frame is in progress. Bit 0 can read 1 between
                                       tiles and just before a frame's records are formed.
                                       The block has drained when ``STATUS`` reads 0x1
0x00C    ERROR         W1C     core    [0] desc, [1] length, [2] framing, [3] capacity
                                       (release 1.2)
0x010    FRAMES        RO      core    [15:0] frames ended since reset, wrapping
0x014    IRQ_ENABLE    RW      ctrl    [0] frame done, [1] error
0x018    IRQ_STATUS    W1C     ctrl    [0] frame done, [1] error
0x020    T1            RW      core    [7:0] stage-one score threshold, signed; reset 0
0x024    T2            RW      core    [7:0] stage-two score threshold, signed; reset 0
0x028    TIOU          RW      core    [7:0] IoU threshold, unsigned Q0.8; reset 0x80
0x030    SHIFT1        RW      core    [4:0] S1 conv1, [12:8] S1 conv2, [20:16] S1 head; reset 0
0x034    SHIFT2        RW      core    [4:0] S2 conv1, [12:8] S2 conv2, [20:16] S2 conv3,
                                       [28:24] S2 head; reset 0
0x040    WADDR         RW      ctrl    [8:0] weight word address; bit 8 selects the stage
0x044    WDATA0        RW      ctrl    weight word bits 31:0
0x048    WDATA1        RW      ctrl    weight word bits 63:32
0x04C    WDATA2        RW      ctrl    weight word bits 95:64
0x050    WDATA3        RW      ctrl    weight word bits 127:96
0x054    WCOMMIT       WO      core    any write stores ``WDATA`` at ``WADDR``, then ``WADDR``
                                       steps by one, from 511 to 0; reads 0
=======  ============  ======  ======  ========================================================

Unused bits read 0. ``csr_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not
zero. ``IRQ_STATUS[0]`` is set when a frame-end record leaves ``cand_*``, and
``IRQ_STATUS[1]`` at every error event, also when its ``ERROR`` bit is already
set. Thresholds and shifts read back the value last written, and the core uses
them from the next frame on.

``ERROR[3]`` (capacity) is added in release 1.2. It is set in the cycle in which
the NMS unit decides on a box that overlaps no kept box while all 128 slots of
the kept list are in use. Either that box or the lowest-scoring kept box is then
lost (Specification, Non-maximum suppression, step 3). A frame-end record with a
count of 128 does not tell whether boxes were lost, so software reads this flag
instead. The flag behaves like ``ERROR[2:0]``. Writing 1 to it clears it, a core
reset clears it, a control reset leaves it, and its setting raises
``IRQ_STATUS[1]``.

Write order and responses
-------------------------

The register bank serves one access at a time. When a write address and data
and a read address are all waiting at one edge, the write is served first. A
write is answered after both its address and data have arrived. The response to
a write of a core register (``ERROR``, ``T1`` to ``SHIFT2``, ``WCOMMIT``) is
OKAY only after the core has performed the write. If the core enters reset
before it does, the response is SLVERR, nothing is written, and ``WADDR`` does
not step.

Where requests meet
===================

=========================================  ====================================================
case                                       outcome
=========================================  ====================================================
weight write while the array reads that    the write takes the SRAM port for one cycle and the
SRAM                                       job that reads it waits one cycle. Which taps of a
                                           frame in progress see the new word is not defined;
                                           software loads weights while STATUS reads 0x1
threshold or shift write during a frame    read-back changes at once; the frame in progress
                                           keeps the values captured at its start
W1C write and a new error flag at one      the flag stays set
edge (ERROR, IRQ_STATUS)
feature SRAM port                          internal; fixed priority, no visible effect
new frame while the last frame's records   the first descriptor waits with ``pix_tready`` low.
wait                                       One that cuts short the last frame's last tile is
                                           taken and waits in the block
a box overlaps a kept box of equal score   the kept box stays, the new one is dropped
kept list full, new box overlaps none      it replaces the lowest-scoring slot (lowest index
                                           on a tie) if it scores higher, else it is dropped.
                                           Either way ``ERROR[3]`` is set
ERROR[3] set and a W1C write of it at one  the flag stays set
edge
core reset in the cycle in which ERROR[3]  the flag is cleared. The event still sets
is set                                     ``IRQ_STATUS[1]``, since a core reset does not
                                           clear the events held for the register bank
control reset while ERROR[3] is set        the flag stays set and reads back 1 in the first
                                           access after the reset. ``IRQ_STATUS`` is cleared
cand_tready held low                       records wait in order; the block stalls back to
                                           ``pix_tready``; nothing is lost
malformed, short or long tile              dropped, no window scored, ERROR flag set
=========================================  ====================================================

Resets at the ports
===================

Edges are counted from the first edge of the reset's own clock after the pin
changes (edge 1). Each reset must stay low for at least four ``clk_core`` cycles.

==================  =====================================================================
event               behaviour
==================  =====================================================================
rst_core_n falls    a beat can still transfer at edges 1 and 2; from edge 2 on
                    ``pix_tready`` and ``cand_tvalid`` are low. A core register access
                    accepted at edge 2 or later gets SLVERR, unless it is accepted in the
                    last ``clk_ctrl`` cycle before edge 2 of the rise. One accepted
                    before edge 2 gets OKAY only if the core has performed it
rst_core_n rises    the core leaves reset at edge 2. ``pix_tready`` is high from edge 2
                    on, so an offered beat transfers at edge 3. A core register access
                    accepted at edge 2 or later gets OKAY, and one accepted in the
                    ``clk_ctrl`` cycle before may get either
rst_ctrl_n falls    a transfer can still be accepted at ``clk_ctrl`` edges 1 and 2; from
                    edge 2 on ``csr_awready``, ``csr_wready`` and ``csr_arready`` are
                    low, and ``csr_bvalid``, ``csr_rvalid`` and ``csr_irq`` are low.
                    Transfers accepted before that get no response, and a core register
                    write among them may or may not be performed
rst_ctrl_n rises    the register bank leaves reset at edge 2 and accepts an address
                    offered at edge 3
==================  =====================================================================

An access counts from the later of its acceptance and the transfer of the
previous access's response.

A core reset clears the frame in progress, the candidate queue and the kept list
without emitting them. It keeps the weight SRAM contents. A control reset leaves
the core running with its thresholds, shifts and weights.

Throughput
==========

At 32 lanes the array scores a window position in at most 64 cycles and refines
a crop in at most 1,024, both scaling as 32/``LANES``. The figures hold over
back-to-back full 64x64 tiles with steps of 4.0 or less, where neither the input
nor the tile size limits the rate.

Mutation results
================

The sign-off mutant check leaves three survivors in its default draw, all in
control logic. None of them changes a record, a register value or a
response, and none can be told from the design at the ports and registers
above, so no bench run answers them. Sign-off sets aside two more (18 and 28)
as changes of an SRAM's pins while idle, of reads that are not used, or of
scan mode.

======  ==================================  ==================================================
mutant  change                              reason it cannot be seen
======  ==================================  ==================================================
99      the NMS search issues four more     An own entry compares the arriving box with
        own entries after every slot        itself and is left out of the result, so only the
        (``u_nms.issue_own``)               length of a pass changes. A search takes about 650
                                            cycles instead of 140, and a box that also clears
                                            slots about 1,300 instead of 280, more than the
                                            1,066 issue cycles of a crop at 24 lanes. A later
                                            stage-two result may then wait for the search,
                                            which delays the crop job but changes no record,
                                            and the bench's crop rate stays within its
                                            budget. The frame-end record can leave about 500
                                            cycles later for each pass after the last crop,
                                            and this document sets no bound on that delay.
103     window reads of the tile SRAMs      A window fetch in flight when the core reset takes
        enabled during the core reset       effect reads a tile SRAM once more. A read leaves
        (``u_tile_store.window_hit``)       the SRAM unchanged, it is not marked valid during
                                            the reset, and every later read replaces the SRAM
                                            output before that output is used.
106     the crop job's high bias register   The register also takes the scale and low-bias
        loaded with every parameter word    words of a channel pass. The high-bias word always
        of its job (``u_mac_array``         comes last of the three, the first of them loads
        ``.g_job[1]``)                      no earlier than the edge at which the previous
                                            group's sums move, and the next move comes after
                                            the third.
======  ==================================  ==================================================
