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

![Placed and routed layout of r06 after the post-route ECO, cells coloured by unit](runs/r06_eco_final.png)

The design is **not signed off**. The figures below come from run r06 (RTL
commit 5b89e17, flow commit a6fbe2c) after the post-route ECO of commit
b7ec3f2 (r06e, record in `runs/r06_eco.rst`) and the Vt step on its
database, unless a row names another run. Bench and function figures come
from the commit that carries this file.

The whole `signoff` run on the ECO's database, in both modes (`func` and
`shift`) and with `--record`, ended `SIGNOFF PASS` (figures in
`runs/signoff.csv`). The Vt step's own `signoff` run (`signoff/fdp_vt.toml`,
with its `[frozen]` table) passed 29 check groups but ended `SIGNOFF FAIL` in
the group `record` alone: `make signoff` did not yet give it `--record`, so
`runs/signoff.csv` has no row for it. Every project check passes on the Vt
step's database but the clock report, which measures 63.7 ps of slew at TT
at one pin of the `clk_core` trunk (limit 60 ps). The steps after the ECO
ran with `make signoff-steps` at commits ad1fd29 (the sign-off run), 137f9b9
(the Vt step, views and measurements; the scan flush was repeated by hand
after a9cf1f3 gave it its chain report) and 2a5cc54 (the Vt step's sign-off
run and the clock report).

One `make signoff` from a clean checkout has not finished yet. Run r07
(record in `runs/r07_clean_checkout.rst`) is that run: its final database
passed the clock report before the ECO, and the ECO's reroute ended clean,
with eight clock drivers made stronger. Its sign-off runs had not started
when this file was written.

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
| core clock | 943 ps at SS with OCV | setup WNS +23.6 ps at SS, TNS 0, `signoff` (r06e and its Vt step) | met |
| control clock | 1,886 ps, edge-aligned | no setup miss at any corner, `signoff` (r06e) | met |
| uncertainty | 28 ps setup, 8 ps hold | in both SDCs; `signoff` sdc passes (r06e) | met |
| hold | at SS and FF | +6.8 ps at FF, +29.0 ps at SS, `signoff` (r06e and its Vt step) | met |
| insertion delay | at most 350 ps, both clocks | clk_core 295.8 ps latest, clk_ctrl 301.2 ps at SS, extracted parasitics, project clock report (r06e after the Vt step) | met |
| clock skew | the specification's 60 ps in a clock, 30 ps between means | clk_core 41.3 ps, clk_ctrl 23.8 ps at SS; means 14.3 ps apart (r06e after the Vt step) | met |
| clock slew | 60 ps at TT at every tree pin | register clock pins 42.4 ps (`signoff`); 63.7 ps at `clkbuf_3_4_0_clk_core_root/A`, one trunk pin, project clock report (r06e after the Vt step); r07's final database before its ECO: 58.3 ps worst | missed |
| port budgets | pixels 380 ps, candidates 470 ps, AXI4-Lite 950 ps | in the SDC through `at_mean_arrival`; port registers at most 18.2 ps from the mean (47.2 ps allowed), `signoff` clocks (r06e) | met |
| modes | functional, scan shift at 100 MHz | both timed by `signoff`; shift setup +1,499.9 ps at SS (r06e after the Vt step) | met |
| full scan | every flop on 16 chains | 13,910 scan flops; `scripts/scan_flush.sh` passes on the Vt step's final netlist (r06e) | met |
| clock gating | throughout | 216 gates in RTL, 1,604 after one copy per cluster of registers (r06e) | met |
| outline | 3:2, 54% starting utilization | 248.67 x 165.78 um die, 54.25% at floorplan, 56.71% final (r06e) | met, frozen |
| routing layers | M1 to M7 signals, M8 and M9 power | `signoff` routing passes; the ECO's reroute was clean after six passes (r06e) | met |
| static IR drop | 2% per rail at SS | VDD 1.15% (7.2 mV), VSS 1.29% (8.1 mV), `signoff` ir (r06e and its Vt step) | met |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 19.03%, LVT 19.76%, RVT 61.21% after the Vt step (r06e), project Vt script | met |
| TT leakage before and after the Vt step | reported | 1.407 mW before, 1.303 mW after (standard cells 0.376 and 0.272 mW; SRAMs 1.031 mW, an estimate), project leakage script (r06e) | reported |
| window rate | 64 cycles at 32 lanes, scaled 32/LANES | 78.14 cycles at 24 lanes (budget 85.3) | met |
| crop rate | 1,024 cycles at 32 lanes, scaled 32/LANES | 1,327.5 cycles at 24 lanes (budget 1,365) | met |
| bit exactness | records equal the reference model | nine bench runs pass | met |
| coverage | 90% lines and branches | 99.83% lines, 98.85% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | met |
| four-state reset | no control output unknown after reset | `scripts/xcheck.sh` passes | met |
| gate-level bench | on the synthesised and final netlists | `signoff` gatesim passes on both (r06e and its Vt step) | met |
| equivalence | final netlist against the synthesised one and the RTL | `signoff` equiv and rtl pass (r06e and its Vt step) | met |
| DRC and LVS | no error class beyond a stock block's | `signoff` drc and lvs pass (r06e and its Vt step); ASAP7 has no LVS deck, see the r06 record | met |
| size | about 100,000 placed cells at 24 lanes (corrected from 50,000 at the first synthesis) | 103,758 standard cells (r06e) | met |
| hand-off views | GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC | `make views` wrote all of them from the Vt step's database (r06e), and `make views-check` read each back and passed | met |

