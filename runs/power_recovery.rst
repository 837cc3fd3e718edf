Power recovery at the sustained workload
========================================

Release 1.0.1 draws 33.65 mW in its standard cells over the bench's busy
window (see *Release 1.0.1*), and the goal of release 1.1 was at most
28.6 mW, 15% less, with every other figure kept. This record gives where
that power goes and the five attempts, judged at synthesis, placement or
global route, and attempts 2 and 5 also on routed layouts. Release 1.1
takes attempts 2, 4 and 5 together, at 32.27 mW (4.1% less), and the goal
stays open in ``signoff/pending``.

Estimates at a stage
--------------------

Sign-off measures power only on the final layout, so ``make
stage-power STAGE=<stage>`` estimates it on any stage's database. It
writes the stage's netlist, runs the bench's workload on it in Verilator
with the kit's cell models, dumps the activity over the busy window that
an RTL run of the same workload prints, and reads that into OpenROAD at
TT with the stage's parasitics (placement estimates up to the clock tree,
global route estimates after global routing, and the extraction once
routed). ``scripts/power_breakdown.tcl`` then groups the instances by
kind of cell and by unit, and reads sign-off's own ``instances.tsv`` the
same way. The estimate is not a sign-off figure. On the routed database
of the 1.0 layout (before Vt recovery and the ECO) it gave 69.87 mW in
all and 33.16 mW in the standard cells, against sign-off's 70.36 and
33.65 mW on the final layout.

Where the power goes
--------------------

On the routed 1.0 layout, by kind of cell (mW at TT over the busy
window, estimate):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Power (mW)
   * - Flops
     - 6,969
     - 11.45
   * - Other combinational logic (datapath and control)
     - 43,108
     - 9.29
   * - Clock tree buffers, of which 239 delay buffers for balance
     - 374
     - 4.26
   * - Buffers kept by the timing-driven global placement
     - 7,728
     - 4.09
   * - Clock gates
     - 683
     - 2.90
   * - Hold buffers
     - 2,644
     - 0.68
   * - Port, repair and timing buffers
     - 1,117
     - 0.49
   * - Standard cells in all
     - 62,623
     - 33.16

The flops and the datapath are two thirds of it. Most flops draw 1.25 to
3.5 uW, since the workload keeps the pipeline full, and about 1,700 draw
1.0 to 1.5 uW (see Next). By unit, the three ``rederive``
columns take 4.6 to 5.0 mW each (multiplier columns and their registers),
the three ``stamp_eval`` columns 2.3 to 2.4 mW each, the walker 3.3 mW
and the primitive buffer's logic 2.2 mW.

Attempt 1, placement repair buffers not kept
--------------------------------------------

The timing-driven global placement rebuffers every net during its first
timing iteration, at an overflow of 0.63, and keeps the result: 7,765
buffers (mostly BUFx2 in LVT), 4.1 mW at the workload, of which 1.4 mW is
their own internal power. With ``-keep_resize_below_overflow 0`` the
placer only weights nets by that repair. The repair after placement then
added 1,773 buffers and could not close timing:

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Worst hold (ps)
   * - 1.0 (buffers kept)
     - -8.4
     - -255
     - +14.1
   * - Attempt 1
     - -194.1
     - -704,110
     - +13.4

The placer's buffers carry timing that the later repair does not find
again, so this attempt was dropped at placement. A probe with the
resizer's own power recovery (``repair_timing -recover_power 100`` on the
1.0 placement) removed no buffer, downsized 3,468 cells for 0.2% of the
cell area, and took the setup TNS at SS from -255 to -2,586 ps, so it was
not pursued either. At most their 1.4 mW of
internal power was at stake, since the loads that they drive switch in
any case.

Attempt 2, small delay buffers in the tree
------------------------------------------

The tree balanced its leaf groups with 239 BUFx12f delay buffers, the
trunk's own cell, in front of a single gate's clock pin or of a leaf of
at most 16 registers. They drew 1.9 mW. The clock tree stage now takes
BUFx4f in front of a gate and BUFx6f in front of registers. From the same
placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 tree
     - Attempt 2
   * - Delay buffers
     - 239
     - 321
   * - Their power at the clock tree stage (mW)
     - 1.91
     - 1.14
   * - Trunk buffers' power at the clock tree stage (mW)
     - 2.22
     - 1.99
   * - Leaf group means of ``core_clk`` at SS (ps)
     - 286.9 to 309.7
     - 284.4 to 309.1
   * - Setup WNS and TNS at SS after global route (ps)
     - -3.3, -31.8
     - -2.7, -14.0
   * - Hold at SS and FF after global route (ps)
     - +28.0, +14.7
     - +31.5, +14.6
   * - Standard cells at global route (mW)
     - 34.48
     - 33.46

That is 1.0 mW less at global route, with timing no worse. The smaller
buffers give less delay each, so the balancing took 321 of them and did
not settle within its ten rounds (five were still added in the last).

