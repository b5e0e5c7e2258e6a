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

![Routed layout of r16's Vt step database (release 1.1), cells coloured by unit, with a key](runs/r16_final.png)

Release 1.1 is the current release and is signed off. Its figures come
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

Open, or noted and not followed up:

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
