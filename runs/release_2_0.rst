Release 2.0
===========

Release 2.0 is the next base-layer revision of ``rrm``. Its RTL holds
change 1, the ``LAST`` flag, which release 1.2 carried only as an ECO on
release 1.1; its base layers hold spare cells for a later change in metal
alone; and its layout is closed again from synthesis at the specification's
limits. It keeps release 1.1's outline, pins, pin order, macro places,
halos and supply straps, and its LEF equals release 1.1's.

RTL, model, vectors and bench
-----------------------------

``rtl/`` is release 1.1's RTL with release 1.2's RTL patch applied as it
stood at 9dea52e (``eco/eco1/rtl.patch`` there), with the flag registers'
names kept: ``read_last``, ``g_stage[0..2].stage_last``, ``level_last``,
``tile_last``, ``sample_last`` and ``record[63]``. No other RTL line changed.

The model's ``rasterize`` and ``Record.unpack`` now give and take ``LAST``
by default, and ``model/make_cases.py --no-last`` still writes release 1.1's
records. ``python3 model/make_cases.py`` wrote the four vector sets again;
only their ``records.hex`` files changed, in bit 63. The model tests that
compared whole records of release 1.1 now expect ``LAST`` on each
primitive's final record, and the two that check release 1.1's encoding
ask for it by ``last=False``. All 36 model tests pass.

``tb/`` is release 1.2's patched bench: release 1.1's ``tb/`` at 9dea52e
with ``eco/eco1/tb.patch`` applied. It differs from that only in the vector
path, as ``diff -u`` of the patched copy against ``tb/rrm_tb.sv`` shows
(``tb/rrm_tb_pkg.sv`` is equal):

.. code-block:: text

   @@ -751,7 +751,7 @@
        task automatic read_case(input string name, output bit ok);
          string folder;
          ok = 0;
   -      folder = {"build/eco1/src/tests/cases/", name, "/"};
   +      folder = {"tests/cases/", name, "/"};

``design.json`` gains the run ``+test=last``, which makes twelve. On the RTL,
``signoff run signoff/rrm.toml --only lock,design,bench,coverage,mutants``
gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 26 s
   PASS  coverage     3 of 3 items passed, 29 s
   PASS  mutants      2 of 2 items passed, 100 s
           note: survivor 6 (all): rtl/out_fifo.sv:97: u_raster_pipe.u_out.g_case[1].pop stuck at 1 in '!pop', ...
           note: survivor 27 (all): rtl/out_fifo.sv:99: u_raster_pipe.u_out.count_zero stuck at 1 in ...
           note: survivor 99 (control): rtl/cfg_regs.sv:85: u_cfg_regs.capture inverted

Coverage is 100% of lines and branches, and the mutants caught are 28 of 30
and 19 of 20, release 1.2's bars. The three survivors are release 1.1's
three: ``make mutant-proofs`` proved each again on the merged RTL
(``PROVED mutant_06``, ``mutant_27`` and ``mutant_99``), and ``make
mutant-proofs-case`` failed each observable variant as before. The draw
put no mutant in the flag logic, as at release 1.2.

Spare cells
-----------

``flow/spares.tcl`` places the spares after the rough global placement,
inside the global placement stage, so that CI's floorplan check and
``signoff run --early`` see them, and the stitching that follows puts the
spare flops in the chains (review row B2). The plan is in *Design plan of
rrm*, section Spare cells. Its report (``reports/spares.txt``) for every
build of release 2.0, which all share one global placement:

.. code-block:: text

   64 clusters in 41 bins of 23.58 x 16.74 um
   kind INVx1_ASAP7_75t_R 128
   kind BUFx2_ASAP7_75t_R 64
   kind NAND2x1_ASAP7_75t_R 128
   kind NOR2x1_ASAP7_75t_R 128
   kind AOI21x1_ASAP7_75t_R 64
   kind OAI21x1_ASAP7_75t_R 64
   kind AO22x1_ASAP7_75t_R 64
   kind XOR2x1_ASAP7_75t_R 64
   kind TIELOx1_ASAP7_75t_R 64
   kind SDFHx1_ASAP7_75t_R 128
   spare cells 896 of 55206 cells (1.62%), 116.64 um2
   utilization 55.42% with the spares, 54.80% without

