===========================
Haweswater-FDP integration
===========================

Haweswater-FDP is delivered as one flat ASAP7 hard macro with eight SRAM
macros inside. It is placed between the ISP, which abuts its west edge, and
the NoC bridge to its east. The host port, both clocks, the resets and the
scan ports enter from the north. The design handed off is release 1.2, the
Vt step database (flow variant ``vt``) of run r23, which is one
``make signoff`` from a clean checkout of commit 3a40f57 (RTL commit
a81a35d). The figures below come from that database or from r23's sign-off
of the ECO database before it, unless they name another run. The ECO and the
Vt step change no macro, pin or outline, and every run since r06 placed the
macros and pins with the same scripts, so the floorplan figures of r06 stand.
Both sign-off runs of r23 (the ECO database and the Vt step database) ended
``SIGNOFF PASS``, every project check passed, and ``make release`` ended
``SIGNOFF PASS`` on the ECO database. Release 1.1 was the Vt step database of
r16, and release 1.0 the Vt step database of r08, repeated by
r09. Where a table compares releases, it gives the figures of each.

Outline
=======

==========================  ==========================================================
item                        value
==========================  ==========================================================
die (block outline)         248.67 x 165.78 um
origin                      lower-left corner of the die, (0, 0) in the LEF and the GDS
core                        2.16 um inside the die on every side, 244.35 x 161.46 um
abstract class              ``CLASS BLOCK``, no symmetry declared
orientation                 R0
layers                      signals on M1 to M7, supply on M8 and M9
==========================  ==========================================================

The block is placed in R0, so the pixel edge faces the ISP, the candidate edge
faces the NoC bridge and the host port faces north. A rotation by 90 degrees is
not possible, because the side pins are on M4 and the north pins on M5, each in
its preferred direction, and the M9 supply straps run north to south. The
abstract obstructs every metal layer from M1 to M9 over the whole outline, so
the top routes nothing across the block and reaches the signal pins at the
die edge only.

The SRAMs stand at fixed places inside the block (r06, lower-left corners in
um from the block origin). Each keeps orientation R0 or MY, because its pins
are on one vertical edge on M4.

===============================  ================  ===========  ==================
instance                         master            orientation  lower-left corner
===============================  ================  ===========  ==================
``u_tile_store/u_ram0/u_ram``    fakeram_256x64    MY           20.160, 101.664
``u_tile_store/u_ram1/u_ram``    fakeram_256x64    MY           20.160, 59.616
``u_tile_store/u_ram2/u_ram``    fakeram_256x64    R0           56.880, 101.664
``u_tile_store/u_ram3/u_ram``    fakeram_256x64    R0           56.880, 59.616
``u_weight_store/u_ram0/u_ram``  fakeram_256x128   R0           126.710, 59.616
``u_weight_store/u_ram1/u_ram``  fakeram_256x128   MY           143.430, 59.616
``u_feature_store/u_ram/u_ram``  fakeram7_64x256   R0           213.260, 96.864
``u_nms/u_ram/u_ram``            fakeram7_128x64   R0           229.790, 75.216
===============================  ================  ===========  ==================

Run r06 leaves one M4 pitch between stacked memories, so the M4 spacing miss
of r04 between the stacked tile memories is gone. Detailed routing of r06
ended clean after five passes, and the routing, drc and lvs checks of its
sign-off pass, as they do in r23. The block holds 103,732 standard cells in
r23 (taps, fill and decap left out; 103,751 in r08), at a utilization of
56.63% (56.71% in r08).

Pin map
=======

Every signal pin lies on the die edge. Pins on the west and east edges are
M4 shapes 0.288 um deep and 0.024 um wide, and pins on the north edge are M5
shapes of the same size turned upright. Pin centres lie on the 0.048 um track
grid of M4 and M5, offset 0.012 um from the origin, and neighbouring pins are
at least 0.48 um apart. The south edge has no pins. Coordinates are pin
centres in um along the edge, measured from the origin. They were read from
r06's database and are the same in r04, since both runs placed the pins with
the same script.

========================  =====  =====  ===================  ==============================================
group                     edge   layer  span along the edge  order from the low end
========================  =====  =====  ===================  ==============================================
pixel stream ``pix_*``    west   M4     y 13.260 to 96.156   ``pix_tvalid``, ``pix_tready``, ``pix_tuser``,
                                                             ``pix_tlast``, ``pix_tdata[0]`` to ``[63]``
