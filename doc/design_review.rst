=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. A second set
of cases came from a later reading of the plan. Each row gives the failing case,
its severity, the fix now in the Specification, and the bench run, assertion or
flow report that covers it. A cell reading "open" names a check that has not run
yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A tile has one passing window. Once the crop resampler takes it the queue
       is empty, so with a count of queued candidates only the sequencer issues
       window work and the crop starves until another candidate arrives; the last
       crop of a frame can hold up the frame end indefinitely.
     - serious
     - The candidate count covers a candidate from queue entry until its
       stage-two head result leaves the requantizer (Specification, Sequencer).
     - bench run ``edges`` (one candidate in the last tile of a frame, record
       and frame end within a stated bound)
   * - DR-2
     - Lane counts that force one or two channels a position (odd counts, 26,
       30, 34, 38) miss the crop rate; at 28 and 36 the spare cycles are fewer
       than the requantizer drain.
     - serious
     - ``LANES`` is 24, 32 or 40, always as eight channels times
       ``LANES/8`` positions, and a lane passes its sum to a result register so
       draining overlaps the next group. The Specification's cycle budget gives
       both rates at each of the three counts.
     - goals ``window_rate`` and ``crop_rate`` of the sign-off run, from the
       workload run's figures
   * - DR-3
     - A tile at x = 56 holds level columns 56 to 119; the last window starts at
       108 and an offset of +0.25 of 12 moves its right edge to 122, outside the
       held half.
     - serious
     - The stage-one box is clamped to the held tile before the crop reads it,
       in the Specification and the model, and the crop's right and lower
       neighbours are clamped at 63.
     - bench run ``edges`` (offsets that push boxes past every tile edge);
       model self-test
   * - DR-4
     - At 32 lanes a head group scores four windows; with seven candidates
       queued all four can pass into one free slot, and holding them stalls the
       shared requantizer that the crop needs, a deadlock.
     - serious
     - The sequencer reserves ``P`` slots before a head group's first tap and
       issues it only while queued plus reserved plus ``P`` is at most eight.
     - bench run ``workload`` (every window passes in its second frame); RTL
       assertion that the queue never overflows
   * - DR-5
     - The candidate count sits behind a clock gate whose enable comes from
       registers that reset to 0, so from a random start a synchronous reset
       never reaches it.
     - serious
     - Every clock-gate enable is ORed with its domain's synchronized reset.
     - bench resets from mid-traffic state and from random starts; gate-level
       runs from random and all-ones starts (sign-off gatesim on the
       synthesised and final netlists, passed in r04, r06 and r09)
   * - DR-6
     - With readies behind a two-flop synchronizer, a write can handshake after
       ``rst_ctrl_n`` falls while the bank is already in reset; after
       ``rst_core_n`` rises the bank can answer weight writes OKAY before the core
       has left reset.
     - serious
     - Each ready and the SLVERR select follow the synchronized reset of the
       logic behind them; the core's synchronized reset is exported to the bank.
       The Interface document gives the port behaviour in edges.
     - bench runs ``core_reset``, ``ctrl_reset`` and ``both_resets`` (each reset
       alone in mid-traffic, an access in the first cycle after it ends)
   * - DR-7
     - ``clk_ctrl`` samples every other core edge, so a one-cycle core event can
       be lost and a one-control-cycle strobe seen twice by the core.
     - serious
     - A phase flag from a toggle register: strobes act in the core only on a
       phase edge, and core events are held until one has passed.
     - bench run ``phases`` (events and strobes in each phase); RTL assertion of
       one action per strobe
   * - DR-8
     - IR drop judged at the typical corner, where the requirements set every
       target at SS; the drop in percent is 1.23 times the typical figure.
     - serious
     - IR drop is judged at SS with the stated macro powers, and the grid is
       sized for 12.6 mV a rail.
     - sign-off ``ir`` check at SS with the stated SRAM powers: r04 2.81%, a
       miss; r06 and r09, with the centred 10.8 um mesh, VDD 1.15% and VSS 1.29%
   * - DR-9
     - The outline used the macros' Liberty areas (7,365 um2) instead of their
       LEF footprints (7,535 um2).
     - minor
     - Corrected; the outline is recomputed from the first synthesis with the
       LEF sizes and the tap cells.
     - the project's floorplan check at the fixed outline (passes in CI and on
       r06 and r09)
   * - DR-10
     - The SRAM clock-to-output was quoted with derate at 218 ps, the raw value.
     - minor
     - 240 ps after the 10% derate of the typical-only view, and 50 ps setup.
     - placed timing at SS, then sign-off setup at SS with extracted
       parasitics (r06: +25.1 ps, r09: +31.5 ps)
   * - DR-11
     - The window registers and the feature SRAM feed every lane across 100 to
       120 um, which the plan did not count as long hops.
     - minor
     - All three operand paths have a staging register at the source and an
       operand register at the lane, aligned to the three-cycle weight pipeline.
     - placed timing at SS on those paths, then sign-off setup at SS with
       extracted parasitics (r06: +25.1 ps, r09: +31.5 ps)
   * - DR-12
     - A one-lane shift cannot feed the stride-2 layers of stage two.
     - minor
     - Each position selects its byte from a staged two-word window.
     - bench runs against the model
   * - DR-13
     - The window and crop rates do not hold for small tiles or coarse steps,
       where the input or the tile size limits them.
     - minor
     - Both are array rates over back-to-back 64x64 tiles with steps of 4 or
       less.
     - bench run ``workload``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - Tiles carried no start phase: at step 1.3125 the second tile starts at
       level x = 56, source x = 73.5, but a resampler starting at phase zero
       samples 73.0, half a pixel off across the tile.
     - serious
     - The tile's first source pixel is the integer part of origin times step
       and the start phase its fraction (Specification, Start phase); the model
       follows it.
     - model self-test (the 0 and 200 case gives 100); bench run ``traffic``
       with steps that are not whole numbers
   * - SR-2
     - Window and crop groups finishing a cycle apart would both move into the
       single result register, losing about 28 window sums.
     - serious
     - A full context moves to a result bank only when that bank is empty,
       and a job starts its next group before its move only when the move is
       certain by the edge at which the new group first writes the
       accumulators (group overlap review).
     - bench run ``traffic`` (jobs interleaved); RTL assertion that no tap adds
       into a full context
   * - SR-3
     - The plan did not say which of two overlapping boxes survives, nor what a
       full kept list does.
     - serious
     - Drop on an overlapping kept box of equal or higher score, else replace
       every overlapped box; when full, replace the lowest score (lowest index
       on a tie) only if higher (Specification, Non-maximum suppression).
     - model self-test; bench run ``workload`` (full kept list)
   * - SR-4
     - A weight write answered OKAY at the edge where the core's reset begins is
       then lost.
     - serious
     - A core-register write is answered OKAY only after the core performed it,
       and SLVERR if the core's reset comes first.
     - bench run ``both_resets`` (core reset in every cycle around a write,
       then read-back)
   * - SR-5
     - A control reset cleared the thresholds that the core keeps using.
     - serious
     - Thresholds and shifts live in the core domain, reset by ``rst_core_n``
       only; read-back comes from them, and each frame captures them at its
       start.
     - bench run ``ctrl_reset``

