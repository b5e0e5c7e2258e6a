# Haweswater-FDP

Haweswater-FDP is the face-detection region pruner of a smart-camera SoC. It
takes luma tiles from the ISP over a 64-bit AXI4-Stream, resamples each tile to
one pyramid level, scores every 12x12 window position with a small
convolutional network on an int8 MAC array, refines the passing windows as
24x24 crops with a second network, removes overlapping boxes by non-maximum
suppression and sends the surviving boxes to the NoC as 64-bit records. The host
sets thresholds and loads weights over AXI4-Lite. The block is one flat ASAP7
hard macro with eight SRAM macros, built with OpenROAD-flow-scripts at
1.06 GHz.

![Layout of r17's ECO database (release 1.2 on r16's hand-off database, whose cells and places it keeps; r18 changed only the wires of two branches), cells coloured by unit, with a key](runs/r17_meco.png)

Release 1.2 adds one register bit, `ERROR[3]` (`capacity`), which tells
software that the kept list of the NMS unit was full and a box was lost. It
is built as a metal-only ECO of release 1.1's hand-off database on the spare
cells: no cell is added, removed, moved or resized, the base layers are
release 1.1's, and the masks of M1, V1, M2, V2 and M3 change. The patched
RTL, model, cases and bench are patches in `eco/` on release 1.1's frozen
sources. Release 1.2 is not signed off yet. Its ECO, its sign-off level
`fdp_meco` and every project check ran in runs r17 and r18 on r16's
hand-off database (records in `runs/r17_release_1_2_trial.rst` and
`runs/r18_meco_routing.rst`), and the single `make signoff` from a clean
checkout that builds release 1.1's databases, runs the ECO and signs off
all three levels has not run. On r18's database every check of `fdp_meco`
passes but `rtl`, which fails as a fault of the command and stands in
`signoff/pending` (see Status), so `fdp_meco` ends `SIGNOFF OPEN`; every
project check passes. The r18 figures come from the ECO scripts of commit
a54053a and the sign-off run of commit a67cfeb.

Release 1.1 is the current signed-off release. Its figures come
from run r16 (record in `runs/r16_release_1_1.rst`), one `make signoff`
from a clean checkout of commit acc7010. Both of its sign-off runs ended
`SIGNOFF PASS` (`fdp` on the ECO's database, `fdp_vt` on the Vt step's),
and every project step passed but one: the scan flush stopped before
simulating, because its model generator had no model for six clock-gate
variants of the new tree, so `make signoff` ended `FAIL in scan-flush`.
With the generator mended (commit 5df53d6), `make scan-flush` passed on
r16's Vt step database in the same clone; `make signoff` was not run again
as a whole. With the figures of the two sign-off runs recorded in
`runs/signoff.csv` (commit a9d7e54), `make release` in the same clone
ended `SIGNOFF PASS fdp`. The hand-off database is r16's Vt step database, on
which sign-off gives `power_mw` = 51.11 mW against the specification's
65.0 mW (release 1.0: 72.71 mW).

Release 1.1 brings the power on sign-off's workload under 65.0 mW, adds
spare cells and closes the hand-off findings of release 1.0: each SRAM's
clock gated by its chip enable, the 42 flops with a tied D input removed,
the quietest ungated register groups behind clock gates, leaf cells matched
to the clock target instead of delay buffers, the last trunk level centred
on its loads, 35 groups of spare cells, a Vt step that stops at SLVT 20%
and RVT 65%, timing models of the scan shift mode, a key on the layout
picture, a power split and port timing script, a 6 ps hold margin on port
paths in the post-route ECO, and the project's dont-use list in that ECO.