candidates ``cand_*``     east   M4     y 4.956 to 49.740    ``cand_tvalid``, ``cand_tready``,
                                                             ``cand_tlast``, ``cand_tdata[0]`` to ``[63]``
host port ``csr_*``       north  M5     x 7.740 to 99.468    write address, write data and strobes, write
                                                             response, read address, read data and
                                                             response, ``csr_irq``
clocks and resets         north  M5     x 109.404 to         see the table below
                                        129.324
scan chains               north  M5     x 7.260 to 241.404   one ``scan_in``, ``scan_out`` pair per chain
========================  =====  =====  ===================  ==============================================

Within the host port each channel keeps the AXI4-Lite order of valid, ready,
then its buses (``csr_awvalid``, ``csr_awready``, ``csr_awaddr``, then
``csr_wvalid``, ``csr_wready``, ``csr_wdata``, ``csr_wstrb`` and so on). Every
bus runs from bit 0 at the low end of its span (south on the west and east
edges, west on the north edge) to its top bit.

The clock, reset and test-control pins stand together near the middle of the
north edge.

==============  ========
pin             x (um)
==============  ========
``clk_ctrl``    109.404
``rst_ctrl_n``  113.388
``scan_mode``   117.564
``scan_en``     121.356
``rst_core_n``  125.340
``clk_core``    129.324
==============  ========

Each scan pair stands above its own chain, one pair in every sixteenth of the
die width, so chains 0 to 5 fall among the host port pins and chain 7 among
the clock and reset pins.

=====  ========  ============  =============
chain  clock     scan_in x     scan_out x
=====  ========  ============  =============
0      clk_ctrl  7.260         8.268
1      clk_core  22.812        23.820
2      clk_core  38.364        39.372
3      clk_core  53.964        54.924
4      clk_core  69.564        70.524
5      clk_core  85.212        86.172
6      clk_core  100.524       101.532
7      clk_core  116.076       117.084
8      clk_core  131.628       132.588
9      clk_core  147.132       148.140
10     clk_core  162.684       163.692
11     clk_core  178.236       179.244
12     clk_core  193.788       194.796
13     clk_core  209.292       210.300
14     clk_core  224.844       225.852
15     clk_core  240.396       241.404
=====  ========  ============  =============

Clocks
======

==========  =======================  ===================  ============================
clock       functional period        scan shift period    domain
==========  =======================  ===================  ============================
clk_core    943 ps (1.06 GHz)        10 ns                pixel and candidate streams,
                                                          the array, scan chains 1 to 15
clk_ctrl    1,886 ps                 10 ns                host port, scan chain 0
==========  =======================  ===================  ============================

Both clocks must come from one root in the SoC clock controller, synchronous
and with rising edges aligned, ``clk_ctrl`` at exactly half the rate of
``clk_core``. Paths between the two domains are timed as single-cycle 943 ps
paths and have no synchronizer. The Specification limits the difference of
the two clocks' mean insertion delays to 30 ps, and any offset between the
edges at the two clock ports adds to that difference, so the top must deliver
the two ports edge-aligned. Its allowance for an offset between the ports is
not set and is open. The constraints use 28 ps of setup and 8 ps of hold
uncertainty and a 5% derate on cells and nets. Note that the sign-off limits
carry the control period as 1.887 ns, while the constraints define it at
exactly twice the core period.

Each clock port drives a ``BUFx12f`` placed just inside the north edge, which
is the root of that clock's tree. The port budgets assume a
``BUFx4_ASAP7_75t_R`` driving every input, the clock ports included. The top's
clock driver must therefore give a slew at the clock ports no slower than that
driver's.

In r06's routed database the tree builder had moved the ``clk_core`` port
buffer 83 um from its pin to the root of the trunk, which left the port's own
driver on that wire with 83.4 ps of slew at TT. The post-route ECO put both
port buffers back inside their pins and routed the design again, and the flow
now places them there after the tree is built. One trunk pin of r06e then saw
63.7 ps at TT behind a driver that the tree stage had sized on estimated
wires, so the ECO now gives every clock driver whose loads see more than 50 ps
at SS on the extracted wires the next stronger buffer. In release 1.1 (r16)
it strengthened three trunk drivers (eight in r08). That count is release
1.1's and was not measured again for release 1.2. In r23 every tree pin stays
within the Specification's 60 ps at TT.

