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

![Placed and routed layout of run r06, cells coloured by unit](runs/r06_final.png)

The design is **not signed off**. Run r06 (RTL commit 5b89e17, flow commit
a6fbe2c, record in `runs/r06_designed_tree.rst`) went through every stage to
GDS, and its whole `signoff` run in both modes (`func` and `shift`), started
with `--record`, ended `SIGNOFF PASS` with every check group passing (figures
in `runs/signoff.csv`). Two of the project's own checks still fail on that
database: the clock report measures 83.4 ps of slew at TT at the input of the
`clk_core` port buffer (limit 60 ps), and the Vt mix is SLVT 30.60% (limit
25%) until the Vt step is signed off. The run was made stage by stage with
the committed scripts, not by one `make signoff`, and the post-route ECO that
`make signoff` includes does not work yet. Layout figures below come from r06
unless a row names another run; bench and function figures come from the
commit that carries this file.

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
| core clock | 943 ps at SS with OCV | setup WNS +25.1 ps at SS, TNS 0, `signoff` (r06) | met |
| control clock | 1,886 ps, edge-aligned | no setup miss at any corner, `signoff` (r06) | met |
| uncertainty | 28 ps setup, 8 ps hold | in both SDCs; `signoff` sdc passes (r06) | met |
| hold | at SS and FF | +7.2 ps at FF, +28.8 ps at SS, `signoff` (r06) | met |
| insertion delay | at most 350 ps, both clocks | clk_core 321.5 ps latest, clk_ctrl 308.7 ps at SS, extracted parasitics, project clock report (r06) | met |
| clock skew | the specification's 60 ps in a clock, 30 ps between means | clk_core 42.4 ps, clk_ctrl 23.8 ps at SS; means 4.2 ps apart (r06) | met |
| clock slew | 60 ps at TT at every tree pin | register clock pins 41.3 ps (`signoff`); 83.4 ps at the `clk_core` port buffer's input and one more pin of that net over 60 ps, project clock report (r06) | missed |
| port budgets | pixels 380 ps, candidates 470 ps, AXI4-Lite 950 ps | in the SDC through `at_mean_arrival`; port registers at most 17.9 ps from the mean (47.2 ps allowed), `signoff` clocks (r06) | met |
| modes | functional, scan shift at 100 MHz | both timed by `signoff`; shift setup +1,509 ps at SS (r06) | met |
| full scan | every flop on 16 chains | 13,910 scan flops; `scripts/scan_flush.sh` passes on r06's final netlist | met |
| clock gating | throughout | 216 gates in RTL, 1,604 after one copy per cluster of registers (r06) | met |
| outline | 3:2, 54% starting utilization | 248.67 x 165.78 um die, 54.25% at floorplan, 56.70% final (r06) | met, frozen |
| routing layers | M1 to M7 signals, M8 and M9 power | `signoff` routing passes, detailed routing clean after five passes (r06) | met |
| static IR drop | 2% per rail at SS | VDD 1.15% (7.2 mV), VSS 1.29% (8.1 mV), `signoff` ir (r06) | met |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 30.60%, RVT 61.21% (r06 final); the Vt step's trial on r06 gives SLVT 19.03%, RVT 61.21% | missed until the Vt step is signed off |
| TT leakage before and after the Vt step | reported | 1.407 mW before (r06 final); after: see the Vt step's trial in the r06 record | open |
| window rate | 64 cycles at 32 lanes, scaled 32/LANES | 78.14 cycles at 24 lanes (budget 85.3) | met |
| crop rate | 1,024 cycles at 32 lanes, scaled 32/LANES | 1,327 cycles at 24 lanes (budget 1,365) | met |
| bit exactness | records equal the reference model | nine bench runs pass | met |
| coverage | 90% lines and branches | 99.83% lines, 98.85% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | met |
| four-state reset | no control output unknown after reset | `scripts/xcheck.sh` passes | met |
| gate-level bench | on the synthesised and final netlists | `signoff` gatesim passes on both (r06) | met |
| equivalence | final netlist against the synthesised one and the RTL | `signoff` equiv and rtl pass (r06) | met |
| DRC and LVS | no error class beyond a stock block's | `signoff` drc and lvs pass (r06); ASAP7 has no LVS deck, see the run record | met |
| size | about 100,000 placed cells at 24 lanes (corrected from 50,000 at the first synthesis) | 103,752 standard cells (r06 final) | met |
| hand-off views | GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC | `make views` wrote all of them from r04's final database; not yet from r06 | open for r06 |

## Status

Closed: the specification, interface document and review table; the reference
model and its self-test; the full RTL at 24 lanes, frozen; the self-checking
bench with nine runs; coverage and mutants, with the reasons of the four
survivors in the interface document; the four-state reset check; the scan
flush simulation; the measurement scripts, each seen to fail on a bad input;
the constraints by mode; the flow to GDS with scan stitching, a `scan_en`
tree by location, macro and pin placement, the power grid, the two-level
clock trees, post-tree repair and routing; every `signoff` check group on
r06's final database.

Open:

- The slew at TT at the input of the `clk_core` port buffer (83.4 ps, limit
  60 ps), which the tree builder moved 83 um away from its pin. The flow now
  puts the buffer back after the tree, so a run from the tree stage fixes
  it. The post-route ECO (`make eco`, `flow/eco.tcl`) moves the buffer on a
  routed database, but its incremental reroute does not work: on r06 and on
  r04 the router reported some 850,000 violations on wires that the ECO had
  not touched. The router's own checker also flags 54 violations in a 30 um
  box of r06's clean routed database, so the router judges wires read back
  from the database differently from those it has just written. Until that
  is solved, `make signoff`, which runs the ECO, stops at the ECO's reroute.
- One `make signoff` from a clean checkout, with the ECO and the Vt step.
  r06's `signoff` run ended `SIGNOFF PASS`, but its stages were run one at a
  time, and the whole chain takes about six and a half hours.
- The Vt step (`make vt-step`, `flow/vt_swap.tcl`, `signoff/fdp_vt.toml`),
  tried on r04 and r06 but not yet signed off, and the hand-off views from
  its database.

Every open item stands in `signoff/pending`.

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
| `make signoff-steps` | the steps of `make signoff` after the ECO, on the databases that exist |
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
