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

![Routed layout of r08 after the post-route ECO and the Vt step, cells coloured by unit](runs/r08_final.png)

Release 1.0. Every figure below comes from run r09 (record in
`runs/r09_release_repeat.rst`), one `make signoff` from a clean checkout of
commit 61180d9 (RTL commit 5b89e17), unless a row names another source. r09
repeated the earlier run r08 (`runs/r08_make_signoff.rst`) figure for figure.
Bench and function figures come from the commit that carries this file.

One `make signoff NUM_CORES=12` from a clean checkout of 61180d9 ran for
4 h 48 min and ended `make signoff: PASS`. It rebuilt the flow to GDS, ran the
post-route ECO, and signed off the ECO's database with the whole `signoff`
run (`SIGNOFF PASS fdp`, both modes, `lock` among the 28 groups passed). It
then ran the Vt step and its own `signoff` run with the `[frozen]` table
(`SIGNOFF PASS fdp_vt`, 29 groups), wrote the hand-off views from the Vt
step's database and read each back, and passed every project check: the
clock report, utilization, Vt mix, leakage before and after, scan flush,
four-state check and floorplan check. `signoff/pending` is empty.
`make release` then ran `signoff --release` on r09's ECO database in the
same clone and ended `SIGNOFF PASS fdp` (29 groups, `lock` and `record`
among them, release true), so the design is signed off.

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
| core clock | 943 ps at SS with OCV | setup WNS +31.5 ps at SS, TNS 0, `signoff` on the ECO's database and on the Vt step's | met |
| control clock | 1,886 ps, edge-aligned | no setup miss at any corner, `signoff` | met |
| uncertainty | 28 ps setup, 8 ps hold | in both SDCs; `signoff` sdc passes | met |
| hold | at SS and FF | +6.3 ps at FF, +31.7 ps at SS, `signoff` on the ECO's database; +6.3 ps at FF and +33.7 ps at SS after the Vt step | met |
| insertion delay | at most 350 ps, both clocks | clk_core 287.6 ps latest, clk_ctrl 288.1 ps at SS, extracted parasitics, project clock report on the Vt step's database | met |
| clock skew | the specification's 60 ps in a clock, 30 ps between means | clk_core 41.1 ps, clk_ctrl 21.3 ps at SS; means 6.6 ps apart (project clock report) | met |
| clock slew | 60 ps at TT at every tree pin | register clock pins 39.4 ps (`signoff`); every tree pin at most 57.1 ps at TT, worst at `clkbuf_leaf_24_clk_core_root/A`, project clock report | met |
| port budgets | pixels 380 ps, candidates 470 ps, AXI4-Lite 950 ps | in the SDC through `at_mean_arrival`; port registers at most 13.4 ps from the mean (47.2 ps allowed), `signoff` clocks | met |
| modes | functional, scan shift at 100 MHz | both timed by `signoff`; shift setup +1,518.1 ps at SS on the ECO's database, +1,516.4 ps after the Vt step | met |
| full scan | every flop on 16 chains | 13,910 scan flops on 16 chains of 236 to 912 flops; `scripts/scan_flush.sh` shifts 1,232 cycles through every chain of the Vt step's final netlist and passes | met |
| clock gating | throughout | 216 gates in RTL, 1,621 clock-gate cells in the final netlist after one copy per cluster of registers | met |
| outline | 3:2, 54% starting utilization | 248.67 x 165.78 um die, 54.25% at floorplan, 56.71% final, project utilization script | met, frozen |
| routing layers | M1 to M7 signals, M8 and M9 power | `signoff` routing passes; detailed routing clean after five passes, the ECO's reroute after eight | met |
| static IR drop | 2% per rail at SS | VDD 1.15% (7.24 mV), VSS 1.29% (8.14 mV), `signoff` ir | met |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 19.09%, LVT 19.73%, RVT 61.17% after the Vt step (30.66%, 8.17% and 61.17% before), the Vt step's report; 19.09% and 61.17% also by the project Vt script | met |
| TT leakage before and after the Vt step | reported | 1.408 mW before (standard cells 0.377 mW, SRAMs 1.031 mW, an estimate), 1.304 mW after (standard cells 0.273 mW), project leakage script | reported |
| window rate | 64 cycles at 32 lanes, scaled 32/LANES | 78.14 cycles at 24 lanes (budget 85.3) | met |
| crop rate | 1,024 cycles at 32 lanes, scaled 32/LANES | 1,327.5 cycles at 24 lanes (budget 1,365) | met |
| bit exactness | records equal the reference model | nine bench runs pass | met |
| coverage | 90% lines and branches | 99.83% lines, 98.85% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | met |
| four-state reset | no control output unknown after reset | `scripts/xcheck.sh` passes | met |
| gate-level bench | on the synthesised and final netlists | `signoff` gatesim passes on both, on the ECO's database and on the Vt step's | met |
| equivalence | final netlist against the synthesised one and the RTL | `signoff` equiv and rtl pass, on the ECO's database and on the Vt step's | met |
| DRC and LVS | no error class beyond a stock block's | `signoff` drc and lvs pass on both databases; ASAP7 has no LVS deck, see the r06 record | met |
| size | about 100,000 placed cells at 24 lanes (corrected from 50,000 at the first synthesis) | 91,648 cells without buffers and ties, `signoff` size (97,482 after synthesis) | met |
| hand-off views | GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC | `make views` wrote all of them from the Vt step's database, and `make views-check` read each back and passed its 29 checks | met |

