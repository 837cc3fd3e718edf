Release 2.1.1
=============

Release 2.1.1 is release 2.1's RTL and layout with a clock ECO stage added
to the flow after the ECO. Release 2.1's first build, rel-210, missed the
clock pin slew limit at TT and our own register clock skew check (run
record *Release 2.1*, Release build rel-210). Every stage up to the ECO is
unchanged and rebuilds byte for byte; the new stage changes the clock
network of the routed design, and finish, extraction and the views follow
from it.

Causes in rel-210
-----------------

The slew miss was one leaf net of the registers' trunk.
``clkbuf_3_1__f_core_clk_regs``, a BUFx16f at x = 63.9 um, drove 13 pins,
five of them the core reset synchronizer's three stages and the register
port's request synchronizer at x = 4.8 to 20.8 um. The wire of about 60 um
gave those pins 61.3 to 62.3 ps at TT. No larger buffer exists, so the
ECO's own slew mend, which only sizes drivers up, left it.

The skew miss was a delay element that the ECO added in its second
balancing pass, ``eco_clock_delay_127`` (BUFx6f in LVT), in front of ten
flops of the pair tracker (``u_track.valid`` and ``u_track.room``). The
ECO times changed nets on placement estimates, and there the group read
early. Routed and extracted, its flops arrived from 304.9 to 321.9 ps at
SS, 16 ps after every other group, with 57.8 ps of slew at TT. A query of
rel-210's final database at SS, not a committed script, listed each leaf
net's flops:

.. code-block:: text

   EARLY ...u_gate_capture.u_icg_clone_220_gclk n=11 min 254.3 max 255.7 ICGx3_ASAP7_75t_L
   LATE  spare_clock_22_net n=2 min 302.1 max 302.1 BUFx2_ASAP7_75t_L
   LATE  eco_clock_delay_127_net n=10 min 304.9 max 321.9 BUFx6f_ASAP7_75t_L

Clock ECO stage
---------------

``flow/clock_eco.tcl`` (``make clock-eco``, database ``5_5_clock.odb``)
opens the ECO's routed design with the typical corner loaded beside the
slow and fast ones, and reads the extracted parasitics. Its limits are
54 ps of register clock pin slew at TT and 40 ps of flop skew at SS
(settings section *clock ECO*), a few ps inside sign-off's goal of 57 ps
and our check's 45.5 ps. A round mends the slew, then the skew, repeats
that up to three times on estimates, runs the ECO's timing repairs, and
is routed and extracted before it is judged. The plan's Clock plan gives
the rules.

Five trials on rel-210's ECO database at four threads led to the stage as
committed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - clk-1
     - balancing as in the ECO, every group to within 12 ps of the upper
       quartile of the group means
     - 72 elements added in the first pass and 92 in the second, on
       estimates; stopped before routing
   * - clk-2
     - only the extremes moved
     - round 0 routed: skew 55.1 ps and slew 60.1 ps. The pair tracker's
       element was taken out and a new one added in the same pass, which
       read early on its estimate and arrived at 295.8 to 313.9 ps once
       routed
   * - clk-3
     - sizes tried before new elements
     - stopped in ``repair_design`` with EST-0104 after resizing on read
       parasitics; the parasitics are now read again before it
   * - clk-4
     - as clk-3
     - round 0 routed: skew 70.0 ps and setup -24.8 ps at SS. A new
       element took every load of a leaf net, a spare flop's delay cell
       among them, and the skew pass slowed the new twin to BUFx2 in RVT,
       which made ``prefetch_valid[1]`` launch 30 ps late into the walker
   * - clk-5
     - elements take flops only, twins are not slowed, and no new element
       goes on a net that the round has changed
     - round 0 routed: slew 52.0 ps at TT, skew 38.6 ps at SS, setup
       -2.5 ps at SS, which finish's Vt step mended (9 cells to LVT,
       +5.1 ps)

Release build rel-211
---------------------

A clean clone of aad9315 built the stages up to Vt recovery from an empty
build folder with eight threads (``make vt-recover``), and was pulled to
fc468c2 for ``make eco`` and to ac05f27 for ``make views``; neither commit
changes an input of an earlier stage. Every checkpoint from the synthesized netlist to the ECO's database equals
rel-210's byte for byte, so the ECO's procedures moved to
``flow/eco_procs.tcl`` unchanged. The clock ECO stage took 30 min and its
database equals clk-5's, which ran at four threads. The clone was then
pulled to 20db52e, whose views it had written, for the sign-off runs.

