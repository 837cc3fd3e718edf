# soalala-rrm

`rrm` is the rasterization-rate-map warper of the GPU's raster engine, built
as one flat ASAP7 hard macro. It takes primitives from setup on a 256-bit
valid/ready link, walks every 32-pixel screen tile of each bounding box,
rescales the three edge equations into the tile's physical pixel space using
per-view column and row rate tables, tests a 4x4 stamp of physical pixels per
cycle and sends one 64-bit coverage record per stamp to pixel dispatch. The
driver loads the rate tables through a request/acknowledge register port on
its own clock.

![Finished rrm, built from commit 94ac872](runs/final_94ac872.png)

The picture is the finished block of the second full pass (commit 94ac872),
without its supply and signal wires: four primitive buffer banks along the
north edge, the column and row tables west of the second bank, the two
output FIFO banks at the south edge, and the clock tree's routing.

## Release 1.0

Figures come from the second full pass (runs/second_full_pass.rst): the
layout built by `make signoff` on 94ac872, its views written and sign-off
run with `--record` on 001521b, then with `--release` on the same checkout
with the pending list removed and the recorded runs/signoff.csv, as
committed in 5fd4cb7. The RTL is frozen at commit b820a87 (doc/plan.rst,
Floorplan). The release run gave **SIGNOFF PASS** (31 checks passed, 3 not
applicable), and our own checks pass on the same layout, so rrm is signed
off. A further `make signoff` from a clean checkout of the release commit
has not been run yet (see Status).

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Fill rate | at least 17.6 Gsamples/s | 17.602 Gsamples/s | bench `workload`, full-3, 001521b |
| Latency, accepted primitive to first record | at most 18 core cycles | 12 cycles | bench `latency`, full-3, 001521b |
| Bench, coverage and mutants | every run passes, 90% of lines and branches, 26 of 30 and 14 of 20 mutants caught | 11 of 11 runs pass on the RTL and both netlists; 100% of lines and branches; 28 of 30 and 19 of 20 caught, the three survivors proved unobservable | full-3, 001521b; `make mutant-proofs`, b47133c |
| Setup, core_clk 909 ps, extracted, 5% OCV | slack not negative in both modes at SS, TT and FF | +5.07 ps at SS, +155.3 ps at TT, +220.5 ps at FF in `func`; +578 ps or more in `shift` | full-3, 001521b |
| Hold | not negative | +38.5 ps at SS, +24.9 ps at TT, +14.5 ps at FF in both modes | full-3, 001521b |
| Port registers' clock skew | within 5% of the period (45.45 ps) of their mean | 14.6 ps at SS, 12.7 ps at TT, 12.3 ps at FF, none of 442 port registers over | full-3, 001521b |
| Clock pin slew at TT | at most 60 ps | 58.4 ps worst, none of 6,969 pins over, in both modes | full-3, 001521b |
| Register clock skew and insertion (own check) | skew at most 45.5 ps, insertion at most 409.1 ps | skew 37.8, 29.1 and 29.4 ps at SS, TT and FF; insertion 308.8 ps at SS | full-3, 001521b |
| Cells | about 50,000 (limit 100,000) | 50,916 after synthesis, 63,317 placed with scan, tree, repair and taps | full-3, 94ac872 |
| Outline | 4:1 die, at most 20,600 um2, 54% starting utilization | die 285.120 x 71.280 um (4.000:1, 20,323 um2), core 282.960 x 66.960 um, 54.3% at start and 61.3% final | full-3, 94ac872 |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 3.4%, LVT 5.9%, RVT 90.7% of 63,317 cells | full-3, 94ac872 |
| Leakage at TT, before and after recovery | recorded | 50.4 uW before recovery, 36.6 uW after it and 37.3 uW final (standard cells); SRAMs 1,031 uW by Liberty (estimate) | full-3, 94ac872 |
| Power at the workload | recorded | 48.87 mW, of which 36.74 mW SRAMs (estimate) and 5.86 mW clock | full-3, 001521b |
| Static IR drop per rail | at most 3% | 2.21% (15.5 mV) on VSS and 2.10% (14.7 mV) on VDD | full-3, 001521b |
| Routing | M1 to M7 signals, M8 and M9 power | 0 router violations, M7 the top signal layer | full-3, 94ac872 |
| DRC and LVS | no error beyond a stock block's classes | drc and lvs pass | full-3, 001521b |
| Hand-off views | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC | built by `make views` and read back within 5.0 ps of the flat layout at every corner; LEF, Liberty and Vt mix committed in `views/` | full-3, 001521b |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` | full-3, 001521b |

SRAM timing and power rest on the kit's typical-only views, so figures on
paths through the SRAMs and the power are estimates.

## Status

Closed:
- The specification (`doc/interface.rst`), the plan with its floorplan,
  power grid and clocking (`doc/plan.rst`), the review table, the
  integration notes and the test plan.
- The Python reference model with its tests, and the four vector sets.
- The full-size RTL, frozen at b820a87, with `STAMP_SAMPLES` fixed at 16.
- The self-checking bench of eleven runs, written from the specification,
  with 100% line and branch coverage. The three mutants that survive the
  mutants check are proved by `make mutant-proofs` to change no output
  (doc/verification.rst, Mutants).
- The clock tree, built as copies of each clock gate at its registers under
  a trunk that stays common down to the gates, balanced by gate size and
  delay buffers (doc/plan.rst, Clock plan, and runs/clock_tree_trials.rst).
  Hold repair now adds 3,138 buffers against 6,766 on the first pass.
- A 4:1 die of 285.120 x 71.280 um, with the M9 supply straps running to
  its north and south edges.
- Stages rebuild by the content of their inputs (runs/content_rebuilds.rst).
- The ECO stage judges each round on its own extraction with the sign-off
  constraints, sizes clock gates for clock pin slew and rebalances leaf
  groups, and the finish stage mends the last setup misses by Vt.
- Hand-off views with hold models beside the setup models, read back by
  `make check-views`, which fails on a view with a pin, an arc or the hold
  model's correction removed. Our own checks each fail on a bad input
  (runs/own_check_cases.rst).

Open, and not checked:
- `make signoff` has not yet run once more from a clean checkout of the
  release commit. The second pass's build began as a clean checkout of
  9817c96, and its stages from the ECO on reran on later commits whose
  scripts had changed (runs/second_full_pass.rst). The stages before the
  ECO have the same inputs in the release commit, so a clean run of it
  should rebuild the same layout, but that was not run.
- The tree builds its gated clusters with gates sized down to delay early
  groups, and the ECO stage then sizes them up again for clock pin slew.
  Keeping a floor on each gate's size by its cluster's load in the tree
  itself would save that step. It is left as it is, since it needs a new
  pass from the tree.
- The power grid plan gives the block the whole 3% IR budget. The share
  that the engine's and the chip's grids leave to the block is not set
  yet (doc/integration.rst, Power).
- The block is one flat level, so flat timing across a hierarchy does not
  apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | The plan (`plan.rst`), the interface specification (`interface.rst`), the review table, integration notes and the test plan |
| `rtl/` | SystemVerilog, one module per file, top `rrm` |
| `model/` | Python reference model and the generator of the vector sets |
| `tb/` | Self-checking testbench and the simulation model of `fakeram7_128x64` |
| `tests/` | Model tests, vector sets, the bad inputs of our own checks (`tests/cases/`) and the mutant proofs (`tests/formal/`) |
| `views/` | Committed hand-off views: LEF, Liberty for setup and hold at SS, TT and FF, and the Vt mix report |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Our own checks: floorplan and scan targets, scan shift, four-state reset, Vt mix, leakage, utilization, clock tree, view read-back |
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
`vt-recover`, `eco`, `finish`, `views` and `picture`. A stage reruns only
when the content of one of its inputs changes, including the settings
sections that it reads. `NUM_THREADS` (default 8) pins the thread count,
since runs repeat exactly only at a fixed count, and `BUILD_DIR` moves the
build. `make signoff` rebuilds everything from a clean checkout to GDS and
the hand-off views, then runs `signoff run signoff/rrm.toml` and our own
checks. The first full pass took 2 h 59 min with eight threads, and the
second 3 h 2 min of stage time up to the views while another build shared
the machine. `make views-commit` copies the committed views into `views/`,
`make check-views` and `check-views-case` read the views back, `make
check-cases` runs our own checks on their bad inputs, and `make
mutant-proofs` proves the surviving mutants.