=====================================================  ========  ========  ============================
check (r23 after the Vt step, routed)                  figure    limit     source
=====================================================  ========  ========  ============================
registers on port paths, from the clock mean           20.7 ps   47.2 ps   sign-off
slew at the register clock pins, TT                    36.4 ps   60 ps     sign-off
slew at every tree pin, TT                             43.3 ps   60 ps     project's clock report,
                                                                           worst at
                                                                           ``u_weight_store/u_ram0/u_gate/u_icg/GCLK``
=====================================================  ========  ========  ============================

In r08 (release 1.0) the same checks gave 13.4 ps, 39.4 ps and 57.1 ps.

Insertion delay
---------------

The figures below come from the project's clock report on r23's Vt step
database with the extracted parasitics of its sign-off run, in the functional mode. Arrivals are
late arrivals with the 5% derate. The range covers every clock pin of the
tree, the clock-gate inputs included, while the mean and the skew cover the
register and SRAM clock pins. At TT only the mean and the skew are given.

==========  ======  ====================  ===============  ==========
clock       corner  insertion delay (ps)  mean (ps)        skew (ps)
==========  ======  ====================  ===============  ==========
clk_core    SS      200.8 to 274.8        251.6            49.4
clk_ctrl    SS      203.8 to 266.7        258.6            22.9
clk_core    FF      129.8 to 175.4        161.4            30.8
clk_ctrl    FF      135.6 to 176.0        168.9            20.4
clk_core    TT                            192.6            37.4
clk_ctrl    TT                            199.3            20.8
==========  ======  ====================  ===============  ==========

The means differ by 7.0 ps at SS and 7.6 ps at FF, against the
Specification's 30 ps. The figures are the same in the ``shift`` mode. The
skew of ``clk_core`` at SS lies 10.6 ps inside the Specification's 60 ps.
The latest pin is the NMS SRAM's clock behind its clock gate (274.8 ps). The
eight SRAM clock pins lie between 253.7 and 274.8 ps and the registers
between 225.4 and 269.8 ps. Release 1.0 (r08) had 41.1 ps, with ``clk_core``
from 214.6 to 287.6 ps at SS.

For balancing, the top takes the mean as the block's latency behind each
clock port. The port budgets count from the mean arrival at the registers,
and the Liberty views carry the insertion delay on each clock pin as minimum
and maximum clock-tree path arcs.

Port budgets
============

The budgets below are the Specification's, as given in the sign-off limits and
set in the functional constraints. Delays are in ps and give the share of the
cycle that is spent outside the block, as maximum and minimum. The block was
closed with a ``BUFx4_ASAP7_75t_R`` driving every input and with the load
shown on every output.

====================  ======================================  ========  ========  ========  =========
interface             ports                                   clock     input     output    load (fF)
====================  ======================================  ========  ========  ========  =========
pixel stream          ``pix_*``                               clk_core  380, 0    380, 0    5
candidate stream      ``cand_*``                              clk_core  470, 0    470, 0    10
host port             ``csr_*``                               clk_ctrl  950, 0    950, 0    5
core reset            ``rst_core_n``                          clk_core  380, 0
control reset         ``rst_ctrl_n``                          clk_ctrl  380, 0
test, chains 1 to 15  ``scan_en``, ``scan_mode``,             clk_core  380, 0    470, 0    5
                      ``scan_in[15:1]``, ``scan_out[15:1]``
test, chain 0         ``scan_in[0]``, ``scan_out[0]``         clk_ctrl  380, 0    470, 0    5
====================  ======================================  ========  ========  ========  =========

The pixel budget leaves the least time outside the block because the ISP
abuts it, and the candidate budget allows for the longer way to the NoC
bridge. In the
functional mode ``scan_en`` and ``scan_mode`` are held low. In the scan shift
mode both clocks run at 10 ns and every port has 4,000 ps (40% of the shift
period) outside the block, on the clock of its own domain.

Every delay counts from the mean clock arrival at the block's registers. The
constraints set each one against the register whose clock arrives nearest the
mean of its clock at every corner (``at_mean_arrival``), so each budget is
the time that the top may spend between that mean clock arrival and the
block's pin.
Registers on port paths must lie within 47.2 ps of that mean (5% of the core
period), a limit of the Specification, and in r23's sign-off they lie at most
20.7 ps from it in the functional mode (13.4 ps in r08). The project's constraint files source ``/opt/signoff/sdc.tcl`` of the
installed ``signoff`` command, which defines ``at_mean_arrival``. The SDC
views are written with those references resolved to register clock pins, so
a top-level timer reads them without that file.

