Second full pass
================

The second pass built the 4:1 outline with the new clock tree. Two builds
make it up. full-2 started from aa0c59b's placement and ran the tree of
498d1f5, global and detailed routing and Vt recovery, and was then stopped,
since its layout below the supply straps is the same as full-3's. full-3
was ``make signoff`` from a clean checkout of 9817c96, which differs from
498d1f5 only in the M9 straps that now reach the die's edges. Its make was
stopped by mistake at 07:28 while detailed routing ran, and the router
finished and wrote its database a minute later. The run was resumed on a
checkout of 3eebb39 and finished on 94ac872, and the content stamps reran
only the stages whose inputs had changed, from the ECO on. The hand-off
views were then written with the rules of 797035a, and sign-off ran on a
checkout of 001521b, which adds only the committed views and the
``[[rebuilt]]`` and ``[[fault]]`` entries.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - Placement
     - -8.43
     - -255.4
     - +14.12
     - 58% of the core, 0 overflow
   * - Clock tree
     - -5.2
     - -40.9
     - +13.2
     - 495 gate copies, hold repair added 2,043 cells
   * - Global route, before repair
     - -52.6
     - -7,616.0
     - -0.2
     - 0 overflow, 401,396 um of wire
   * - Global route
     - -3.3
     - -31.8
     - +14.7
     -
   * - Detailed route
     -
     -
     -
     - 0 violations, 22 min 36 s
   * - Vt recovery
     - 0.0
     - 0.0
     - +8.0
     - 7,287 swaps, leakage at TT 50.4 to 36.6 uW
   * - ECO, round 0
     - -4.2
     - -9.0
     - +12.4
     - 108 gate steps up, 195 clock delay buffers
   * - ECO, round 1
     - -3.7
     - -5.9
     - +14.5
     - judged on its own extraction
   * - Finish
     - +5.1
     -
     - +14.6
     - 30 cells moved from RVT to LVT on the failing paths

The ECO and finish figures come from the flow's own sessions on its own
extraction, with the sign-off constraints.

Clock tree
----------

Our clock check (``scripts/clock_tree.tcl``) on full-2's routed database,
before the ECO, read a register skew of 45.6 ps at SS, 0.1 ps over the
limit, and the TT session found 583 register clock pins over 60 ps of slew,
the worst at 80.8 ps behind ``u_raster_pipe.g_edge[2].u_rederive.u_gate_read``.
All of those pins sat behind ``ICGx1`` and ``ICGx2`` gates of 7 to 16
registers, which the tree's balancing had sized down to delay early groups.
The same pins read 1.48 times as much slew at SS as at TT. The ECO now sizes
every gate whose registers see more than 80 ps at SS up a step at a time,
then puts a delay buffer in front of every leaf group more than 12 ps before
the upper quartile of the group means::

    [INFO FLW-0504] 108 clock gate steps up, worst register clock slew 79.9 ps at SS
    [INFO FLW-0505] leaf groups from 256.4 to 313.1 ps at SS, target 291.0 ps, 195 delay buffers

On that pass's ECO result (the trial of the new ECO on full-2, which full-3
repeated):

.. list-table::
   :header-rows: 1

   * - Figure
     - full-1
     - full-2 routed, before the ECO
     - after the ECO
   * - Register skew at SS, TT, FF (ps)
     - 80.6, 54.3, 53.8
     - 45.6, 35.3, not read
     - 37.8, 29.2, 30.3
   * - Insertion at SS (ps)
     - 421.1
     - 313.7
     - 308.8
   * - Clock pins over 60 ps at TT
     - 28 (sign-off)
     - 583
     - 0

Setup at SS
-----------

full-1's miss (-13.95 ps into ``g_prefetch[0].rows[22]``) was the tree's:
its data path needs 775 ps and a zero skew leaves 846 ps. With the new tree
that path is no longer among the worst, and the RTL stays frozen.

The flow's figures now agree with sign-off's because every judgement is
made on extraction with the sign-off SDC. On full-1's database the flow's
OpenSTA session with the sign-off SDC and its own SPEF read -13.95 ps, the
same as sign-off. Its earlier kinder figures had two causes. The view
session that reported -4.9 ps reads the SDC without driving cells, for the
timing models, and the ECO's +6.0 ps timed the nets that it had changed on
placement estimates. The ECO now routes and extracts each round before it
judges it. Its last round left three endpoints of a carry-save reduction in
edge 1's re-derivation at -3.7 ps, a twelve-stage XOR chain in RVT whose
capture group arrives about 30 ps before its launch register, and the
finish stage moved the RVT cells on those paths to LVT, which keeps every
wire and so the extraction.

.. list-table:: Setup at SS, the flow against sign-off
   :header-rows: 1

   * - Figure
     - full-1
     - full-3
   * - Flow, last figure of the ECO stage
     - +6.0 ps (changed nets on estimates)
     - -3.7 ps (round 1, extracted)
   * - Flow, final
     - -4.9 ps (view session, no driving cells)
     - +5.1 ps (finish, extracted, sign-off SDC)
   * - Sign-off
     - -13.95 ps
     - +5.07 ps

Hold buffers
------------

Hold repair added 665 cells after full-1's tree and 2,043 after the new
one, most of them on the ``prim_data`` inputs into the primitive buffer's
write registers, whose port budget lets the data change at the clock edge.
In the final databases, counted by the ``hold<N>`` names that the repair
gives, full-1 had 6,766 hold buffers and full-3 has 3,138.

Sign-off
--------

``signoff run signoff/rrm.toml --record`` on 001521b passed every check but
slack and clocks, which failed only because their rows in the pending list
had nothing left under them. With the list removed, the run with
``--release`` gave::

    PASS  slack        42 of 42 items passed, 283 s
    PASS  clocks       16 of 16 items passed, 1106 s
    PASS  faults       7 of 7 items passed, 359 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rrm: 31 passed; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - full-1 with ECO
     - full-3
   * - Setup at SS, TT, FF (ps)
     - -13.95, +146.3, +215.8
     - +5.07, +155.3, +220.5
   * - Hold at SS, TT, FF (ps)
     - +36.9, +22.3, +15.0
     - +38.5, +24.9, +14.5
   * - Port register skew at SS (ps)
     - 54.1
     - 14.6
   * - Worst clock pin slew at TT (ps)
     - 91.5
     - 58.4
   * - Power at the workload (mW)
     - 46.89
     - 48.87
   * - IR drop, worse rail
     - 2.03%
     - 2.21% (15.5 mV, VSS)
   * - Cells placed
     - 67,622
     - 63,317

Our own checks, run by ``make signoff-scripts`` on the same layout, all
passed: scan shift (and its broken-chain case), four-state reset on the RTL
and the final netlist, utilization (54.3% at start, 61.3% final), Vt mix,
leakage, clock tree and the view read-back. ``make check-views-case``
failed each of its three bad views as it must.

Not run: ``make signoff`` once more from a clean checkout of the release
commit.
