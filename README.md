# soalala-rrm

`rrm` is the rasterization-rate-map warper of the GPU's raster engine, built
as one flat ASAP7 hard macro. It takes primitives from setup on a 256-bit
valid/ready link, walks every 32-pixel screen tile of each bounding box,
rescales the three edge equations into the tile's physical pixel space using
per-view column and row rate tables, tests a 4x4 stamp of physical pixels per
cycle and sends one 64-bit coverage record per stamp to pixel dispatch. The
driver loads the rate tables through a request/acknowledge register port on
its own clock.

![Placed rrm at commit 298ef64](runs/place_298ef64.png)

The picture is the placed design of commit 298ef64: four primitive buffer
banks along the north edge, the column and row tables west of the second
bank, and the two output FIFO banks facing each other at the south edge.

## Targets and results

Figures name the commit whose files made them. The design is **not signed
off**: no whole `signoff run` has been made yet (see Status).

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Fill rate | at least 17.6 Gsamples/s | 17.602 Gsamples/s on full-rate and on single-stamp tiles | bench `workload`, b820a87 |
| Latency, accepted primitive to first record | at most 18 core cycles | 12 cycles, worst over every kind of isolated primitive | bench `latency`, b820a87 |
| Bench and mutants | every run passes, 26 of 30 and 14 of 20 mutants caught | 11 of 11 runs pass, 28 of 30 and 18 of 20 caught | `signoff run --only lock,design,bench,mutants`, b820a87 |
| core_clk at SS with 5% OCV, 27 ps uncertainty | 909 ps, slack not negative | -5.71 ps WNS after placement (ideal clocks) | place-3, 298ef64 |
| core_clk after routing and ECO, extracted | 909 ps | +1.6 ps WNS at SS, +13.2 ps hold at FF | first routed pass, older RTL (runs/) |
| Hold at FF | not negative | +14.16 ps after placement | place-3, 298ef64 |
| Cells | about 50,000 (limit 100,000) | 50,951 after synthesis, 59,141 placed | place-3, 298ef64 |
| Starting utilization | 54% | 54.0% (core 275.454 x 69.120 um, die 279.774 x 73.440 um) | place-3, 298ef64 |
| Outline | 4:1, long edges north and south | core 3.99:1 | place-3, 298ef64 |
| Vt mix | SLVT at most 28%, RVT at least 30% | 1.1% SLVT, 13.5% LVT, 85.3% RVT placed; 4.9% SLVT and 85.6% RVT after routing and recovery | place-3, 298ef64; first routed pass |
| Leakage at TT, before and after recovery | recorded | 57.6 uW to 54.1 uW (standard cells) | first routed pass |
| Static IR drop per rail | at most 3% | not measured yet | |
| Routing | M1 to M7 signals, M8 and M9 power | 0 router violations on M2 to M7 | first routed pass |
| Sign-off | SIGNOFF PASS | not run yet | |

## Status

Closed:
- The specification (`doc/interface.rst`), the plan with its floorplan and
  clocking (`doc/plan.rst`), the review table with every finding of both
  reviews, the integration notes and the test plan.
- The Python reference model with its tests, and the four vector sets.
- The full-size RTL, with `STAMP_SAMPLES` fixed at 16 (8 samples would halve
  the fill rate).
- The self-checking bench of eleven runs. All pass on the RTL of b820a87,
  both figures meet their targets, and the mutants check passes.
- Constraints for `func` and `shift`, and the flow from synthesis through
  placement with its floorplan and scan check. The placement of 298ef64 came
  within 0.6% of the period at SS with hold met at FF.

Open:
- The placement figures come from commit 298ef64. Later commits changed the
  primitive buffer's port priority (b820a87), the row table's orientation,
  the shape of the short edges' pins and the cut of the scan strips, and that
  state has been checked through global placement only (floorplan and scan
  check and the early sign-off run pass), not repaired and timed. A
  placement of the buffer change alone, outside the project's flow, reported
  -46 ps at SS on a path inside `stamp_eval`, which was not investigated.
- Four mutants survive the bench (two in `out_fifo`, one in `stamp_step` that
  is likely equivalent, one in `cfg_regs`). Each needs a better test.
- Under a dispatch stall longer than 12 cycles with single-stamp primitives,
  the buffer lets the walker run dry so that it can keep accepting until 128
  are held, and the link can lose cycles when dispatch resumes. The
  specification does not yet say which of the two requirements wins there.
- The back end. Clock tree, routing, Vt recovery and an ECO round have run
  once, on a netlist older than the committed RTL (runs/, First routed pass).
  That pass routed clean and met setup and hold at SS, TT and FF after the
  ECO, but its register clock skew (about 107 ps at SS) fails our 45.5 ps
  check. The hand-off views, power, IR drop, DRC, LVS and a whole sign-off
  run have not been made on the real design, and the RTL is not frozen.
- Coverage is not yet run in CI, since it starts at RTL freeze.
- The block is one flat level, so flat timing across a hierarchy does not
  apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | The plan (`plan.rst`), the interface specification (`interface.rst`), the review table, integration notes and the test plan |
| `rtl/` | SystemVerilog, one module per file, top `rrm` |
| `model/` | Python reference model and the generator of the vector sets |
| `tb/` | Self-checking testbench and the simulation model of `fakeram7_128x64` |
| `tests/` | Model tests, vector sets and the bad inputs of our own checks (`tests/cases/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Our own checks: floorplan and scan targets, scan shift, four-state reset, Vt mix, leakage, utilization, clock tree |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `runs/` | Table of runs, a record of each run that decided something, and layout pictures |

## Tools

The flow needs the `signoff` command (the project's sign-off), OpenROAD with
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU
make, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Nothing from the kit is copied into this repository.

## Running

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the model's tests, `signoff run signoff/rrm.toml --only
lock,design,bench,mutants`, and the flow through global placement with the
floorplan and scan check (and its failure on a spoiled placement) and
`signoff run --early` on the placed database. It takes about 20 minutes with
eight threads.

Stages can be run alone, each saving a database under `build/flow/`:
`make synth`, `floorplan`, `global`, `place`, `cts`, `grt`, `route`,
`vt-recover`, `eco`, `finish` and `views`. `NUM_THREADS` (default 8) pins the
thread count, since runs repeat exactly only at a fixed count, and
`BUILD_DIR` moves the build. `make signoff` rebuilds everything from a clean
checkout to GDS and the hand-off views, then runs `signoff run
signoff/rrm.toml` and our own checks. It takes a few hours.
