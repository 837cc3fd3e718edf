ECO 2: SKIP_EMPTY on release 2.0 in metal alone
===============================================

This is the record of release 2.0.1. It adds ``CTRL.SKIP_EMPTY``
(*Interface of rrm*, section Empty records) to release 2.0's routed layout
with release 2.0's spare cells and new wiring only. Release 2.0's RTL,
flow and database stay as they are. ``make eco2`` applies
``eco/eco2/rtl.patch`` to a copy of the RTL and ``eco/eco2/tb.patch`` to a
copy of the bench under ``build/eco2/src``, resynthesizes the copy with
the frozen synthesis script, maps the changed logic onto spares of release
2.0's final database, proves it, routes the changed nets with every other
net held, and writes the final database, netlist, GDS and SPEF under
``build/eco2/flow``. ``make eco2-views`` writes the hand-off views.

The register list
-----------------

``eco/eco2/compare.py`` compares the input logic of every register, macro
input and output port of release 2.0's synthesized netlist with that of
the patched resynthesis, on 8,192 random patterns in eight groups of
biased chances, as for ECO 1:

.. code-block:: text

   # 7627 and 7629 endpoints, 8192 random patterns on each boundary, in groups of eight chances of a 1
   # 2 added, 2 changed, 0 removed, 7625 unchanged
   added skip_empty/D: 20 gates, 23 inputs
   added u_raster_pipe.u_merge.first_after_reset/D: 6 gates, 5 inputs
   changed bridge_rdata\[1\]/D: 59 gates, 34 inputs
   changed u_raster_pipe.record_valid/D: 31 gates, 65 inputs

The two new registers are the bit and the merge stage's first-after-reset
flag. The changed ones are ``record_valid``, which the send decision now
gates, and bit 1 of the register port's read data. Release 2.0 already
decodes ``CTRL``: the net ``_31508_`` is its read decode (low for a read
of ``CTRL``) and ``_46611_`` the write enable of ``ACCEPT``, so no address
compare is built from spares.

The patch
---------

``eco/eco2/patch.tcl`` builds the four cones by hand from 28 spare gates
and 2 spare flops, all in release 2.0's own places, and connects them to
existing nets. The flops are the free spare flops nearest ``ACCEPT`` and
record bit 63. Each gate takes the free spare of its kind nearest the mean
place of its inputs' drivers and its loads, with spares within 6 um of
x = 147.5 um counted 30 um farther away. Where a NOR2 or NAND2 lay farther
than an AOI21 or OAI21, the latter was used with A1 and A2 tied together.
The report of the run that became release 2.0.1
(``build/eco2/flow/reports/eco2_patch.txt``):

.. code-block:: text

   source reset_n of skip_keep taken from net _09545_ of 12 in its tree (2 loads, the nearest 4.8 um away)
   source reset_n of first_next taken from net net15141 of 12 in its tree (2 loads, the nearest 64.0 um away)
   source accept_n of send_nor_0 taken from net _08596_ of 1 in its tree (8 loads, the nearest 50.8 um away)
   gate                 kind   spare                                um
   skip_empty           SDFHx1 spare_38_flop_1                (6.9, 43.9)
   first_after_reset    SDFHx1 spare_10_flop_1                (158.6, 11.7)
   skip_hold            OAI21  spare_38_gate_8_oai21x1             5.8
   skip_keep            AO22   spare_38_gate_9_ao22x1              4.3
   first_next           OAI21  spare_10_gate_8_oai21x1           164.2
   skip_far             BUF    spare_23_gate_2_bufx2              93.3
   send_nor_0           NOR2   spare_10_gate_5_nor2x1             90.4
   valid_next           AO22   spare_26_gate_9_ao22x1             19.1
   spares used: 28 gates and 2 flops of 832 free, in clusters 8, 10, 11, 23, 26, 28, 38, 39, 54
   nets whose connections change: 66

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Cone
     - Gates
     - Function
   * - ``skip_empty``
     - OAI21, AO22, OAI21, INV (clusters 38 and 39)
     - the bit's next state: data bit 1 on a ``CTRL`` write, else the bit,
       cleared by the core reset
   * - ``first_after_reset``
     - OAI21 (cluster 10)
     - set by the core reset, cleared by the first record formed
   * - ``record_valid``
     - BUF for the bit, NAND2 for the first record, ten NOR2 over 20
       terms, five NAND2, two NOR2, NAND2 and AO22 (clusters 8, 10, 11, 23,
       26 and 28)
     - the old next state, gated by the send decision: the bit clear,
       ``ACCEPT`` clear, the first or last record, or any mask bit
   * - ``bridge_rdata[1]``
     - AOI21 as NOR2, AO22 (clusters 38 and 54)
     - the old read data ORed with the bit on a read of ``CTRL``

