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

![Layout of r23's Vt step database (release 1.2, commit 3a40f57), cells coloured by unit, with a key](runs/r23_final.png)

Release 1.2 adds one register bit, `ERROR[3]` (`capacity`), which tells
software that the kept list of the NMS unit was full and a box was lost. It
mends four faults of release 1.1's RTL: the pixel port could let a frame's
first descriptor in before the previous frame-end record had left, or close
for good after a long tile; at 32 and 40 lanes the segment queues dropped
bits that vary; a `WCOMMIT` answered SLVERR against a core reset could have
written its word; and at 40 lanes a crop took 923.9 cycles against 819,
because every change of group left the job idle. It is a new layout with
release 1.1's flow, outline and pins, so every mask is new.

Release 1.2 is signed off. Its figures come from run r23 (record in
`runs/r23_release_1_2.rst`), one `make signoff` from a clean checkout of
commit 3a40f57, whose two sign-off runs ended `SIGNOFF PASS` and whose
project steps all passed, and `make release` at commit 1dc563e, which adds
only the recorded figures and ended `SIGNOFF PASS fdp`. Its hand-off
database gives `power_mw` = 52.79 mW against the specification's 65.0 mW.
Release 1.2 builds from commit 1dc563e. An earlier `make signoff`, r21 at
commit b352933 with a second result bank at 24 lanes (record in
`runs/r21_release_1_2_candidate.rst`), failed `rtl` and the utilization
script and is not a release.

Release 1.1 is signed off. Its figures come from run r16 (record in
`runs/r16_release_1_1.rst`), one `make signoff` from a clean checkout of
commit acc7010, whose two sign-off runs ended `SIGNOFF PASS`, and
`make release` at commit a9d7e54, which ended `SIGNOFF PASS fdp`. Its
`make signoff` ended in the scan flush, whose model generator lacked six
clock-gate variants; with the generator mended (commit 5df53d6) the scan
flush passed on r16's Vt step database, and no whole `make signoff` of
release 1.1 has run since. Release 1.1 stays buildable from commit 80fca64.
Its hand-off database gives `power_mw` = 51.11 mW against the
specification's 65.0 mW.

The capacity flag of release 1.2 was first built as a metal-only ECO of
release 1.1's hand-off database on its spare cells (runs r17 and r18).
Release 1.2 does not use it. Its patches, scripts and sign-off
configuration stay in `eco/`, outside the build and CI, and run at commit
7220d74.

Release 1.0 is signed off and stays buildable from commit 61180d9 (RTL
commit 5b89e17). Its figures come from run r09 (record in
`runs/r09_release_repeat.rst`), one `make signoff` from a clean checkout of
that commit, followed by `make release`, which ended `SIGNOFF PASS fdp`.

The block is one flat level, so its flat timing in `signoff` is its sign-off
timing, and no second timer is used.

## RTL freeze

The RTL was frozen at commit 5b89e17 for release 1.0, with `LANES` = 24 and
an outline of 248.67 x 165.78 um (die), which the 54% starting utilization
gives. A later RTL change needs a reason from a report, a review finding or
a failing test, named in its commit. Release 1.1's RTL is commit 3d1e8e0,
with three changes from sign-off's power report and the release 1.0
hand-off findings (SRAM clock gates, the 42 tied flops removed, clock gates
on quiet ungated registers).

Release 1.2's RTL is commit a81a35d, with the same `LANES` and outline. It
adds the capacity flag (commit a291406, which applies the release 1.2
patches of `eco/` to the sources) and four mends, each for a failing bench run named in its commit: the pixel port's
frame gating (5312623), the weight write's acknowledge (4836d03), the
segment queue masks at 32 and 40 lanes (4be7c98), and the MAC array's group
overlap with two result banks (8b5cf75, the 40-lane crop rate). Commit
a81a35d keeps the second bank at 40 lanes only, for r21's utilization
report. The testbench and cases are the project's own, no longer locked,
and gained the runs that fail on the RTL before each mend (commit 65c1659).

## Targets

Release 1.1's figures come from r16 and release 1.2's from r23, each its
release run. A figure of a Vt step database is the hand-off figure; "ECO"
names the database before the Vt step. Release 1.0's figures are in the r09
record.

| target | requirement | release 1.1 (r16) | release 1.2 (r23) | status |
|---|---|---|---|---|
| power | `power_mw` at most 65.0 mW on sign-off's workload at SS (specification, Power) | 51.11 mW on the Vt step's database (51.77 mW on the ECO's), `signoff` | 52.79 mW on the Vt step's database (53.96 mW on the ECO's), `signoff` | met |
| TT power, project's split | reported before and after the Vt step | 23.47 mW before, 23.28 mW after | 25.84 mW before, 25.42 mW after, `make measure-power` | reported |
| TT leakage before and after the Vt step | reported | 1.355 mW before, 1.283 mW after (SRAMs 1.031 mW, an estimate) | 1.366 mW before, 1.263 mW after (standard cells 0.334 and 0.232 mW; SRAMs 1.031 mW, an estimate), project leakage script | reported |
| core clock | 943 ps at SS with OCV | setup WNS +29.3 ps at SS, TNS 0 | setup WNS +32.0 ps at SS on both databases, TNS 0, `signoff` | met |
| control clock | 1,886 ps, edge-aligned | no setup miss at any corner | no setup miss at any corner, `signoff` | met |
| uncertainty | 28 ps setup, 8 ps hold | in both SDCs; `signoff` sdc passes | unchanged; `signoff` sdc passes | met |
| hold | at SS and FF | +5.2 ps at FF on both databases | +7.4 ps at FF on the ECO's database, +8.7 ps on the Vt step's, `signoff` | met |
| insertion delay | at most 350 ps, both clocks | clk_core 294.2 ps, clk_ctrl 264.1 ps at SS | clk_core 274.8 ps, clk_ctrl 266.7 ps at SS, project clock report on the Vt step's database | met |
| clock skew | the specification's 60 ps in a clock, 30 ps between means | clk_core 59.7 ps, clk_ctrl 17.0 ps, means 0.5 ps apart | clk_core 49.4 ps, clk_ctrl 22.9 ps at SS, means 7.0 ps apart, project clock report | met |
| clock slew | 60 ps at TT at every tree pin | at most 47.3 ps | at most 43.3 ps at TT (`u_weight_store/u_ram0/u_gate/u_icg/GCLK`), project clock report; clock nets routed on M6 and M7 | met |
| port budgets | pixels 380 ps, candidates 470 ps, AXI4-Lite 950 ps | port-path hold at FF at least +13.3 ps | `signoff` clocks pass; port-path hold at FF at least +10.1 ps from inputs, +48.1 ps to outputs, project port script on the Vt step's database | met |
| modes | functional, scan shift at 100 MHz | both timed by `signoff` | both timed by `signoff` | met |
| full scan | every flop on 16 chains | 13,862 scan flops | 13,860 scan flops on 16 chains, `ERROR[3]` on chain 6; `scripts/scan_flush.sh` passes on the Vt step's netlist | met |
| spare cells | groups within about 30 um of every unit | 35 groups, 560 cells, farthest cell 24.5 um | 35 groups, 560 cells, all free, farthest cell 24.5 um; floorplan check passes | met |
| outline | 3:2, 54% starting utilization | 248.67 x 165.78 um die, 54.10% at floorplan, 56.33% final | same die, 54.63% at floorplan (53 to 55% allowed), 56.63% final, project utilization script | met |
| routing layers | M1 to M7 signals, M8 and M9 power | `signoff` routing passes | detailed routing clean after eight passes, the ECO's reroute after seven; `signoff` routing passes | met |
| static IR drop | 2% per rail at SS | 0.71% at worst | VDD 0.55%, VSS 0.62% on the Vt step's database (3.92 mV at worst, at the NMS SRAM), `signoff` ir | met |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 19.98%, RVT 67.55% | SLVT 17.71%, LVT 16.74%, RVT 65.55% after the Vt step, project Vt script | met |
| window rate | 64 cycles at 32 lanes, scaled 32/LANES | 78.14 cycles at 24 lanes (budget 85.3) | 70.27 cycles at 24 lanes, `signoff` bench; 56.78 at 32, 47.54 at 40 (budget 51.2), `make bench` at commit a81a35d | met |
| crop rate | 1,024 cycles at 32 lanes, scaled 32/LANES | 1,327.5 cycles at 24 lanes (budget 1,365) | 1,145.68 cycles at 24 lanes, `signoff` bench; 838.06 at 32, 808.14 at 40 (budget 819.2), `make bench` at commit a81a35d | met |
| bit exactness | records equal the reference model | the locked bench's nine runs pass | twelve bench runs pass at 24 lanes, `signoff` bench; four more at 32 and at 40 lanes, `make bench` | met |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 in control | 99.83%, 98.86%; 30 of 30, 17 of 20 | 99.83%, 98.85%; 30 of 30, 17 of 20, `signoff` coverage and mutants | met |
| four-state reset | no control output unknown after reset | passes | `scripts/xcheck.sh` passes | met |
| gate-level bench | on the synthesised and final netlists | passes | `signoff` gatesim passes on both | met |
| equivalence | final netlist against the synthesised one and the RTL | `equiv` and `rtl` pass | `equiv` and `rtl` pass on both levels (13,911 registers proved) | met |
| DRC and LVS | no error class beyond a stock block's | pass | `signoff` drc and lvs pass | met |
| size | about 100,000 placed cells at 24 lanes | 90,817 cells without buffers and ties | 92,808 cells without buffers and ties, 98,983 synthesised, `signoff` size; 103,732 standard cells in the final database | met |
| hand-off views | GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC | written and read back (44 checks) | written from the Vt step's database and read back, `make views-check` | met |

## Status

Closed in release 1.0: the specification, interface document and review
table; the reference model and its self-test; the full RTL at 24 lanes; the
self-checking bench; coverage and mutants; the four-state reset check; the
scan flush simulation; the measurement scripts, each seen to fail on a bad
input; the constraints by mode; the flow to GDS with scan stitching, macro
and pin placement, the power grid, the two-level clock trees, repair and
routing; the post-route ECO; the Vt step and its frozen sign-off; the
hand-off views and their read-back; one `make signoff` from a clean
checkout that passes every step.

Closed in release 1.1 (r16): `power_mw` under 65.0 mW with the SRAM clock
gates and clock gates on quiet registers, the power split, leaf cells
matched to the clock target, the tied flops removed, 35 spare-cell groups,
timing models of the scan shift mode, the key on the layout picture, the
port-path report and the hold margin on port paths (the r16 record lists
them).

Closed in release 1.2 (r23), at RTL commit a81a35d:

- `ERROR[3]` (`capacity`) in the RTL, model, cases and bench, with the
  bench runs `capacity` and `capacity_resets`.
- The pixel port's frame gating taken from the framing state machine,
  checked by the bench run `framing` and a frame monitor in every run
  (Interface, Pixel stream).
- The weight write acknowledged by the term that writes the SRAM;
  `both_resets` sweeps the core reset over a `WCOMMIT` and over writes of
  the other core registers.
- The segment queue masks of the 24-lane netlist used at 24 lanes only.
  `tb/run.sh all` builds the bench at 32 and 40 lanes too and runs
  `workload`, `traffic`, `edges` and `framing` there against the model and
  the rate budgets; all twenty runs pass.
- A job starts its next group while the previous group's sums drain, with a
  second result bank at 40 lanes (Specification, MAC array and Cycle
  budget), reviewed from the requirements and the Specification (review
  table, MR-1 to MR-4). The 40-lane crop takes 808.14 cycles against
  819.2.
- Clock nets routed on M6 and M7 (r19 record): the worst clock slew at TT
  went from 62.9 ps in r19 and r20 to 43.3 ps in r23.
- The Interface document states how a core register access counts against
  a core reset when it waits behind a held response.
- One `make signoff` from a clean checkout that passes every step, and
  `make release`.

Open, or noted and not followed up:

- The sign-off mutant check leaves survivors that the Interface document
  lists with their reasons; the reason of the survivor in the MAC array is
  reasoned, not proved.
- The group overlap lets two jobs whose last taps are a cycle apart both
  wait for their moves (review MR-2); the looser condition is not built.
  No directed bench case drives a bank's refill while its last lanes are in
  the requantizer (MR-1); the twelve runs and the 32- and 40-lane runs
  compare every record with the model.
- The bench runs of `signoff` took 45 s in all in r23's `fdp` run and 40 s
  in its `fdp_vt` run, at or over the 40 s after which the command notes
  that gate-level runs and mutants get slow.
- The 40-lane crop rate is 11 cycles (1.3%) inside its budget. What remains
  of the overhead is mostly the operand fetches of stage-two conv1's
  three-tap segments and the waits at layer boundaries.
- The `rtl` check failed in r21 (RTL commit 8b5cf75) on 44 registers of the
  unchanged resampler and passes in r23. What made r21's comparison differ
  was not found, so a later RTL change may bring it back.
- Hold margins are small: +7.4 ps at FF on the ECO's database (from
  `csr_awaddr[2]`) and +10.1 ps on the hand-off database's input port
  paths. clk_core skew is 49.4 ps at SS against 60 ps.
- In a core reset the registers T1, T2, TIOU, SHIFT1, SHIFT2 and ERROR are
  cleared, so for them the bench's reset sweep can only catch a write that
  is performed after an SLVERR answer; the `WCOMMIT` sweep starts at the
  address handshake, not before. The rule for an access against a core
  reset behind a held response (`csr_bready` low) is stated but not swept
  by the bench.
- Every figure that rests on the SRAMs' typical-only views is an estimate,
  the SRAM powers in `power_mw` among them.
- CI on earlier landings took from 700 s to 2,184 s, against the aim of 20
  minutes.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy. Only the ASAP7
kit under `$FLOW_HOME/platforms/asap7` is used.

## Use

| command | does |
|---|---|
| `make ci` | the test command that CI runs: model self-test, generated cases up to date, four-state check, `signoff` lock, design, bench, coverage and mutants, the flow through global placement, `signoff --early` on the global placement database, and the floorplan check on it |
| `make bench` | the twelve bench runs in Verilator at 24 lanes, and `workload`, `traffic`, `edges` and `framing` at 40 and 32 lanes |
| `make function` | `signoff run` on the function group |
| `make global-place`, `make place`, `make cts`, `make route`, `make finish` | the flow in `build/flow` up to that stage |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make eco` | the post-route repair on extracted wires (slew, setup, hold, clock port buffers) and a detailed reroute on the updated guides, then the final stage and GDS, in the flow variant `eco` |
| `make vt-step` | the Vt step on the ECO's database: same-footprint flavour swaps by slack, then the GDS, in the flow variant `vt` |
| `make views` | the hand-off views from the final database into `build/views` |
| `make views-check` | reads every view back once (LEF and each Liberty in OpenROAD, netlist and SPEF, GDS in KLayout) |
| `make signoff` | the flow to GDS, the ECO, the whole `signoff` run on the ECO's database, the Vt step and its own `signoff` run, the hand-off views from the Vt step's database and their read-back, then the project's own measurements (power split, port timing and the power target among them), the scan flush and the floorplan check; fails unless every step passes |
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
| `signoff/` | the sign-off configurations (`fdp`, `fdp_vt`), the locked limits and the open items |
| `eco/` | the metal-only ECO that built `ERROR[3]` on release 1.1's spare cells, outside the build: patches, base digest, scripts and the level `fdp_meco`, which run at commit 7220d74 |
| `scripts/` | the project's own checks and measurements, and the view and sign-off targets |
| `runs/` | the run table, run records and pictures |