With these budgets the sign-off of r23's Vt step database gives the worst
slacks below, on extracted parasitics, beside those of the Vt step databases
of release 1.1 (r16) and release 1.0 (r08). Slacks are in ps.

=====================  ======  ===========  ===========  ===========
check                  corner  r23 (1.2)    r16 (1.1)    r08 (1.0)
=====================  ======  ===========  ===========  ===========
setup, func            SS      +32.0        +29.3        +31.5
hold, func             FF      +8.7         +5.2         +6.3
hold, func             SS      +28.2        +35.2        +33.7
hold, func             TT      +17.5        +18.8        +19.5
setup, scan shift      SS      +1,482.2     +1,498.2     +1,516.4
=====================  ======  ===========  ===========  ===========

In r23 the worst hold path at FF ends at a data input of a tile store SRAM
(``u_tile_store/u_ram0/u_ram/wd_in[51]``), so its slack is an estimate (see
Estimates).

The port paths' own hold slack at FF, from the project's port script
(``make measure-ports``) on r23's Vt step database and its sign-off run's FF
parasitics, in the functional mode, is given below. Release 1.1's (r16's Vt
step database) and release 1.0's (r09's Vt step database) follow in
brackets, in that order, and the last column names r23's worst input path. A
top's flat timing read input paths 4 to 6 ps worse than the block alone, so
the input column is the one to watch; the post-route ECO repairs hold on port
paths with 6 ps more margin than on other paths for that reason.

==========  ======================  ======================  ==============================
ports       input to                register to             worst input path
            register (ps)           output (ps)
==========  ======================  ======================  ==============================
``pix_*``   +17.5 (+15.7, +13.1)    +72.2 (+91.0, +87.1)    ``pix_tdata[45]``
``cand_*``  +16.8 (+19.9, +15.5)    +59.1 (+63.3, +57.1)    ``cand_tready``
``csr_*``   +10.1 (+14.1, +8.5)     +48.1 (+57.7, +63.9)    ``csr_awaddr[2]``
``scan_*``  +12.1 (+13.3, +11.0)    +53.0 (+52.5, +55.5)    ``scan_in[0]``
resets      +24.8 (+18.3, +15.7)    n/a                     ``rst_ctrl_n``
==========  ======================  ======================  ==============================

Resets
======

``rst_core_n`` and ``rst_ctrl_n`` are active low and belong to ``clk_core``
and ``clk_ctrl`` respectively. Each pin passes through a two-flop synchronizer
in its own domain, after which every register resets synchronously. The
clock of a reset's domain must therefore run while the reset is asserted. The
pins are timed as inputs of their own clock with the budget above.

==============  ======================================  ===============================================
reset           clears                                  keeps
==============  ======================================  ===============================================
rst_core_n      every core pipeline, the candidate      the SRAM contents, including the weights
                queue, the kept list, the error flags
                and the core registers
rst_ctrl_n      the AXI4-Lite slave, the weight         the core, which keeps running with its
                staging registers, the interrupt        thresholds, shifts and weights
                enable and status
==============  ======================================  ===============================================

Each reset must be held low for at least four ``clk_core`` cycles, which is
two ``clk_ctrl`` cycles. Either reset can be asserted alone. While the core is
in reset ``pix_tready`` and ``cand_tvalid`` are low and the host port answers
accesses to core registers with SLVERR. While the control side is in reset
the host port's ready signals are low. The edge at which each port stops and
resumes is given in the Interface document, Resets at the ports. In
``scan_mode`` the synchronizers are bypassed and the reset pins act directly.

Supplies
========

The block has one supply domain, with VDD and VSS. The standard cells and the
eight SRAMs connect to the same two nets, and the block has no other supply
pin. The supply pins are the M9 straps of the block's grid, which run north to
south over the core height (y 2.151 to 163.629 um). Each strap is 1.6 um wide,
and each net has one strap every 10.8 um, 23 of each, centred on the core so
that the outer straps stand within 3 um of both core edges. In r06 the VSS
straps are centred at x = 3.135 + 10.8k um and the VDD straps at
x = 6.335 + 10.8k um, for k = 0 to 22. The top connects to every one of them.