41 of the 48 bins have at least 30% of free room; each has one cluster and
the 23 others went by cell area, so that 23 bins hold two. The 896 spares
are 1.62% of the cells at global placement and 1.40% of the 63,798
placed cells at the end (960 with the 64 clock delay cells, 1.50%). The stitching then gave chain 0 (``cfg_clk``) 69 flops
and the 15 core chains 468 to 469 each, 7,099 in all, 128 more than
release 1.2's 6,971. The floorplan check passed on that placement, with
the starting utilization at 54.3% against the planned 54.0%, and
``signoff run signoff/rrm.toml --early`` passed its placement,
exceptions, constrained and sdc checks on it.

A first version placed the cells of a cluster one site apart, and
detailed placement then failed its padding check on 711 of them, since it
pads every cell by one site on each side; they now stand two sites apart.

Passes
------

Six full passes led to the release; runs/runs.rst lists them as r2-1 to
r2-3, rel-20, r2-4 and rel-21, and rel-21b, which was stopped.

r2-1, spares and change 1 on release 1.1's flow
   Sign-off failed on clock pin slew at TT (131.9 ps on ``spare_8_flop_1``,
   48 pins over 60 ps) and on the power goal (33.07 mW against 32.9). Our
   own checks failed on leakage (39.3 uW without the spares, against
   37.3), on clock skew (71.1 ps at SS) and on the spare power check
   (32.90 mW without the spares, against 32.6; the spares drew 0.17 mW).
   ``rebuilt`` and ``record`` failed as they must before a new release's
   views and records are committed, and ``faults`` on two bad inputs: the
   Vt mix fault's input could not change the master of a ``dont_touch``
   spare (it now leaves those), and the leakage check failed even without
   its fault. Everything else passed, ``equiv``, ``rtl``, ``gatesim``,
   ``structure``, ``crossings``, ``constrained``, ``slack``, ``lvs`` and
   ``drc`` among them, with the spares in and no entry for them. The
   causes, read from the clock tree and the power report:

   * The tree builder took the spare flops, which sat on the core clock's
     port net, into its sink clustering, and strung up to 16 of them along
     a row band on one leaf net 110 um long: 148 ps of slew at SS on
     placement estimates and arrivals up to 339 ps against a target of
     287 ps.
   * 441 balancing buffers drew 1.56 mW, most of them BUFx4f in front of a
     single clock gate's pin, and the ECO's 184 delay buffers 0.67 mW.
   * The ECO's slew bar, lowered from 80 to 74 ps at SS for the 57 ps bar
     at TT, sized 150 gates up; one delay buffer a group then left a
     walker group 52 ps early, and the flow's own timing read -9.5 ps into
     ``above_y[63]`` (sign-off, which holds ``scan_en`` by case analysis,
     read +4.7 ps at SS).
   * Vt recovery stopped at its 40-round limit with rounds of 100 to 200
     swaps still standing, at 38.6 uW.

r2-2, spare clocks on delay cells
   The tree stage takes the spare flops' clock pins off before the tree and,
   once the tree is balanced, hangs each cluster's pair on one HB delay
   cell (``spare_clock_<n>``) whose input joins a register-tree net in front
   of clock gates, chosen among the nets near the nearest by predicted
   arrival, and sizes the cell until the pair is within the tolerance of
   the target. On placement estimates the spare flops then arrived at
   283.7 to 307.5 ps against 292.7 ps. A first form, with the spares
   balanced by the ordinary loop from the trunk's nets, needed a chain of
   buffers for each pair and was dropped at the tree stage. The ECO now
   measures and buffers the leaf groups again, up to three passes, and
   sizes clock buffers that drive registers as well as gates. r2-2 was
   stopped in its ECO stage once r2-3 had started, since its tree still had
   the 4x balancing buffers.