The bit's flop stands in cluster 38 at the register block and the send
decision in cluster 10 beside the merge stage, 180 um apart. Driven by the
flop's QN alone (runs e2-1 and e2-2), that net had 417 ps of slew at SS at
``send_nor_0``, against a limit of 320 ps, so a spare ``BUFx2`` halfway, in
cluster 23, now drives the far part (107 ps there). The reset reaches
``first_next`` from a buffer 164.2 um away. These nets are timed like every
other path.

A source that is a buffer tree, such as the core reset, is tapped at the
tree net that suits the gate. Every load of a tapped net is routed again
with it, so the choice counts each load as 1 um of distance. The first
runs took the net with the nearest load, a 68-load leaf net for the bit's
clear, and the rerouted access to one of its old loads then faced a held
via (below).

Before any routing, ``eco/eco2/prove.py`` proves each added and changed
register's new cone equal to its resynthesized cone with a Yosys SAT
miter, with ``scan_en`` and ``scan_mode`` at 0. The sources are matched by
the register or port they come from, through buffers and inverters:

.. code-block:: text

   PROVED skip_empty/D: resynthesized cone of 20 gates, new cone of 28 gates, over 22 sources
   PROVED u_raster_pipe.u_merge.first_after_reset/D: resynthesized cone of 6 gates, new cone of 10 gates, over 4 sources
   PROVED bridge_rdata[1]/D: resynthesized cone of 59 gates, new cone of 67 gates, over 34 sources
   PROVED u_raster_pipe.record_valid/D: resynthesized cone of 31 gates, new cone of 67 gates, over 64 sources
   4 of 4 cones proved equal

The proof fails as it should on a netlist with A1 and B of the spare that
makes ``skip_next_n`` swapped (``tests/cases/eco2_patch_swapped.py``, a
planted fault of ``rrm_eco2``).

Routing
-------

The 66 nets whose connections change are 28 new gate outputs, the old
nets that gain loads, the two spare flops' outputs, the old D nets of
``record_valid`` and ``bridge_rdata[1]``, and the tie nets of the nine
clusters, which lose pins. The patch deletes their wiring.
``eco/eco2/held_route.tcl`` then:

#. reads the patched DEF into a scratch design (the ``.odb`` stops the
   router once its nets are made special);
#. turns every other net into special wiring, with its wire shapes and the
   DEF's patch rectangles, which odb's wire iterators leave out;
#. routes the changed nets by global and detailed routing;
#. copies their wiring into the patched database, shape by shape;
#. runs the router's checker on the whole block.

