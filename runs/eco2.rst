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