The same build was then taken through detailed route, Vt recovery, the
ECO and finish (run e2, stage by stage with the committed scripts and
``NUM_THREADS=8``), and judged by sign-off's timing, clock, electrical,
placement, routing, power and IR checks, which all passed, and by our own
clock tree, Vt mix and leakage checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (rel-b2)
     - Attempt 2 (e2)
   * - Power over the busy window (mW)
     - 70.36
     - 69.35
   * - Standard cells (mW)
     - 33.65
     - 32.64
   * - Clock (mW)
     - 7.70
     - 6.67
   * - IR drop, VSS
     - 2.79%
     - 2.71%
   * - Setup at SS, TT, FF (ps)
     - +5.07, +155.3, +220.5
     - +5.23, +154.5, +218.3
   * - Hold at SS, TT, FF (ps)
     - +38.5, +24.9, +14.5
     - +29.2, +21.6, +15.0
   * - Port registers' skew at SS (ps)
     - 14.6
     - 26.4
   * - Worst clock pin slew at TT (ps)
     - 58.4
     - 56.3
   * - Register skew at SS, TT, FF (ps, own check)
     - 37.8, 29.1, 29.4
     - 41.3, 31.5, 29.9
   * - Leakage at TT (uW, own check)
     - 37.3
     - 37.9
   * - SLVT and RVT share
     - 3.4%, 90.7%
     - 3.6%, 90.0%

Attempt 2 saves 1.01 mW (3.0%) of the 5.05 mW asked and keeps every limit,
but its leakage is 0.6 uW above release 1.0.1's, which the goal does not
allow, and its skews are nearer their limits. The extra 82 delay buffers
are LVT. The same tree with RVT delay buffers (run e2b) balanced worse,
since each gives a larger step: the group means of ``core_clk`` at SS
spread from 284.2 to 318.0 ps against 284.4 to 309.1 with LVT, and the
run was stopped after the tree. A mix of sizes, or a floor on each gate's
size by its cluster's load so that fewer groups need delay, is the next
thing to try there.

Attempt 3, clock gates from synthesis
-------------------------------------

Yosys's ``clockgate`` pass, after ``opt_dff``, gates registers that share
an enable. It found one group of at least 8 registers (63 flops), because
the RTL already gates its enabled registers through its own 59 gates and
the other registers have no enable. The attempt was dropped at
synthesis.

Attempt 4, delay cells for hold at the tree
-------------------------------------------

Hold repair after the tree added about 2,050 BUFx2 cells, 0.66 mW at the
clock tree stage. The kit's HB delay cells are in the don't-use list with
the other xp67 cells, so the tree stage now frees them for its hold repair
alone. On attempt 2's tree (run e4, from the same placement):

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 2 (e2)
     - Attempt 4 (e4)
   * - Cells added by hold repair at the tree
     - 2,069 BUFx2
     - 1,482 HB4xp67 (RVT)
   * - Hold buffers' power at the tree stage (mW)
     - 0.66
     - 0.35
   * - Setup WNS and TNS at SS after global route (ps)
     - -2.7, -14.0
     - -2.7, -22.0
   * - Hold at SS and FF after global route (ps)
     - +31.5, +14.6
     - +32.4, +15.0
   * - Standard cells at global route (mW)
     - 33.46
     - 33.15

Against the 1.0 tree that is 1.33 mW (3.9%) less at global route. The
hold repairs of the later stages still used BUFx2 there, and attempt 5
carries the delay cells to them and routes the result.

Attempt 5, delay cells in every hold repair
-------------------------------------------

The hold repairs at global route and in the ECO also take the kit's HB
delay cells now, through one procedure that the stages share
(``repair_hold`` in ``flow/back.tcl``), 8894008. Build e5 is that commit
run by ``make signoff`` from attempt 4's placement and a clock tree
equal to e4's byte for byte, with ``NUM_THREADS=8``. Global route added
136 hold cells and the ECO's two rounds 100, against about 2,050 BUFx2
at release 1.0.1's tree alone. The final layout holds 1,936 HB4xp67 and
no hold BUFx2, and it routed with no violation.

Its sign-off run passed every check but ``rebuilt``, which compared the
new views with the committed ones of 1.0.1. Our own checks all passed,
and so did the view read-back and its four bad cases. By sign-off's
groups, from its ``power/instances.tsv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (rel-b3)
     - Attempt 5 (e5)
   * - Standard cells over the busy window (mW)
     - 33.65
     - 32.27
   * - Clock, sequential, combinational (mW)
     - 7.70, 11.45, 14.51
     - 6.68, 11.46, 14.13
   * - IR drop, VSS and VDD
     - 2.79%, 2.63%
     - 2.63%, 2.52%
   * - Setup at SS, TT, FF in ``func`` (ps)
     - +5.07, +155.3, +220.5
     - +5.56, +150.7, +217.8
   * - Hold at SS, TT, FF (ps)
     - +38.5, +24.9, +14.5
     - +33.2, +25.1, +9.9
   * - Port registers' skew at SS (ps)
     - 14.6
     - 24.2
   * - Worst clock pin slew at TT (ps)
     - 58.4
     - 59.3
   * - Register skew at SS, TT, FF (ps, own check)
     - 37.8, 29.1, 29.4
     - 41.3, 31.7, 32.9
   * - Insertion of ``core_clk`` at SS (ps, own check)
     - 308.8
     - 311.9
   * - Leakage at TT, standard cells (uW, own check)
     - 37.3
     - 36.8
   * - SLVT and RVT share
     - 3.4%, 90.7%
     - 3.5%, 90.3%
   * - Cell area (um2) and wire length (um)
     - 8,617.0 and 296,874
     - 8,581.6 and 294,167