.. code-block:: text

   before: worst clock pin slew 62.3 ps at TT, 20 pins over 54.0; flop skew 67.6 ps at SS, from 254.3 to 321.9 ps
   [INFO FLW-0524] clock_eco_twin_0 is BUFx16f_ASAP7_75t_L, its pins 2.1 ps from those left on clknet_3_1__leaf_core_clk_regs
   [INFO FLW-0522] clock skew, late bound 289.5 ps: elements 37 resized and 5 removed, 0 drivers slowed, 0 elements added
   [INFO FLW-0522] clock skew, late bound 284.9 ps: elements 50 resized and 14 removed, 0 drivers slowed, 0 elements added
   [INFO RSZ-0032] Inserted 105 hold buffers.
   round 0, extracted: worst clock pin slew 52.0 ps at TT, 0 pins over 54.0; flop skew 38.6 ps at SS, from 257.0 to 295.6 ps
   5_5_clock slow  setup     -2.5 ps  tns       -2.5 ps  hold     29.7 ps
   [INFO FLW-0601] 9 cells moved from RVT to LVT, worst setup 5.1 ps at SS

The second twin copies ``u_icg_clone_67``, an ``ICGx5`` of the levels
stage in ``g_edge[0]``, whose 14 flops (``row_back`` among them) saw 54.5
to 54.8 ps at TT, and takes the far half of them. One round was enough, and
the stage's setup miss of 2.5 ps at SS went in finish's Vt step, as it is
meant to.

The first ``signoff run signoff/rrm.toml --record`` and ``--release`` on
rel-211, with release 2.1's ``signoff/pending``, failed ``clocks`` and
``goals`` only because the three slew rows no longer matched a miss
("nothing fails under the pending row ... remove the row"). The rows were
removed at 817384a and both runs made again.
``--record`` then gave SIGNOFF OPEN on release 1.1's power goal alone:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1690 s
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN rrm (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

A ``--release`` run made beside that one, before the record was
committed, failed on ``record`` as well, since it compared with release
2.1's figures: the bench's busy window moved from 18,031 to 15,471 ns,
because the bench's register accesses now take four ``cfg_clk`` cycles
instead of five (doc/verification.rst). ``--release`` at b741113 then
failed on the power goal alone and caught all twelve planted faults,
``clock_tree_weak`` among them, which rel-210 could not plant:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
   PASS  faults       12 of 12 items passed, 437 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL rrm (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (rel-210)
     - Release 2.1.1 (rel-211)
   * - Setup at SS, TT, FF (ps)
     - +5.2, +159.6, +233.4
     - +5.1, +159.0, +232.8
   * - Hold at SS, TT, FF (ps)
     - +34.7, +23.1, +15.0
     - +29.7, +20.2, +10.5
   * - Clock pin slew at TT (ps)
     - 62.3, 10 of 7,117 pins over 60
     - 52.0, none over
   * - Port registers' clock skew at SS (ps)
     - 33.7
     - 23.0
   * - Register clock skew at SS, TT, FF (ps, own check)
     - 67.6, 57.7, 53.2
     - 38.6, 29.5, 24.8
   * - Standard-cell power, busy window (mW)
     - 31.72
     - 32.19
   * - IR drop, VSS and VDD
     - 2.66%, 2.57%
     - 2.66%, 2.58%
   * - Wire (um)
     - 296,216
     - 296,340
   * - Router's checker markers
     - 168
     - 166
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20 (the bench's new ``STATUS`` case)

``make signoff-scripts`` in the same build ran every own check, and all
passed: scan shift (16 chains, 7,107 flops) and its failing case, both
reset checks, ``reset_reach`` (no register or gate input reached between
edges), utilization (54.4% at start, 61.7% final), Vt mix (SLVT 3.1%, RVT
91.6% of 63,073 cells), leakage (34.4 uW at TT), the clock tree (skew
38.6, 29.5 and 24.8 ps at SS, TT and FF, insertion 295.6 ps), the view
read-back, the spares' power (0.280 mW) and the spare reach, where 4 cells
now have their nearest spare of a kind beyond 15 um (worst 23.4 um, within
the check's 30 um).

Not run on rel-211: ``make mutant-proofs``, which ran on the same RTL and
proof files outside this build (all three proved, about 45 min), and
``make check-cases``.