========  ===================  ==========  ========================================
layer     width (um)           pitch (um)  role
========  ===================  ==========  ========================================
M1, M2    0.018                every row   standard-cell rails
M5        0.12                 5.4         vertical, crosses the SRAMs' M4 supply pins
M6        0.288                5.4         horizontal
M7        0.544                10.8        vertical
M8        1.6                  10.8        horizontal
M9        1.6                  10.8        vertical, the supply pins
========  ===================  ==========  ========================================

Static IR drop
--------------

The Specification limits the static drop to 2% per rail (12.6 mV) at SS,
measured from the block's M9 pins to the cells. The analysis takes the
activity from a bench run without cell delays, so glitch power is left out,
and the following SRAM powers, which are estimates.

=================  =========  ==========================  ==========
master             instances  unit                        power
=================  =========  ==========================  ==========
fakeram_256x64     4          tile store                  3 mW each
fakeram_256x128    2          weight store                5 mW each
fakeram7_64x256    1          feature store               5 mW
fakeram7_128x64    1          kept list of the NMS unit   2 mW
=================  =========  ==========================  ==========

In a hierarchy the drops of the levels add, so the IR limit is shared out
between them. The block takes 2% for its own grid, from its M9 pins down. The
top must hold its own drop to the block's M9 pins within the chip's total
budget less that 2%. The chip's total is set at the top and is not known
here.

============================================  ===============  ===============  ===========================
grid                                          VDD drop         VSS drop         source
============================================  ===============  ===============  ===========================
r23, mesh at 10.8 um centred on the core      0.55% (3.5 mV)   0.62% (3.9 mV)   sign-off, at the NMS SRAM
r16, mesh at 10.8 um centred on the core      0.61% (3.9 mV)   0.71% (4.4 mV)   sign-off, at a trunk buffer
r08, mesh at 10.8 um centred on the core      1.15% (7.2 mV)   1.29% (8.1 mV)   sign-off, at the NMS SRAM
r04, grid at 21.6 um above M6                 2.81% (17.7 mV)  not read         sign-off, at the NMS SRAM
============================================  ===============  ===============  ===========================

The r23, r16 and r08 figures are the drops of the block's own grid, from its
M9 pins down, and stay within the 2% that the block takes. In r23 the worst
drop of both rails lies at the NMS SRAM (``u_nms/u_ram/u_ram``, at x 238.15 um
and y 85.63 um on VSS or 86.02 um on VDD). These drops rest on the estimated
SRAM powers above and are estimates. At the 21.6 um pitch of r04 the
last M8 and M9 straps stopped 20 um short of the east edge (the
Specification, Power grid).

Vt mix and leakage
==================

At hand-off at most 25% of the cells may be SLVT and at least 35% must be
RVT. The mix is reached by a Vt step on the closed, routed database
(``make vt-step``), which exchanges cells for others of the same footprint and
touches no port, pin, wire, placement or clock tree. Its own sign-off
configuration holds these frozen, so the outline, pin map and clock figures
in this document stand after it.

The step ran on r23's ECO database. Its own sign-off run found no change
to ports, pins, pin order, outline, placement, clock tree, logic or any metal
and via layer, and ended ``SIGNOFF PASS``. The cell shares come from the
step's own count before it and from the project's Vt script after it, and
the leakage from the project's leakage script. Cells counted are the
standard cells without taps, fill and decap. The step stops once SLVT is at
most 20% and RVT at least 65% (the Specification, Vt step).

=======================================  =================  ==================  =================  ==================  ==================
figure                                   r23, ECO database  r23, after the      r16, ECO database  r16, after the      r08, after the
                                                            Vt step (1.2)                          Vt step (1.1)       Vt step (1.0)
=======================================  =================  ==================  =================  ==================  ==================
cells counted                            103,732            103,732             102,272            102,272             103,751
SLVT share of cells                      28.79%             17.71%              27.81%             19.98%              19.09%
LVT share of cells                       9.03%              16.74%              8.55%              12.46%              19.73%
RVT share of cells                       62.18%             65.55%              63.64%             67.55%              61.17%
leakage at TT                            1.3655 mW          1.2629 mW           1.355 mW           1.283 mW            1.304 mW
leakage at TT, standard cells            0.3343 mW          0.2317 mW           0.324 mW           0.252 mW            0.273 mW
leakage at TT, SRAMs                     1.0312 mW          1.0312 mW           1.031 mW           1.031 mW            1.031 mW
setup at SS, func (sign-off)             +32.0 ps           +32.0 ps            +29.3 ps           +29.3 ps            +31.5 ps
hold at FF, func (sign-off)              +7.4 ps            +8.7 ps (estimate)  +5.2 ps            +5.2 ps             +6.3 ps
=======================================  =================  ==================  =================  ==================  ==================