SRAM clock gating review
========================

The change that gates each SRAM's clock with its chip enable (Specification,
SRAM clock gates) was reviewed against the requirements and the changed
Specification in the same way. One fault was found. The cases below it were
worked through and gave no failing case. Their figures come from the kit's
Liberty at 40 ps input slew and 28 fF load (the SRAM clock pin and its wire),
and rest on the SRAMs' typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CG-1
     - The Resets section said that every clock gate opens in reset. With
       ``rst_core_n`` low and no access pending, ``ce`` of a tile SRAM is low and
       its gate gives no pulse, so a check written from that sentence fails on
       all eight SRAM gates.
     - minor
     - The sentence covers register clock gates, and names the SRAM gates as the
       exception (Specification, Resets).
     - bench runs ``core_reset`` and ``both_resets``
   * - CG-2
     - Not a fault. The gate's enable latch closes at the trunk leaf, one gate
       delay (about 51 ps at SS for ``ICGx4``) before the SRAM's clock, and the
       gate's setup (45.2 ps) replaces the SRAM's 50 ps, so each ``ce`` path
       loses about 44 ps.
     - none
     - Every ``ce`` is decoded from registers through shallow logic (the deepest
       is the NMS kept-list select). The flow repairs the clock-gating checks.
     - clock-gating slack at SS and FF in the sign-off timing run (open)
   * - CG-3
     - Not a fault. An ``ICGx4`` driving the SRAM clock pin gives 51.2 ps delay
       and 75.0 ps slew at SS and 50.7 ps slew at TT, against 49.2 ps and
       74.7 ps for the ``BUFx4f`` leaf it replaces, so arrivals move by about
       2 ps and the 60 ps slew limit at TT holds.
     - none
     - none needed
     - project clock report on the final layout (open)
   * - CG-4
     - Not a fault. The SRAM acts at an edge only when ``ce_in`` is high, and
       the gate passes exactly those edges, so reads, writes and read data are
       unchanged in every cycle. In the ``shift`` mode ``scan_en`` opens every
       gate, as the free-running clock did.
     - none
     - none needed
     - the nine bench runs, unchanged; sign-off equivalence and gate-level runs
       (open)

