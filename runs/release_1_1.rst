Release 1.1
===========

Release 1.1 cuts the standard cells' power at the sustained workload and
keeps every other figure of release 1.0.1. Its flow takes three changes
over 1.0.1 (run record *Power recovery at the sustained workload*):

* delay buffers of the clock tree's balancing are ``BUFx4f`` in front of a
  gate and ``BUFx6f`` in front of registers, in place of the trunk's
  ``BUFx12f`` (6d15df7);
* the hold repair after the tree may use the kit's HB delay cells
  (c7f8bbd);
* so may the hold repairs at global route and in the ECO, through one
  procedure that the stages share (8894008).

Release 1.1 is commit 4197ef8, which adds the records of build e5 to
8894008: ``runs/signoff.csv``, the fitted views and the power goal with
its pending row.

The power goal
--------------

Sign-off now computes ``std_cell_power_mw``, ``power_mw`` less
``macro_power_mw``, and holds it to at most 28.6 mW, 15% below release
1.0's 33.65 mW. Release 1.1 reaches 32.27 mW, so the goal fails and is
listed in ``signoff/pending`` with that figure and what limits it. A full
sign-off run then ends in SIGNOFF OPEN, and ``--release``, which allows
nothing open, fails on that row alone. A trial of the goal on rel-b3's
build gave:

.. code-block:: text

   fail std_cell_power_mw: 33.651 (at most 28.6)

Build e5
--------

e5 ran ``make -j4 signoff NUM_THREADS=8`` in a clone of 8894008, starting
from the synthesis, floorplan and placement of the power recovery's runs
(the same scripts, at the same thread count). The stamps, which hash the
content of each stage's inputs, took those as they were once their dates
were set in stage order, and the flow ran from the clock tree on. Its
clock tree database came out equal byte for byte to that of run e4. Its sign-off run gave:

.. code-block:: text

   FAIL  rebuilt      1 of 8 items passed, 1 s
           fail views/rrm_ff.lib: 1634 entries differ from build/flow/views/rrm_ff.lib: ...
   PASS  slack        42 of 42 items passed, 106 s
   PASS  power        4 of 4 items passed, 304 s
   PASS  ir           2 of 2 items passed, 377 s
   PASS  clocks       16 of 16 items passed, 457 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL rrm (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

The views that ``rebuilt`` compared were those of release 1.0.1. Its
configuration had no power goal yet. Our own checks all passed (scan
shift and its broken-chain case, four-state reset on the RTL and the
final netlist, utilization, Vt mix, leakage and clock tree), and so did
``make check-views``, between 0.0049 and 0.0154 ps on the safe side at
every corner and interface, and ``make check-views-case``, which failed
each of its four bad views as expected. ``make check-cases`` on the same
build caught all seven bad inputs of our own checks, for example:

.. code-block:: text

   CAUGHT leakage: FAIL leakage: final not below the recorded figure before recovery, 36.8 uW against 4.9 uW
   CAUGHT clock_tree: FAIL clock_tree: core_clk at fast, insertion 491.0 ps (limit 409.1)

``make views-commit`` then copied the fitted views (the LEF came out unchanged), and ``signoff run
signoff/rrm.toml --only size,slack,power,routing,goals --record`` and
``--only placement --record`` renewed ``runs/signoff.csv``. The goal
printed there:

.. code-block:: text

   fail std_cell_power_mw: 32.272 (at most 28.6) [open: 32.27 mW over the busy window at release 1.1 ...]

Over the whole bench run instead of the busy window (a copy of the
configuration without ``from_ns`` and ``to_ns``, not committed), e5 draws
47.79 mW, against 48.87 for release 1.0.1, and drops at most 2.17%.

The release build
-----------------

rel-11 is a clean checkout of 4197ef8, with an empty build folder and
``NUM_THREADS=8``, built by ``make -j4 signoff`` in a folder where the
lock check had its locked files to compare. Its placement, clock tree,
routed, Vt-recovered, ECO and final databases are equal byte for byte to
e5's, and so are its Liberty views, LEF and Vt mix report (the SPEF
copies differ in their date line, and the GDS in its header). Every
figure of its sign-off report equals e5's but the RTL simulation's run
time. Its sign-off run gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail std_cell_power_mw: 32.272 (at most 28.6) [open: 32.27 mW over the busy window at release 1.1 ...]
   PASS  faults       6 of 6 items passed, 124 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN rrm (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, levels

Our own checks all passed: scan shift and its broken-chain case,
four-state reset on the RTL and the final netlist, utilization, Vt mix
(SLVT 3.5%, RVT 90.3%), leakage (36.8 uW at TT), clock tree (skew 41.3 ps
at SS, insertion 311.9 ps) and the view read-back, between 0.0049 and
0.0154 ps on the safe side at every corner and interface. ``make
check-views-case`` failed each of its four bad views, with this line in
the new case's log:

.. code-block:: text

   FAIL ff_output_min prim_ready: model 275.3386 ps, flat 274.3515 ps, kinder by 0.9871 ps

``signoff run signoff/rrm.toml --release`` on the same build caught every
planted fault, the release-only one too, and failed on the open goal
alone, since a release allows no pending row:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 192 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL rrm (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

So release 1.1 is not signed off at its power goal. It is released under
the rule that a goal missed by three well-founded attempts is listed as
pending, with the best layout that keeps every figure of 1.0.1.

Stage times of rel-11, in seconds (the machine also ran a CI trial and
own checks on e5 beside it):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis and its database
     - 54
   * - Floorplan
     - 44
   * - Global placement
     - 189
   * - Placement
     - 131
   * - Clock tree
     - 596
   * - Global route
     - 373
   * - Detailed route
     - 571
   * - Vt recovery
     - 702
   * - ECO
     - 1,014
   * - Finish
     - 193
   * - Extraction, views and fits (make -j4)
     - about 190
   * - Up to the sign-off run
     - 4,059 (1 h 8 min)
   * - Sign-off run
     - about 720

Figures of the README against release 1.0.1
-------------------------------------------

rel-11's figures equal e5's, which the table gives.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (rel-b3)
     - Release 1.1 (e5)
   * - Fill rate, latency
     - 17.602 Gsamples/s, 12 cycles
     - 17.602 Gsamples/s, 12 cycles
   * - Coverage, mutants caught
     - 100%, 28 of 30 and 19 of 20
     - 100%, 28 of 30 and 19 of 20
   * - Setup at SS, TT, FF in ``func`` (ps)
     - +5.07, +155.3, +220.5
     - +5.56, +150.7, +217.8
   * - Setup in ``shift`` at SS (ps)
     - +578
     - +578
   * - Hold at SS, TT, FF (ps)
     - +38.5, +24.9, +14.5
     - +33.2, +25.1, +9.9
   * - Port registers' skew at SS (ps)
     - 14.6
     - 24.2
   * - Worst clock pin slew at TT (ps)
     - 58.4
     - 59.3
   * - Register skew at SS, TT, FF and insertion at SS (ps, own check)
     - 37.8, 29.1, 29.4 and 308.8
     - 41.3, 31.7, 32.9 and 311.9
   * - Cells after synthesis and placed
     - 50,916 and 63,317
     - 50,916 and 62,510
   * - Die and core (um)
     - 285.120 x 71.280, 282.960 x 66.960
     - 285.120 x 71.280, 282.960 x 66.960
   * - Utilization at start and final (own check)
     - 54.3%, 61.3%
     - 54.3%, 61.1%
   * - SLVT, LVT, RVT
     - 3.4%, 5.9%, 90.7%
     - 3.5%, 6.2%, 90.3%
   * - Leakage at TT, standard cells (own check, uW)
     - 37.3
     - 36.8
   * - Power over the busy window (mW)
     - 70.36
     - 68.98
   * - Standard cells: all, clock, sequential, combinational (mW)
     - 33.65, 7.70, 11.45, 14.51
     - 32.27, 6.68, 11.46, 14.13
   * - IR drop, VSS and VDD
     - 2.79%, 2.63%
     - 2.63%, 2.52%
   * - Wire length (um) and router violations
     - 296,874 and 0
     - 294,167 and 0
   * - View read-back (ps on the safe side)
     - 0.0046 to 0.0156
     - 0.0049 to 0.0154

Not checked
-----------

The models are fitted at the constraints' drivers and loads. A trial
read-back of the e5 views with BUFx16f_ASAP7_75t_R on ``core_clk`` and
``cfg_clk`` (a copy of the constraints, not committed) found them kinder
than the flat layout by up to 4.6 ps for input setup and 6.1 ps for the
outputs' earliest change at SS, 1.5 and 3.0 ps at TT and 0.6 and 1.1 ps
at FF. The same trial on rel-b3's views gave 4.8 and 6.1 ps at SS. The
integration notes give those amounts as the margin that a stronger clock
driver needs. The fit and the read-back do not cover other drivers.