Release 1.2
===========

Release 1.2 is a new layout, made and signed off by run r23, with release
1.1's outline, pins, flow and SRAM places, so every mask is made again.

=====================  ==============================  ===============================================
item                   release 1.1                     release 1.2
=====================  ==============================  ===============================================
``ERROR`` (0x00C)      bits 2 to 0                     bit 3 added, ``capacity``, W1C, cleared by the
                                                       core reset, raises ``IRQ_STATUS[1]``
scan flops             13,862 on 16 chains             13,860 on 16 chains (chain 0 with 236
                                                       ``clk_ctrl`` flops, chains 1 to 15 with 908 or
                                                       909 ``clk_core`` flops), with ``ERROR[3]``
                                                       (``u_core_regs/error_flags[3]``) on chain 6,
                                                       which has 908 flops
spare cells            525 free                        525 free
rates at 24 lanes      78.14 cycles a window           70.27 and 1,145.68 cycles (bench ``workload``),
                       position, 1,327.5 a crop        since a job starts its next group while the
                                                       previous group's sums drain
masks                  all                             all
=====================  ==============================  ===============================================

The Interface document gives the flag's behaviour, and the pixel port's
frame gating and the weight write's answer against a core reset as release
1.2 has them.

Spare cells
===========

The block carries 35 groups of spare cells for metal-only fixes, one group
on each cell of a 7 x 5 grid over the core. Each group holds two ``INVx2``,
a ``BUFx2``, a ``BUFx4f``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI21x1``,
an ``OAI21x1``, two ``AOI22x1`` (a 2:1 mux with an inverter), an ``XOR2x1``
and two ``DFFHQNx1``, all RVT, and a ``TIELO`` that ties every input of the
group low. The cells are named ``spare_ROW_COLUMN_N`` and the tie
``spare_ROW_COLUMN_tie``, with row 0 at the south edge and column 0 at the
west. An unused spare flop is on no scan chain, and its clock pin is tied
low with its other inputs. A fix disconnects the inputs it needs from the
tie net and routes to them.

Every spare cell is free in release 1.2:

==============  ======  ====  ====
cell            cells   used  left
==============  ======  ====  ====
``INVx2``       70      0     70
``BUFx2``       35      0     35
``BUFx4f``      35      0     35
``NAND2x1``     70      0     70
``NOR2x1``      70      0     70
``AOI21x1``     35      0     35
``OAI21x1``     35      0     35
``AOI22x1``     70      0     70
``XOR2x1``      35      0     35
``DFFHQNx1``    70      0     70
==============  ======  ====  ====

The group table is the output of ``make spare-list`` on release 1.2's
placed database (r23). Coordinates are the centre and the bounding box of
each group, from the die's lower-left corner. The nearest unit is the unit
of the closest logic cell.

