# soalala-rrm

`rrm` is the rasterization-rate-map warper of the GPU's raster engine, built
as one flat ASAP7 hard macro. It takes primitives from setup on a 256-bit
valid/ready link, walks every 32-pixel screen tile of each bounding box,
rescales the three edge equations into the tile's physical pixel space using
per-view column and row rate tables, tests a 4x4 stamp of physical pixels per
cycle and sends one 64-bit coverage record per stamp to pixel dispatch. The
driver loads the rate tables through a request/acknowledge register port on
its own clock.

![Release 2.1.1, finished, built from commit ac05f27](runs/final_ac05f27.png)

The picture is the finished block of release 2.1.1 (build rel-211 of commit
ac05f27) with its clock wiring; supply and signal wires are not drawn.
It shows four primitive buffer banks along the north edge, the column and row tables
west of the second bank, and the two output FIFO banks at the south edge.

## Releases

| Release | Commit | What it is |
|---|---|---|
| 2.1.1 | b741113 | Release 2.1 with a clock ECO stage after the ECO, which mends register clock pin slew at TT and register clock skew on the routed design; RTL, and every stage up to the ECO, as release 2.1. SIGNOFF OPEN on release 1.1's 28.6 mW goal alone (32.19 mW), our own checks passing, and `--release` failing on that goal alone with all twelve planted faults caught. |
| 2.1 | 7ddbb29 | The next base-layer revision: release 2.0.1's function with `SKIP_EMPTY` in the RTL, and three faults of 2.0.1 mended (an acknowledge that answered the next request, the resets' assertion reaching the logic between edges, idle link cycles behind a long tile). Layout closed again from synthesis with release 2.0's outline, pins, macros, straps, flow and LEF. **Not signed off**: SIGNOFF FAIL on clock pin slew at TT (62.3 ps against 60) and its goal, besides release 1.1's 28.6 mW goal, and our own register clock skew check fails (67.6 ps at SS); the misses are listed in `signoff/pending`. |
| 2.0.1 | 45e54fe | Change 2 as ECO 2 on release 2.0's routed database, in metal alone: `CTRL` bit 1, `SKIP_EMPTY`, drops records of mask 0 that are neither the first nor the last of their primitive. 28 spare gates and 2 spare flops, 66 nets rerouted with every other net held; base layers, clock tree and masks V0, V7, M8, V8, M9 and V9 as release 2.0. SIGNOFF PASS for `rrm_eco2`, also with `--release`; release 2.0 rebuilt exactly in the same build. |
| 2.0 | ff713e2 | The next base-layer revision: release 1.1's RTL with the LAST flag of change 1 in it, 896 spare cells (768 gates and tie cells, 128 scan flops) in 64 clusters, and the layout closed again from synthesis. Same outline, pins, pin order, macros, straps and LEF as 1.1 and 1.2. SIGNOFF OPEN on release 1.1's 28.6 mW goal alone, our own checks passing, and `--release` failing on that goal alone. |
| 1.2 | 9dea52e | ECO 1 on release 1.1's routed database: bit 63 of `stamp_data` is LAST, set on the last record of each primitive. SIGNOFF PASS, also with `--release`. |
| 1.1 | 4197ef8 | Power recovery at the sustained workload. Standard cells draw 32.27 mW over the busy window; the goal of 28.6 mW is not met and stands in `signoff/pending`. |
| 1.0.1 | c58dbad | The layout of release 1.0, with power and IR drop over the sustained stream, timing models fitted to the layout, and the as-built floorplan in the docs. |

Each release builds with `make signoff` from a clean checkout of its own
commit: 1.0.1, 1.1 and 1.2 from theirs (runs/release_1_0_1.rst,
runs/release_1_1.rst, runs/eco1.rst), 2.0 from ff713e2, 2.0.1 from 45e54fe,
where `make signoff` builds release 2.0, signs it off, and then builds and
signs off release 2.0.1 on it (runs/eco2.rst), 2.1 from 7ddbb29
(runs/release_2_1.rst), and 2.1.1 from b741113 (runs/release_2_1_1.rst). Release 1.2's ECO scripts, patches and views are at
9dea52e. Release 2.0.1's are in `eco/eco2/` and `signoff/rrm_eco2.toml`,
outside the build and CI, and run at 45e54fe. The RTL changes of both are in
`rtl/` from 2.0 and 2.1 on.

## Release 2.1.1

Release 2.1.1 is release 2.1 with a clock ECO stage in the flow after the
ECO (`flow/clock_eco.tcl`, `make clock-eco`). Release 2.1's build rel-210
missed clock pin slew at TT on the leaf net that drives the core reset
synchronizer, and our own register clock skew check, because of a delay
element that the ECO chose on placement estimates (runs/release_2_1_1.rst).
The new stage works on the routed design with extracted parasitics. It
gives a trunk buffer that has no larger size a twin on its own input for
the pins that it cannot drive within 54 ps at TT, sizes other drivers up,
and narrows the flop skew at SS to 40 ps by resizing or taking out delay
elements in front of the latest groups and slowing the earliest, and each
round is routed and extracted before it is judged. The RTL and every stage
up to the ECO are release 2.1's. The bench gained a `STATUS` read behind a
just-accepted primitive and a check of the register port's access time
(doc/verification.rst).

Release 2.1.1 is build rel-211. A clean clone of aad9315 built the stages
up to Vt recovery from an empty build folder with eight threads, and was
pulled to fc468c2 for the ECO and to ac05f27 for the clock ECO, finish and
views; neither commit changes an input of an earlier stage. Each
checkpoint from synthesis to the ECO equals rel-210's byte for byte. The
clone was then pulled to
20db52e, which holds the views that it wrote, and 817384a, which takes
the slew rows out of `signoff/pending`, for the sign-off runs.
`signoff run signoff/rrm.toml --record` on rel-211 gave **SIGNOFF OPEN**
for `rrm`, on release 1.1's 28.6 mW goal alone (29 checks passed,
`clocks` among them), and the record was committed as b741113. Every own
check passed (`make signoff-scripts`). `signoff run --release` on the same build at b741113 failed on that goal
alone (30 passed, `record` among them) and caught all twelve planted
faults, `clock_tree_weak` among them.

