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

![Routed layout of r15 after its post-route ECO, cells coloured by unit, with a key](runs/r15_eco.png)

Release 1.0 is signed off. Its figures come from run r09 (record in
`runs/r09_release_repeat.rst`), one `make signoff` from a clean checkout of
commit 61180d9 (RTL commit 5b89e17), which ended `make signoff: PASS`, and
`make release` then ended `SIGNOFF PASS fdp`. Release 1.0 stays buildable
from commit 61180d9.

Release 1.1 is in progress and is not signed off. It brings the power on
sign-off's workload under the specification's 65.0 mW, adds spare cells and
closes the hand-off findings of release 1.0. Its changes are in: each SRAM's
clock gated by its chip enable, the 42 flops with a tied D input removed, the
quietest ungated register groups behind clock gates, leaf cells matched to the
clock target instead of delay buffers, 35 groups of spare cells, a Vt step that stops at SLVT 20% and RVT 65%
and starts beside the ECO's sign-off run, the last trunk level centred on
its loads, timing models of the scan shift mode,
a key on the layout picture, a power split and port timing script, and a
6 ps hold margin on port paths in the post-route ECO.

Run r15 is the latest release run: one `make signoff` from a clean checkout
of commit 7b7c352 (record in `runs/r15_release_1_1.rst`). It is the first
routed run with the last trunk level centred on its loads, which met the
60 ps clock slew at TT on the routed database before the ECO (47.9 ps at
worst), with 21 delay buffers in the tree. The sign-off run of its ECO
database failed one check: setup at SS, -18.1 ps on two clock-gate enables
reached from `cand_tready`, behind a 130 ps `HB4xp67` hold cell that the
ECO's hold repair had taken from outside the project's dont-use list. Hold
at FF passed there (+5.9 ps). The ECO now sets that list and keeps 10 ps of
setup in its hold repair, and no routed run has used it yet. The Vt step
of r15 ended in 13 minutes at SLVT 19.98% and RVT 67.55%. Its sign-off run,
the views and the project's measurements of its database had not finished
when this README was written. The figures of the release 1.1 column below
come from r15 where they name it, and otherwise from r14 and r12.

The block is one flat level, so its flat timing in `signoff` is its sign-off
timing, and no second timer is used.

## RTL freeze

The RTL is frozen at commit 5b89e17, with `LANES` = 24 and an outline of
248.67 x 165.78 um (die), which the 54% starting utilization gives. A later
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit. Release 1.1 changed it three times, each for a reason
named in its commit: the SRAM clock gates (commit 3dc7ebb, sign-off's power
report), the removal of the 42 flops whose D input the final netlist tied
(255d8ce, a hand-off finding of release 1.0), and clock gates on quiet
ungated registers (3d1e8e0, the r10 power split). The locked bench passes on
each unchanged.

## Targets

Release 1.0's figures come from r09. The release 1.1 column gives r12's
figures where r12 measured them, and names the stage. A row whose release 1.1
cell reads "not run" has no release 1.1 figure yet.