The scratch route keeps the spacing and short rules against the held
wiring, but not the corner spacing of M2 and M3, which it applies only
between its own wires. Each marker that the checker finds on a changed
net therefore grows the held wire beside it in the scratch design by
20 nm around the marker, and the changed nets are routed again, up to four
rounds.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Trial
     - Start and method
     - Markers after each round (on changed nets, all)
   * - t1
     - a copy of release 2.0's detailed route, the nearest tap
     - 7 and 4 on changed nets; names with brackets and clock nets were
       not matched, which was fixed
   * - t2
     - the same, keeping the old wiring of nets that only gain loads
     - 11 on changed nets, 9 of them on the changed nets alone where the
       router had changed their kept wiring; dropped
   * - e2-1
     - release 2.0's final database, the nearest tap
     - 10 (154 in all), then 1 (145): ``net15147``, a 68-load reset tree
       net, at the access to ``_90614_/B``, an M2 corner against the held
       via of ``_90614_/Y``; it stayed in the third round and the run was
       stopped
   * - e2-2
     - release 2.0's final database, taps costed by their loads
     - 8 (152), then 0 (144); sign-off's ``electrical`` check then failed
       on the bit's 180 um net (above)
   * - e2-3
     - the same, with the spare buffer on the bit's net
     - 9 (153), then 0 (144)

e2-3 is release 2.0.1's patch and routing. Its two rounds took about
13 minutes at four threads beside other runs. Release 2.0's checker count
is 144, so the change adds none. On e2-3's final layout our wiring check
compared 63,666 unchanged nets, 1,372 of them clock nets, with release
2.0's and found none that differs, and the changed nets' wiring reaches
M1 to M7 and V1 to V6, as before the change plus V6 and M7. V0, V7, M8,
V8, M9 and V9 are unchanged, and ``[frozen] layers`` holds them. On e2-2
sign-off's ``frozen`` check counted 64 rerouted nets, exactly the changed
ones, and no cell added, removed, resized or moved.

Release 2.0's markers
---------------------

The router's checker counts 144 markers on release 2.0's final layout,
although the router's last iteration ended with 0. We read where they come
from on a copy of release 2.0's build:

* all 144 are present on the database after detailed routing, so they come
  from the router's own final state, which its iterations judge
  differently from the full check; Vt recovery adds none, the timing ECO
  swaps 2 for 2 near (147.0, 37.9) um on M3, and fill adds none;
* by rule, 81 are end-of-line keep-out, 31 corner spacing, 21 metal
  spacing, 9 end-of-line spacing and 2 minimum width; by layer, 1 on M1,
  40 on M2, 81 on M3, 18 on M4 and 4 on M5;
* 4 are on the clock root net ``clknet_0_core_clk`` (M4 at 140.96,
  37.88 um) and the rest on 88 signal nets spread over the die;
* 118 lie within 20 nm of the grid lines x or y = (7k + 3.5) x 0.57 um;
  the cause of that pattern was not found;
* the kit's KLayout deck finds nothing at 143 of the 144 places. At the
  M4 corner spacing marker at (14.465, 41.880) um it flags M4.S.5, a stock
  rule that sign-off's deck does not judge.

Clearing them would reroute nets whose connections do not change, so they
are left as release 2.0 has them.

Timing of the new paths
-----------------------

``make eco2-paths`` reads the final layout with its extraction, one corner
a session in ``func`` mode with the SDC's derates, and reports the worst
setup and hold slack through the output of each new cell. On rel-201 at
SS (``reports/eco2_paths_slow.txt``, shortened):

.. code-block:: text

   cell                 spare                               setup       hold
   skip_empty           spare_38_flop_1                     185.1      230.3
   first_after_reset    spare_10_flop_1                     435.4       94.9
   skip_next            spare_39_gate_0_invx1               180.5      145.5
   first_next           spare_10_gate_8_oai21x1             375.7       94.9
   read_next            spare_54_gate_9_ao22x1              112.8      158.1
   skip_far             spare_23_gate_2_bufx2               185.1      397.6
   send_nor_2           spare_10_gate_7_aoi21x1             293.4      241.3
   send_nor_9           spare_11_gate_5_nor2x1              287.1      278.7
   valid_next           spare_26_gate_9_ao22x1              185.1      204.1
   worst through new cells: setup 112.8 ps, hold 94.9 ps
   worst in the block: setup 5.2 ps, hold 27.1 ps

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Through the new cells (ps)
     - SS
     - TT
     - FF
   * - Worst setup
     - +112.8
     - +374.1
     - +514.5
   * - Worst hold
     - +94.9
     - +59.8
     - +41.5
   * - Block's worst setup, hold (this session)
     - +5.2, +27.1
     - +153.7, +22.3
     - +228.5, +3.8