## Status

Closed: the specification, interface document and review table; the reference
model and its self-test; the full RTL at 24 lanes, frozen; the self-checking
bench with nine runs; coverage and mutants, with the reasons of the four
survivors in the interface document; the four-state reset check; the scan
flush simulation; the measurement scripts, each seen to fail on a bad input;
the constraints by mode; the flow to GDS with scan stitching, a `scan_en`
tree by location, macro and pin placement, the power grid, the two-level
clock trees, post-tree repair and routing; the post-route ECO with a full
reroute; every `signoff` check group on the ECO's database; the Vt step, its
frozen database and every check group of its own `signoff` run but `record`;
the hand-off views and their read-back.

Open:

- The clock report on r06e's Vt step database: one `clk_core` trunk pin
  (`clkbuf_3_4_0_clk_core_root/A`, behind a `BUFx8` that the tree stage
  sized on estimated wires) sees 63.7 ps of slew at TT, against 60 ps. The
  ECO moved both clock port buffers to their pins, which cured the 83.4 ps of
  r06, but it did not yet size clock drivers. It now gives a clock driver the
  next stronger buffer where its loads see more than 50 ps at SS on the
  extracted wires (on r06e's database that names this `BUFx8` and seven more
  drivers), which no routed run has used yet.
- The Vt step's `signoff` run lacked `--record`, so its `record` group failed;
  `make signoff` now passes it.
- One `make signoff` from a clean checkout. Run r07 is that run, in a fresh
  clone: its flow reached the final stage (setup +33.2 ps, clock report passing
  with 58.3 ps worst slew at TT), and its `make signoff` (ECO, both sign-off
  runs, Vt step, views and checks) was started at commit c429759 and
  takes about four hours, so its figures are not in this file.
- Release 1.0 is not made: it waits for r07's `make signoff`, after which
  `signoff run signoff/fdp.toml --release` runs if every check passes.
- CI took 27 minutes in a fresh clone on a loaded machine (synthesis 8.6,
  floorplan 3.5 and global placement 11 minutes, then the early sign-off run
  2.8 minutes; the function checks, 8.2 minutes, run beside them), against the
  aim of 20. It no longer runs resizing and legalisation, which took about
  11 minutes. Synthesis and global placement are the flow's own settings,
  which the frozen design keeps.

Every open item of the design stands in `signoff/pending`.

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