| target | requirement | release 1.0 (r09) | release 1.1 work (r15, r14, r12) | status |
|---|---|---|---|---|
| power | `power_mw` at most 65.0 mW on sign-off's workload at SS (specification, Power) | 72.71 mW on the Vt step's database, 22.82 mW of it at the eight SRAM clock pins | 51.87 mW, `signoff` on r14's ECO database before the Vt step (r12: 52.17 mW); the project power script gives 23.64 mW for the instances at TT on the same database | met before the Vt step; the Vt step's database not yet measured |
| core clock | 943 ps at SS with OCV | setup WNS +31.5 ps at SS, TNS 0, `signoff` on the ECO's database and on the Vt step's | setup WNS -18.1 ps at SS on two clock-gate enables behind the ECO's hold cell, TNS -30.4 ps, `signoff` on r15's ECO database; +124.1 ps on that path and +19.1 ps at worst on the routed database before the ECO | missed on r15, ECO fixed, not rerun |
| control clock | 1,886 ps, edge-aligned | no setup miss at any corner, `signoff` | no setup miss at any corner, `signoff` on r14's ECO database | met |
| uncertainty | 28 ps setup, 8 ps hold | in both SDCs; `signoff` sdc passes | unchanged; `signoff` sdc passes on r14's ECO database | met |
| hold | at SS and FF | +6.3 ps at FF, +31.7 ps at SS on the ECO's database; +6.3 ps at FF and +33.7 ps at SS after the Vt step | +5.9 ps at FF, +35.2 ps at SS, `signoff` on r15's ECO database | met on r15 |
| insertion delay | at most 350 ps, both clocks | clk_core 287.6 ps latest, clk_ctrl 288.1 ps at SS, project clock report on the Vt step's database | clk_core 292.4 ps latest at SS, project clock report on r12's ECO database; `signoff` clocks passes on r14's | met on r12 |
| clock skew | the specification's 60 ps in a clock, 30 ps between means | clk_core 41.1 ps, clk_ctrl 21.3 ps at SS; means 6.6 ps apart (project clock report) | clk_core 38.0 ps, clk_ctrl 10.2 ps at SS, means 3.4 ps apart, project clock report on r12's ECO database; sign-off's `clock_skew_ns` 46.2 ps on r14's (36.3 ps on r12's) | met on r12; r14 not measured by the project's report |
| clock slew | 60 ps at TT at every tree pin | every tree pin at most 57.1 ps at TT, project clock report | 47.9 ps at worst at TT, project clock report on r15's routed database before the ECO (r12: 69.8 ps behind `clkbuf_5_18_0_clk_core_root`) | met before the ECO on r15; the final database not yet measured |
| clock-network cells | the specification's tree, fewest delay cells | 1,586 delay buffers, 1,621 clock gates (all SLVT), 193 leaf buffers | 21 delay buffers in r15's tree stage (329 in r14, 1,049 in r12) | improved |
| port budgets | pixels 380 ps, candidates 470 ps, AXI4-Lite 950 ps | port registers at most 13.4 ps from the mean (47.2 ps allowed), `signoff` clocks; port-path hold at FF at least +8.5 ps (`csr_wvalid`), project port script | `signoff` clocks passes; port-path hold at FF at least +13.2 ps (`csr_rready`), project port script on r14's ECO database with sign-off's parasitics | met |
| modes | functional, scan shift at 100 MHz | both timed by `signoff`; shift setup +1,518.1 ps at SS on the ECO's database | both timed by `signoff`; shift setup +1,486.3 ps at SS on r14's ECO database, shift hold misses with the functional one | open with hold |
| full scan | every flop on 16 chains | 13,910 scan flops on 16 chains; `scripts/scan_flush.sh` passes on the Vt step's netlist | 13,862 scan flops on 16 chains (floorplan check on r14's ECO database); scan flush not run | met in 1.0 |
| clock gating | throughout | 216 gates in RTL, 1,621 clock-gate cells in the final netlist | 234 gates in RTL (eight of them on the SRAM clocks) | met |
| spare cells | groups for metal-only fixes within about 30 um of every unit (release 1.1) | none | 35 groups, 560 cells, farthest placed cell 24.5 um from a group, floorplan check on r14's ECO database; `signoff` grid and ir pass with them | met |
| outline | 3:2, 54% starting utilization | 248.67 x 165.78 um die, 54.25% at floorplan, 56.71% final | same die, 56.41% on r14's ECO database (`signoff` size) | met, frozen |
| routing layers | M1 to M7 signals, M8 and M9 power | `signoff` routing passes | detailed routing of r14 clean after five passes, the ECO's reroute after six; `signoff` routing passes | met |
| static IR drop | 2% per rail at SS | VDD 1.15%, VSS 1.29%, `signoff` ir | `signoff` ir passes on r14's ECO database | met |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 19.09%, LVT 19.73%, RVT 61.17% after the Vt step | SLVT 19.98%, LVT 12.46%, RVT 67.55% after r15's Vt step (its own count), from SLVT 27.81% | met on r15 |
| TT leakage before and after the Vt step | reported | 1.408 mW before, 1.304 mW after (SRAMs 1.031 mW, an estimate) | 1.355 mW before r15's Vt step (cells 0.324 mW); after not measured | open |
| window rate | 64 cycles at 32 lanes, scaled 32/LANES | 78.14 cycles at 24 lanes (budget 85.3) | 78.14 cycles, bench | met |
| crop rate | 1,024 cycles at 32 lanes, scaled 32/LANES | 1,327.5 cycles at 24 lanes (budget 1,365) | 1,327.5 cycles, bench | met |
| bit exactness | records equal the reference model | nine bench runs pass | the locked bench's nine runs pass | met |
| coverage | 90% lines and branches | 99.83% lines, 98.85% branches | 99.83% lines, 98.86% branches (`signoff` on r14's ECO database) | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | 30 of 30, 17 of 20 (`signoff` on r14's ECO database) | met |
| four-state reset | no control output unknown after reset | `scripts/xcheck.sh` passes | passes (r14) | met |
| gate-level bench | on the synthesised and final netlists | `signoff` gatesim passes on both | `signoff` gatesim passes on both, on r14's ECO database | met |
| equivalence | final netlist against the synthesised one and the RTL | `signoff` equiv and rtl pass | `signoff` equiv and rtl pass on r14's ECO database | met |
| DRC and LVS | no error class beyond a stock block's | `signoff` drc and lvs pass | `signoff` drc and lvs pass on r14's ECO database | met |
| size | about 100,000 placed cells at 24 lanes | 91,648 cells without buffers and ties, `signoff` size | 90,817 logic cells, 102,644 placed, `signoff` size on r14's ECO database | met |
| hand-off views | GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC | all written from the Vt step's database and read back (29 checks) | Liberty of the scan shift mode added; on release 1.0's database all views and 46 checks pass; no release 1.1 views yet | met in 1.0 |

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