Release 1.2 review
==================

The plan for the capacity flag as a metal-only ECO of release 1.1 was reviewed against the requirements, the plan, the
Interface document and Specification as built, the RTL of the core register
bank, the NMS unit and the register bank, and the sign-off checks that judge
frozen databases, equivalence and ECOs. Five faults were found. The cases
worked through without a fault were the set condition (the decide state
lasts one cycle, and with neither ``hit_any`` nor ``free_found`` it is
exactly a full list and a box that overlaps no kept box), the priority of a
set over a W1C clear, each reset alone, the interrupt path shared with
``ERROR[2:0]``, and the spare cells left in the two groups nearest the logic.
The ECO, and the runs named below, stand at commit 7220d74. Release 1.2 is
now a new layout that carries the flag in its RTL (Specification, Release
1.2), so these rows do not apply to it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - A first draft edited ``rtl/``, ``tb/`` and ``tests/cases`` in place.
       The levels ``fdp`` and ``fdp_vt`` name the current sources, so the
       rebuilt release 1.1 databases would be judged against the new RTL and
       bench: ``rtl`` finds no register for ``ERROR[3]`` and the read data and
       error event differ, and ``gatesim`` reads ``ERROR[3]`` as 0 in the
       capacity case. Neither level could pass.
     - serious
     - ``rtl/``, ``tb/``, ``tests/``, ``model/`` and the flow stay as released
       in 1.1. The RTL, model, case and bench changes are patches in ``eco/``
       that ``make meco-copy`` applies to a copy in ``build/meco``, and the
       level ``fdp_meco`` names its own design file for that copy.
     - ``signoff lock``; the release run's sign-off of ``fdp``, ``fdp_vt`` and
       ``fdp_meco`` (open until that run)
   * - ECO-2
     - A clean checkout holds no release 1.1 database, and no digest or tool
       versions were kept. If an installed tool changed and moved one cell or
       filler, ``record`` still passes within its tolerance, and ``frozen``
       only compares the ECO with its own start, the rebuild. Metal masks
       would then be drawn for base layers that differ from the released
       ones, unreported.
     - serious
     - A digest of release 1.1's base layers (masters, places, orientations,
       fill) and the versions of the tools that build them are committed in
       ``eco/``. The ECO's first step compares the rebuilt database with
       them and stops on a difference.
     - ``make meco-digest-check``, passing on r16's database and failing on
       a copy with one cell moved (``runs/meco_digest_check.txt``)
   * - ECO-3
     - The spare flop is a ``DFFHQNx1`` behind an ``AOI22x1`` mux. A chain
       report copied from the Vt step would not list it, so the flush
       compares ``scan_out`` one cycle off. A new report stops the tap
       script on a cell that is not an ``SDFH``, and the script's polarity
       model (every stage inverts) reads the chain inverted after the new
       stage, because the AOI22 and the QN cancel.
     - serious
     - The ECO writes its own chain report with the flag in its place, tagged
       as a spare stage. An inverter on the stage's scan input makes it
       invert like an ``SDFHx1`` stage, and the tap script accepts a tagged
       ``DFFHQN`` member.
     - ``make meco-scan-flush`` on the ECO's netlist; the flush fails with
       the member untagged and one place off (``runs/meco_scan_checks.txt``)
   * - ECO-4
     - The nearest clock leaf can be a clock-gate copy. About 300 flops of
       the core register bank sit behind nine gates split into leaves of up
       to 24 (a copy of the weight gate, say, enabled by a commit or reset).
       Clocked there, the flag loads only on those cycles, a set at any
       other cycle is lost, ``equiv`` against the fresh synthesis fails and
       the capacity case fails at gate level.
     - serious
     - The flag is clocked from an ungated ``clk_core`` buffer leaf of
       free-running registers, the one of ``ERROR[2:0]`` nearest the flop
       (``clk_core_leaf_84``), never from a gate copy. The script takes only
       a leaf that a buffer drives.
     - ``equiv`` and ``gatesim`` on ``fdp_meco``
   * - ECO-5
     - Chain 0 holds every ``clk_ctrl`` flop and runs over the register
       bank beside the core register bank, so "the nearest chain" can be
       chain 0. A ``clk_core`` flop would then sit on the control-domain
       chain, against one clock domain a chain.
     - minor
     - The flag joins the nearest ``clk_core`` chain (chains 1 to 15); the
       script reads each chain's domain from the report.
     - the chain report and the floorplan check's chain rule (16 chains, one
       clock each, 13,863 flops on the ECO's database)

