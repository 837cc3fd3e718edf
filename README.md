# soalala-rrm

`rrm` is the rasterization-rate-map warper of the GPU's raster engine, built
as one flat ASAP7 hard macro. It takes primitives from setup on a 256-bit
valid/ready link, walks every 32-pixel screen tile of each bounding box,
rescales the three edge equations into the tile's physical pixel space using
per-view column and row rate tables, tests a 4x4 stamp of physical pixels per
cycle and sends one 64-bit coverage record per stamp to pixel dispatch. The
driver loads the rate tables through a request/acknowledge register port on
its own clock.

![Finished rrm, built from commit 5872f93](runs/final_5872f93.png)

The picture is the finished block built by `make signoff` from commit
5872f93, without its supply and signal wires: four primitive buffer banks
along the north edge, the column and row tables west of the second bank,
the two output FIFO banks facing each other at the south edge, and the
clock tree's routing.

## Targets and results

Figures name the run and commit that made them. The RTL is frozen at
commit b820a87 (doc/plan.rst, Floorplan). The design is **not signed
off**: the sign-off run of the first full pass, with its ECO stage run
again, fails on setup at SS by 14 ps and on clock skew and slew (see
Status and `signoff/pending`).

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Fill rate | at least 17.6 Gsamples/s | 17.602 Gsamples/s | bench `workload`, first full pass, 5872f93 |
| Latency, accepted primitive to first record | at most 18 core cycles | 12 cycles | bench `latency`, first full pass, 5872f93 |
| Bench, coverage and mutants | every run passes, 90% of lines and branches, 26 of 30 and 14 of 20 mutants caught | 11 of 11 runs pass on the RTL and both netlists; 100% of lines and branches; 28 of 30 and 19 of 20 caught | first full pass, 5872f93 |
| Setup, core_clk 909 ps, extracted, 5% OCV | slack not negative in both modes at SS, TT and FF | -13.95 ps at SS (11 endpoints), +146.3 ps at TT, +215.8 ps at FF | first full pass with ECO, c42c0a0 |
| Hold | not negative | +15.0 ps at FF | first full pass with ECO, c42c0a0 |
| Port registers' clock skew | within 5% of the period (45.45 ps) of their mean | 54.1 ps at SS, 64 of 441 registers over | first full pass with ECO, c42c0a0 |
| Clock pin slew at TT | at most 60 ps | 91.5 ps, 28 of 6,969 pins over | first full pass with ECO, c42c0a0 |
| Cells | about 50,000 (limit 100,000) | 50,916 after synthesis, 67,622 placed with scan, tree, repair and taps | first full pass with ECO, c42c0a0 |
| Starting utilization | 54% | 54.0% (core 275.454 x 69.120 um, die 279.774 x 73.440 um), 62.7% final | first full pass, 5872f93 |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 5.9%, LVT 8.0%, RVT 86.1% | first full pass with ECO, c42c0a0 |
| Leakage at TT, before and after recovery | recorded | 66.3 uW before recovery, 60.9 uW after it and 61.9 uW after the ECO (standard cells); SRAMs 1,031 uW by Liberty | first full pass, 5872f93, and with ECO, c42c0a0 |
| Power at the workload | recorded | 46.89 mW, of which 36.74 mW SRAMs (estimate) | first full pass with ECO, c42c0a0 |
| Static IR drop per rail | at most 3% | 2.03% (14.2 mV) | first full pass with ECO, c42c0a0 |
| Routing | M1 to M7 signals, M8 and M9 power | 0 router violations, M7 the top signal layer | first full pass with ECO, c42c0a0 |
| DRC and LVS | no error beyond a stock block's classes | drc and lvs pass | first full pass with ECO, c42c0a0 |
| Sign-off | SIGNOFF PASS | not signed off: 26 checks pass, record within 2%, slack and clocks open | first full pass with ECO, c42c0a0 |

SRAM timing and power rest on the kit's typical-only views, so figures on
paths through the SRAMs and the power are estimates. On the first pass the
run inside `make signoff` also failed structure (unread write-data bits,
since listed in the configuration) and record (no runs/signoff.csv yet).
The configuration with the listing was then run with `--record` on that
build and wrote runs/signoff.csv. After the ECO stage ran again, a whole run
on the new build found its figures within 2% of that file. It failed
electrical only on the pending row for `scan_mode`, which the ECO had
mended and which is removed since (runs/first_full_pass.rst).

## Status

Closed:
- The specification (`doc/interface.rst`), the plan with its floorplan,
  power grid and clocking (`doc/plan.rst`), the review table, the
  integration notes and the test plan.
- The Python reference model with its tests, and the four vector sets.
- The full-size RTL, frozen at b820a87, with `STAMP_SAMPLES` fixed at 16.
- The self-checking bench of eleven runs, written from the specification.
  Coverage is 100% of lines and branches, and CI runs it from the freeze on.
- Constraints for `func` and `shift`, and the whole flow: synthesis, scan
  (16 chains stitched by location), floorplan, a power grid with straps on
  M5 to M9, placement, clock tree, routing, Vt recovery, an ECO stage,
  finish, GDS and the hand-off views (LEF, Liberty at SS, TT and FF, netlist,
  SPEF and the shift SDC).
- `make signoff` has run once to the end from a clean checkout
  (runs/first_full_pass.rst). Routing, DRC, LVS, IR drop, gate-level
  simulation, equivalence and crossings pass on the real layout, as do our
  scan shift, four-state reset, Vt mix, leakage and utilization checks.
- The ECO stage, run again on that build, buffered `scan_mode`, whose slew
  (0.49 ns against 0.32 ns) had failed the electrical check.

Open (the first two stand in `signoff/pending` with their figures and
causes):
- Setup at SS misses by 13.95 ps on 11 endpoints of the walker's row
  search. The ECO stage repaired it to a 15 ps margin on its own timing
  (+6.0 ps after rerouting), but sign-off reads it about 20 ps worse, since
  its launch and capture clocks share only the port.
- Port register skew (54.1 ps against 45.45) and clock pin slew at TT (91.5
  ps against 60). Both come from the tree: gated groups balanced to the
  latest group, and leaf clusters up to 40 um wide. Our own clock check
  fails too (register skew 80.6 ps at SS and 54 ps at TT and FF, against
  45.5 ps).
- Three mutants survive (two in `out_fifo`, one in `cfg_regs`). Each was
  traced by reasoning over the RTL to a change that no output can show, and
  simulation with the invariants checked agreed, but the mutants check did
  not settle them by proof.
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
lock,design,bench,mutants,coverage`, and the flow through global placement
with the floorplan and scan check (and its failure on a spoiled placement)
and `signoff run --early` on the placed database. It takes about 20 minutes
with eight threads.

Stages can be run alone, each saving a database under `build/flow/`:
`make synth`, `floorplan`, `global`, `place`, `cts`, `grt`, `route`,
`vt-recover`, `eco`, `finish`, `views` and `picture`. `NUM_THREADS`
(default 8) pins the thread count, since runs repeat exactly only at a fixed
count, and `BUILD_DIR` moves the build. `make signoff` rebuilds everything
from a clean checkout to GDS and the hand-off views, then runs `signoff run
signoff/rrm.toml` and our own checks. It took 2 h 59 min with eight
threads.