r2-3, small delay buffers and longer Vt recovery
   Balancing buffers in front of a gate, and the ECO's, are BUFx2 (about
   half the 4x buffer's power into one clock pin, for the same delay),
   and Vt recovery may take 80 rounds.

r2-3 was stopped in its ECO stage: the detailed router ended with
DRT-1231, no access point on the SI pin of
``u_table_loader.g_axis[1].g_view[3].code[6]``, a scan flop that the repair
had not touched. The ECO now catches that error, removes the wires of every
net on each named cell, and routes again, up to three times; a cell named a
second time also moves over by one site (``flow/eco.tcl``,
``route_with_access_retry``).

rel-20, the first release candidate
   A clean clone of 00a6b32 in a new folder, ``make -j4 views
   NUM_THREADS=8`` from an empty build folder, 95 min 20 s in all:

   .. code-block:: text

      1_synth: 47 s        2_floorplan: 47 s    3_1_global: 183 s   3_place: 106 s
      4_cts: 692 s         5_1_grt: 380 s       5_2_route: 738 s    5_3_vt: 1079 s
      5_4_eco: 2021 s      6_extract: 16 s      6_final: 207 s

   Vt recovery took leakage from 48.4 uW to 35.9 uW, with the flow's own
   setup at -18.5 ps at SS held through it. The ECO sized 144 clock gates
   and buffers up, added 189 delay buffers in two passes (leaf groups from
   250.1 to 321.0 ps against a target of 286.6 ps), met DRT-1231 on the
   same flop as r2-3, rerouted its 5 nets and went on, and ended its second
   round at +4.3 ps setup at SS and +4.0 ps hold at FF on its own
   extraction. The final stage swapped 13 cells from RVT to LVT.

   ``make views-commit`` copied the views (the LEF came out equal to
   release 1.1's), ``signoff run signoff/rrm.toml --only
   size,slack,power,routing,goals --record``, ``--only placement --record``
   and ``--only bench --record`` renewed ``runs/signoff.csv``, and the views
   and records were committed as f3e77e9. ``make signoff`` in the clone,
   pulled to f3e77e9, then rebuilt nothing and ran sign-off and our own
   checks; ``signoff run signoff/rrm.toml --release`` ran beside it with
   its own output folder.

r2-4, the cause of rel-20's clock skew
   After a change of machine, ``make eco`` rebuilt rel-20's flow from an
   empty folder at 86625ec, whose flow files equal 00a6b32's; its ECO
   began from the same leaf groups as rel-20's (250.1 to 321.0 ps at SS
   against a target of 286.6 ps). ``scripts/clock_groups.tcl``, a new
   report of the leaf groups and of the earliest and latest clock paths,
   read its tree stage and its final layout. Three causes:

   * The tree stage put a 2x buffer, about 28 ps at SS, in front of every
     group more than 6 ps early, so a group 7 ps early ended 21 ps late.
     Over four rounds of that (460 buffers in all), the group means went
     from 250.2 to 301.8 ps before the buffers to 279.0 to 309.4 ps after
     them, against a target of 288.8 ps.
   * The timing repair and legalization after the balancing moved groups
     by up to 15 ps more: at the end of the tree stage they read 280.5 to
     324.3 ps on placement estimates.
   * The ECO delayed early groups only, by one 2x buffer each, and left
     late groups as they were.

   The change, in 761b0d8 (``flow/clock_balance.tcl``, used by
   ``flow/cts.tcl`` and ``flow/eco.tcl``): each delay element, a 2x buffer
   or an HB delay cell in LVT or RVT in front of a gate, or a 6x buffer in
   front of registers, is chosen by the delay that it adds, and one that
   overshoots is resized or taken out; a late group has its gate sized up;
   the cap on how late a group may end is the lateness of the latest group
   that nothing mends, up to 25 ps; the rounds run on a legal placement,
   and three more follow the repair; the spare pairs' delay cells keep the
   net and size that measured best. A first form of the ECO's part, with a
   fixed cap of 10 ps, ran on r2-4's routed database and brought the
   register skew from rel-20's 54.4 ps to 47.7 ps at SS (42.7 at TT, 41.8
   at FF). Its final layout then showed that the latest groups all hung on
   one trunk leaf buffer, ``clkbuf_leaf_61_core_clk``, whose input arrived
   33 ps after its driver's output over the wire of its trunk net, at
   117 ps of slew; the gates behind it had all been sized up to ``ICGx5``.

