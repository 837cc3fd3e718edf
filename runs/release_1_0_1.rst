Release 1.0.1
=============

Release 1.0.1 keeps the layout of release 1.0 and corrects three faults of
its hand-off: power and IR drop averaged the whole bench run instead of its
sustained stream, the timing models were kinder than the layout by up to
5 ps at some ports, and the plan and integration notes still gave figures
of the estimated floorplan. Two clean builds were made, each a `make
signoff` from a fresh clone with an empty build folder and
``NUM_THREADS=8``, on this machine with other runs beside them.

rel-b2
------

A clean checkout of 1da361b, the first commit with the power window, the
fitted models and the one-sided read-back. It rebuilt release 1.0's layout
exactly. Its unfitted models equal the 1.0 views byte for byte, its LEF
and Vt mix report equal the committed ones, and every recorded figure but
``power_mw`` came out equal (setup +5.07 ps at SS, hold +14.46 ps at FF,
50,916 synthesized cells, wire 296,870 um). Its sign-off run failed two
items, both of the hand-off and not of the layout:

.. code-block:: text

   FAIL  rebuilt      2 of 3 items passed, 0 s
           fail views/rrm_*.lib: 6 files are committed and 12 built: rrm_ff.raw.lib, ...
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 70.359, recorded as 48.871 (within 0.977)
   SIGNOFF FAIL rrm (not signed off): 28 passed; failed: rebuilt, record; not applicable: lock, frozen, antenna, levels

The record held the whole-run power, and ``signoff run signoff/rrm.toml
--only power,ir --record`` on the same build renewed it. The views
comparison matched the unfitted models beside the fitted ones, which now
go to ``views/unfitted/``, and the fitted models of rel-b2 were committed
in c58dbad. The lock check found no locked files to compare in that
clone's folder (not applicable). Our own checks all passed.

Stage times of rel-b2, in seconds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis and its database
     - 87
   * - Floorplan
     - 71
   * - Global placement
     - 298
   * - Placement
     - 222
   * - Clock tree
     - 1,054
   * - Global route
     - 649
   * - Detailed route
     - 839
   * - Vt recovery
     - 1,002
   * - ECO
     - 1,607
   * - Finish
     - 288
   * - Extraction
     - 26
   * - Views with their fits (make -j4)
     - 240
   * - Up to the sign-off run
     - 6,384 (1 h 46 min)

Power over the sustained stream
-------------------------------

``[power]`` now sets ``from_ns = "busy_from_ns"`` and ``to_ns =
"busy_to_ns"``, the window that the bench prints around its sustained
stream. Both columns are rel-b2. The whole run came from a copy of the
configuration without the window (``signoff run build/rrm_whole.toml
--only power,ir``, not committed), and equals release 1.0's record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run
     - Busy window
   * - power_mw
     - 48.87
     - 70.36
   * - SRAMs (estimate)
     - 36.74
     - 36.71
   * - Clock
     - 5.86
     - 7.70
   * - Sequential
     - 3.05
     - 11.45
   * - Combinational
     - 3.23
     - 14.51
   * - IR drop on VDD
     - 2.10% (14.7 mV)
     - 2.63% (18.4 mV)
   * - IR drop on VSS
     - 2.21% (15.5 mV)
     - 2.79% (19.6 mV)

The drop passes the 3% limit with 1.4 mV to spare on VSS, which is what
the engine's and the chip's grids have left. No change to the grid was
needed for this release.

Models never kinder than the layout
-----------------------------------

The timing model writer's models are a few ps off the flat layout at the
SDC's drivers and loads, either way. The SDC's BUFx4 on ``core_clk`` sees
the model's lumped 15.6 fF where the layout has a resistive net with a
capacitance range, which moves the clock at every register of the model,
and the block's tree is folded into scalar margins at one input slew. On
the clock tree database of the 1.0 layout with placement parasitics, the
port driver times 32.97 ps into the model's pin at SS, and 29.03 ps
(early) and 38.86 ps (late) into the layout's net.