Closed for release 1.1, in the repository:

- The power split of release 1.0 by group at SS and TT (r10 record,
  `make measure-power`), the SRAM access shares and the gating-efficiency
  lists, and a Power section in the specification with the budget by group.
- The SRAM clock gates, reviewed like the plan (review table, CG-1 to CG-4).
- Leaf cells matched to the clock target before any delay buffer (r11 and
  r13 record, specification, Clock trees).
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
- `make signoff` now also splits power at TT before and after the Vt step,
  reads the port-path hold at FF on the hand-off database, and holds
  sign-off's `power_mw` to 65.0 mW.
- Supplies of the spare cells, connected before they are made `dont_touch`:
  `signoff` grid and ir pass on r14's ECO database.
- A 6 ps hold margin on port paths in the ECO's hold repair: the worst
  input path at FF is +13.2 ps on r14's ECO database (r12: +3.9 ps).

Open for release 1.1:

- The release run: one `make signoff` from a clean checkout, then
  `make release`. r15 failed in the sign-off of its ECO database on setup at
  SS (-18.1 ps, two endpoints), behind a hold cell outside the dont-use
  list. The ECO is fixed and no routed run has used it. The miss stands in
  `signoff/pending` for the ECO's and the Vt step's databases.
- The clock skew of `clk_core` at SS was 54.6 ps on r15's routed database
  before the ECO, against 60 ps. The centred trunk is faster, so the
  balance target fell from 272.7 to 257.1 ps and the late leaves stayed
  late.
- r15's Vt step database has no sign-off figure, no views, no clock report,
  power split or port figure in this README, and sign-off's `power_mw` of
  r15 was not read.
- The release record must give the worst setup path at SS and the worst
  hold path at FF as report lines and the port-path hold at FF, on the
  release run's databases. r15's record gives both paths of its ECO
  database.
- `make signoff` took 4 h 20 min from a clean checkout to the end of r15's
  ECO at 14 threads, beside other work, and its steps after the ECO about
  an hour more, so a release run must start early in a working session.
- Every figure that rests on the SRAMs' typical-only views is an estimate,
  the SRAM powers in `power_mw` among them.

`.ci/run` on a clean clone of commit 2ea3048 ran for 19.5 minutes (1,172 s)
on this machine and passed its seven steps. CI on the landing of commit
3e06af1 passed in 1,956 s, over the aim of 20 minutes. The flow's synthesis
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
| `make signoff` | the flow to GDS, the ECO, the whole `signoff` run on the ECO's database, the Vt step and its own `signoff` run, the views from the Vt step's database and their read-back, then the project's own measurements (power split, port timing and the power target among them) and the floorplan check; fails unless every step passes |
| `make signoff-steps` | the steps of `make signoff` after the ECO, on the databases that exist; the views and the short checks run beside the two `signoff` runs, and each step's log is in `build/signoff/steps/` |
| `make release` | after `make signoff`, the `signoff --release` run on the ECO's database, which fails while anything stands in `signoff/pending` |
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
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `scripts/` | the project's own checks and measurements, and the view and sign-off targets |
| `runs/` | the run table, run records and pictures |