rel-21, the release build
   A clean clone of 761b0d8 in a new folder, ``make -j4 views
   NUM_THREADS=8`` from an empty build folder, 80 min to the final layout:

   .. code-block:: text

      1_synth: 45 s        2_floorplan: 50 s    3_1_global: 199 s   3_place: 129 s
      4_cts: 850 s         5_1_grt: 429 s       5_2_route: 632 s    5_3_vt: 998 s
      5_4_eco: 1238 s      6_extract: 17 s      6_final: 206 s

   The tree stage's balancing ended with the group means of ``core_clk``
   from 272.2 to 299.9 ps on placement estimates (target 288.8 ps), with
   102 delay elements where rel-20's tree stage had put in 460 buffers. The spare pairs' delay
   cells ended from 3.9 ps early to 30.5 ps late. Repair then took the
   groups to 272.2 to 332.9 ps, and the three rounds after it added,
   resized and took out elements and sized 102 gate steps up, to 271.9 to
   311.4 ps; they left setup at -33.9 ps at SS for the global routing stage
   to repair (-6.0 ps there, -13.0 ps after Vt recovery). On the routed
   layout's extraction, before Vt recovery, ``scripts/clock_groups.tcl``
   read a register skew of 43.5 ps at SS. The ECO
   sized 108 clock gates and buffers up for slew, took the groups from
   247.1 to 304.2 ps to 271.3 to 304.2 ps against a target of 284.8 ps
   with 138 elements added, 68 resized and 1 taken out, and ended at
   +0.0 ps setup at SS and -1.3 ps hold at FF on its own extraction (sign-off reads +5.2 and
   +3.6 ps). Vt recovery took leakage from 47.2 uW to 34.2 uW, and the
   final stage moved 11 cells from RVT to LVT. The final layout has 483
   balancing elements, 410 of them ``BUFx2`` in LVT.

   ``make views-commit`` copied the views (the LEF came out equal to
   release 1.1's), and the three ``--record`` runs of rel-20 renewed
   ``runs/signoff.csv``; the views and records were committed as ff713e2.
   ``make signoff`` in the clone, pulled to ff713e2, then rebuilt nothing
   and ran sign-off and our own checks; ``signoff run signoff/rrm.toml
   --release`` ran beside it with its own output folder.

rel-21b, trunk buffers sized up
   fdad579 sized up a trunk leaf buffer whose groups were late on average,
   in place of their gates, and lowered the ECO's tolerance from 12 to
   8 ps. Its clean clone ran at six threads beside rel-21 and was stopped in
   Vt recovery once rel-21 had passed the clock tree check; in its tree
   stage the rounds after repair took 25 steps up in trunk buffer size. The head's flow
   went back to 761b0d8's (6653bd7), so that it builds release 2.0 as
   released; the change stays in the history and was not measured further.

Results of rel-21
-----------------

Sign-off (``make signoff``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  placement    4 of 4 items passed, 28 s
   PASS  slack        42 of 42 items passed, 196 s
   PASS  lvs          7 of 7 items passed, 246 s
   PASS  routing      6 of 6 items passed, 427 s
   PASS  gatesim      24 of 24 items passed, 459 s
   PASS  power        4 of 4 items passed, 499 s
   PASS  drc          3 of 3 items passed, 576 s
   PASS  ir           2 of 2 items passed, 608 s
   PASS  mutants      2 of 2 items passed, 613 s
   PASS  clocks       16 of 16 items passed, 740 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail std_cell_power_mw: 32.024 (at most 28.6) [open: ...]
   PASS  faults       8 of 8 items passed, 153 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN rrm (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, levels

The 14 other checks that passed (size, structure, grid, design, bench,
crossings, coverage, macros, equiv, electrical, parasitics, corners, rtl,
constrained, exceptions and sdc) are left out above. Our own checks after
it all passed:

.. code-block:: text

   PASS scan_shift          PASS utilization      PASS view_readback
   PASS scan_shift_case     PASS vt_mix           PASS spare_power
   PASS reset_states        PASS leakage          PASS spare_reach
   PASS reset_states_netlist
   PASS clock_tree

   CLOCK core_clk slow skew 44.2 ps insertion 306.7 ps mean 282.8 ps registers 7032
   CLOCK core_clk typical skew 37.0 ps insertion 228.5 ps mean 207.1 ps registers 7032
   CLOCK core_clk fast skew 34.3 ps insertion 186.5 ps mean 166.2 ps registers 7032
   PASS leakage: 34.8 uW at TT, 26.3% below the 47.2 uW before recovery; spares 0.126 uW, the rest 34.7 uW
   PASS vt_mix: SLVT 3.1%, RVT 91.4%
   PASS spare_power: spares 0.2815 mW, the rest 31.7429 mW

``signoff run signoff/rrm.toml --release`` on the same build:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail std_cell_power_mw: 32.024 (at most 28.6) [open: ...]
   PASS  faults       9 of 9 items passed, 213 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL rrm (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

``make check-cases`` on rel-21's build caught every planted fault of our own
checks (vt_mix, leakage, utilization, clock_tree, reset_states on the RTL
and the netlist, scan_shift and spare_power), each with the message it
expects. At 806cdc6, which moved the clock scripts' loading of a corner
into ``scripts/corner_session.tcl``, the clock tree check gave the same
lines on rel-21's layout, and ``signoff run signoff/rrm.toml --only
faults`` passed 8 of 8, ``clock_tree_weak`` among them.

So rel-21 is release 2.0, at ff713e2: SIGNOFF OPEN on the 28.6 mW goal of
release 1.1 alone, our own checks passing, and ``--release`` failing on
that goal alone while it catches every planted fault, ``clock_tree_weak``
among them. The commits after ff713e2 change docs, ``signoff/pending``'s
reason text (to release 2.0's figure) and the spare picture, and no input
of the build.

The register skew at SS, 44.2 ps, is 1.3 ps inside its limit, and hold at
FF, +3.6 ps, is 6.1 ps less than release 1.2's; both are listed under Open
in the README. ``scripts/clock_groups.tcl`` on the final layout and its
extraction at SS:

.. code-block:: text

   GROUPS core_clk slow: 768 groups, 7032 registers, means 262.8 to 306.1 ps, registers 262.5 to 306.7 ps (skew 44.2)
   GROUP mean  304.4 min  302.7 max  306.0 n  15 ...u_gate_capture.u_icg_clone_187_gclk ICGx5_ASAP7_75t_L
   GROUP mean  306.1 min  304.8 max  306.7 n  16 u_prim_input.g_slice\[0\].u_data_gate.u_icg_clone_24_gclk ICGx2_ASAP7_75t_L
   PATH latest register u_prim_buffer.g_bank\[0\].u_bank.wdata\[51\]$_DFF_P_ at 306.7 ps
     clkbuf_leaf_23_core_clk    BUFx12f_ASAP7_75t_L    (   53.1    62.6)   207.4 ps
     eco_clock_delay_10         HB1xp67_ASAP7_75t_L    (   49.5    67.0)   253.6 ps
     ...u_data_gate.u_icg_clone_24 ICGx2_ASAP7_75t_L   (   49.0    60.8)   301.4 ps

The latest group is behind a delay element that the ECO chose on
placement estimates for its new wires, and the next behind the trunk leaf
buffer ``clkbuf_leaf_61_core_clk``, whose input arrives 22.8 ps after its
driver's output at 93 ps of slew (33 ps in r2-4). The router's own checker counts 144 markers in the final
layout (81 ``Lef58EolKeepOut``, 31 ``Corner Spacing``, 21 ``Metal
Spacing``, 9 ``Lef58SpacingEndOfLine``, 2 ``Min Width``), the same before
and after fill, and the ECO's last detailed routing ended at 0
violations; sign-off's ``routing`` (0 router violations), ``drc`` and
``lvs`` pass. The markers were not cleared.

Results of rel-20
-----------------

Sign-off (``make signoff``):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 392 s
   PASS  clocks       16 of 16 items passed, 1098 s
   PASS  power        4 of 4 items passed, 584 s
   PASS  ir           2 of 2 items passed, 833 s
   PASS  drc          3 of 3 items passed, 916 s
   PASS  mutants      2 of 2 items passed, 955 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail std_cell_power_mw: 32.253 (at most 28.6) [open: ...]
   PASS  faults       8 of 8 items passed, 171 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN rrm (not signed off): 29 passed; open: goals; not applicable: lock, frozen, antenna, levels

``lock`` is not applicable in that folder, which holds no copy of the
locked limits to compare with; the project checkout's ``make ci`` runs it
and it passes. Our own checks after it:

.. code-block:: text

   PASS scan_shift          PASS utilization      PASS view_readback
   PASS scan_shift_case     PASS vt_mix           PASS spare_power
   PASS reset_states        PASS leakage          PASS spare_reach
   PASS reset_states_netlist
   FAIL clock_tree (see build/flow/logs/check_clock_tree.log)

   CLOCK core_clk slow skew 54.4 ps insertion 319.0 ps mean 284.7 ps registers 7032
   FAIL clock_tree: core_clk at slow, skew 54.4 ps (limit 45.5)
   CLOCK core_clk typical skew 44.8 ps insertion 238.2 ps mean 208.5 ps registers 7032
   CLOCK core_clk fast skew 41.7 ps insertion 195.3 ps mean 167.3 ps registers 7032

``signoff run signoff/rrm.toml --release`` on the same build:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail std_cell_power_mw: 32.253 (at most 28.6) [open: ...]
   ERROR faults       8 of 9 items passed, 146 s
           error clock_tree_weak: the command fails without the fault: MACRO u_row_table.u_ram fast clock 168.8 ps; ...
   SIGNOFF FAIL rrm (not signed off): 28 passed; failed: goals, faults

**rel-20 was therefore not released.** Sign-off gives SIGNOFF OPEN on
the 28.6 mW goal alone, as the release asks, and every bar of release 2.0
that sign-off judges is met, but our own clock tree check fails: the
register clock skew of ``core_clk`` at SS is 54.4 ps against its limit of
45.5 ps (release 1.2: 41.2 ps). The same failure makes the planted fault
``clock_tree_weak`` an error under ``--release``, since its check already
fails without the fault, so ``--release`` does not fail on the goal alone.
The ECO's balancing left the leaf groups between 274.6 and 321.0 ps at SS
against a target of 286.6 ps, and its third pass added no buffer
(``FLW-0505`` in the ECO log). The causes, read in r2-4, and the change
are above.

The router's own checker (``flow/finish.tcl``) counts 158 markers in the
final layout, the same before and after fill: 99 ``Lef58EolKeepOut``, 28
``Metal Spacing``, 18 ``Corner Spacing``, 11 ``Lef58SpacingEndOfLine`` and
2 ``Min Width``. The ECO's last detailed routing ended at 56 violations
after its 64 iterations. Sign-off's ``routing`` check reports 0 router
violations and its ``drc`` check passes (47 of the 232 windows), and
``lvs`` traced no short; the markers are listed here and were not cleared.

Figures against the bars of release 2.0
---------------------------------------

Release 2.0 is rel-21; rel-20's figures stand beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Release 2.0 (rel-21)
     - rel-20
     - Release 1.2 (rel-12)
   * - Setup, ``func``, SS / TT / FF
     - not negative
     - +5.2 / +158.8 / +228.4 ps
     - +2.1 / +146.8 / +217.5 ps
     - +5.56 / +141.5 / +208.1 ps
   * - Hold, SS / TT / FF
     - not negative
     - +27.1 / +22.3 / +3.6 ps
     - +33.9 / +23.8 / +9.2 ps
     - +33.2 / +24.0 / +9.7 ps
   * - Clock pin slew at TT
     - at most 57 ps (goal ``clock_slew_ps``)
     - 50.9 ps
     - 56.0 ps
     - 59.51 ps
   * - Port registers' clock skew, SS
     - within 45.45 ps
     - 20.9 ps
     - 14.8 ps
     - 24.1 ps
   * - Register clock skew, SS / TT / FF (own check)
     - at most 45.5 ps
     - 44.2 / 37.0 / 34.3 ps
     - **54.4** / 44.8 / 41.7 ps, fails at SS
     - 41.2 / 31.7 / 32.9 ps
   * - Clock insertion at SS (own check)
     - at most 409.1 ps
     - 306.7 ps
     - 319.0 ps
     - 311.9 ps
   * - Standard-cell power, busy window
     - at most 32.9 mW (goal ``std_cell_power_2_0_mw``)
     - 32.02 mW (clock 6.22, sequential 11.65, combinational 14.16)
     - 32.25 mW (clock 6.45, sequential 11.65, combinational 14.15)
     - 32.29 mW
   * - The same without the spares (own check ``spare_power``)
     - at most 32.6 mW
     - 31.74 mW
     - 32.00 mW
     - 32.29 mW
   * - Spares' own power and leakage
     - at most 0.3 mW and 1 uW
     - 0.282 mW, 0.126 uW
     - 0.250 mW, 0.118 uW
     -
   * - Leakage at TT without the spares (own check)
     - at most 37.3 uW
     - 34.7 uW (34.8 with the spares)
     - 35.8 uW (35.9 with the spares)
     - 36.8 uW
   * - Static IR drop
     - at most 3%
     - 2.74% (19.2 mV) on VSS, 2.39% (16.7 mV) on VDD
     - 2.79% (19.5 mV) on VSS, 2.40% (16.8 mV) on VDD
     - 2.63% on VSS, 2.52% on VDD
   * - Vt mix without the spares
     - SLVT at most 28%, RVT at least 30%
     - SLVT 3.2%, RVT 91.3% of 62,743 (with them 3.1% and 91.4% of 63,703)
     - SLVT 3.3%, RVT 90.7% of 62,838 (with them 3.2% and 90.7% of 63,798)
     - SLVT 3.5%, RVT 90.3% of 62,563
   * - Cells
     - about 50,000
     - 51,013 after synthesis, 63,703 placed
     - 51,013 after synthesis, 63,798 placed
     - 50,916 and 62,563
   * - Fill rate and latency
     - at least 17.6 Gsamples/s, at most 18 cycles
     - 17.602 Gsamples/s, 12 cycles
     - the same
     - the same
   * - Routing
     - no router violation, drc and lvs pass
     - sign-off: 0, pass, pass; wire 297,842 um; 144 checker markers
     - 0, pass, pass; wire 298,265 um; 158 checker markers
     - 0, pass, pass; wire 294,882 um

The spares' own power rose from 0.250 to 0.282 mW, 18 uW under its bar.
47 of the 64 spare clock cells are now 2x buffers, which the sizing picks
where even the smallest HB cell leaves a pair late, where rel-20 had HB
cells only; how much of the rise they account for was not measured.

Worst paths, from sign-off's reports of ``func``:

.. code-block:: text

   setup SS  +0.0052 ns  u_raster_pipe.u_walker.issue_slot$_DFF_P_ -> u_raster_pipe.g_edge[2].u_rederive.read_c[1]$_DFF_P_
   setup TT  +0.1588 ns  stamp_ready (input port clocked by core_clk) -> u_raster_pipe.u_out.skid_data[57]$_DFF_P_
   hold  FF  +0.0036 ns  stamp_ready (input port clocked by core_clk) -> u_raster_pipe.u_out.u_bank_low.u_ram

At SS the binding path is now inside the block, from the walker's issue
slot into the third edge's re-derivation; at release 1.2 and in rel-20 it
was the dispatch link's ready into the output register, whose input budget
is the specification's. That link binds at TT, and its hold into the output
FIFO's SRAM binds at FF.

Spare reach on rel-21
---------------------

``make spare-reach`` on rel-21's final layout (704 free spare gates):

.. code-block:: text

   cone u_raster_pipe.read_last: 143 cells, 2 of them the flag's own, worst 9.4 um, 0 flagged
   cone u_raster_pipe.u_track.g_stage[0].stage_last: 1 cells, 1 of them the flag's own, worst 8.6 um, 0 flagged
   cone u_raster_pipe.u_track.g_stage[1].stage_last: 1 cells, 1 of them the flag's own, worst 7.7 um, 0 flagged
   cone u_raster_pipe.u_track.g_stage[2].stage_last: 1 cells, 1 of them the flag's own, worst 10.9 um, 0 flagged
   cone u_raster_pipe.level_last: 1 cells, 1 of them the flag's own, worst 11.3 um, 0 flagged
   cone u_raster_pipe.u_step.tile_last: 1 cells, 1 of them the flag's own, worst 7.0 um, 0 flagged
   cone u_raster_pipe.sample_last: 27 cells, 4 of them the flag's own, worst 15.1 um, 1 flagged
   cone u_raster_pipe.record[63]: 1 cells, 1 of them the flag's own, worst 5.5 um, 0 flagged
   PASS spare_reach: 12 cells of the flags' own in 8 cones, every spare within 30.0 um, 1 flagged beyond 15.0 um (worst 15.1 um)

The spares and the flag registers stand where they stood in rel-20, since
the flow up to placement is unchanged; ``tile_last``'s cone is one cell
here against two in rel-20; the cones are read from each build's own
final netlist, which differs from the tree stage on. The one flagged cell is again the AND5 of
``sample_last``, whose fourth NAND2 spare lies 15.1 um away. ``make
spare-reach-case`` failed as it must: ``FAIL spare_reach: cone cells out of
reach in 8 of 8 cones``.

Metal-only trial on rel-21
--------------------------

``make spare-trial NUM_THREADS=8`` rebuilt the input cone of
``sample_last`` from spares on a copy of rel-21's routed database:

.. code-block:: text

   equivalence equivalent: old cone of 27 cells and new cone of 38 gates over 25 and 25 sources, Yosys SAT proof over all 2^25 input combinations
   spares used 37 gates in 5 clusters (9, 10, 26, 27, 28)
   nets rerouted 68: 37 new, the rest gained or lost pins (69 nets had their wires removed)
   router DRC count 33 after its last iteration (33 markers in trial_drc.rpt)
   cells added, moved or resized: none; fill placed again exactly as before
   setup at SS through the new cone: 312.0 ps (the old cone's path to the same D pin: 447.1 ps)
   worst setup at SS overall: 5.2 ps before, 5.2 ps after
   run time 460 s in all, of which routing 378 s and extraction 26 s

The slacks are on the trial's own extraction; they are no sign-off
figure. Unlike the trial on rel-20, whose routing ended clean, this one's
detailed routing ended at 33 markers after its iterations, so a real
metal-only change on release 2.0 needs more routing than the trial's
script gives it (more iterations, or the wires of the markers' neighbours
removed as well) before it can be signed off. On rel-20 the same trial
took 717 s at four threads and gave +318.4 ps through the new cone.

One such repair was tried on rel-21 and not kept: after the router's
iterations, the wires of every net that a marker names (29 nets, new and
neighbours) were removed and routed again, up to three times. The first
two passes each ended at the same 33 markers, 14 of them shorts, most on
M2 and M4 near x = 147.5 um, and the third stopped with DRT-1231 on a
scan flop's SE pin that the change had not touched.

Layout
------

``make picture-spares`` drew rel-21's final layout with the spare cells
highlighted (``runs/final_761b0d8_spares.png``); the SRAMs are drawn in the
same colour. The clusters lie over the whole standard-cell area, none in a
halo or in the channels on the SRAMs' pin sides.

.. image:: final_761b0d8_spares.png