A fit stage for each corner now times every budgeted port in both, and
moves each setup, hold and clock-to-output arc by the difference at its
port and edge, rounded up to the next 0.01 ps with at least 0.005 ps to
spare. The moves on rel-b2 (``reports/6_views_<corner>_fit.txt``; a
positive move is a model that was kinder than the layout, and each move
is 0.005 to 0.015 ps above the difference):

.. list-table::
   :header-rows: 1

   * - Arcs
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``prim_data`` and ``prim_valid`` setup
     - +3.93 to +5.06
     - +3.06 to +4.18
     - +2.40 to +3.35
   * - ``prim_data`` and ``prim_valid`` hold
     - -3.40 to -1.71
     - -3.34 to -1.90
     - -3.29 to -1.62
   * - ``prim_ready`` earliest change
     - +4.93, +5.00
     - +4.12, +4.17
     - +3.65, +3.70
   * - ``stamp_data`` and ``stamp_valid`` earliest change
     - +4.51 to +4.90
     - +3.47 to +4.14
     - +2.79 to +3.67

These are the faults that the release 1.0 read-back let through: at SS
the setup model gave ``prim_data`` up to 5.0 ps more input setup slack
than the layout, and the hold model ``prim_ready`` 5.0 ps more output hold
slack. The read-back now fails a model that is kinder than the flat layout
at any port by any amount, or more pessimistic by over 0.1 ps. On rel-b2
every corner read back between 0.0046 and 0.0156 ps on the safe side:

.. code-block:: text

   PASS ss_setup: never kinder than the flat layout and at most 0.1 ps more pessimistic; 308 ports timed, 16 untimed on both, model minus flat from -0.0156 ps at cfg_addr[15] to -0.0049 ps at cfg_addr[12]
   PASS ss_output_min: never kinder than the flat layout and at most 0.1 ps more pessimistic; 115 ports timed, 0 untimed on both, model minus flat from -0.0149 ps at stamp_data[49] to -0.0050 ps at cfg_rdata[13]
   PASS tt_setup: never kinder than the flat layout and at most 0.1 ps more pessimistic; 308 ports timed, 16 untimed on both, model minus flat from -0.0151 ps at cfg_addr[13] to -0.0046 ps at cfg_addr[4]
   PASS ff_hold: never kinder than the flat layout and at most 0.1 ps more pessimistic; 308 ports timed, 16 untimed on both, model minus flat from -0.0149 ps at prim_data[239] to -0.0050 ps at cfg_addr[10]

The 0.1 ps bound covers the fit's own 0.005 to 0.015 ps and the five
decimals of the Liberty values, so anything beyond it is a fit that did
not hold. The timer's single-precision sums moved a fitted slack by up to
0.0008 ps in a trial, which is why the fit keeps 0.005 ps to spare.
``scan_en`` and ``scan_mode`` are held by case analysis in ``func`` and
are no longer compared, since the timer gave them a placeholder slack on
both sides. A new case, ``tests/cases/view_min_one_ps_kind.tcl``, moves
``prim_ready``'s FF hold model 1 ps later, and the read-back fails it:

.. code-block:: text

   FAIL ff_output_min prim_ready: model 271.1598 ps, flat 270.1613 ps, kinder by 0.9985 ps

That line comes from the trial on the clock tree database; the case's run
on the release build is below.

The release build
-----------------

rel-b3 is a clean checkout of c58dbad, with an empty build folder and
``NUM_THREADS=8``, built by ``make -j4 signoff`` in a folder where the
lock check had its locked files to compare. Its sign-off run gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  power        4 of 4 items passed, 401 s
   PASS  ir           2 of 2 items passed, 517 s
   PASS  clocks       16 of 16 items passed, 637 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rrm: 31 passed; not applicable: frozen, antenna, levels