## Status

Closed: the specification, interface document and review table; the reference
model and its self-test; the full RTL at 24 lanes, frozen; the self-checking
bench with nine runs; coverage and mutants, with the reasons of the four
survivors in the interface document; the four-state reset check; the scan
flush simulation; the measurement scripts, each seen to fail on a bad input;
the constraints by mode; the flow to GDS with scan stitching, a `scan_en` tree
by location, macro and pin placement, the power grid, the two-level clock
trees, post-tree repair and routing; the post-route ECO, which sizes clock
drivers on extracted wires and reroutes; the Vt step and its frozen sign-off;
the hand-off views and their read-back; one `make signoff` from a clean
checkout (r08, repeated at one commit as r09) that passes every step. CI ran
for 19.5 minutes (1,171 s) at the landing of commit fc708f9, inside the aim of
20 minutes. The flow's synthesis and global placement take most of it, and the
function checks run beside them.

Open:

- The timing models have no arcs on `scan_en`, `scan_mode`, the unread
  address bits and the constant response bits, and there is no model of the
  scan shift mode (see the integration notes). Every figure that rests on the
  SRAMs' typical-only views is an estimate.

Neither item is a miss of a target, so `signoff/pending` is empty.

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
| `make eco` | the post-route repair on extracted wires (slew, hold, clock port buffers) and a detailed reroute on the updated guides, then the final stage and GDS, in the flow variant `eco` |
| `make vt-step` | the Vt step on the ECO's database: same-footprint flavour swaps by slack, then the GDS, in the flow variant `vt` |
| `make views` | the hand-off views from the final database into `build/views` |
| `make views-check` | reads every view back once (LEF and each Liberty in OpenROAD, netlist and SPEF, GDS in KLayout) |
| `make signoff` | the flow to GDS, the ECO, the whole `signoff` run on the ECO's database, the Vt step and its own `signoff` run, the views from the Vt step's database and their read-back, then the project's own measurements and the floorplan check; fails unless every step passes |
| `make signoff-steps` | the steps of `make signoff` after the ECO, on the databases that exist; the views and the short checks run beside the two `signoff` runs, and each step's log is in `build/signoff/steps/` |
| `make release` | after `make signoff`, the `signoff --release` run on the ECO's database, which fails while anything stands in `signoff/pending` |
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