Group overlap review
====================

The change that lets a job start its next group while the previous group's
sums drain, with two result banks in place of one at 40 lanes (Specification,
MAC array and Cycle budget), was reviewed against the requirements and the changed
Specification only, in the same way. The cases worked through without a fault
were sums overwritten by an early first tap (the move falls on the edge at
which the first tap reaches the accumulator), both banks full, a stalled
requantizer output, the order of results within each job, group registers
loaded by the next group's last tap, the accumulator's single-cycle add and
select, and the cycle budget at 24, 32 and 40 lanes. A random schedule model of
the stated rules, with both jobs, groups of 9 to 72 taps and random operand
misses, found no overwritten sum and no parameter load before its move.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MR-1
     - At 40 lanes a crop group moves into bank A at edge 6 and a window head
       group into bank B at edge 8. A drains in cycles 6 to 15, and the next
       crop group refills A at edge 16 while A's last four lanes are still in
       the requantizer's later stages and the drain has moved to B. If a
       later stage took scale, shift, ReLU or position from a bank, those four
       outputs would be requantized and placed as the wrong group's.
     - serious
     - Each set of four drained lanes takes its job, tag, position, bias,
       scale, shift and ReLU with it through the four stages, and no stage
       after the drain reads a bank (Specification, MAC array).
     - bench runs ``workload`` and ``traffic`` at 24, 32 and 40 lanes, whose
       records must equal the model's; no directed case of this schedule
   * - MR-2
     - The crop job's last tap issues in cycle 0 and the window job's in
       cycle 1. Each job then has the other's group between its last tap and
       its move, so neither starts early and nothing issues in cycles 2 to 5,
       although both banks are empty. At 40 lanes a stage-one head group
       also waits about 19 cycles for the previous group's threshold. The
       Cycle budget said that a change of group costs no cycle while a bank
       is free.
     - minor
     - The Cycle budget states the conditions and names both waits among
       those that the remainder covers. The looser start condition that the
       case allows is not built, since the measured rates are within their
       budgets.
     - bench run ``workload`` at 24, 32 and 40 lanes (rates against their
       budgets)
   * - MR-3
     - The parameter read's rule, "past edge 2", read one cycle early puts
       P0's load at edge 5, before the move at edge 6. The last group of
       stage-one conv2 pass 0 would then leave with pass 1's scales.
     - minor
     - The rule is stated in edges: the read's edge 0 is no earlier than edge
       3 of the last tap, and the move takes the register's value from before
       its edge.
     - RTL assertion that a parameter read issues only when its job's
       context allows it; bench run ``workload``. No assertion on the
       register's load itself.
   * - MR-4
     - "On the cycle after its last tap" can be built as that cycle only,
       which under alternation almost never applies. "Waits until the move"
       does not say whether the first tap may issue at the move's edge. The
       time a group of fewer than ``P`` positions holds its bank is not
       given.
     - minor
     - The Specification gives the window from edge 1 until the move, the
       first tap in the cycle after the move otherwise, and ``2n`` cycles for
       a group of ``n`` positions.
     - RTL assertions on the first tap, parameter and last tap conditions