Every figure stays within its limit, and the leakage is 0.5 uW below
release 1.0.1's (the Vt recovery took e5 from 49.0 to 36.1 uW before the
ECO). Hold at FF (9.9 ps), the clock pin slew (0.7 ps from its limit) and
the skews are nearer their limits than in 1.0.1, but all pass.

Before and after
----------------

Sign-off's instance table of rel-b3 and e5, grouped by ``tclsh
scripts/power_breakdown.tcl -compare`` with the units table of a ``make
stage-power STAGE=6_final`` run on each layout (mW at TT over the busy
window; the SRAMs at their Liberty power, without the 1.5 mW a macro that
sign-off adds):

.. list-table::
   :header-rows: 1

   * - Kind
     - rel-b3
     - e5
     - Change
     - Cells
   * - Clock tree buffers and inverters
     - 4.791
     - 3.795
     - -0.997
     - +81
   * - Clock gates
     - 2.904
     - 2.885
     - -0.019
     - 0
   * - Flops
     - 11.445
     - 11.461
     - +0.016
     - 0
   * - Hold buffers and delay cells
     - 0.789
     - 0.429
     - -0.360
     - -822
   * - Placement repair buffers
     - 4.009
     - 4.001
     - -0.008
     - +5
   * - Port, design and timing repair buffers
     - 0.480
     - 0.471
     - -0.009
     - -71
   * - Other combinational logic
     - 9.231
     - 9.231
     - 0.000
     - -417
   * - Standard cells
     - 33.651
     - 32.272
     - -1.378 (-4.1%)
     -

By unit, with each unit's SRAMs (the units without SRAMs change by the
same amounts as their standard cells):

.. list-table::
   :header-rows: 1

   * - Unit
     - rel-b3
     - e5
     - Change
   * - ``u_prim_buffer`` (four SRAM banks)
     - 14.435
     - 14.272
     - -0.162
   * - ``u_raster_pipe.u_out`` (two SRAM banks)
     - 6.529
     - 6.527
     - -0.003
   * - ``u_col_table`` and ``u_row_table`` (one SRAM each)
     - 6.254
     - 6.247
     - -0.007
   * - ``u_raster_pipe.g_edge[0..2].u_rederive``
     - 14.579
     - 14.016
     - -0.565
   * - ``u_raster_pipe.g_edge[0..2].u_eval``
     - 7.179
     - 7.100
     - -0.079
   * - ``u_raster_pipe.u_walker``
     - 3.488
     - 3.260
     - -0.227
   * - ``u_raster_pipe`` own registers
     - 3.620
     - 3.573
     - -0.047
   * - ``u_raster_pipe.u_track``
     - 0.842
     - 0.759
     - -0.083
   * - Register port, loader, input, step, merge and the rest
     - 1.434
     - 1.227
     - -0.207

The largest changes are in the three re-derivation columns (-0.57 mW),
the walker (-0.23 mW) and the primitive buffer (-0.16 mW). The table's
rules are printed with it by ``power_breakdown.tcl``.

Where the goal stands
---------------------

Five attempts, each judged at the stage where it acts, give 1.38 mW of
the 5.05 mW asked, and the goal is listed in ``signoff/pending`` with that
figure. What limits it:


The two thirds in flops and datapath do not shrink by the flow alone, and
most of the flops are already gated. The flops that draw 1.0 to 1.5 uW are
mostly registers that load while the pipeline streams, such as the
walker's prefetch registers (431 of 464 flops in that band). Their gate
passed 2,494 of the window's 5,000 clock edges, and their data input,
``buf_data``, toggled 2,532 times, so they are clocked about every other
cycle at this workload and their master latch follows the buffer's head
while the gate is shut. An RTL enable would take little more there.

.. list-table::
   :header-rows: 1

   * - Register
     - Flops at 1.0 to 1.5 uW
     - Of
   * - ``u_walker.g_prefetch[].data``
     - 431
     - 464
   * - ``u_track.g_stage[].stage_fields``
     - 192
     - 252
   * - ``u_rederive.column_span`` (three columns)
     - 96
     - 96
   * - ``u_walker.walk_rows`` and ``walk_columns``
     - 126
     - 126

What the flow can still take is in the clock network (6.7 mW in e5), the
placer's buffers (1.4 mW of their own, which attempt 1 showed carry timing
that the later repair does not find again) and the rest of the hold cells
(0.43 mW), well under the 3.7 mW still asked. A floor on each clock gate's
size by its cluster's load, so that fewer groups need delay, is the flow
step left. The rest of the 28.6 mW would need RTL changes to the flops'
and the datapath's activity, which this workload keeps busy, and those
were not made for this release.