Release 1.1 stays buildable from commit 80fca64, whose `make signoff`
builds the same databases as r16 (r17 rebuilt its placement byte for byte
equal to r16's). Once it has run, the release run of release 1.2 also
closes release 1.1's open item (its `make signoff` ended in the scan flush),
since the same `make signoff` signs off release 1.1's databases with every
project check.

Release 1.0 is signed off and stays buildable from commit 61180d9 (RTL
commit 5b89e17). Its figures come from run r09 (record in
`runs/r09_release_repeat.rst`), one `make signoff` from a clean checkout of
that commit, followed by `make release`, which ended `SIGNOFF PASS fdp`.

The block is one flat level, so its flat timing in `signoff` is its sign-off
timing, and no second timer is used.

## RTL freeze

The RTL was frozen at commit 5b89e17 for release 1.0, with `LANES` = 24 and
an outline of 248.67 x 165.78 um (die), which the 54% starting utilization
gives. Release 1.1's RTL is commit 3d1e8e0 with the same `LANES` and outline.
A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. Release 1.1 changed it three times, each for a reason
named in its commit: the SRAM clock gates (commit 3dc7ebb, sign-off's power
report), the removal of the 42 flops whose D input the final netlist tied
(255d8ce, a hand-off finding of release 1.0), and clock gates on quiet
ungated registers (3d1e8e0, the r10 power split). The locked bench passes on
each unchanged.

## Targets

Release 1.0's figures come from r09 and release 1.1's from r16, each the
release run of its release. A figure of a Vt step database is the hand-off
figure; "ECO" names the database before the Vt step.

| target | requirement | release 1.0 (r09) | release 1.1 (r16) | status |
|---|---|---|---|---|
| power | `power_mw` at most 65.0 mW on sign-off's workload at SS (specification, Power) | 72.71 mW on the Vt step's database, 22.82 mW of it at the eight SRAM clock pins | 51.11 mW on the Vt step's database (51.77 mW on the ECO's), `signoff` | met |
| TT power, project's split | reported before and after the Vt step | 44.75 mW of instances at TT on the Vt step's database (r10 record) | 23.47 mW before, 23.28 mW after the Vt step, `make measure-power` | reported |
| TT leakage before and after the Vt step | reported | 1.408 mW before, 1.304 mW after (SRAMs 1.031 mW, an estimate) | 1.355 mW before, 1.283 mW after (standard cells 0.324 and 0.252 mW; SRAMs 1.031 mW, an estimate), project leakage script | reported |
| core clock | 943 ps at SS with OCV | setup WNS +31.5 ps at SS, TNS 0, `signoff` on the ECO's database and on the Vt step's | setup WNS +29.3 ps at SS, TNS 0, `signoff` on the ECO's database and on the Vt step's | met |
| control clock | 1,886 ps, edge-aligned | no setup miss at any corner, `signoff` | no setup miss at any corner, `signoff` | met |
| uncertainty | 28 ps setup, 8 ps hold | in both SDCs; `signoff` sdc passes | unchanged; `signoff` sdc passes | met |
| hold | at SS and FF | +6.3 ps at FF, +31.7 ps at SS on the ECO's database; +6.3 ps at FF and +33.7 ps at SS after the Vt step | +5.2 ps at FF, +24.3 ps at SS on the ECO's database; +5.2 ps at FF and +35.2 ps at SS after the Vt step, `signoff` | met |
| insertion delay | at most 350 ps, both clocks | clk_core 287.6 ps latest, clk_ctrl 288.1 ps at SS, project clock report on the Vt step's database | clk_core 294.2 ps latest (the NMS SRAM's clock pin), clk_ctrl 264.1 ps at SS, project clock report on the Vt step's database | met |
| clock skew | the specification's 60 ps in a clock, 30 ps between means | clk_core 41.1 ps, clk_ctrl 21.3 ps at SS; means 6.6 ps apart (project clock report) | clk_core 59.7 ps, clk_ctrl 17.0 ps at SS, means 0.5 ps apart, project clock report on the Vt step's database; sign-off's `clock_skew_ns` 42.1 ps | met, 0.3 ps inside the limit |
| clock slew | 60 ps at TT at every tree pin | every tree pin at most 57.1 ps at TT, project clock report | every tree pin at most 47.3 ps at TT (`clkbuf_leaf_199_clk_core_root/A`), project clock report on the Vt step's database | met |
| clock-network cells | the specification's tree, fewest delay cells | 1,586 delay buffers, 1,621 clock gates and copies (all SLVT), 193 leaf buffers, 528 trunk buffers, 4 split drivers (r10 record) | 30 delay buffers (21 of them from the tree's trim), 1,623 clock gates and copies and 8 SRAM clock gates, 151 leaf buffers, 535 trunk buffers, 1 split driver; clock network 8.47 mW at TT on the Vt step's database against 10.24 mW (project power split) | improved |
| port budgets | pixels 380 ps, candidates 470 ps, AXI4-Lite 950 ps | port registers at most 13.4 ps from the mean (47.2 ps allowed), `signoff` clocks; port-path hold at FF at least +8.5 ps (`csr_wvalid`), project port script | port registers at most 16.1 ps from the mean, `signoff` clocks; port-path hold at FF at least +13.3 ps (`scan_in[12]`), +14.1 ps on the host port, +15.7 ps on the pixel inputs, project port script on the Vt step's database | met |
| modes | functional, scan shift at 100 MHz | both timed by `signoff`; shift setup +1,518.1 ps at SS on the ECO's database | both timed by `signoff`; shift setup +1,512.1 ps at SS on the ECO's database | met |
| full scan | every flop on 16 chains | 13,910 scan flops on 16 chains; `scripts/scan_flush.sh` passes on the Vt step's netlist | 13,862 scan flops on 16 chains; `scripts/scan_flush.sh` passes on the Vt step's netlist once it models the tree's clock-gate variants (see Status) | met |
| clock gating | throughout | 216 gates in RTL, 1,621 clock-gate cells in the final netlist | 234 gates in RTL (eight of them on the SRAM clocks), 1,631 clock-gate cells in the final netlist | met |
| spare cells | groups for metal-only fixes within about 30 um of every unit (release 1.1) | none | 35 groups, 560 cells, farthest placed cell 24.5 um from a group (floorplan check on the ECO's database); `signoff` grid and ir pass with them | met |
| outline | 3:2, 54% starting utilization | 248.67 x 165.78 um die, 54.25% at floorplan, 56.71% final | same die, 54.10% at floorplan, 56.33% final (project utilization script, `signoff` size) | met, frozen |
| routing layers | M1 to M7 signals, M8 and M9 power | `signoff` routing passes | detailed routing clean after five passes, the ECO's reroute after seven; `signoff` routing passes | met |
| static IR drop | 2% per rail at SS | VDD 1.15%, VSS 1.29%, `signoff` ir | VDD 0.61%, VSS 0.71% on the Vt step's database (4.44 mV at worst), `signoff` ir | met |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 19.09%, LVT 19.73%, RVT 61.17% after the Vt step | SLVT 19.98%, LVT 12.46%, RVT 67.55% after the Vt step (its own count), from SLVT 27.81%; the project's Vt script gives the same on the hand-off database | met |
| window rate | 64 cycles at 32 lanes, scaled 32/LANES | 78.14 cycles at 24 lanes (budget 85.3) | 78.14 cycles, bench | met |
| crop rate | 1,024 cycles at 32 lanes, scaled 32/LANES | 1,327.5 cycles at 24 lanes (budget 1,365) | 1,327.5 cycles, bench | met |
| bit exactness | records equal the reference model | nine bench runs pass | the locked bench's nine runs pass, `signoff` bench | met |
| coverage | 90% lines and branches | 99.83% lines, 98.85% branches | 99.83% lines, 98.86% branches, `signoff` coverage | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | 30 of 30, 17 of 20 in control, `signoff` mutants | met |
| four-state reset | no control output unknown after reset | `scripts/xcheck.sh` passes | `scripts/xcheck.sh` passes | met |
| gate-level bench | on the synthesised and final netlists | `signoff` gatesim passes on both | `signoff` gatesim passes on both | met |
| equivalence | final netlist against the synthesised one and the RTL | `signoff` equiv and rtl pass | `signoff` equiv and rtl pass | met |
| DRC and LVS | no error class beyond a stock block's | `signoff` drc and lvs pass | `signoff` drc and lvs pass | met |
| size | about 100,000 placed cells at 24 lanes | 91,648 cells without buffers and ties, `signoff` size | 90,817 cells without buffers and ties, 102,272 placed, `signoff` size | met |
| hand-off views | GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC | all written from the Vt step's database and read back (29 checks) | all written from the Vt step's database, with Liberty of the scan shift mode at SS and FF, and read back (44 checks) | met |

Release 1.2's figures below come from r18's ECO database, the ECO on r16's
hand-off database (see Status for what has not run). A row is given
where release 1.2 adds a target or its figure differs from release 1.1's;
every other row of the table above holds on the ECO's database with release
1.1's figure.

| target | requirement | release 1.1 (r16) | release 1.2 (r18) | status |
|---|---|---|---|---|
| base layers | the specification's: release 1.1's cells, places, orientations and fill (release 1.2) | n/a | `fdp_meco` frozen: 0 cells added, removed, resized or moved, the fill kept; digest of release 1.1's base layers equal | met |
| unchanged masks | the specification's: every layer but the ECO's (release 1.2) | n/a | frozen layers V0, M4 to M9, V3 to V9 and Pad unchanged; masks to make again: M1, V1, M2, V2, M3 | met |
| ports, pins, outline | unchanged (release 1.2) | n/a | `fdp_meco` frozen ports, pins, pin order and outline; LEF written from the ECO's database equal to release 1.1's byte for byte | met |
| function | `ERROR[3]` as the Interface document gives it | n/a | 11 bench runs pass on the patched copy (`capacity`, `capacity_resets` and release 1.1's nine), and on both netlists (`signoff` gatesim) | met |
| equivalence | ECO netlist against a fresh synthesis of the patched RTL, and against the patched RTL | `equiv`, `rtl` pass | `equiv` passes; `rtl` fails on 44 registers of the unchanged resampler, a fault of the command (pending; it gives the same on release 1.1's netlist against release 1.1's RTL with only an unused output added to the NMS unit) | open |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 in control | 99.83%, 98.86%; 30 of 30, 17 of 20 | on the patched copy: 99.83%, 98.86%; 30 of 30, 17 of 20 | met |
| setup | SS, both modes | +29.3 ps | +28.9 ps at SS (the same path, `u_box/crop_read_pointer` to `feed_size[6]`), shift +1,498.0 ps; the flag's paths at least +72.0 ps | met |
| hold | FF and SS | +5.2 ps at FF, +35.2 ps at SS | +5.2 ps at FF, +35.2 ps at SS; the flag's own scan paths +18.9 ps in and +38.0 ps out at FF | met |
| clock skew | 60 ps in a clock at SS | 59.7 ps (clk_core), project clock report | 59.7 ps, latest pin the NMS SRAM's clock at 294.2 ps as before, project clock report | met, 0.3 ps inside |
| port-path hold | at FF | at least +13.3 ps (`scan_in[12]`) | at least +12.8 ps (`scan_in[12]`), project port script | met |
| power | `power_mw` at most 65.0 mW | 51.11 mW | 51.11 mW, `signoff` | met |
| static IR drop | 2% per rail | 0.71% at worst | 0.71% at worst (4.44 mV), `signoff` ir | met |
| full scan | every flop on 16 chains | 13,862 flops | 13,863 flops, chain 7 with 909; `make meco-scan-flush` passes | met |
| routing and DRC | no open, short or rule miss; the kit's deck | pass | `signoff` routing and drc pass; the ECO routed in three passes, the router's check between them finding two M3 corner spacings after the first and one after the second (`runs/meco_route_check.txt`) | met |
| spare cells | groups within 30 um of every cell | 35 groups, 525 free cells | 16 used in six groups, 509 free; the floorplan check passes on the groups as they stand | met |

## Status

Closed in release 1.0: the specification, interface document and review
table; the reference model and its self-test; the full RTL at 24 lanes; the
self-checking bench with nine runs; coverage and mutants; the four-state
reset check; the scan flush simulation; the measurement scripts, each seen to
fail on a bad input; the constraints by mode; the flow to GDS with scan
stitching, a `scan_en` tree by location, macro and pin placement, the power
grid, the two-level clock trees, post-tree repair and routing; the post-route
ECO; the Vt step and its frozen sign-off; the hand-off views and their
read-back; one `make signoff` from a clean checkout that passes every step.

Closed in release 1.1, with r16's figures:

- The power split of release 1.0 by group at SS and TT (r10 record,
  `make measure-power`), the SRAM access shares and the gating-efficiency
  lists, and a Power section in the specification with the budget by group.
- `power_mw` at 51.11 mW on the Vt step's database, under the
  specification's 65.0 mW.
- The SRAM clock gates, reviewed like the plan (review table, CG-1 to CG-4).
- Leaf cells matched to the clock target before any delay buffer, and the
  last trunk level centred on its loads (specification, Clock trees): 21
  delay buffers in the tree, against 1,586 in release 1.0.
- Clock gates on the quiet ungated register groups with a load condition
  (285 flops). The lanes' activation registers, loaded every cycle, stay
  ungated.
- The 42 tied flops, removed at their cause (specification, Test modes).
- Spare cells, with their count, share and leakage in the specification and
  their locations in the integration notes, held by the floorplan check.
- Timing models of the scan shift mode, written by `make views` and read
  back by `make views-check`; the integration notes say which model serves
  which mode.
- A key on the layout picture naming each unit's colour, the clock network,
  the spares and each SRAM.
- `make signoff` also splits power at TT before and after the Vt step,
  reads the port-path hold at FF on the hand-off database, and holds
  sign-off's `power_mw` to 65.0 mW.
- A 6 ps hold margin on port paths and the project's dont-use list in the
  post-route ECO.
- The scan flush models every kit clock gate of the positive-edge kind from
  its Liberty pin roles, since the tree now uses gate variants that the
  locked bench's model folder lacks; it passes on r16's Vt step database.
- The release record (`runs/r16_release_1_1.rst`) with the worst setup path
  at SS and the worst hold path at FF as report lines, and the port-path
  hold at FF in the integration notes.

Built in release 1.2, on r16's database in r17 and r18 (records in
`runs/r17_release_1_2_trial.rst` and `runs/r18_meco_routing.rst`):

- `ERROR[3]` (`capacity`) in the patched RTL, model, cases and bench as
  patches in `eco/`, which `make meco-copy` applies to a copy in
  `build/meco`; eleven bench runs pass on the copy, two of them new
  (`capacity`, `capacity_resets`), with its own coverage and mutants.
- The digest of release 1.1's base layers and of the tools that build them
  (`eco/base_digest.txt`, `eco/base_tools.txt`), checked as the ECO's first
  step, and seen to fail on a database with one cell moved
  (`runs/meco_digest_check.txt`).
- The metal-only ECO (`eco/flow/meco_connect.tcl`, `eco/flow/meco_route.sh`
  with `meco_route.py` and `meco_check.py`) on 16 spare cells, with its own
  chain report, and the scan flush and the floorplan check taking the spare
  scan stage (`runs/meco_scan_checks.txt`). The routing runs in passes with
  the router's check between them, which draws again each net with a
  corner that the router missed; the check was seen failing on r17's
  routing (`runs/meco_route_check.txt`), and `fdp_meco`'s routing and drc
  pass on r18's database.
- The level `fdp_meco` with its `[frozen]` table, the project's checks on
  the ECO's database, the hand-off views from it, and `make signoff`
  running all of it beside release 1.1's levels.
- The review of the release 1.2 plan (ECO-1 to ECO-5) in the review table.

Open, or noted and not followed up:

- Release 1.2 has had no release run: one `make signoff` from a clean
  checkout (release 1.1's databases rebuilt, the digest check, the ECO,
  `fdp`, `fdp_vt` and `fdp_meco` and every project check), then
  `make meco-release`. It must start at the beginning of a working session.
  It is estimated at about 5 h 55 min: r16's 4 h 3 min to the steps after
  the post-route ECO, 8 min for the Vt step, 37 min for the ECO (r18), 42
  min for `fdp_meco` at twelve jobs (r18) and about 10 min for the clock and
  port reports after it. Since the flow and the ECO repeat exactly at a
  fixed thread count, the release run should give r16's and r18's
  databases again.
- `fdp_meco`'s `rtl` check fails on a register group of the unchanged
  resampler and stands in `signoff/pending` as a fault of the command: the
  same check gives the same 44 registers on release 1.1's own netlist
  against the patched RTL, and against release 1.1's RTL with nothing but
  an unused output added to the NMS unit (r18), and passes against release
  1.1's unchanged RTL. `equiv`, `gatesim` and `make meco-scope` stand in
  for it. While it stands, `fdp_meco` ends `SIGNOFF OPEN` at best,
  `make signoff` ends `FAIL in signoff-meco`, and `make meco-release`
  cannot pass: on r18's database it ended `SIGNOFF FAIL` with 29 checks
  passed, `record` among them, and `rtl` failed.
- The ECO's routing leaves the router's corner misses to its own check and
  later passes, with at most six passes; on r16's database it took three.
  A pass draws a net again without moving any other, so a corner that keeps
  coming back would stop the ECO rather than pass.

- r16's `make signoff` ended `FAIL in scan-flush` (see above); the step
  passed once rerun after the fix, and no whole `make signoff` has run
  at or after commit 5df53d6.
- Every figure that rests on the SRAMs' typical-only views is an estimate,
  the SRAM powers in `power_mw` among them.
- Hold at FF has +5.2 ps on the hand-off database, and the ECO's hold
  repair keeps 5 ps; a top's flat timing reads the block's port paths 4 to
  6 ps worse, which the 6 ps port margin covers (integration notes, Port
  budgets).
- The skew of `clk_core` at SS is 59.7 ps on the hand-off database, 0.3 ps
  inside the specification's 60 ps. Its latest pin is the NMS SRAM's clock
  (294.2 ps, behind its clock gate), and the registers lie between 234.5
  and 279.7 ps. The centred trunk made the tree faster, so the balance
  target fell (r15 record) while the SRAM leaves stayed late.
- Eleven leaf clock gates see 50.0 to 52.8 ps of slew at SS at their loads
  on the routed database; the ECO strengthens only buffers, and the TT
  limit of 60 ps holds (47.3 ps at worst).
- `make signoff` took 5 h 21 min from a clean checkout at 14 threads,
  and `make release` 56 min more (started once the ECO's sign-off run had
  passed, beside the remaining steps), so a release run must start in the
  first hour of a working session.
- CI on the landing of commit 3e06af1 took 1,956 s, and on the landing of
  commit f0db913 2,184 s, over the aim of 20 minutes. The flow's synthesis
  and global placement take most of it, and the function checks run beside
  them.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy. Only the ASAP7
kit under `$FLOW_HOME/platforms/asap7` is used.

## Use

| command | does |
|---|---|
| `make ci` | the test command that CI runs: model self-test, generated cases up to date, four-state check, `signoff` lock, design, bench, coverage and mutants, the flow through global placement, `signoff --early` on the global placement database, and the floorplan check on it |
| `make bench` | the nine bench runs in Verilator |
| `make function` | `signoff run` on the function group |
| `make global-place`, `make place`, `make cts`, `make route`, `make finish` | the flow in `build/flow` up to that stage |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make eco` | the post-route repair on extracted wires (slew, setup, hold, clock port buffers) and a detailed reroute on the updated guides, then the final stage and GDS, in the flow variant `eco` |
| `make vt-step` | the Vt step on the ECO's database: same-footprint flavour swaps by slack, then the GDS, in the flow variant `vt` |
| `make views` | the hand-off views from the final database into `build/views` |
| `make views-check` | reads every view back once (LEF and each Liberty in OpenROAD, netlist and SPEF, GDS in KLayout) |
| `make signoff` | the flow to GDS, the ECO, the whole `signoff` run on the ECO's database, the Vt step and its own `signoff` run, release 1.1's views (`build/views-1.1`) and their read-back, release 1.2's metal-only ECO and its `signoff` run with its checks and views (`build/views`), then the project's own measurements (power split, port timing and the power target among them) and the floorplan check; fails unless every step passes |
| `make signoff-steps` | the steps of `make signoff` after the ECO, on the databases that exist; the views and the short checks run beside the two `signoff` runs, and each step's log is in `build/signoff/steps/` |
| `make release` | after `make signoff`, the `signoff --release` run on the ECO's database, which fails while anything stands in `signoff/pending` |
| `make meco-copy` | release 1.2's copy of the sources with the patches in `eco/` applied, in `build/meco`; fails when a patch does not apply exactly |
| `make meco-model`, `meco-cases`, `meco-bench`, `meco-xcheck`, `meco-function` | the copy's model self-test, generated cases, bench runs, four-state check and `signoff` function group |
| `make meco-synth` | a fresh synthesis of the patched RTL, which `fdp_meco`'s `equiv` compares with the ECO's netlist |
| `make meco-digest-check`, `meco-digest-write` | compares a hand-off database and the installed tools with release 1.1's digest, or writes it |
| `make meco-eco` | the digest check, then release 1.2's metal-only ECO on the Vt step's database (the connections, then routing passes with the router's check between them), its final stage and GDS, in the flow variant `meco` |
| `make meco-scope` | every connection that the ECO changed is on a net of its report, and no unit whose source the patch leaves alone changes in function |
| `make signoff-meco`, `meco-release` | the `signoff` run of `fdp_meco`, and its release bars |
| `make meco-check-floorplan`, `meco-clocks`, `meco-vt`, `meco-ports`, `meco-power-target`, `meco-scan-flush`, `meco-views`, `meco-views-check` | the project's checks on the ECO's database; the views go to `build/views` |
| `make measure-clocks`, `measure-utilization`, `measure-vt`, `measure-leakage`, `measure-power`, `measure-ports`, `spare-list`, `scan-flush` | the project's own measurements, one at a time |
| `make power-target` | sign-off's `power_mw` on the Vt step's database against the specification's 65.0 mW |
| `make picture` | the layout picture |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the model |

`build/` holds every generated file and is not committed.

## Layout

| path | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the bit-exact reference model and synthetic data |
| `tb/`, `tests/` | the testbench, the SRAM and clock-gate models, generated cases |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration and the floorplan, power grid, scan and clock-tree scripts |
| `signoff/` | the sign-off configurations (`fdp`, `fdp_vt`, `fdp_meco`), the locked limits and the open items |
| `eco/` | release 1.2: the patches on the frozen sources, the base digest and tool list, and the ECO's scripts in `eco/flow` |
| `scripts/` | the project's own checks and measurements, and the view and sign-off targets |
| `runs/` | the run table, run records and pictures |
