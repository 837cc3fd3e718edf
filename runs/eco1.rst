ECO 1: the LAST flag on release 1.1
====================================

This record is that of release 1.2. The files that it names under
``eco/eco1/``, the configuration ``signoff/rrm_eco1.toml`` and the make
targets ``eco1`` and ``bench-eco1`` are those of its commit, 9dea52e, which
builds it. Release 2.0 holds the change in its RTL (runs/release_2_0.rst)
and no longer carries them.

Release 1.2 sets bit 63 of ``stamp_data``, LAST, on the last record of each
primitive (doc/interface.rst, Coverage records). Release 1.1 had been handed
to chip integration, so the change is made as an ECO on its routed database,
and its RTL and flow stay as they are. ``make eco1`` applies
``eco/eco1/rtl.patch`` to a copy of the RTL under ``build/eco1/src``,
resynthesizes the copy with the frozen synthesis script, and runs
``eco/eco1/eco1.tcl`` on release 1.1's final database. Release 1.1's own
finish and extraction scripts then fill the layout and write the final
database, netlist and GDS.

The register list
-----------------

``eco/eco1/compare.py`` compares the input logic of every register, macro
input and output port of release 1.1's synthesized netlist with that of
the patched resynthesis. Both netlists are simulated on 8,192 random
patterns at the registers, macro outputs and inputs that they share by
name, with ``scan_en`` and ``scan_mode`` at 0. The patterns come in eight
groups with chances of a 1 from 1/256 to 255/256, so that a wide OR, such
as the walker's prefix OR over 64 flags, takes both values often enough.

.. code-block:: text

   changed u_raster_pipe.u_out.out_data\[63\]/D
   changed u_raster_pipe.u_out.skid_data\[63\]/D
   changed u_raster_pipe.u_out.u_bank_high.u_ram/wd_in[31]
   added u_raster_pipe.level_last/D
   added u_raster_pipe.read_last/D
   added u_raster_pipe.record\[63\]/D
   added u_raster_pipe.sample_last/D
   added u_raster_pipe.u_step.tile_last/D
   added u_raster_pipe.u_track.g_stage\[0\].stage_last/D
   added u_raster_pipe.u_track.g_stage\[1\].stage_last/D
   added u_raster_pipe.u_track.g_stage\[2\].stage_last/D

That is eight new flops, one for each stage from the walker's read stage to
the merge, the input logic of the two output-side registers that release
1.1 already holds, and the high bank's ``wd_in[31]``, which release 1.1
tied low. No register of release 1.1 changed its name, and none is
removed. ``stamp_data[63]`` does not change: it was already the output
register's bit gated by ``stamp_valid``. The comparison rests on
simulation, so sign-off's ``equiv`` check, which proves the final layout
against the resynthesis register by register, is what confirms the list.

The patch
---------

``eco/eco1/patch.py`` copies the new input logic from the resynthesis gate
by gate into release 1.1's final netlist. A copied net stops at a register,
macro output or input of the same name, or at a net of release 1.1 with the
same function on the patterns. Functions that are almost always 0 or 1 on
the patterns are never matched, since the patterns cannot tell them apart.
The patch has 27 gates and reuses 16 nets of release 1.1. The ECO script
then:

* takes the filler and decap out, and puts each new flop on the leaf of its
  stage's clock gate whose clock pins see the least slew, as a scan flop
  (``SDFHx1``) with the scan enable of its neighbours;
* for each reused net, takes the candidate whose driver lies nearest to the
  endpoint that reads it, and reads it through a ``BUFx2`` beside its
  driver, except where the driver is a buffer of a tree with four or more
  loads;
* reconnects ``out_data[63]``, ``skid_data[63]`` and ``wd_in[31]``, and
  removes the four gates of the old logic that are left without loads;
* stitches each new flop into its neighbour's scan chain, between that
  register and its successor;
* places the new cells at the centre of the cells that they connect to and
  legalizes them with every start cell locked;
* repairs slew, setup and hold with every start net and every start cell
  held, except the cells that load a new net, so that only new cells and
  new nets change;