Every figure of its report equals rel-b2's but the RTL simulation's run
time. Our own checks all passed (scan shift and its broken-chain case,
four-state reset on the RTL and the final netlist, utilization, Vt mix,
leakage, clock tree and the view read-back, between 0.0046 and 0.0156 ps
on the safe side at every corner and interface). ``signoff run signoff/rrm.toml --release``
on the same build gave:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 291 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rrm: 31 passed; not applicable: frozen, antenna, levels

``make check-views-case`` on it:

.. code-block:: text

   view read-back failed view_arc_removed as expected
   view read-back failed view_min_one_ps_kind as expected
   view read-back failed view_min_reset_path as expected
   view read-back failed view_pin_removed as expected

with this line in the new case's log:

.. code-block:: text

   FAIL ff_output_min prim_ready: model 260.3218 ps, flat 259.3275 ps, kinder by 0.9943 ps

Stage times of rel-b3, in seconds (the machine also ran the power
recovery trials beside it):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis and its database
     - 85
   * - Floorplan
     - 69
   * - Global placement
     - 268
   * - Placement
     - 205
   * - Clock tree
     - 902
   * - Global route
     - 639
   * - Detailed route
     - 846
   * - Vt recovery
     - 1,009
   * - ECO
     - 1,358
   * - Finish
     - 273
   * - Extraction, views and fits (make -j4)
     - 262
   * - Up to the sign-off run
     - 5,912 (1 h 39 min)
   * - Sign-off run
     - about 900

Figures of the README against rel-b3
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - rel-b3
   * - Fill rate, latency
     - 17.602 Gsamples/s, 12 cycles
     - 17.602 Gsamples/s, 12 cycles
   * - Coverage, mutants caught
     - 100%, 28 of 30 and 19 of 20
     - 100%, 28 of 30 and 19 of 20
   * - Setup at SS, TT, FF in ``func`` (ps)
     - +5.07, +155.3, +220.5
     - +5.07, +155.3, +220.5
   * - Setup in ``shift`` at SS (ps)
     - +578
     - +578
   * - Hold at SS, TT, FF (ps)
     - +38.5, +24.9, +14.5
     - +38.5, +24.9, +14.5
   * - Port registers' skew at SS (ps)
     - 14.6
     - 14.6
   * - Worst clock pin slew at TT (ps)
     - 58.4
     - 58.4
   * - Register skew at SS, TT, FF and insertion at SS (ps, own check)
     - 37.8, 29.1, 29.4 and 308.8
     - 37.8, 29.1, 29.4 and 308.8
   * - Cells after synthesis and placed
     - 50,916 and 63,317
     - 50,916 and 63,317
   * - Die and core (um)
     - 285.120 x 71.280, 282.960 x 66.960
     - 285.120 x 71.280, 282.960 x 66.960
   * - Utilization at start and final (own check)
     - 54.3%, 61.3%
     - 54.3%, 61.3%
   * - SLVT, LVT, RVT
     - 3.4%, 5.9%, 90.7%
     - 3.4%, 5.9%, 90.7%
   * - Leakage at TT, standard cells (own check, uW)
     - 37.3
     - 37.3
   * - Power (mW)
     - 48.87 over the whole run
     - 70.36 over the busy window
   * - IR drop, VSS and VDD
     - 2.21%, 2.10% over the whole run
     - 2.79%, 2.63% over the busy window
   * - Wire length (um) and router violations
     - 296,870 and 0
     - 296,870 and 0
   * - View read-back
     - within 5.0 ps either way, two-sided bound 10 ps
     - 0.0046 to 0.0156 ps on the safe side, never kinder, bound 0.1 ps

Not checked
-----------

The read-back times the flat layout and the models the same way the fit
does (port slacks by edge at the SDC's drivers and loads), in fresh
sessions from the written files. So it catches a view that was changed,
not rebuilt or not fitted, but a fault common to both methods would pass
both. The fit holds at the SDC's drivers and loads only, and no other
driver on the clock ports was tried.
