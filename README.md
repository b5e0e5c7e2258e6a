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

![Placed and routed layout of run r04, cells coloured by unit](runs/r04_final.png)

The design is **not signed off**. It has clock trees, post-tree repair and
routing. Detailed routing ended with two M4 spacing violations, and the final
stage had not finished, so there is no GDS, final netlist, SPEF, hand-off view
or whole `signoff` run. Layout figures below
come from run r04 (RTL commit 5b89e17, flow commit 10f79ce, see
`runs/r04_first_full_pass.rst`) unless a row names r03; bench and sign-off
function figures come from the commit that carries this file.

The block is one flat level, so its flat timing in `signoff` is its sign-off
timing, and no second timer is used.

## RTL freeze

The RTL is frozen at commit 5b89e17, with `LANES` = 24 and an outline of
248.67 x 165.78 um (die), which the 54% starting utilization gives. A later
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit.

## Targets

| target | requirement | measured | status |
|---|---|---|---|
| core clock | 943 ps at SS with OCV | WNS +0.4 ps, TNS 0 after global route, flow's timing (r04) | open until routed and extracted |
| control clock | 1,886 ps, edge-aligned | no violating path after global route (r04) | open until routed |
| uncertainty | 28 ps setup, 8 ps hold | in both SDCs; `signoff --early` sdc passes | met in constraints |
| hold | at SS and FF | repaired with a 10 ps margin at global route (r04) | open until routed |
| insertion delay | at most 350 ps, both clocks | clk_core 409.3 ps latest, 329.7 ps mean at SS, placement parasitics (r04) | missed |
| clock skew | the specification's 60 ps in a clock, 30 ps between means | clk_core 165.3 ps, clk_ctrl 70.5 ps, means 41.1 ps apart at SS (r04) | missed |
| port budgets | pixels 380 ps, candidates 470 ps, AXI4-Lite 950 ps | in the SDC through `at_mean_arrival`, read again after the tree | met in constraints |
| modes | functional, scan shift at 100 MHz | `fdp_func.sdc`, `fdp_shift.sdc`; shift not yet timed by `signoff` | open |
| full scan | every flop on 16 chains | 13,910 scan flops; `scripts/scan_flush.sh` passes on r04's tree-stage netlist | met before routing |
| clock gating | throughout | 216 gates in RTL, 329 after cloning (r04) | met |
| outline | 3:2, 54% starting utilization | 248.67 x 165.78 um die, 54.25% at floorplan, 56.33% at global route | met, frozen |
| routing layers | M1 to M7 signals, M8 and M9 power | set in the flow; routed on M2 to M7, two M4 spacing violations left after 64 passes (r04) | open until routed |
| static IR drop | 2% per rail at SS | not run | open |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 30.17%, RVT 61.46% at global route (r04) | missed (Vt step later) |
| TT leakage before and after the Vt step | reported | 1.418 mW at global route (r04), before the Vt step | open |
| window rate | 64 cycles at 32 lanes, scaled 32/LANES | 78.14 cycles at 24 lanes (budget 85.3) | met |
| crop rate | 1,024 cycles at 32 lanes, scaled 32/LANES | 1,327 cycles at 24 lanes (budget 1,365) | met |
| bit exactness | records equal the reference model | nine bench runs pass | met |
| coverage | 90% lines and branches | 99.83% lines, 98.85% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | met |
| four-state reset | no control output unknown after reset | `scripts/xcheck.sh` passes | met |
| gate-level bench | on the synthesised and final netlists | passes on the synthesised and the global-route netlists (r04); no final netlist | open |
| equivalence | final netlist against the synthesised one and the RTL | equiv and rtl pass on r04's global-route netlist | open until routed |
| size | about 50,000 placed cells | 101,817 cells at global route at 24 lanes (r04) | over the estimate, see the specification |
| hand-off views | GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC | `make views` written; not built, no routed database | open |

## Status

Closed: the specification, interface document and review table; the reference
model and its self-test; the full RTL at 24 lanes, frozen; the self-checking
bench with nine runs; coverage and mutants; the four-state reset check; the
scan flush simulation; the measurement scripts, each seen to fail on a bad
input; the constraints by mode; the flow through global routing with scan
stitching, macro and pin placement, the power grid, the clock trees and
post-tree repair.

Open: detailed routing (its first pass left 26,472 violations, mostly on M2,
and took 52 minutes; two M4 spacing violations remained after all 64 passes),
fill, GDS, the final netlist, SPEF and views, the whole
`signoff` run in both modes, IR drop, the clock limits (insertion delay and
skew), and the Vt step. Every open item stands in `signoff/pending`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy. Only the ASAP7
kit under `$FLOW_HOME/platforms/asap7` is used.

## Use

| command | does |
|---|---|
| `make ci` | the test command that CI runs: model self-test, generated cases up to date, four-state check, `signoff` lock, design, bench, coverage and mutants, the flow through placement, `signoff --early` on the placed database, and the floorplan check |
| `make bench` | the nine bench runs in Verilator |
| `make function` | `signoff run` on the function group |
| `make place`, `make cts`, `make route`, `make finish` | the flow in `build/flow` up to that stage |
| `make views` | the hand-off views from the final database into `build/views` |
| `make signoff` | the flow to GDS, the views, the whole `signoff` run, then the project's own measurements; fails unless every step passes |
| `make measure-clocks`, `measure-utilization`, `measure-vt`, `measure-leakage`, `scan-flush` | the project's own measurements, one at a time |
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