* deletes the wires of the touched nets and routes them again by
  incremental global routing and detailed routing.

Runs
----

Each run started from release 1.1's final database of build rel-11, with
eight threads.

e1-1 reused the net of each function with the fewest loads and connected
to it directly. Sign-off's ``equiv`` failed on one register:

.. code-block:: text

   fail registers: 1 of 6977 registers' next states differ from the synthesised netlist: u_raster_pipe.read_last

The walker's last-pair function is 0 on almost every uniform random
pattern, so it matched another net that is almost always 0. The patterns
were then biased in groups, and rare functions are no longer matched. The
same run tapped the select of the skid register's multiplexer at its weak
root gate, an ``AO32x1`` that fed a ``BUFx10`` of 63 loads, and the skid
register's paths from ``stamp_ready`` went from +35.8 ps to -22.8 ps at SS
before the final Vt swaps, which then moved 101 cells to LVT (release 1.1
needed 9).

e1-2 took the net with the most loads and read every reused net through a
tap buffer. The added stage, and a tap beside a driver far from the
multiplexer, left ``out_data[63]`` at -23.3 ps after the resizer's repair.
It was stopped after the ECO stage.

e1-3 took, of each function's nets, the one whose driver is nearest to the
endpoint, and left out the tap where the driver is a buffer of a tree. It
passed every sign-off check but ``rebuilt`` and ``record``, which had no
views or record yet. Its new flop on ``g_stage[0]`` sat on the gate's leaf
with the most registers, whose clock pins read 60.2 ps at SS in the flow,
and the worst clock pin of the layout at TT was then on that leaf, 59.12 ps
against the limit of 60.

e1-4 puts each new flop on the leaf of its gate with the least slew instead
(``read_last`` on a leaf at 25.6 ps in place of 32.3, ``stage_last`` of
``g_stage[0]`` at 42.5 in place of 60.2).
It passed every sign-off check, and its figures, views and record are
those of release 1.2's commit (9dea52e). The worst clock pin at TT moved
from 59.28 ps in release 1.1 to 59.51 ps, on ``g_stage[0].stage_fields[35]``
of leaf ``u_icg_clone_318``, which no new flop joined. The change comes from
coupling to the rerouted nets beside it. In e1-3 the same pin read 59.12 ps.

Release 1.2
-----------

Release 1.2 is commit 9dea52e, which adds e1-4's views and record to the
script of f3306b0. Build rel-12 ran ``make -j4 signoff NUM_THREADS=8`` in a
clean clone of 9dea52e with an empty build folder. It rebuilt release 1.1,
whose databases from the tree on equal rel-11's byte for byte (global
route aside, whose database differs while the routed one is equal), and
then the ECO, whose databases equal e1-4's. Both sign-off runs and our own
checks followed:

.. code-block:: text

   SIGNOFF OPEN rrm (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, levels
   SIGNOFF PASS rrm_eco1: 32 passed; not applicable: antenna, levels

Every own check passed on both releases, the scan shift among them with
16 chains and 6,971 flops on release 1.2. ``signoff run signoff/rrm_eco1.toml
--release`` on the same build then gave ``SIGNOFF PASS rrm_eco1: 32
passed``, with its two faults caught (LAST on a primitive's first record in
the model, which fails the patched bench, and a broken chain in release
1.2's netlist, which fails our scan shift check).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step of rel-12
     - Time
   * - Release 1.1, synthesis to views
     - 1 h 11 min
   * - ECO 1 from release 1.1's final netlist: patch, ECO script, finish,
       extraction and views
     - 17 min, of which the ECO script 7 min
   * - Sign-off of ``rrm`` and our own checks
     - 20 min
   * - Sign-off of ``rrm_eco1`` and our own checks
     - 18 min

The copy and resynthesis of ECO 1 ran beside release 1.1's first stages,
and a CI run of four threads ran beside the whole build.

What changed
------------

Sign-off's ``frozen`` check of e1-4 against release 1.1's final database:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   cells_added 57, cells_removed 4, cells_resized 0, cells_moved 0, nets_rerouted 128

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Exception
     - Reason
   * - ``_88201_``, ``_88473_``, ``_88474_``, ``_88475_`` removed
     - The old input logic of ``skid_data[63]`` (its synchronous clear by
       the skid multiplexer's select) and the tie of ``wd_in[31]``, which the
       patch leaves without loads
   * - The eight flag flops added as clock sinks
     - The flag's registers, one per stage, each on a leaf of its stage's
       clock gate

The 57 added cells are the 8 flops, 27 gates copied from the resynthesis
and 22 tap buffers. Filler and decap were taken out and put back by release
1.1's finish script, and came back unchanged wherever no new cell went, so
the ``placement`` check finds no other change. Release 1.1's final Vt swap
in that script moved no cell (9 in release 1.1).

Before and after
----------------

Release 1.1 is build rel-11, release 1.2 build e1-4. Both are sign-off's
figures except the register skew, which is our own check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at SS, TT, FF (ps)
     - +5.56, +150.7, +217.8
     - +5.56, +141.5, +208.1
   * - Hold at SS, TT, FF (ps)
     - +33.2, +25.1, +9.9
     - +33.2, +24.0, +9.7
   * - Port registers' skew at SS (ps)
     - 24.2
     - 24.1
   * - Worst clock pin slew at TT (ps)
     - 59.28
     - 59.51
   * - Register skew at SS, TT, FF (ps)
     - 41.3, 31.7, 32.9
     - 41.2, 31.7, 32.9
   * - Insertion at SS (ps)
     - 311.9
     - 311.9
   * - Standard-cell power, busy window (mW)
     - 32.27
     - 32.29
   * - of which clock, sequential, combinational (mW)
     - 6.68, 11.46, 14.13
     - 6.68, 11.47, 14.13
   * - IR drop VSS, VDD
     - 2.63%, 2.52%
     - 2.63%, 2.52%
   * - Leakage at TT (uW)
     - 36.8
     - 36.8
   * - Placed cells
     - 62,510
     - 62,563
   * - Wire (um)
     - 294,167
     - 294,882

At SS the worst setup path is release 1.1's own and unchanged. At TT and
FF the worst is, as in release 1.1, from ``stamp_ready`` through the skid
multiplexer's select (``skid_data[53]``, in release 1.1 ``[54]``), and it
lost 9 ps, since the select's buffers took the new gates of bit 63 as
direct loads. The worst hold path at TT is now a scan path of the walker's
read stage, ``read_prim_id[9]`` into ``read_prim_id[8]``, at +24.0 ps. The
power goal of release 1.2, at most 32.6 mW, passes.

Layout
------

.. image:: eco1_9dea52e.png
   :alt: West and middle of the die of release 1.2, with the cells that ECO 1 added highlighted

The picture shows the west and middle of the die without wires. The flag's
flops are highlighted in yellow and the copied gates and taps in green. The
walker's and the pair stages' flags sit among those stages' registers in
the middle of the die, the cone of ``sample_last`` beside the stamp
stepper's ``last_column`` and ``last_row`` registers, and the output-side
gates near the high output bank at the south edge.

Probes of the patched bench
---------------------------

No mutant of the sign-off draw fell in the new logic, so three changes to
it were written by hand into copies of the patched RTL and run through
``signoff run signoff/rrm_eco1.toml --only design,bench``. Each failed the
bench, ``last`` among the failing runs every time.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Runs that fail
   * - ``sample_last`` without the row compare, so LAST lands on the last
       column of every row of the last tile
     - all 12
   * - ``level_last`` taken from the third pair stage instead of the
       fourth, one pair early
     - 11 of 12 (``fill`` passes)
   * - ``read_last`` set on every issued pair, so LAST ends every tile
     - 11 of 12 (``fill`` passes)

What was not checked
--------------------

The register list and the reused nets rest on simulation, and only the
sign-off proof confirms them. The probes above are three hand-written
changes, not a draw, and are not part of any make target.