==========  ========  ========  ==============================  ======================
group       x (um)    y (um)    bounding box (um)               nearest unit
==========  ========  ========  ==============================  ======================
spare_0_0      21.84     18.50   20.14  18.09 to  23.54  18.90  ``u_pix_in``
spare_0_1      57.08     18.23   55.30  17.28 to  58.86  19.17  ``u_mac_array``
spare_0_2      91.64     18.50   89.64  17.82 to  93.64  19.17  ``u_mac_array``
spare_0_3     126.50     18.63  124.85  18.09 to 128.14  19.17  ``u_mac_array``
spare_0_4     161.41     18.77  159.73  18.09 to 163.08  19.44  ``u_mac_array``
spare_0_5     196.29     18.63  194.51  18.09 to 198.07  19.17  ``u_mac_array``
spare_0_6     231.42     18.50  229.66  17.55 to 233.17  19.44  ``u_nms``
spare_1_0      21.68     50.62   19.76  50.22 to  23.60  51.03  ``u_resample``
spare_1_1      56.67     50.76   54.54  49.95 to  58.81  51.57  ``u_resample``
spare_1_2      91.77     50.76   89.80  50.22 to  93.74  51.30  ``u_mac_array``
spare_1_3     126.71     51.03  124.74  50.22 to 128.68  51.84  ``u_mac_array``
spare_1_4     161.41     50.90  159.35  50.22 to 163.46  51.57  ``u_mac_array``
spare_1_5     196.53     50.76  194.62  50.22 to 198.45  51.30  ``u_mac_array``
spare_1_6     231.58     50.62  229.55  49.95 to 233.60  51.30  ``u_nms``
spare_2_0      16.15     83.03   14.42  82.35 to  17.87  83.70  ``u_pix_in``
spare_2_1      53.84     83.16   53.08  81.81 to  54.59  84.51  ``u_resample``
spare_2_2      91.61     83.03   89.75  82.35 to  93.47  83.70  ``u_mac_array``
spare_2_3     123.88     83.16  123.34  81.81 to 124.42  84.51  ``u_weight_store``
spare_2_4     166.40     83.30  164.38  82.62 to 168.43  83.97  ``u_feature_store``
spare_2_5     196.37     83.30  194.35  82.62 to 198.40  83.97  ``u_feature_store``
spare_2_6     225.69     83.16  223.88  82.35 to 227.50  83.97  ``u_feature_store``
spare_3_0      16.12    115.56   14.36 114.75 to  17.87 116.37  ``u_resample``
spare_3_1      53.73    115.69   52.87 114.48 to  54.59 116.91  ``u_tile_store``
spare_3_2      91.72    115.56   89.69 115.29 to  93.74 115.83  ``u_crop``
spare_3_3     123.55    115.56  122.69 114.21 to 124.42 116.91  ``u_core_regs``
spare_3_4     166.59    115.56  164.32 115.02 to 168.86 116.10  ``u_feature_store``
spare_3_5     196.13    115.69  194.24 115.29 to 198.02 116.10  ``u_feature_store``
spare_3_6     209.30    115.56  207.63 114.75 to 210.98 116.37  ``u_feature_store``
spare_4_0      21.79    147.96   19.66 147.42 to  23.92 148.50  ``u_resample``
spare_4_1      56.78    147.69   54.70 147.42 to  58.86 147.96  ``u_crop``
spare_4_2      91.50    147.56   89.75 146.88 to  93.26 148.23  ``u_crop``
spare_4_3     126.63    147.56  124.58 146.88 to 128.68 148.23  ``u_box``
spare_4_4     161.41    147.69  159.25 147.15 to 163.57 148.23  ``u_feature_store``
spare_4_5     196.72    147.82  194.94 147.15 to 198.50 148.50  ``u_mac_array``
spare_4_6     231.15    147.82  229.34 147.15 to 232.96 148.50  ``u_box``
==========  ========  ========  ==============================  ======================

Hand-off views
==============

=====================================  ===============================================================
file                                   contents
=====================================  ===============================================================
``fdp.gds``                            the block's layout, with the SRAMs as empty cells
``fdp.lef``                            abstract with every signal pin, VDD and VSS as the M9 straps,
                                       and obstructions on M1 to M9 over the outline
``fdp.v``                              netlist without fill, decap and tap cells
``fdp_ss.lib``, ``fdp_ff.lib``         timing model of cell ``fdp`` in the functional mode at SS and
                                       at FF
``fdp_shift_ss.lib``,                  timing model of cell ``fdp`` in the scan shift mode at SS and
``fdp_shift_ff.lib``                   at FF
``fdp_ss.spef``, ``fdp_ff.spef``       extracted parasitics of every routed net
``fdp_func.sdc``, ``fdp_shift.sdc``    constraints of the functional and scan shift modes
``NOTES.txt``                          what each file holds, which figures are estimates, and the
                                       database and commit that the views come from
=====================================  ===============================================================

``make views`` writes all of them from the final database and its GDS into
``build/views`` (``VIEWS_ODB`` and ``VIEWS_DIR`` select others), and
``make signoff`` writes them from the Vt step's database, which it signs off.
The target fails on a database with an unrouted signal net, and on an
abstract, netlist or Liberty file that lacks a port or its arcs. The abstract,
the netlist and the parasitics are written in one session. Each Liberty
corner is then written in a session of its own, from that corner's cell
libraries and SPEF and the functional constraints with ``scan_en`` held at 0
and the clocks propagated. The constraints' driving cells are left out when
the model is written, because the model would otherwise add the port driver's
delay to every arc of the clock ports. The top therefore models its own
drivers. Each model gives VDD and VSS as power and ground pins with a voltage
map, and its cell area is the outline's. ASAP7 has one set of extraction
rules, so ``fdp_ff.spef`` is a copy of the SS extraction.

