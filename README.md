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

The design is **not signed off**. Run r04 went through every stage to GDS,
and its whole `signoff` run in both modes (`func` and `shift`) ended
`SIGNOFF FAIL` with five groups open: slack (hold at FF, -4.7 ps on one
input port), clocks (port-register skew and clock slew), electrical (scan
enable slew), ir (2.81% drop on VDD) and routing (two M4 spacing violations).
Every other group passes on r04. Layout figures below come from r04 (RTL
commit 5b89e17, flow commit 10f79ce, record in `runs/r04_first_full_pass.rst`,
sign-off output in `runs/signoff.csv`) unless a row names another run; bench
and function figures come from the commit that carries this file.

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
| core clock | 943 ps at SS with OCV | setup WNS +31.5 ps at SS, TNS 0, `signoff` (r04) | met |
| control clock | 1,886 ps, edge-aligned | no setup miss at any corner, `signoff` (r04) | met |
| uncertainty | 28 ps setup, 8 ps hold | in both SDCs; `signoff` sdc passes (r04) | met |
| hold | at SS and FF | -4.7 ps at FF, -1.0 ps at SS, one input port (`csr_wdata[2]`), `signoff` (r04) | missed |
| insertion delay | at most 350 ps, both clocks | clk_core 338.6 ps latest, clk_ctrl 296.1 ps at SS, routed SPEF (r04) | met |
| clock skew | the specification's 60 ps in a clock, 30 ps between means | clk_core 141.7 ps, clk_ctrl 69.7 ps at SS; means 9.7 ps apart (r04) | missed |
| clock slew | 60 ps at TT at every tree pin | 27 pins over, worst 79.6 ps (r04) | missed |
| port budgets | pixels 380 ps, candidates 470 ps, AXI4-Lite 950 ps | in the SDC through `at_mean_arrival`; port registers up to 59.2 ps from the mean (47.2 ps allowed) in `signoff` clocks (r04) | missed |
| modes | functional, scan shift at 100 MHz | both timed by `signoff`; shift setup +1,519 ps at SS (r04) | met |
| full scan | every flop on 16 chains | 13,910 scan flops; `scripts/scan_flush.sh` passes on r04's final netlist | met |
| clock gating | throughout | 216 gates in RTL, 329 after cloning (r04) | met |
| outline | 3:2, 54% starting utilization | 248.67 x 165.78 um die, 54.25% at floorplan, 56.33% final (r04) | met, frozen |
| routing layers | M1 to M7 signals, M8 and M9 power | `signoff` routing: two M4 spacing violations at two tile memory pins (r04) | missed |
| static IR drop | 2% per rail at SS | VDD 2.81% (17.7 mV) at the NMS memory, `signoff` ir (r04) | missed |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 30.17%, RVT 61.46% (r04 final) | missed (Vt step later) |
| TT leakage before and after the Vt step | reported | 1.418 mW (r04 final), before the Vt step | open |
| window rate | 64 cycles at 32 lanes, scaled 32/LANES | 78.14 cycles at 24 lanes (budget 85.3) | met |
| crop rate | 1,024 cycles at 32 lanes, scaled 32/LANES | 1,327 cycles at 24 lanes (budget 1,365) | met |
| bit exactness | records equal the reference model | nine bench runs pass | met |
| coverage | 90% lines and branches | 99.83% lines, 98.85% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | met |
| four-state reset | no control output unknown after reset | `scripts/xcheck.sh` passes | met |
| gate-level bench | on the synthesised and final netlists | `signoff` gatesim passes on both (r04) | met |
| equivalence | final netlist against the synthesised one and the RTL | `signoff` equiv and rtl pass (r04) | met |
| DRC and LVS | no error class beyond a stock block's | `signoff` drc and lvs pass (r04); ASAP7 has no LVS deck, see the run record | met |
| size | about 100,000 placed cells at 24 lanes (corrected from 50,000 at the first synthesis) | 101,817 cells (r04) | met |
| hand-off views | GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC | `make views` wrote all of them from r04's final database | met for r04 |

## Status

Closed: the specification, interface document and review table; the reference
model and its self-test; the full RTL at 24 lanes, frozen; the self-checking
bench with nine runs; coverage and mutants; the four-state reset check; the
scan flush simulation; the measurement scripts, each seen to fail on a bad
input; the constraints by mode; the flow to GDS with scan stitching, macro
and pin placement, the power grid, the clock trees, post-tree repair and
routing; the hand-off views; a whole `signoff` run.

Open: the five `signoff` groups above, the clock skew and slew in the
project's clock report, and the Vt step. Every open item stands in
`signoff/pending`. The flow after r04 balances the clock leaves, repairs
slow clock nets, halves the pitch of the M7 to M9 power straps and raises the
hold and slew margins. Run r05 (`runs/r05_clock_balance.rst`) carries these
changes through global routing: setup +0.3 ps, no overflow, and about half
of r04's clock spread on the same estimate. Its detailed routing kept r04's
pace of about 3.5 hours and was stopped, so r05 has no sign-off figures. A
post-route ECO stage (`make eco`) repairs slew and hold on extracted wires,
but its incremental reroute failed on r04's database and it is not yet part
of `make signoff`.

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
| `make eco` | the post-route repair on extracted wires with an incremental reroute, then the final stage and GDS, in the flow variant `eco`; its reroute does not work yet (r04's run record) |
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