The worst new path at SS and TT is the read-back of ``CTRL`` bit 1, from
the access address register through the register block's read decode
(a ``BUFx2`` of 31 loads) into the spare ``AO22`` in front of
``bridge_rdata[1]``. The mask path from the edge results into the send
decision (``send_nor_2`` to ``send_nor_9``) has 287 to 367 ps at SS, and
the bit's path over the halfway buffer 185 ps. No hold fix was needed, so
no spare buffer was spent on one. The block's worst paths at every corner
pass through no new cell.

Release 2.0.1
-------------

Build rel-201 is a clean clone of f21fa08 in a new folder. ``make -j4
views`` built release 2.0's stages there from an empty build folder with
eight threads. Every database from synthesis to the final layout, and the
final netlist, equals that of build e2 byte for byte (e2 rebuilt release
2.0 at a4ac291 earlier in the same way), and the SPEF differs only in its
date line. Release 2.0's spare list, Vt mix and LEF equal its committed
views. The clone was then pulled to 3d30455, which changes no input of
release 2.0's stages, and ``make eco2-views`` built the ECO at four
threads. Its patch report, changed-net list, marker report and routed
database equal those of trial e2-3 byte for byte.

``make eco2-views-commit`` copied its views, which were committed as
77e44e6, and ``signoff run signoff/rrm_eco2.toml --record`` wrote the
record committed as 45e54fe:

.. code-block:: text

   PASS  frozen       13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       5 of 5 items passed
   SIGNOFF PASS rrm_eco2: 31 passed; not applicable: antenna, levels, record

``make signoff`` in the clone, begun at 3d30455 with the views and record
copied in, rebuilt nothing and ran both sign-offs and our own checks. By
the time it reached ``rrm_eco2`` the clone had been pulled to 45e54fe,
whose record and views it had already.

.. code-block:: text

   SIGNOFF FAIL rrm (not signed off): 29 passed; failed: faults; open: goals; not applicable: frozen, antenna, levels
     error last_on_first_record: patch exited with 1: 1 out of 1 hunk FAILED
   SIGNOFF PASS rrm_eco2: 32 passed; not applicable: antenna, levels

Release 2.0's fault ``last_on_first_record`` plants a model patch whose
context the ``skip_empty`` option of the model had moved, so it no longer
applied, and the ``faults`` check of ``rrm`` failed on it. The patch was
taken again against the current model at da48b33, and ``signoff run
signoff/rrm.toml`` on the same build gave release 2.0's verdict:

.. code-block:: text

   PASS  faults       8 of 8 items passed
   SIGNOFF OPEN rrm (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, levels

``signoff run signoff/rrm_eco2.toml --release`` on the same build, beside
them:

.. code-block:: text

   PASS  faults       5 of 5 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS rrm_eco2: 32 passed; not applicable: antenna, levels

Its five faults are a model that drops an empty first record (the bench
fails), two swapped inputs of a new gate (the cone proof fails), the
bit's clear cut (the reset check finds its flop unknown), a broken scan
chain and a moved clock segment in the ECO's layout (our scan and wiring
checks fail). Every own check of both releases passed in ``make signoff``. Those of release
2.0.1:

.. code-block:: text

   SCAN PASS: 16 chains, 7099 flops
   RESET PASS: 2 listed registers known after the core reset
   PASS vt_mix: SLVT 3.1%, RVT 91.4%
   PASS leakage: 34.8 uW at TT, 26.3% below the 47.2 uW before recovery; spares 0.126 uW, the rest 34.7 uW
   PASS clock_tree: core_clk skew within 45.5 ps and insertion within 409.1 ps at SS, TT and FF
   PASS unchanged_wiring: 63666 nets compared, 1372 of them clock nets, none differs; 66 listed and 28 in one database only left out
   PASS spare_power: spares 0.2855 mW, the rest 31.7497 mW
   PASS eco2_lef_unchanged
   PASS eco2_view_readback

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step of rel-201
     - Time
   * - Release 2.0, synthesis to views
     - 2 h 42 min, beside trial runs on another build
   * - ECO 2: copy, synthesis, patch, proof, held-net route, final, extraction and views
     - 35 min, of which the route 15 min
   * - Sign-off of ``rrm`` and our own checks
     - 53 min, beside the ``rrm_eco2`` runs
   * - Sign-off of ``rrm_eco2``
     - 35 min for ``--record``, 31 min in ``make signoff``, 31 min with ``--release``

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Release 2.0.1 against release 2.0
   * - Cells
     - none added, removed, resized or moved (``frozen``); 28 spare gates
       and 2 spare flops connected
   * - Nets
     - 66 rerouted (``nets_rerouted``), 28 of them new; every other net's
       wiring equal to release 2.0's
   * - Masks
     - new wiring on M1 to M7 and V1 to V6; V0, V7, M8, V8, M9 and V9
       unchanged and frozen
   * - Clock tree
     - unchanged; the two spare flops were its sinks in release 2.0
   * - Scan chains
     - unchanged; the two spare flops keep their SI and QN
   * - LEF
     - equal to release 2.0's

Before and after
----------------

Release 2.0 is build rel-201's sign-off of ``rrm`` (equal to rel-21's
layout) and release 2.0.1 its sign-off of ``rrm_eco2``. Both are
sign-off's figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.0.1
   * - Setup in ``func`` at SS, TT, FF (ps)
     - +5.2, +158.8, +228.4
     - +5.2, +153.7, +228.5
   * - Hold at SS, TT, FF (ps)
     - +27.1, +22.3, +3.6
     - +27.1, +22.3, +3.8
   * - Clock pin slew at TT (ps)
     - 50.9
     - 50.9
   * - Port registers' skew at SS (ps)
     - 20.9
     - 20.9
   * - Standard-cell power, busy window (mW)
     - 32.02
     - 32.04
   * - of which clock, sequential, combinational (mW)
     - 6.22, 11.65, 14.16
     - 6.22, 11.65, 14.17
   * - Static IR drop, worst rail
     - 2.74% (19.2 mV)
     - 2.74% (19.2 mV)
   * - Placed cells
     - 63,703
     - 63,703
   * - Wire (um), vias
     - 297,842, 571,907
     - 298,904, 572,899
   * - Router's checker markers
     - 144
     - 144, none on changed nets
   * - Register skew at SS, TT, FF (ps), own check
     - 44.2, 37.0, 34.3
     - 44.2, 37.1, 34.3
   * - Insertion at SS (ps)
     - 306.7
     - 306.7
   * - Spares' power (mW)
     - 0.282
     - 0.286

Layout
------

.. image:: eco2_3d30455.png

The picture is rel-201's final layout of release 2.0.1 without its wires
(``make eco2-picture``): the rerouted nets, the 30 used spares in yellow
and the SRAMs in pink. The bit's net runs from the register block in the
west along the middle to the merge stage, and the send decision's tree
lies in the clusters between the two output banks.

What was not checked
--------------------

* The port rule for writes of the bit while records flow is checked for
  one write at a time, with the block drained in between. Two writes in
  close succession are not specified (doc/verification.rst, Runs for
  SKIP_EMPTY).
* The scratch route does not see the corner spacing of M2 and M3 against
  held wiring; the rounds of widening cleared every such marker here, but
  a larger change could need more rounds than the four allowed.
* The cause of the grid pattern in release 2.0's 144 markers was not
  found, and the markers stay.
* The survivors' proofs (``make mutant-proofs``) were not run again on the
  patched RTL; the survivors are at the same places as release 2.0's.
* The used spares' power is counted with the spares by
  ``eco2_spare_power``, against the spares' allowance of 0.3 mW.
