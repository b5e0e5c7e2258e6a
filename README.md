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

![Placed layout, run r03](runs/r03_placed.png)

The design is **not signed off**. It has been placed but not yet given a clock
tree or routed. Layout figures below come from run r03 (RTL commit 5b89e17, see
`runs/r03_crop_register.rst`); bench and sign-off function figures come from the
commit that carries this file.

## Targets

| target | requirement | measured | status |
|---|---|---|---|
| core clock | 943 ps at SS with OCV | placed WNS +18.6 ps, TNS 0 (r03) | met at placement, open until routed |
| control clock | 1,886 ps, edge-aligned | no violating path at placement (r03) | open until routed |
| uncertainty | 28 ps setup, 8 ps hold | in both SDCs; `signoff --early` sdc passes | met in constraints |
| insertion delay | at most 350 ps, both clocks | no clock tree yet | open |
| port budgets | pixels 380 ps, candidates 470 ps, AXI4-Lite 950 ps | in the SDC through `at_mean_arrival`; `--early` passes | met in constraints |
| modes | functional, scan shift at 100 MHz | `fdp_func.sdc`, `fdp_shift.sdc`; shift not yet timed | open |
| full scan | every flop on 16 chains | 13,910 scan flops on 16 chains in r03; `scripts/scan_flush.sh` passed on r01's 13,440 | met at placement |
| clock gating | throughout | 300 clock-gate wrappers on register groups | met in RTL |
| outline | 3:2, 54% starting utilization | 248.67 x 165.78 um die, 53.8% at floorplan | met, not yet frozen |
| routing layers | M1 to M7 signals, M8 and M9 power | set in the flow; not routed | open |
| static IR drop | 2% per rail at SS | not run | open |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 29.6%, RVT 61.7% at placement (r03) | open (Vt step later) |
| TT leakage before and after the Vt step | reported | not run | open |
| window rate | 64 cycles at 32 lanes, scaled 32/LANES | 78.14 cycles at 24 lanes (budget 85.3) | met |
| crop rate | 1,024 cycles at 32 lanes, scaled 32/LANES | 1,327 cycles at 24 lanes (budget 1,365) | met |
| bit exactness | records equal the reference model | nine bench runs pass | met |
| coverage | 90% lines and branches | 99.83% lines, 98.85% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | met |
| four-state reset | no control output unknown after reset | `scripts/xcheck.sh` passes | met |
| size | about 50,000 placed cells | 94,653 placed cells at 24 lanes (r03) | over the estimate, see the specification |
| hand-off views | GDS, LEF, netlist, Liberty, SPEF, SDC | not built | open |

## Status

Closed: placed setup timing at SS (run r03); the specification, interface document and review table; the reference
model and its self-test; the full RTL at 24 lanes; the self-checking bench with
nine runs; coverage and mutants; the four-state reset check; the scan flush
simulation; the measurement scripts; the constraints by
mode; the flow through detailed placement with scan stitching, macro and pin
placement and the power grid.

Open: the clock trees, routing, hold, IR drop, the Vt step, the hand-off views and the full `signoff` run. Open items stand in
`signoff/pending`.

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
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make picture` | the layout picture of the placed design |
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
| `flow/` | ORFS configuration and the floorplan, power grid and scan scripts |
| `signoff/` | the sign-off configuration and the locked limits |
| `scripts/` | the project's own checks |
| `runs/` | the run table, run records and pictures |