Each mode's SDC is written by OpenSTA from the project's constraints as they
apply at SS on the final database, so it needs no project script. Its port
delays count from a named register clock pin near the mean arrival of the
clock (``-reference_pin``), as the Port budgets section describes.

The functional mode uses ``fdp_ss.lib`` and ``fdp_ff.lib`` (libraries
``fdp_ss`` and ``fdp_ff``), and the scan shift mode uses ``fdp_shift_ss.lib``
and ``fdp_shift_ff.lib`` (libraries ``fdp_shift_ss`` and ``fdp_shift_ff``).
Every library holds the one cell ``fdp``.

The functional models have no arcs on these pins, which the top can leave
unconstrained in that mode: ``scan_en`` and ``scan_mode`` (held at 0), the
unread address bits ``csr_awaddr[1:0]`` and ``csr_araddr[1:0]`` and
``csr_wstrb``, and the constant outputs ``csr_bresp[0]`` and ``csr_rresp[0]``.

The shift models are written from ``fdp_shift.sdc`` with both clocks at
100 MHz and ``scan_mode`` held at 1, and with the case analysis on
``scan_en`` removed. With ``scan_en`` held at 1, OpenSTA passes no rising
edge through a clock gate, and a model written so keeps only 4 of the 16
``scan_in`` arcs and no ``scan_en`` arc. With the case analysis removed,
``scan_en`` has setup and hold arcs to both clocks, covering every scan flop
and clock gate, and every ``scan_in`` and ``scan_out`` pin has its arcs. The
shift models also give the functional ports arcs at 100 MHz, and, since the
reset synchronizers are bypassed in that mode, combinational arcs from
``rst_core_n`` and ``rst_ctrl_n`` to the ready and valid outputs and
``csr_irq``. ``scan_mode`` has no arcs in either mode and must be held at 0
in the functional mode and at 1 in the shift mode.

``make views-check`` reads every view back once: the LEF and each Liberty file
into OpenROAD (each Liberty in a session of its own), the netlist and both
SPEF files against the cell libraries, and the GDS into KLayout. It checks
the macro's size against the outline, the pins against the netlist's ports,
the supply pins on M9, the Liberty area, clock pins and arcs, that the FF
model's mean output delay is below 90% of the SS model's in each mode (a
model written while the slow corner was also loaded would carry the slow
delays), arcs on every ``scan_in``, ``scan_out`` and ``scan_en`` pin in the
shift models, the SPEF
design name and net names, and the GDS top cell, bounding box and layers. It fails
on any warning of the tools. It does not read the SDC files back.

The views of release 1.2 were written from r23's Vt step database by
``make views`` and read back by ``make views-check``, which passed (44
checks, with a GDS of 270 cells and 42 layers, both functional Liberty files
with 143 setup, 143 hold and 123 clock-to-output arcs and a mean output delay
of 270.7 ps at FF against 483.9 ps at SS, and both shift-mode files with 146
setup, 146 hold, 123 clock-to-output and 8 combinational arcs and a mean
output delay of 260.7 ps at FF against 468.4 ps at SS). The views of release
1.1 came from r16's Vt step database, and those of release 1.0 from r08's
(29 checks).

Estimates
---------

The kit's SRAMs have a typical view only and no layout, so every figure that
rests on them is an estimate:

* The timing of every path into or out of an SRAM, at every corner. The
  constraints cover it with a doubled derate (10%) on the SRAM cells.
* The slew limit at the SRAM clock pins (227 ps), which is the views' default.
* The power, the static IR drop and the SRAM share of the leakage, which use
  the estimated SRAM powers and the typical leakage.
* DRC and LVS inside the SRAM outlines, which see only the SRAMs' LEF pins and
  obstructions, since the GDS holds no SRAM layout.

The chip's own layout receives the SRAMs as empty cells as well.

Open items
==========

Nothing stands in the pending list of the sign-off configuration. The items
below are left for the chip team or were noted and not followed up.

=========================  ============================================================================
item                       state
=========================  ============================================================================
clock port offset          not set, set at the top from the insertion delays above
timing models              the functional models have no arcs on ``scan_en``, ``scan_mode``, the unread
                           address bits and the constant response bits
SRAM figures               estimates, from the typical-only views (see Estimates)
=========================  ============================================================================