| Target | Specification or bar | Measured | Run |
|---|---|---|---|
| Clock pin slew at TT | at most 60 ps (limit), 57 ps (goal) | 52.0 ps, none of 7,117 pins over (2.1: 62.3) | rel-211 |
| Register clock skew (own check) | at most 45.5 ps | 38.6 / 29.5 / 24.8 ps at SS, TT and FF, insertion 295.6 ps at SS (2.1: 67.6 / 57.7 / 53.2) | rel-211 |
| Port registers' clock skew | within 45.45 ps | 23.0 ps at SS | rel-211 |
| Setup, 909 ps, extracted, 5% OCV | not negative at SS, TT and FF | +5.1 / +159.0 / +232.8 ps in `func` (2.1: +5.2 / +159.6 / +233.4) | rel-211 |
| Hold | not negative | +29.7 / +20.2 / +10.5 ps (2.1: +34.7 / +23.1 / +15.0) | rel-211 |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 85% and 70% of mutants caught | twelve runs pass on the RTL and both netlists (`gatesim` 24 of 24); 100% of lines and branches; 27 of 30 and 18 of 20 caught, survivors 5, 13, 25, 99 and 100 | rel-211 |
| Fill rate, latency | at least 17.6 Gsamples/s, at most 18 cycles | 17.602 Gsamples/s, 12 cycles; worst lag behind a busy block 0 cycles | rel-211 |
| Equivalence, crossings, structure | the specification's | pass | rel-211 |
| Standard-cell power, busy window | at most 32.9 mW (goal `std_cell_power_2_0_mw`); 28.6 mW (release 1.1's goal) | 32.19 mW (2.1: 31.72); 68.90 mW with the SRAMs' estimate | rel-211 |
| Static IR drop | at most 3% | 2.66% (18.6 mV) on VSS, 2.58% on VDD | rel-211 |
| Vt mix, leakage (own checks) | SLVT at most 28%, RVT at least 30%; leakage below the record before recovery | SLVT 3.1%, RVT 91.6% of 63,073 cells; 34.4 uW at TT, 20.8% below 43.5 | rel-211 |
| Scan, reset, reset reach (own checks) | every chain shifts; control outputs known after reset; no register or gate input reached between edges | 16 chains, 7,107 flops; RTL and final netlist pass; `reset_reach` passes on the final netlist | rel-211 |
| Outline and LEF | release 2.0's | LEF equal to `views/rrm.lef` (`rebuilt`) | rel-211 |
| Routing, DRC, LVS | the specification's | 0 router violations, drc and lvs pass, wire 296,340 um; the router's own checker counts 166 markers | rel-211 |
| Sign-off | SIGNOFF PASS, also with `--release` | SIGNOFF OPEN on the 28.6 mW goal alone (29 passed); `--release` fails on that goal alone, 12 of 12 faults caught | rel-211 |

## Release 2.1

Release 2.1 is the next base-layer revision after release 2.0.1. Its RTL
holds `CTRL.SKIP_EMPTY`, which release 2.0.1 made in metal alone, and mends
three faults of release 2.0.1 (rows F1 to F3 of doc/design_review.rst,
runs/release_2_1.rst):

- a register read held through a configuration reset and lowered late was
  acknowledged after `cfg_req` fell, and that acknowledge answered the
  master's next request;
- each reset synchronizer's second stage, preset from the pin, was the
  reset of the logic, so a reset falling just before an edge reached some
  registers at that edge and others one edge later;
- a primitive taken while the evaluator worked on a long tile waited behind
  six empty stages, and its record left up to six cycles after the
  previous `LAST`.

The bench gained a case for the first (`cfg_held_reset`, in the run
`reset_cfg`) and the third (`busy_latency`, in `latency`), each failing on
release 2.0.1's RTL and passing on release 2.1's; our own check
`scripts/reset_reach.tcl` covers the second. CI now runs the bench of the
delivered release's configuration (`DELIVERED` in the Makefile).

Release 2.1 is build rel-210: a clean clone of 6d5281f, `make views` from
an empty build folder with eight threads (172 min, with other runs beside
it), whose views and sign-off record were committed as f7f5fa4 and 7ddbb29.
`signoff run signoff/rrm.toml --record` on rel-210 gave **SIGNOFF FAIL**
for `rrm`, 28 checks passed and two failed: `clocks`, on clock pin slew at
TT (62.3 ps against 60 on the 10 clock pins of one leaf net, which drives
the core reset synchronizer's stages), and `goals`, on that slew against
the goal of 57 ps and on release 1.1's 28.6 mW goal (31.72 mW). Our own
clock tree check also fails: register clock skew of `core_clk` is 67.6 ps
at SS against 45.5. The four misses are listed in `signoff/pending` with
their causes. `--release` failed on the same checks and on
`faults`, where the planted fault `clock_tree_weak` cannot be told apart
from the failing clock tree check. Every other own check passed. Release
2.1 is therefore **not signed off**. Release 2.1.1, the same RTL with the
clock ECO stage, is the layout that closes the clock pin slew and skew.

| Target | Specification or bar | Measured | Run |
|---|---|---|---|
| The three mends | the faults' cases fail on release 2.0.1's RTL and pass on 2.1's | `cfg_held_reset` and `busy_latency` pass (worst lag 0 cycles); `reset_reach` passes, 0 register or gate inputs reached between edges (724 and 4 on release 2.0.1's RTL) | rel-210; runs/release_2_1.rst |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 85% and 70% of mutants caught | twelve runs pass on the RTL and both netlists (`gatesim` 24 of 24); 100% of lines and branches; 26 of 30 and 18 of 20 caught, survivors 5, 13, 14, 25, 99 and 100 | rel-210 |
| Fill rate, latency | at least 17.6 Gsamples/s, at most 18 cycles | 17.602 Gsamples/s, 12 cycles | rel-210 |
| Equivalence, crossings, structure | the specification's | pass | rel-210 |
| Setup, 909 ps, extracted, 5% OCV | not negative at SS, TT and FF | +5.2 / +159.6 / +233.4 ps in `func` (2.0.1: +5.2 / +153.7 / +228.5) | rel-210 |
| Hold | not negative | +34.7 / +23.1 / +15.0 ps (2.0.1: +27.1 / +22.3 / +3.8) | rel-210 |
| Clock pin slew at TT | at most 60 ps (limit), 57 ps (goal) | **62.3 ps**, 10 of 7,117 pins over, on the core reset synchronizer's leaf net | rel-210 |
| Port registers' clock skew | within 45.45 ps | 33.7 ps at SS | rel-210 |
| Register clock skew (own check) | at most 45.5 ps | **67.6 / 57.7 / 53.2 ps** at SS, TT and FF | rel-210 |
| Standard-cell power, busy window | at most 32.9 mW (goal `std_cell_power_2_0_mw`); 28.6 mW (release 1.1's goal) | 31.72 mW; 68.43 mW with the SRAMs' estimate | rel-210 |
| Static IR drop | at most 3% | 2.66% (18.7 mV) on VSS, 2.57% on VDD | rel-210 |
| Vt mix, leakage (own checks) | SLVT at most 28%, RVT at least 30%; leakage below the record before recovery | SLVT 3.1%, RVT 91.6% of 62,985 cells; 33.9 uW at TT, 22.1% below 43.5 | rel-210 |
| Scan, reset (own checks) | every chain shifts; control outputs known after reset | 16 chains, 7,107 flops; RTL and final netlist pass | rel-210 |
| Outline and LEF | release 2.0's | LEF equal to `views/rrm.lef` (`rebuilt`) | rel-210 |
| Routing, DRC, LVS | the specification's | 0 router violations, drc and lvs pass, wire 296,216 um; the router's own checker counts 168 markers | rel-210 |
| Sign-off | SIGNOFF PASS, also with `--release` | **FAIL** on `clocks` and `goals` (`--release` also on `faults`); misses in `signoff/pending` | rel-210 |

## Release 2.0.1

Release 2.0.1 adds `CTRL.SKIP_EMPTY` (doc/interface.rst, Empty records)
to release 2.0 as a metal-only change. While the bit is 1, a record whose
mask is 0 is not sent unless it is the first or the last of its
primitive, so the 18-cycle bound and `LAST` hold at either value. With the
bit at 0 the block is release 2.0. Release 2.0's RTL, flow and database
stay as they are. `eco/eco2/` holds the RTL and bench patches, the
netlist comparison, the functional patch on spares, its proof, the
held-net routing, the final stage and the committed views, and
`signoff/rrm_eco2.toml` signs it off against the same limits with release
2.0's base layers, clock tree and upper masks frozen (runs/eco2.rst).

![Release 2.0.1, spares used by ECO 2 and the rerouted nets highlighted, built from commit 3d30455](runs/eco2_3d30455.png)

The picture is the whole die without its wires: the rerouted nets, the
used spares in yellow (mostly in the clusters beside the merge stage, in
the middle, and at the register block in the west) and the SRAMs in pink.

Release 2.0.1 is build rel-201. A clean clone of f21fa08 built release
2.0's stages from an empty build folder with eight threads; every
database from synthesis to the final layout equals that of build e2 (a
second rebuild, at a4ac291) byte for byte, and release 2.0's spare list,
Vt mix and LEF equal its committed views. The clone was then pulled to
3d30455, whose changes touch no input of release 2.0's stages, and built
the ECO at four threads; its routed database equals that of trial e2-3.
Its views and sign-off record were committed as 77e44e6 and 45e54fe.
`signoff run signoff/rrm_eco2.toml --record` on rel-201 gave **SIGNOFF
PASS** for `rrm_eco2` (31 checks passed, frozen, equiv, rebuilt and faults
among them). `make signoff` in the clone, begun at 3d30455 with those views
and that record copied in, rebuilt nothing of either release and ran both
sign-offs and our own checks. Its sign-off of `rrm` failed on the `faults`
check as well as the open goal: release 2.0's planted fault
`last_on_first_record` no longer applied, because the model's
`skip_empty` option had moved its patch's context. The patch was taken
again at da48b33, and `signoff run signoff/rrm.toml` on the same build then
gave SIGNOFF OPEN on the 28.6 mW goal alone (30 passed, faults 8 of 8), as
release 2.0 was released. A whole `make signoff` at that commit was not run
again. Its sign-off of `rrm_eco2`, by then at 45e54fe, gave **SIGNOFF PASS**
(32 passed, record among them), and every own check of both releases
passed. The target itself exited with a failure, for that `rrm` result.
`signoff run signoff/rrm_eco2.toml --release` on the same build gave SIGNOFF PASS (32
passed) with its five planted faults caught. Release 2.0.1 is therefore
signed off, at 45e54fe; the commits after it change docs only.

| Target | Specification or bar | Measured | Run |
|---|---|---|---|
| SKIP_EMPTY | `CTRL` bit 1; records of mask 0 dropped but a primitive's first and last; bit 0 gives release 2.0 | the patched bench's twelve runs pass on the patched RTL and both netlists (`gatesim` 24 of 24); the six runs that use the bit fail on release 2.0's RTL | rel-201; doc/verification.rst, Runs for SKIP_EMPTY |
| Records dropped, sustained workload | reported | 46.0% of `fullrate`, 23.85% of both workload cases (model) | rel-201 bench; `model/make_cases.py` |
| Equivalence | the layout equals the patched resynthesis | `equiv` and `rtl` pass; each new cone proved equal before routing | rel-201 |
| Frozen | ports, pins, pin order, outline, placement, base layers, clock tree, masks V0, V7, M8, V8, M9 and V9 of release 2.0 | pass: 0 cells added, removed, resized or moved | rel-201 |
| Rerouted nets | at most the 66 nets whose connections change (goal `nets_rerouted`) | 66 | rel-201 |
| Unchanged wiring (own check) | no unchanged net's wiring differs from release 2.0's | 63,666 nets compared, 1,372 of them clock nets, none differs | rel-201, e2-3 |
| Router's checker | no marker on a changed net, at most release 2.0's 144 | 144, none on a changed net | rel-201 |
| Fill rate, latency | at least 17.6 Gsamples/s, at most 18 cycles | 17.602 Gsamples/s (bit at 0); 12 cycles at either value | rel-201 |
| Bench, coverage, mutants | as release 2.0 | 100% lines and branches; 28 of 30 and 19 of 20, the survivors release 2.0's three, none in the new logic | rel-201 |
| Setup, 909 ps, extracted, 5% OCV | not negative at SS, TT and FF | +5.2 / +153.7 / +228.5 ps in `func` (2.0: +5.2 / +158.8 / +228.4) | rel-201 |
| Hold | not negative, fixes from spare buffers only | +27.1 / +22.3 / +3.8 ps; no fix needed | rel-201 |
| New paths at SS | reported | worst setup +112.8 ps (read-back of bit 1), mask path into the send decision +287 ps or more; worst hold +94.9 ps | rel-201, `make eco2-paths` |
| Clock pin slew at TT | at most 57 ps (goal), limit 60 | 50.9 ps | rel-201 |
| Port registers' clock skew | within 45.45 ps | 20.9 ps at SS | rel-201 |
| Standard-cell power, busy window | at most 32.9 mW (goal `std_cell_power_2_0_mw`) | 32.04 mW (2.0: 32.02) | rel-201 |
| Static IR drop | at most 3% | 2.74% (19.2 mV) | rel-201 |
| Outline and LEF | release 2.0's | LEF equal to `views/rrm.lef` (`rebuilt` and own check) | rel-201 |
| Routing, DRC, LVS | the specification's | 0 router violations, drc and lvs pass, wire 298,904 um (2.0: 297,842) | rel-201 |
| Hand-off views | Liberty at SS, TT and FF, Vt mix and spare list committed; netlist, SPEF and GDS built | in `eco/eco2/views/`, equal to the build's (`rebuilt`) | rel-201 |
| Scan (own check) | every chain shifts, the used spare flops in their places | 16 chains, 7,099 flops, as release 2.0 | rel-201 |
| Reset (own check) | four-state run of the final netlist, the new registers known after the core reset | passes; both new registers known | rel-201 |
| Register clock skew and insertion (own check) | skew at most 45.5 ps, insertion at most 409.1 ps | 44.2 / 37.1 / 34.3 ps at SS, TT and FF, insertion 306.7 ps at SS, as release 2.0 | rel-201 |
| Vt mix, leakage (own checks) | SLVT at most 28%, RVT at least 30%; leakage below the record before recovery | SLVT 3.1%, RVT 91.4%; 34.8 uW at TT (spares 0.126 uW) | rel-201 |
| Spares' power (own check) | at most 0.3 mW, used spares counted with them | 0.286 mW (release 2.0: 0.282) | rel-201 |
| Sign-off | SIGNOFF PASS for `rrm_eco2`, also with `--release`; `rrm` as released | `rrm_eco2` PASS (32 passed), `--release` PASS with 5 of 5 faults; `rrm` OPEN on the 28.6 mW goal alone at da48b33 (in `make signoff` at 3d30455 it failed on a stale fault patch as well) | rel-201 |

## Release 2.0

Release 2.0 is the next base-layer revision of `rrm`: release 1.1's RTL
with change 1 (LAST) in it, spare cells in its base layers for a later
change in metal alone, and the layout closed again from synthesis at the
specification's limits, with release 1.1's outline, pins, pin order,
macros, halos and supply straps (runs/release_2_0.rst).

Release 2.0 is build rel-21: a clean clone of 761b0d8, `make views` from
an empty build folder with eight threads (84 min),
whose views and sign-off records were committed as ff713e2; `make signoff`
in that clone at ff713e2 then rebuilt nothing. It gave **SIGNOFF OPEN** for
`rrm`, on the 28.6 mW goal of release 1.1 alone (30 checks passed), and
every own check passed. `signoff run --release` on the same build failed
on that goal alone and caught all nine planted faults. The earlier
candidate rel-20 (00a6b32) failed our own clock tree check (register skew
54.4 ps at SS); 761b0d8 changed the balancing of the clock tree's leaf
groups in the tree stage and the ECO (runs/release_2_0.rst, Passes).

| Target | Specification or bar | Measured | Run |
|---|---|---|---|
| LAST in bit 63 | 1 on the last record of each primitive | the bench's twelve runs pass on the RTL and both netlists, `last` among them | rel-21 |
| Bench, coverage, mutants | as release 1.2: 100% lines and branches, 28 of 30 and 19 of 20 | every run passes; 100% and 100%; 28 of 30 and 19 of 20, survivors 6, 27 and 99 (release 1.1's three, proved by `make mutant-proofs`) | rel-21; mutant proofs on 4e965c2 |
| Setup, 909 ps, extracted, 5% OCV | not negative at SS, TT and FF | +5.2 / +158.8 / +228.4 ps in `func` (1.2: +5.56 / +141.5 / +208.1) | rel-21 |
| Hold | not negative | +27.1 / +22.3 / +3.6 ps (1.2: +33.2 / +24.0 / +9.7) | rel-21 |
| Clock pin slew at TT | at most 57 ps (goal), limit 60 | 50.9 ps | rel-21 |
| Port registers' clock skew | within 45.45 ps | 20.9 ps at SS | rel-21 |
| Register clock skew (own check) | at most 45.5 ps | 44.2 ps at SS, 37.0 at TT, 34.3 at FF (rel-20: 54.4 at SS) | rel-21 |
| Standard-cell power, busy window | at most 32.9 mW (goal `std_cell_power_2_0_mw`) | 32.02 mW; 31.74 mW without the spares (1.2: 32.29) | rel-21 |
| Spares' own power and leakage | at most 0.3 mW and 1 uW | 0.282 mW, 0.126 uW | rel-21, own checks `spare_power`, `leakage` |
| Leakage at TT (own check) | at most 37.3 uW plus the spares' | 34.7 uW without the spares, 34.8 with | rel-21 |
| Static IR drop | at most 3% | 2.74% on VSS, 2.39% on VDD | rel-21 |
| Vt mix | SLVT at most 28%, RVT at least 30% | without spares SLVT 3.2%, RVT 91.3% of 62,743 cells; with them 3.1% and 91.4% of 63,703 | rel-21 (`views/rrm_vt_mix.txt`) |
| Spare cells | about 1 to 2% of placed cells | 896 in 64 clusters (1.41% of placed cells), 128 of them scan flops in the chains | rel-21 |
| Spare reach | every flag-cone cell has a free spare of its kind near it | 12 cells in 8 cones, worst 15.1 um, 1 flagged beyond 15 um | rel-21, `make spare-reach` |
| Metal-only trial | a cone rebuilt from spares, routed, timed | `sample_last`'s cone from 37 spare gates, proved equal, 68 nets rerouted, +312.0 ps setup at SS through it; its routing ended at 33 markers | rel-21, `make spare-trial` |
| Fill rate, latency | at least 17.6 Gsamples/s, at most 18 cycles | 17.602 Gsamples/s, 12 cycles | rel-21 |
| Outline and LEF | release 1.1's | LEF equal to release 1.1's (`rebuilt`) | rel-21 |
| Routing, DRC, LVS | the specification's | sign-off: 0 router violations, drc and lvs pass, wire 297,842 um; the router's own checker counts 144 markers | rel-21 |
| Sign-off | SIGNOFF OPEN on the 28.6 mW goal alone, `--release` failing on it alone | SIGNOFF OPEN on the goal alone; `--release` fails on the goal alone, faults 9 of 9 | rel-21 |

## Release 1.2

Release 1.2 is commit 9dea52e. It makes one functional change, the LAST
flag in bit 63 of each coverage record (doc/interface.rst, Coverage
record), as ECO 1 on release 1.1's routed database, so that release 1.1's
RTL, flow and database stay as they were and `make` still rebuilds them
exactly. At 9dea52e, `eco/eco1/` holds the RTL and testbench patches, the
netlist comparison, the patch generator, the ECO script and release 1.2's
views, `make eco1` builds the patched copy and the ECO under `build/eco1/`,
and `signoff/rrm_eco1.toml` signs it off against the same limits
(runs/eco1.rst). From release 2.0 on, the RTL holds the change and those
files are gone from the head; release 1.2 builds from its own commit.

![Release 1.2, cells added by ECO 1 highlighted, built from commit 9dea52e](runs/eco1_9dea52e.png)

The picture is the west and middle of the die with the added cells
highlighted: the flag's flops in yellow, copied gates, taps and buffers in
green.

Its figures come from build rel-12, a `make signoff` from a clean checkout
of 9dea52e with an empty build folder and eight threads, which rebuilt
release 1.1 and then ran the ECO on it (runs/eco1.rst, Release 1.2). Release
1.1's databases and committed views in rel-12 equal rel-11's byte for byte,
but for the global-route database (the routed one is equal again), and the
ECO's final database equals that of build e1-4. rel-12 gave
**SIGNOFF PASS** for `rrm_eco1` (32 checks passed, lock, frozen, rebuilt
and record among them) and, as for release 1.1, SIGNOFF OPEN for `rrm` on
its listed power goal alone. Our own checks passed on both.
`signoff run signoff/rrm_eco1.toml --release` on the same build also gave
SIGNOFF PASS, with both of its planted faults caught. Release 1.2 is
therefore signed off; release 1.1's power goal stays open for `rrm` as
before.

| Target | Specification | Measured | Run |
|---|---|---|---|
| LAST in bit 63 | 1 on the last record of each primitive, 0 elsewhere | the patched bench's twelve runs pass, `last` among them; all twelve fail on release 1.1's RTL for want of LAST | rel-12; `make bench-eco1` |
| Equivalence | the layout equals the patched resynthesis | `equiv` passes, 6,977 registers, and `rtl` against the patched RTL | rel-12 |
| Frozen | ports, pins, pin order, outline, placement and clock tree of release 1.1, exceptions listed with reasons | pass: 57 cells added, 4 removed (listed), 0 resized, 0 moved, 128 nets rerouted; the 8 new flops are the tree's only new sinks (listed) | rel-12 |
| Fill rate | at least 17.6 Gsamples/s | 17.602 Gsamples/s | bench `workload`, rel-12 |
| Latency | at most 18 core cycles | 12 cycles | bench `latency`, rel-12 |
| Bench, coverage and mutants | as release 1.1 | every run passes on the patched RTL and both netlists; 100% of lines and branches; 28 of 30 and 19 of 20 caught, the survivors the three of release 1.1, none in the new logic | rel-12 |
| Setup, 909 ps, extracted, 5% OCV | not negative at SS, TT and FF | +5.56 ps at SS, +141.5 ps at TT, +208.1 ps at FF in `func` (release 1.1: +5.56, +150.7, +217.8) | rel-12 |
| Hold | not negative | +33.2 ps at SS, +24.0 ps at TT, +9.7 ps at FF (release 1.1: +33.2, +25.1, +9.9) | rel-12 |
| Port registers' clock skew | within 45.45 ps | 24.1 ps at SS | rel-12 |
| Clock pin slew at TT | at most 60 ps | 59.51 ps worst, on a leaf that the ECO did not touch (release 1.1: 59.28 ps on the same pin) | rel-12 |
| Register clock skew and insertion (own check) | skew at most 45.5 ps, insertion at most 409.1 ps | skew 41.2, 31.7 and 32.9 ps at SS, TT and FF; insertion 311.9 ps | rel-12 |
| Standard-cell power over the busy window | at most 32.6 mW (release 1.1's 32.27 plus 1%, goal of this release) | 32.29 mW (clock 6.68, sequential 11.47, combinational 14.13); 69.00 mW with the SRAMs' estimate | rel-12 |
| Static IR drop per rail | at most 3% | 2.63% (18.4 mV) on VSS, 2.52% (17.6 mV) on VDD | rel-12 |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 3.5%, LVT 6.2%, RVT 90.3% of 62,563 cells (eco/eco1/views/rrm_vt_mix.txt) | rel-12 |
| Leakage at TT (own check) | not above release 1.0.1's 37.3 uW | 36.8 uW | rel-12 |
| Outline and LEF | release 1.1's | equal to `views/rrm.lef` (the `rebuilt` check) | rel-12 |
| Scan | every chain shifts with its new length | 16 chains, 6,971 flops (own check) | rel-12 |
| Routing, DRC, LVS | as release 1.1 | 0 router violations, drc and lvs pass, wire 294,882 um | rel-12 |
| Hand-off views | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC | in `eco/eco1/views/`; read back never kinder than the flat layout and at most 0.1 ps more pessimistic | rel-12 |

## Release 1.1

Release 1.1 is commit 4197ef8. Its figures come from build rel-11, a
`make signoff` from a clean checkout of 4197ef8 with an empty build folder
and eight threads (runs/release_1_1.rst). Every database and view of
rel-11 equals that of build e5 of 8894008, whose flow is the same and
whose records 4197ef8 holds. rel-11 gave **SIGNOFF OPEN**: 30 checks
passed, the lock check among them, and the power goal failed as listed in
`signoff/pending`. Our own checks passed. `signoff run --release` on the
same build caught all 7 planted faults and failed on that goal alone, so
release 1.1 is not signed off at its power goal: it is released with the
best layout that keeps every figure of 1.0.1 and the goal listed as open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fill rate | at least 17.6 Gsamples/s | 17.602 Gsamples/s | bench `workload`, rel-11 |
| Latency, accepted primitive to first record | at most 18 core cycles | 12 cycles | bench `latency`, rel-11 |
| Bench, coverage and mutants | every run passes, 90% of lines and branches, 26 of 30 and 14 of 20 mutants caught | every run passes on the RTL and both netlists; 100% of lines and branches; 28 of 30 and 19 of 20 caught, the three survivors proved unobservable | rel-11; `make mutant-proofs`, b47133c |
| Setup, core_clk 909 ps, extracted, 5% OCV | slack not negative in both modes at SS, TT and FF | +5.56 ps at SS, +150.7 ps at TT, +217.8 ps at FF in `func`; +578 ps or more in `shift` | rel-11 |
| Hold | not negative | +33.2 ps at SS, +25.1 ps at TT, +9.9 ps at FF in both modes | rel-11 |
| Port registers' clock skew | within 5% of the period (45.45 ps) of their mean | 24.2 ps at SS | rel-11 |
| Clock pin slew at TT | at most 60 ps | 59.3 ps worst | rel-11 |
| Register clock skew and insertion (own check) | skew at most 45.5 ps, insertion at most 409.1 ps | skew 41.3, 31.7 and 32.9 ps at SS, TT and FF; insertion 311.9 ps at SS | rel-11 |
| Cells | about 50,000 (limit 100,000) | 50,916 after synthesis, 62,510 placed with scan, tree, repair and taps | rel-11 |
| Outline | 4:1 die, at most 20,600 um2, 54% starting utilization | die 285.120 x 71.280 um (4.000:1, 20,323 um2), core 282.960 x 66.960 um | rel-11 |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 3.5%, LVT 6.2%, RVT 90.3% of 62,510 cells (views/rrm_vt_mix.txt) | rel-11 |
| Leakage of the standard cells at TT (own check) | not above release 1.0.1's 37.3 uW | 36.8 uW | rel-11 |
| Power over the sustained stream | standard cells at most 28.6 mW (goal of this release) | 68.98 mW, of which 32.27 mW standard cells (clock 6.68, sequential 11.46, combinational 14.13) and 36.71 mW SRAMs (estimate); **goal not met**, listed in `signoff/pending` | rel-11 |
| Static IR drop per rail, same window | at most 3%, and below release 1.0.1's 2.79% | 2.63% (18.4 mV) on VSS and 2.52% (17.6 mV) on VDD | rel-11 |
| Routing | M1 to M7 signals, M8 and M9 power | 0 router violations, 0 opens and shorts, wire 294,167 um | rel-11 |
| DRC and LVS | no error beyond a stock block's classes | drc and lvs pass | rel-11 |
| Hand-off views | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC | models fitted to the flat layout at the constraints' drivers; read back never kinder than it and at most 0.1 ps more pessimistic, measured 0.0049 to 0.0154 ps (doc/integration.rst, Hand-off views) | rel-11 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, only the power goal open; with `--release`, SIGNOFF FAIL on that goal alone | rel-11 |

SRAM timing and power rest on the kit's typical-only views, so figures on
paths through the SRAMs and the power are estimates.

Release 1.0.1 (c58dbad) is built from its own commit: its build rel-b3
gave SIGNOFF PASS, also with `--release`, at 70.36 mW over the busy window
(33.65 mW standard cells), IR drop 2.79% on VSS, setup +5.07 ps and hold
+14.5 ps at FF (runs/release_1_0_1.rst).

## Status

Closed:
- Release 2.1.1, build rel-211: release 2.1's RTL and layout with the clock
  ECO stage (`flow/clock_eco.tcl`), which brought clock pin slew at TT from
  62.3 to 52.0 ps and register clock skew at SS from 67.6 to 38.6 ps, and
  its sign-off (runs/release_2_1_1.rst).
- Mutant 14 is caught by a `STATUS` read behind a just-accepted primitive,
  the register port's access time is checked in `reset_core`, and mutant
  99's proof passes under the interface's clock ratio
  (doc/verification.rst, Mutants).
- Release 2.1's RTL, bench and checks: `SKIP_EMPTY` in `rtl/` and `tb/`; the
  register port answers only a raised request; every reset reaches the
  logic through a clocked third stage, with masks on the outputs and a gate
  on `cfg_ack`; pairs close up between the walker and the evaluator; cases
  `cfg_held_reset` and `busy_latency`, the own check `reset_reach` with its
  bad input, and rows F1 to F4 of the review table (runs/release_2_1.rst).
  Release 2.1's first layout, build rel-210, was not signed off; release
  2.1.1 carries the same RTL.
- CI runs the bench of the delivered release's configuration
  (`DELIVERED`), and release 2.0.1's ECO stages are outside the build.
- The interface's figures for the register port's access time, `cfg_clk`'s
  range, `STATUS` reads, table-write boundaries at the ports, the bound on
  a busy block's first record, several `SKIP_EMPTY` writes, and the two
  bring-up procedures of the integration notes. The access time allows the
  fifth edge for a table write and a later acknowledge while the block
  completes a request repeated after a configuration reset; the busy bound
  allows a cycle for each record-less primitive between (doc/interface.rst,
  Throughput and latency, Register port).
- Release 2.0.1, change 2 (`SKIP_EMPTY`) as ECO 2 on release 2.0's routed
  database in metal alone: the RTL and bench patches, the model's option
  and vector sets, the functional patch on 30 spares proved before
  routing, the held-net routing with no marker on a changed net, and
  SIGNOFF PASS for `rrm_eco2` on build rel-201 (runs/eco2.rst). Rows C1 to
  C6 of the review table with their tests and runs.
- The unchanged-wiring check for metal-only changes, with its failing case
  (`make unchanged-wiring`, `unchanged-wiring-case`), and a scan shift and
  four-state reset check on the ECO's netlist with the new registers
  known after reset.
- Release 2.0's RTL: release 1.1's with release 1.2's LAST patch, the flag
  registers' names kept; the model writes LAST by default and the vector
  sets are written again by their generator; `tb/` is release 1.2's
  patched bench with the vector path back at `tests/cases/`
  (runs/release_2_0.rst, RTL, model, vectors and bench).
- Spare cells as a committed step of global placement (`flow/spares.tcl`),
  their flops in the scan chains, their clocks balanced after the tree
  (`flow/cts.tcl`), their list as a committed view (`views/rrm_spares.txt`)
  and in the integration notes, the reach check with its failing case and
  the timed metal-only trial (runs/release_2_0.rst, Spare cells).
- Rows B1 to B5 of the review table with their tests and runs
  (doc/design_review.rst).
- Release 2.0, build rel-21 of 761b0d8, with its views (at ff713e2) and its
  sign-off records: SIGNOFF OPEN on the 28.6 mW goal alone, our own checks
  passing, `--release` failing on that goal alone (runs/release_2_0.rst).
- The register clock skew of rel-20 (54.4 ps at SS): its causes were read
  with `scripts/clock_groups.tcl`, and the tree stage and the ECO now
  choose each delay element by the delay that it adds
  (`flow/clock_balance.tcl`; runs/release_2_0.rst, Passes).
- Release 1.2, the LAST flag as ECO 1 on release 1.1's routed database,
  built from 9dea52e (runs/eco1.rst).
- Release 1.1, with the power goal open as below (runs/release_1_1.rst),
  and release 1.0.1 (runs/release_1_0_1.rst), each from its own commit.
- The specification (`doc/interface.rst`), the plan with its floorplan,
  power grid, clocking and spare cells (`doc/plan.rst`), the review table,
  the integration notes and the test plan.
- The Python reference model with its tests, and the four vector sets.
- The self-checking bench of twelve runs, written from the specification,
  with 100% line and branch coverage. Survivors 5 and 25 of the mutants
  check are proved by `make mutant-proofs` to change no output
  (doc/verification.rst, Mutants).
- The clock tree, built as copies of each clock gate at its registers under
  a trunk that stays common down to the gates, balanced by gate size and
  delay elements (doc/plan.rst, Clock plan, and runs/clock_tree_trials.rst).
- A 4:1 die of 285.120 x 71.280 um, with the M9 supply straps running to
  its north and south edges.
- Stages rebuild by the content of their inputs (runs/content_rebuilds.rst).
- Power by kind of cell and by unit for any stage (`make stage-power`), and
  power and IR drop over the bench's sustained stream.
- Hand-off models fitted to the flat layout at every corner, read back
  one-sided by `make check-views`. Our own checks each fail on a bad input
  (runs/own_check_cases.rst, `make check-cases`).

Open, and not checked:
- The clock ECO stage allows two rounds. On release 2.1's database one was
  enough; a layout that needs more is left with the last round's figures,
  which sign-off and our own clock tree check then judge. Its estimates of
  changed nets read up to 30 ps early in the trials, so it adds no delay
  element on a net that the same round has changed.
- Hold at FF is +10.5 ps in release 2.1.1, 4.5 ps below release 2.1's
  first layout. The clock ECO stage moved many groups' clocks and mended
  105 hold endpoints with buffers.
- Mutants 13 and 100 survive with no test: each changes the ports only in
  ways that the interface allows (doc/verification.rst, Open survivors).
  Mutant 14 is caught by the `latency` run since its STATUS case was added
  (27 of 30 and 18 of 20 caught on the current bench), and mutant 99's proof
  passes once it assumes the interface's clock ratio, at least five
  `core_clk` edges per `cfg_clk` period.
- The walker starts or drops one primitive a cycle, so record-less
  primitives that alternate with single-stamp ones behind a long tile cost
  a cycle each, as Throughput and latency allows.
- The bench checks the register port's access time for a read alone: no
  case times a table write against the fifth edge or the access after a
  repeated request that the master lowered. The `latency` run's second
  sweep holds its one-record primitive to the busy bound without the cycle
  that the interface allows for each of its 20 record-less primitives, so
  there it asks more than the interface (doc/verification.rst, Latency
  behind a busy block).
- Release 2.0's register clock skew at SS is 44.2 ps, 1.3 ps inside the
  limit of 45.5, and its hold at FF is +3.6 ps, 6.1 ps below release
  1.2's. Its leaf groups stand from 262.8 to 306.1 ps at SS: the latest
  behind a delay element that the ECO chose before its new wires were
  routed, the next among the groups of one trunk leaf buffer whose input
  arrives 22.8 ps after its driver's output, over the wire of its trunk
  net (runs/release_2_0.rst, Results of rel-21). Sizing such buffers up
  (fdad579, build rel-21b) was stopped before routing and is not in the
  flow; a tree with that net split or shortened was not tried.
- The router's own checker counts 166 markers in release 2.1.1's final
  layout, 168 in release 2.1's and 144 in release 2.0's (81 of them end-of-line keep-out). The
  detailed routing ended at 0 violations, and sign-off's routing, drc and lvs checks pass.
  They were not cleared by an ECO.
- The metal-only trial on release 2.0 (`make spare-trial`) still routes
  with a plain detailed route and ended at 33 markers. Release 2.0.1 uses
  the held-net routing of `eco/eco2/` instead; the trial target was left
  as it was.
- The held-net routing's scratch design does not see the corner spacing
  of M2 and M3 against held wiring. Rounds that widen the held wire at each
  such marker cleared all of them for release 2.0.1 in two rounds; a larger
  change may need more than the four rounds allowed.
- Setup at SS is +5.1 ps in release 2.1.1 (+5.2 in releases 2.0 and 2.1).
- The power goal of release 1.1: standard cells at most 28.6 mW over the
  busy window, listed in `signoff/pending` with release 2.1.1's figure, so
  the sign-off verdict of `rrm` is SIGNOFF OPEN. Flops and datapath are two
  thirds of the power and keep their activity at this workload, and no
  RTL change was made for power (runs/power_recovery.rst).
- The spare reach check and the metal-only trial cover the input cones of
  the eight LAST flag registers and one rebuilt cone; another change may
  need kinds or places that they did not try. Release 2.0.1 used 30 of
  them, most beside the merge stage (doc/integration.rst, Spares used by
  release 2.0.1).
- The view read-back times the layout and the models the same way the fit
  does, so a fault common to both would pass both. The fit holds at the
  constraints' drivers and loads only (doc/integration.rst, Hand-off
  views). No read-back with other drivers is part of `make check-views`.
- The IR drop's share for the engine's and the chip's grids of the 3%
  limit is not agreed yet (doc/integration.rst, Power).
- The tree builds its gated clusters with gates sized down to delay early
  groups, and the ECO stage then sizes them up again for clock pin slew.
- The SRAMs have only typical views, so their timing and power are
  estimates.
- The block is one flat level, so flat timing across a hierarchy does not
  apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | The plan (`plan.rst`), the interface specification (`interface.rst`), the review table, integration notes and the test plan |
| `rtl/` | SystemVerilog, one module per file, top `rrm` |
| `model/` | Python reference model and the generator of the vector sets |
| `tb/` | Self-checking testbench and the simulation model of `fakeram7_128x64` |
| `tests/` | Model and script tests, vector sets, the bad inputs of our own checks (`tests/cases/`) and the mutant proofs (`tests/formal/`) |
| `views/` | Committed hand-off views of release 2.1: LEF, Liberty for setup and hold at SS, TT and FF, the Vt mix report and the spare list |
| `eco/spare_trial/` | The metal-only trial on the spare cells, the start of the metal-only flow |
| `eco/eco2/` | Release 2.0.1: RTL and bench patches, the patched copy's recipe, the netlist comparison, the functional patch on spares and its proof, the held-net routing, the final stage, its make rules and the committed views; outside the build and CI, run at 45e54fe |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make rules of the later stages |
| `scripts/` | Our own checks: floorplan and scan targets, scan shift, four-state reset, reset reach, Vt mix, leakage, utilization, clock tree, view read-back, spare power and spare reach, and the Liberty comparison |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `runs/` | Table of runs, a record of each run that decided something, and layout pictures |

## Tools

The flow needs the `signoff` command (the project's sign-off), OpenROAD with
OpenSTA and its GUI (for the spare picture), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, GNU make, Python 3 with pytest, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing from the
kit is copied into this repository.

## Running

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the model's and scripts' tests, `signoff run
signoff/rrm.toml --only lock,design,bench,mutants,coverage` on the
configuration of the delivered release, which `DELIVERED` names, and the flow
through global placement, spare cells included, with the floorplan and
scan check (and its failure on a spoiled placement) and `signoff run
--early` on the placed database.

Stages can be run alone, each saving a database under `build/flow/`:
`make synth`, `floorplan`, `global`, `place`, `cts`, `grt`, `route`,
`vt-recover`, `eco`, `clock-eco`, `finish`, `views` and `picture`. A stage reruns only
when the content of one of its inputs changes, including the settings
sections that it reads. `NUM_THREADS` (default 8) pins the thread count,
since runs repeat exactly only at a fixed count, and `BUILD_DIR` moves the
build. `make signoff` builds everything from a clean checkout to GDS and
the hand-off views, then runs `signoff run signoff/rrm.toml` and our own
checks. Build rel-21 took 84 min up to the views with eight threads, and
about 20 min more for sign-off and our own checks; rel-210 took 172 min up
to the views, beside other runs, and 37 min for sign-off. In rel-211 the
clock ECO stage took 30 min, and each sign-off run about 40 min with two
side by side.

`make views-commit` copies the committed views into `views/`, `make
check-views` and `check-views-case` read the views back, `make
check-cases` runs our own checks on their bad inputs, and `make
mutant-proofs` runs the proofs of surviving mutants (about 45 min, most of
it mutant 99's). `make spare-reach` maps the
LAST flag registers' input cones onto the free spares, `make
spare-reach-case` shows it failing on a layout without spares near them,
`make spare-trial` rebuilds one cone from spares in metal only on a copy
of the routed database under `build/spare/`, and `make picture-spares`
draws the spares. `make stage-power STAGE=<stage>` estimates the power of
any stage's database at the bench's workload (runs/power_recovery.rst),
which is no sign-off figure.

At 45e54fe, release 2.0.1 builds under `build/eco2/` from release 2.0's final
database: `make eco2-copy` and `eco2-synth` write and resynthesize the
patched copy, `eco2-patch` maps the change onto spares, `eco2-prove`
proves its cones, `eco2-route` routes the changed nets with every other
net held, `eco2` finishes and extracts the layout, and `eco2-views`,
`eco2-views-commit`, `eco2-checks`, `eco2-signoff`, `eco2-paths` (slack
through every new cell at each corner) and `eco2-picture` follow. The ECO's
stages run at four threads whatever `NUM_THREADS` says, and `make signoff`
there runs release 2.0.1's sign-off and own checks after release 2.0's.
From release 2.1 those rules are no longer included. `make unchanged-wiring` compares every unchanged net's wiring with release
2.0's, and `make unchanged-wiring-case` shows it failing on a moved clock
segment and a deleted signal segment.
