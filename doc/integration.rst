Integration notes for rrm
=========================

The ``rrm`` macro is hardened once and placed in each of the four raster
engines, between primitive setup to the north and pixel dispatch to the
south. Its long edges abut those two units. It takes primitives from setup
and sends coverage records to dispatch on two valid/ready links, and the
driver reaches it through a request/acknowledge register port at the west
end. The behaviour at the ports and registers is specified in *Interface of
rrm*, and the floorplan in *Design plan of rrm*.

Outline and placement
---------------------

The block is a 4:1 rectangle whose outline was fixed at RTL freeze. It is
placed unrotated and unmirrored (R0), with its long edges north and south,
because only that orientation puts every port on the edge of the unit it
serves.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 285.120 x 71.280 um, exactly 4:1, with its lower-left corner at the
       origin of the LEF
   * - Die area
     - 20,323.4 um2
   * - Core
     - 282.960 x 66.960 um (18,947.0 um2), from (1.08, 2.16) to
       (284.04, 69.12)
   * - Margin between die and core
     - 2.16 um north and south, 1.08 um east and west
   * - Rows
     - 248 rows of 0.27 um on the asap7sc7p5t site

The block owns every layer from M1 to M9 over its whole outline, and its
LEF obstructs all of them apart from the pins. The engine places no cell
inside the outline and routes no signal or supply wire across it. Its wires
meet the block only at the pins. Inside the block, signals are routed on M2
to M7 and the clock trees on M4 to M7. M1 carries the cell pins and the row
rails, and M8 and M9 carry only the supply grid. The signal pins are on M5
on the north and south edges and on M4 on the west and east edges, and the
supply pins are on M9.

The block contains eight SRAM macros of the kit. The kit has no layout for
them, so the block's GDS holds each one as an empty placed cell, and the
chip's real memories must be merged at the places below. Each memory has a
halo of 1 um that keeps the block's own cells away from it.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - ``u_prim_buffer.g_bank[0].u_bank.u_ram``
     - fakeram7_128x64
     - MY
     - (29.322, 47.520)
     - (46.042, 69.120)
   * - ``u_col_table.u_ram``
     - fakeram7_256x34
     - MY
     - (66.312, 27.120)
     - (75.242, 69.120)
   * - ``u_row_table.u_ram``
     - fakeram7_256x34
     - R0
     - (83.268, 27.120)
     - (92.198, 69.120)
   * - ``u_prim_buffer.g_bank[1].u_bank.u_ram``
     - fakeram7_128x64
     - MY
     - (100.224, 47.520)
     - (116.944, 69.120)
   * - ``u_raster_pipe.u_out.u_bank_low.u_ram``
     - fakeram7_256x32
     - MY
     - (102.006, 2.160)
     - (110.366, 44.160)
   * - ``u_prim_buffer.g_bank[2].u_bank.u_ram``
     - fakeram7_128x64
     - R0
     - (170.586, 47.520)
     - (187.306, 69.120)
   * - ``u_raster_pipe.u_out.u_bank_high.u_ram``
     - fakeram7_256x32
     - R0
     - (174.744, 2.160)
     - (183.104, 44.160)
   * - ``u_prim_buffer.g_bank[3].u_bank.u_ram``
     - fakeram7_128x64
     - R0
     - (239.058, 47.520)
     - (255.778, 69.120)

Pins
----

The 445 signal pins lie on the die edge. Each is a rectangle 0.024 um wide
along the edge and 0.24 um deep, centred on a routing track. The table gives
pin centres in um from the die's lower-left corner, measured along the edge
(x on the north and south edges, y on the west and east edges). A bus runs
from bit 0 at its first position to its top bit at its last, and the LEF
gives every pin exactly.

On the north edge the pins run west to east in bit order of ``prim_data``,
with ``prim_valid``, ``core_clk``, ``core_rst_n`` and ``prim_ready`` between
bits 91 and 92. They are spread evenly over the edge and set on the nearest
M5 track, so the pitch alternates between 22 and 23 tracks. The three edge
equations and the walker's fields therefore each lie above the column that
uses them, and the engine's setup unit should place its output registers to
match. On the west and east edges the pins run south to north.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge, layer
     - First (um)
     - Last (um)
     - Pitch (um)
   * - Setup link
     - ``prim_data[70:0]`` (edge 0)
     - North, M5
     - 3.996
     - 78.876
     - 1.056 or 1.104
   * - Setup link
     - ``prim_data[91:71]`` (walker's fields)
     - North, M5
     - 79.980
     - 101.388
     - 1.056 or 1.104
   * - Setup link
     - ``prim_valid``
     - North, M5
     - 102.444
     -
     -
   * - Setup link
     - ``prim_ready``
     - North, M5
     - 105.660
     -
     -
   * - Setup link
     - ``prim_data[113:92]`` (walker's fields)
     - North, M5
     - 106.716
     - 129.180
     - 1.056 or 1.104
   * - Setup link
     - ``prim_data[184:114]`` (edge 1)
     - North, M5
     - 130.236
     - 205.164
     - 1.056 or 1.104
   * - Setup link
     - ``prim_data[255:185]`` (edge 2)
     - North, M5
     - 206.220
     - 281.100
     - 1.056 or 1.104
   * - Dispatch link
     - ``stamp_valid``
     - South, M5
     - 111.372
     -
     -
   * - Dispatch link
     - ``stamp_ready``
     - South, M5
     - 112.332
     -
     -
   * - Dispatch link
     - ``stamp_data[63:0]``
     - South, M5
     - 113.292
     - 173.772
     - 0.960
   * - Register port
     - ``cfg_req``
     - West, M4
     - 5.484
     -
     -
   * - Register port
     - ``cfg_write``
     - West, M4
     - 6.252
     -
     -
   * - Register port
     - ``cfg_addr[15:0]``
     - West, M4
     - 7.020
     - 18.300
     - 0.720 or 0.768
   * - Register port
     - ``cfg_wdata[31:0]``
     - West, M4
     - 19.068
     - 42.396
     - 0.720 or 0.768
   * - Register port
     - ``cfg_ack``
     - West, M4
     - 43.164
     -
     -
   * - Register port
     - ``cfg_rdata[31:0]``
     - West, M4
     - 43.932
     - 67.260
     - 0.720 or 0.768
   * - Test
     - ``scan_en``
     - East, M4
     - 3.996
     -
     -
   * - Test
     - ``scan_mode``
     - East, M4
     - 5.916
     -
     -
   * - Test
     - ``scan_in[n]`` and ``scan_out[n]`` in pairs, chain 0 first
     - East, M4
     - 7.836
     - 67.260
     - 1.920, twice 1.872
   * - Clocks and resets
     - ``core_clk``
     - North, M5
     - 103.500
     -
     -
   * - Clocks and resets
     - ``core_rst_n``
     - North, M5
     - 104.556
     -
     -
   * - Clocks and resets
     - ``cfg_clk``
     - West, M4
     - 3.996
     -
     -
   * - Clocks and resets
     - ``cfg_rst_n``
     - West, M4
     - 4.764
     -
     -

The edges hold 260 pins on the north, 66 on the south, 85 on the west and
34 on the east. The ``stamp_`` pins sit in the channel between the two
output FIFO banks, next to the output registers.

Clocks and port budgets
-----------------------

``core_clk`` (909 ps) clocks both links and scan chains 1 to 15, and
``cfg_clk`` (5 ns) clocks the register port and chain 0. They are
asynchronous to each other, and the block does all of its own crossing.
``cfg_clk`` must be the register master's own clock, or come from the same
source with a known phase, because the port's budget is counted against it.

The budgets count from the clock's mean arrival at the block's registers,
and sign-off holds every register on a port path within 5% of the period of
that mean (45.45 ps for ``core_clk``). For the engine they therefore count
from the clock at the port registers. The part left inside the block is the
period less the outside budget and the 27 ps setup uncertainty, and it
holds the register's clock-to-output or setup time and the 5% derates. Every
port has a minimum delay of zero outside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ps)
     - Inside (ps)
     - What the neighbour must meet
   * - ``prim_valid``, ``prim_data``, ``stamp_ready``
     - core_clk
     - 360
     - 522
     - The data reaches the pins within 360 ps of the clock edge and changes
       no earlier than the edge
   * - ``prim_ready``, ``stamp_valid``, ``stamp_data``
     - core_clk
     - 360
     - 522
     - The path from the pin to the neighbour's registers takes at most
       360 ps, and their hold requirement is at most zero
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - cfg_clk
     - 2,500
     - 2,473
     - The master and its wiring deliver the fields within 2.5 ns of the
       edge
   * - ``cfg_ack``, ``cfg_rdata``
     - cfg_clk
     - 2,500
     - 2,473
     - The wiring and the master's capture take at most 2.5 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in[15:1]``, ``scan_out[15:1]``
     - core_clk
     - 360
     - 522
     - As for the links
   * - ``scan_in[0]``, ``scan_out[0]``
     - cfg_clk
     - 360
     - 4,613
     - As for the links

In the ``shift`` mode both clocks run at 10 ns and every port has 4 ns
outside the block against its own clock, which leaves 5,973 ps inside. The
budgets assume that each input is driven by BUFx4_ASAP7_75t_R or a stronger
cell, and that each output drives at most 4 fF, or 10 fF for ``cfg_ack``
and ``cfg_rdata`` in ``func``.

Clock insertion
~~~~~~~~~~~~~~~

The Liberty arcs count from the clock pins and include the block's own
trees, so the engine balances its tree against them in the usual way. The
table gives the arrival of the rising edge at the registers' clock pins,
counted from the block's clock pin, on the final layout of release 1.1
with its extraction and the 5% derates of the ``func`` constraints (our
clock tree check on build e5). The latest arrival is the insertion delay.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival (ps)
     - Insertion (ps)
   * - ``core_clk``
     - SS
     - 288.8
     - 311.9
   * - ``core_clk``
     - TT
     - 214.2
     - 230.1
   * - ``core_clk``
     - FF
     - 173.8
     - 191.7
   * - ``cfg_clk``
     - SS
     - 116.0
     - 127.1
   * - ``cfg_clk``
     - TT
     - 83.6
     - 91.6
   * - ``cfg_clk``
     - FF
     - 66.5
     - 72.7

Records at dispatch
-------------------

Dispatch keeps a scoreboard entry for each primitive whose records it is
taking. Records leave one primitive after another, in the order in which
the primitives were accepted, and from release 1.2 on the last record of
each primitive has ``LAST`` set in bit 63 of ``stamp_data`` (*Interface of
rrm*, section Coverage record). Dispatch frees a primitive's entry at the
edge that takes its ``LAST`` record, and need not wait for a record of the
next primitive, which after a pause in the stream can come much later. A
primitive of a single record opens and frees its entry on the same record.

A primitive whose box holds only tiles of code 0 gives no record and no
``LAST``. We recommend that dispatch opens an entry on a primitive's first
record, which is the first record after a ``LAST`` or after a core reset, so
that such a primitive never holds one. A dispatch unit that must open its
entries earlier can tell from the box and the rate tables which primitives
give records. A primitive gives records exactly when its box holds a
column tile and a row tile of nonzero code in its view, and such a unit
must follow every table change that the driver makes.

Releases 1.0.1 and 1.1 send bit 63 as 0, and ``ID`` and the rest of the
register map are the same in every release apart from ``CTRL`` bit 1 (below).
A dispatch unit that frees its entries on ``LAST`` must therefore be paired
with release 1.2 or later.

From release 2.0.1 the driver can set ``CTRL.SKIP_EMPTY`` so that dispatch
receives no record of mask 0 except the first and the last of each
primitive (*Interface of rrm*, section Empty records). The first record
after a ``LAST`` is still the first of the next primitive, and every
primitive that gives a record still ends with ``LAST``, so the entry rules
above hold with the bit at either value. A dispatch unit that relies on a
record for every stamp, for example to count a primitive's stamps, must run
with the bit clear. The share of records that the bit drops in the
sustained workload is given in *Verification of rrm*, section Empty records
(release 2.0.1).

A core reset of the block ends every primitive in flight without ``LAST``
(*Interface of rrm*, section Resets). Dispatch must free all of its entries
on that reset, including those of primitives whose earlier records it has
already taken. If dispatch is not reset with the block, the engine must
tell it when the block's core reset is asserted.

Resets and bring-up
-------------------

Each reset is released through a synchronizer on its own clock, three edges
after the pin rises, so both clocks must run while the resets are released.
The reset pins have no timing relation to either clock, and inside the
block each reaches its synchronizers within 900 ps. The two resets may be
asserted and released in any order. What each one does alone is specified
in *Interface of rrm*, section Resets.

At power-up we recommend the following sequence:

#. Start ``core_clk`` and ``cfg_clk``, with ``core_rst_n`` and ``cfg_rst_n``
   low.
#. Release both resets. The driver need not wait before its first access,
   since an access made while the core is still in reset is held.
#. Read ``ID`` and compare it with the value in the register map.
#. For each view in use, load the column table and then the row table
   through ``COL_ENTRY`` and ``ROW_ENTRY``, one entry a write, starting at
   index 0 and counting up to the last tile that the view uses. Tiles that
   are never written keep code 0 and give no records.
#. Read ``STATUS`` and check that ``ORDER_ERROR`` is clear.
#. Write ``CTRL`` with ``ACCEPT`` set and ``SKIP_EMPTY`` as dispatch needs
   it. From then on, ``prim_ready`` can rise.

From release 2.0.1 ``CTRL`` bit 1 must be written as 0 for release 2.0's
behaviour, since releases up to 2.0 ignore it. A driver that writes all ones
to ``CTRL`` turns ``SKIP_EMPTY`` on, and reads back 0x3 where release 2.0
gives 0x1. While traffic flows the bit is changed cleanly only by the
sequence in *Interface of rrm*, section Empty records.

A core reset loses every primitive and record that the block held, and
setup and dispatch must be reset with it or discard what they expect from
it. Dispatch frees its scoreboard entries as given in Records at dispatch.
The reset also clears the tile codes and ``CTRL``. The driver first writes 1
to ``STATUS.ORDER_ERROR``, then repeats steps 4 to 6.

A configuration reset leaves the core, its tables and ``CTRL`` as they were.
The driver repeats the access that it was making, which the block may or
may not have performed.

To change a view's rates while traffic flows, the driver clears
``CTRL.ACCEPT`` (keeping ``SKIP_EMPTY``), waits until ``STATUS.IDLE`` is
set, rewrites the view's entries from index 0 to its last tile, and sets
``CTRL.ACCEPT`` again. Without the pause, primitives accepted between two
table writes would see a table that is only partly updated.

Scan
----

The block has 16 scan chains, stitched after placement and balanced by
length within each clock domain. Every chain enters and leaves at the east
edge. The reset synchronizers are not scanned.

.. list-table::
   :header-rows: 1

   * - Ports
     - Use
   * - ``scan_en``
     - 1 while shifting. Every flop then shifts from its scan input and
       every clock gate is open.
   * - ``scan_mode``
     - 1 under test. It holds both synchronized resets inactive.
   * - ``scan_in[0]``, ``scan_out[0]``
     - Chain 0, on ``cfg_clk``, of 69 flops
   * - ``scan_in[15:1]``, ``scan_out[15:1]``
     - Chains 1 to 15, on ``core_clk``, of 468 to 469 flops, the 128 spare
       flops among them (release 2.0)

In functional operation the engine holds ``scan_en`` and ``scan_mode`` low.
In the ``shift`` mode both are high and both clocks run at 100 MHz, and each
chain shifts from ``scan_in[n]`` to ``scan_out[n]`` (see *Interface of rrm*,
section Test ports). The hand-off constrains only ``func`` and ``shift``. A
capture cycle, with ``scan_mode`` high and ``scan_en`` low, is not timed as
a mode of its own. Since ``scan_mode`` holds the synchronized resets
inactive, both resets must be asserted again before functional operation
resumes after a scan test.

Power
-----

The block's ``VDD`` and ``VSS`` pins are 30 vertical straps on M9 that run
over the die's full height, and the block has no supply pin on any other
layer. Each ``VSS`` strap has a ``VDD`` strap 3.2 um east of it.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Centres in x (um)
     - Width (um)
     - Pitch (um)
     - Extent in y (um)
   * - ``VSS``
     - 15
     - 3.080 + 19.2 k for k from 0 to 14, so 3.080 to 271.880
     - 1.6
     - 19.2
     - 0 to 71.280
   * - ``VDD``
     - 15
     - 6.280 + 19.2 k for k from 0 to 14, so 6.280 to 275.080
     - 1.6
     - 19.2
     - 0 to 71.280

Every strap reaches both the north and the south edge of the die, and the
LEF also gives it a shape 0.04 um deep on the edge at each end. The LEF
obstructs M9 everywhere else in the outline, so the engine's M9 mesh can
join a strap only by abutment. It must meet every strap at both its north
and its south end with a strap of the same x and width that runs outward
from the die edge. The sign-off analysis fed each strap at exactly those
two places, 0.8 um inside each end (y of 0.8 and 70.48 um), so a strap fed
at one end only, or not at all, lies outside what the figures below cover.

The block's budget for static drop is given in *Design plan of rrm*,
section Power grid, as 21 mV on each of ``VDD`` and ``VSS`` (3% of 0.7 V at
the typical corner). It is measured from the strap ends at the workload's
power, with 1.5 mW for each SRAM. The drops of the engine's and the chip's
grids, between the bumps and the strap ends, add to the block's own. The
share of the 3% limit that the block takes is therefore its measured drop
below, and the grids above must fit within the rest, which is 1.8 mV
(0.26%) on ``VSS`` and 4.3 mV (0.61%) on ``VDD`` for release 2.0.

Power and drop come from the testbench's workload on the final netlist with
its extraction, in ``func`` at the typical corner with ``core_clk`` at
1.1 GHz. They average the workload's sustained stream, from its
``busy_from_ns`` to its ``busy_to_ns`` (18,081 to 22,626 ns of the gate-level
run), and not the table loading before it, during which the core's clock
gates are shut. Leakage is the static figure at TT. The figures are those
of release 2.0, build rel-21 (run record *Release 2.0*), with release
1.2's beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (rel-21)
     - Release 1.2 (rel-12)
   * - Power over the sustained stream
     - 68.73 mW
     - 69.00 mW
   * - Of which the standard cells
     - 32.02 mW (clock 6.22, sequential 11.65, combinational 14.16)
     - 32.29 mW (clock 6.68, sequential 11.47, combinational 14.13)
   * - Of which the spare cells
     - 0.282 mW
     -
   * - Of which the eight SRAMs (estimate)
     - 36.71 mW
     - 36.71 mW
   * - Leakage of the standard cells at TT, at the final Vt mix
     - 34.8 uW, of which the spares 0.126 uW
     - 36.8 uW
   * - Static IR drop over the sustained stream
     - 19.2 mV (2.74%) on ``VSS``, 16.7 mV (2.39%) on ``VDD``
     - 18.4 mV (2.63%) on ``VSS``, 17.6 mV (2.52%) on ``VDD``

Hand-off views
--------------

``make views`` writes the views from the final routed database into the
build's ``views`` folder, and the finish stage writes the GDS beside that
database. ``make check-views`` reads the views back, and holds every pin to
its edge and layer and each corner's model to the port timing of the flat
layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``6_final.gds``
     - Layout of the routed block, with each SRAM as an empty cell
   * - LEF
     - ``rrm.lef``
     - Outline, pins, supply straps and obstructions
   * - Liberty
     - ``rrm_ss.lib``, ``rrm_tt.lib``, ``rrm_ff.lib`` for setup and
       ``rrm_ss_min.lib``, ``rrm_tt_min.lib``, ``rrm_ff_min.lib`` for hold
     - Timing models at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C)
   * - Netlist
     - ``rrm.v``
     - Verilog of the routed block with its scan chains, without filler,
       decap and tap cells
   * - SPEF
     - ``rrm_slow.spef``, ``rrm_fast.spef``
     - Parasitics for the slow and the fast RC corner
   * - SDC
     - ``rrm_func.sdc``, ``rrm_shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes
   * - Vt mix report
     - ``rrm_vt_mix.txt``
     - Cell counts by Vt and by kind of cell

Each corner has two Liberty models, each written from the final layout in a
session of its own. ``rrm_ss.lib``, ``rrm_tt.lib`` and ``rrm_ff.lib`` are
read with ``read_liberty -max`` for setup, and ``rrm_ss_min.lib``,
``rrm_tt_min.lib`` and ``rrm_ff_min.lib`` with ``read_liberty -min`` for
hold. The two differ only in their clock-to-output arcs. The timing model
writer takes each output's arc from its latest path, which for
``stamp_data`` runs from the reset synchronizer, so the hold model moves
each output's tables to its earliest change. Reading either model alone for
both analyses is wrong by up to 319 ps at SS. The models carry no OCV derate,
port budget or load, and the engine applies its own derates and budgets.
The kit has one set of extraction rules, so the slow and fast SPEF files
hold the same extraction under two names. The SDC files are written as the
timer read them on the final layout, and each port delay names the register
clock pin nearest the mean arrival as its reference.

The models are fitted to the layout at the constraints' drivers and loads
(a BUFx4 on every input, 4 fF on most outputs and 10 fF on ``cfg_ack`` and
``cfg_rdata``). As the writer leaves them, they are up to 5.5 ps off the
flat timing of the layout, either way. Liberty gives each pin one lumped
capacitance, where the layout's port nets are resistive and have a range of
capacitance, so the driver times differently into the model's pin. This
matters most on ``core_clk``, whose pin carries 15.6 fF of wire and root
buffer in the model, and it moves the clock at every register of the model. The writer also folds
the block's own tree into scalar margins at one input slew. The views stage
then times every port with a budget in the flat layout and in the unfitted
models, and moves each setup, hold and clock-to-output arc by the
difference at its port and edge, rounded up to the next 0.01 ps with at
least 0.005 ps to spare. On the release 1.1 layout the moves, by
interface, were these (``reports/6_views_<corner>_fit.txt`` of build e5,
positive where the unfitted model was kinder than the layout):

.. list-table::
   :header-rows: 1

   * - Arcs
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``prim_`` input setup
     - +4.4 to +5.3
     - +3.8 to +4.6
     - +3.0 to +3.7
   * - ``prim_`` input hold
     - -3.9 to -1.9
     - -3.8 to -2.6
     - -3.7 to -2.1
   * - ``prim_ready`` latest and earliest change
     - -3.6, +5.4 to +5.5
     - -3.5, +4.5 to +4.6
     - -3.3, +4.0
   * - ``stamp_ready`` setup and hold
     - +0.3 to +1.4, +0.7 to +0.8
     - +0.5 to +1.4, -0.3 to +0.6
     - +0.1 to +0.9, -0.1 to +0.7
   * - ``stamp_`` outputs, latest and earliest change
     - -4.0 to -3.7, +4.8 to +5.4
     - -3.9 to -3.5, +4.0 to +4.6
     - -3.7 to -3.3, +3.1 to +4.0
   * - ``cfg_`` input setup and hold
     - +3.3 to +3.8, -1.4 to -0.8
     - +2.5 to +2.9, -1.8 to -1.3
     - +1.8 to +2.2, -1.5 to -1.1
   * - ``cfg_`` outputs, latest and earliest change
     - -1.4 to -0.5, +2.5 to +3.3
     - -1.6 to -0.7, +1.4 to +2.6
     - -1.3 to -0.4, +0.9 to +1.9
   * - ``scan_`` inputs, setup and hold
     - +0.2 to +5.3, -3.0 to +2.0
     - -0.3 to +4.6, -3.4 to +1.4
     - -0.3 to +3.6, -2.8 to +1.0
   * - ``scan_`` outputs, latest and earliest change
     - -3.1 to -1.4, +3.5 to +5.2
     - -3.4 to -1.8, +2.7 to +4.5
     - -2.7 to -0.9, +1.7 to +3.5

The fit holds at those drivers and loads. A different driver on ``core_clk``
or ``cfg_clk`` moves the clock at the pin by a different amount. A
read-back of the e5 views with BUFx16f_ASAP7_75t_R on both clock pins, and
the constraints otherwise unchanged (a trial, not committed), found the
models kinder than the flat layout on every port, by up to these amounts:

.. list-table::
   :header-rows: 1

   * - Check
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Input setup
     - 4.6
     - 1.5
     - 0.6
   * - Output earliest change (hold at the engine)
     - 6.1
     - 3.0
     - 1.1

Input hold and output latest change were more pessimistic than the
layout there, by 0.7 to 7.9 ps. So the models are safe only for a clock
driver like the constraints' BUFx4_ASAP7_75t_R. With a stronger one the
engine must keep those amounts as margin, or time its own clock driver
into the block against the flat netlist and SPEF.
The arcs of the resets, which have a maximum delay but no budget, are left
as written, and so are the clock tree arcs that report the insertion.

``make check-views`` reads the views back. A model that is kinder than the
flat layout at any port by any amount fails, and so does one that is more
pessimistic by over 0.1 ps. On build e5 every corner and interface read
back between 0.0049 and 0.0154 ps on the safe side (run record *Release
1.1*).

At the final mix, 3.5% of the block's 62,510 cells are SLVT, 6.2% LVT and
90.3% RVT, against the limits of at most 28% SLVT
and at least 30% RVT.

Views of release 2.1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1.1 is the next base-layer revision of ``rrm``: it builds from RTL
that holds ``SKIP_EMPTY`` and the mends of rows F1 to F3 of *Design review
of rrm*, and closes its layout again from synthesis, with spare cells in it
(section Spare cells). It is release 2.1's layout with the clock ECO stage
added, and release 2.1's own views, which were never signed off, are at
its commit, f7f5fa4. It keeps the outline, the pins and their order, the
macro places, the halos and the supply straps of releases 1.1 to 2.0.1, and
sign-off holds the LEF built from it equal to ``views/rrm.lef``, the LEF of
release 1.1. It replaces any of them without a change at the chip level,
but its Liberty models, netlist, SPEF and GDS are its own and must never be
mixed with those of an earlier release. ``views/`` holds the views of
release 2.1.1. Those of release 2.0 are at its commit, ff713e2, those of
release 2.0.1 under ``eco/eco2/views/``, and those of release 1.2 under
``eco/eco1/views/`` at its commit, 9dea52e.

``stamp_data[63]`` carries ``LAST`` from release 1.2 on. Its arcs are a real
path from ``core_clk`` through the output register, like those of the other
record bits, and the engine times it with the rest of ``stamp_data``
against the dispatch link's budget.

Where the models of release 2.1.1 differ from those of release 2.0.1
(``python3 scripts/compare_liberty.py`` on each pair of files, tolerance
0.5 ps).

Both releases have the same 454 pins and the same 738 arcs in each of the
six models, with no pin or arc only in one of them, and the same timing
types and related pins. The resets' new clocked stage and output masks add
no arc, because the models give each reset pin a setup arc to its clock
alone. What differs is the numbers: the layout is new, so nearly every arc
moves. At 0.5 ps, 735 of the 738 arcs differ in the setup model at SS, 728
at TT and 729 at FF, and 733, 722 and 721 in the hold models; 427 pins
change their capacitance. The largest change is on ``cfg_rdata``
(clock-to-output up to 197.4 ps later at SS). The two tables below group
the changes by port for the setup model at SS and the hold model at FF,
written by ``scripts/compare_liberty.py --rst --by-bus`` with release
2.0.1's model as the old file. Each range is the spread, over the port's
bits, of each arc's largest signed change (new minus old) anywhere in its
tables.

Setup model at SS (``rrm_ss.lib``):

.. Generated by scripts/compare_liberty.py --rst --by-bus, eco/eco2/views/rrm_ss.lib against views/rrm_ss.lib

===============  ===========  ===================  ================  ========================  ============
Port             Related pin  Timing type          Arcs that differ  Largest differences (ps)  Other
===============  ===========  ===================  ================  ========================  ============
``cfg_ack``      cfg_clk      rising_edge          1                 +51.1 to +51.1            -
``cfg_addr``     cfg_clk      hold_rising          16                -9.4 to +27.7             -
``cfg_addr``     cfg_clk      setup_rising         16                -24.3 to +15.0            -
``cfg_clk``      -            max_clock_tree_path  1                 +2.6 to +2.6              -
``cfg_clk``      -            min_clock_tree_path  1                 +7.6 to +7.6              -
``cfg_rdata``    cfg_clk      rising_edge          32                -124.2 to +197.4          -
``cfg_req``      cfg_clk      hold_rising          1                 +18.9 to +18.9            -
``cfg_req``      cfg_clk      setup_rising         1                 -6.9 to -6.9              -
``cfg_rst_n``    cfg_clk      setup_rising         1                 -5.7 to -5.7              -
``cfg_wdata``    cfg_clk      hold_rising          16                -21.8 to +55.6            -
``cfg_wdata``    cfg_clk      setup_rising         16                -51.5 to +21.1            -
``cfg_write``    cfg_clk      hold_rising          1                 +6.1 to +6.1              -
``cfg_write``    cfg_clk      setup_rising         1                 -5.7 to -5.7              -
``core_clk``     -            max_clock_tree_path  1                 -8.5 to -8.5              -
``core_clk``     -            min_clock_tree_path  1                 -3.2 to -3.2              -
``core_rst_n``   cfg_clk      setup_rising         1                 +2.0 to +2.0              -
``core_rst_n``   core_clk     setup_rising         1                 +17.9 to +17.9            -
``prim_data``    core_clk     setup_rising         256               -39.0 to +48.2            -
``prim_data``    core_clk     hold_rising          253               -51.7 to +40.8            -
``prim_ready``   core_clk     rising_edge          1                 -70.1 to -70.1            -
``prim_valid``   core_clk     hold_rising          1                 -55.9 to -55.9            -
``prim_valid``   core_clk     setup_rising         1                 +37.4 to +37.4            -
``scan_in``      cfg_clk      hold_rising          1                 +24.0 to +24.0            -
``scan_in``      cfg_clk      setup_rising         1                 -27.5 to -27.5            -
``scan_in``      core_clk     hold_rising          15                -43.4 to +51.0            -
``scan_in``      core_clk     setup_rising         15                -57.3 to +48.9            -
``scan_out``     cfg_clk      rising_edge          1                 +39.7 to +39.7            -
``scan_out``     core_clk     rising_edge          15                -69.5 to +54.1            4 not tables
``stamp_data``   core_clk     rising_edge          64                -100.4 to -11.8           -
``stamp_ready``  core_clk     hold_rising          1                 -50.6 to -50.6            -
``stamp_ready``  core_clk     setup_rising         1                 +22.8 to +22.8            -
``stamp_valid``  core_clk     rising_edge          1                 -32.5 to -32.5            -
===============  ===========  ===================  ================  ========================  ============

===============  ================  =======================  =====
Port             Pins that differ  Capacitance change (fF)  Other
===============  ================  =======================  =====
``cfg_ack``      1                 -0.0392 to -0.0392       -
``cfg_addr``     16                -0.2073 to +0.0846       -
``cfg_clk``      1                 -1.1499 to -1.1499       -
``cfg_rdata``    31                -0.0833 to +0.3099       -
``cfg_req``      1                 +3.1141 to +3.1141       -
``cfg_wdata``    16                -0.6339 to +0.7511       -
``cfg_write``    1                 +0.0846 to +0.0846       -
``core_clk``     1                 -1.6191 to -1.6191       -
``core_rst_n``   1                 -0.7848 to -0.7848       -
``prim_data``    256               -2.1906 to +1.8061       -
``prim_ready``   1                 -2.8696 to -2.8696       -
``prim_valid``   1                 +0.2117 to +0.2117       -
``scan_en``      1                 -7.5463 to -7.5463       -
``scan_in``      16                -1.2595 to +3.2563       -
``scan_mode``    1                 -0.0124 to -0.0124       -
``scan_out``     16                -22.1401 to +4.4152      -
``stamp_data``   64                -1.4473 to +1.6480       -
``stamp_ready``  1                 -6.9457 to -6.9457       -
``stamp_valid``  1                 -1.4987 to -1.4987       -
===============  ================  =======================  =====

Hold model at FF (``rrm_ff_min.lib``):

.. Generated by scripts/compare_liberty.py --rst --by-bus, eco/eco2/views/rrm_ff_min.lib against views/rrm_ff_min.lib

===============  ===========  ===================  ================  ========================  ============
Port             Related pin  Timing type          Arcs that differ  Largest differences (ps)  Other
===============  ===========  ===================  ================  ========================  ============
``cfg_ack``      cfg_clk      rising_edge          1                 +19.3 to +19.3            -
``cfg_addr``     cfg_clk      hold_rising          16                -6.4 to +9.9              -
``cfg_addr``     cfg_clk      setup_rising         16                -11.6 to +5.7             -
``cfg_clk``      -            max_clock_tree_path  1                 -1.1 to -1.1              -
``cfg_clk``      -            min_clock_tree_path  1                 +3.6 to +3.6              -
``cfg_rdata``    cfg_clk      rising_edge          25                -1.5 to +4.3              -
``cfg_req``      cfg_clk      hold_rising          1                 +9.0 to +9.0              -
``cfg_req``      cfg_clk      setup_rising         1                 -4.1 to -4.1              -
``cfg_rst_n``    cfg_clk      setup_rising         1                 -3.3 to -3.3              -
``cfg_wdata``    cfg_clk      hold_rising          16                -12.9 to +21.4            -
``cfg_wdata``    cfg_clk      setup_rising         16                -21.9 to +10.6            -
``cfg_write``    cfg_clk      hold_rising          1                 +4.1 to +4.1              -
``cfg_write``    cfg_clk      setup_rising         1                 -3.3 to -3.3              -
``core_clk``     -            max_clock_tree_path  1                 -13.6 to -13.6            -
``core_clk``     -            min_clock_tree_path  1                 -5.5 to -5.5              -
``core_rst_n``   cfg_clk      setup_rising         1                 -0.8 to -0.8              -
``core_rst_n``   core_clk     setup_rising         1                 +10.2 to +10.2            -
``prim_data``    core_clk     hold_rising          252               -24.8 to +15.7            -
``prim_data``    core_clk     setup_rising         251               -15.3 to +22.4            -
``prim_ready``   core_clk     rising_edge          1                 -7.6 to -7.6              -
``prim_valid``   core_clk     hold_rising          1                 -25.5 to -25.5            -
``prim_valid``   core_clk     setup_rising         1                 +17.0 to +17.0            -
``scan_in``      cfg_clk      hold_rising          1                 +29.9 to +29.9            -
``scan_in``      cfg_clk      setup_rising         1                 -33.6 to -33.6            -
``scan_in``      core_clk     hold_rising          15                -41.0 to +44.4            -
``scan_in``      core_clk     setup_rising         15                -50.0 to +44.6            -
``scan_out``     cfg_clk      rising_edge          1                 +13.0 to +13.0            -
``scan_out``     core_clk     rising_edge          15                -21.2 to +21.5            4 not tables
``stamp_data``   core_clk     rising_edge          63                -38.3 to +25.1            -
``stamp_ready``  core_clk     hold_rising          1                 -28.5 to -28.5            -
``stamp_ready``  core_clk     setup_rising         1                 +8.4 to +8.4              -
``stamp_valid``  core_clk     rising_edge          1                 -4.3 to -4.3              -
===============  ===========  ===================  ================  ========================  ============

===============  ================  =======================  =====
Port             Pins that differ  Capacitance change (fF)  Other
===============  ================  =======================  =====
``cfg_ack``      1                 -0.0392 to -0.0392       -
``cfg_addr``     16                -0.2073 to +0.0846       -
``cfg_clk``      1                 -1.1499 to -1.1499       -
``cfg_rdata``    31                -0.0833 to +0.3099       -
``cfg_req``      1                 +3.1142 to +3.1142       -
``cfg_wdata``    16                -0.6339 to +0.7511       -
``cfg_write``    1                 +0.0846 to +0.0846       -
``core_clk``     1                 -1.6191 to -1.6191       -
``core_rst_n``   1                 -0.7848 to -0.7848       -
``prim_data``    256               -2.1906 to +1.8061       -
``prim_ready``   1                 -2.8696 to -2.8696       -
``prim_valid``   1                 +0.2117 to +0.2117       -
``scan_en``      1                 -7.5144 to -7.5144       -
``scan_in``      16                -1.2595 to +3.2563       -
``scan_mode``    1                 -0.0123 to -0.0123       -
``scan_out``     16                -22.1401 to +4.4152      -
``stamp_data``   64                -1.4473 to +1.6480       -
``stamp_ready``  1                 -6.9456 to -6.9456       -
``stamp_valid``  1                 -1.4987 to -1.4987       -
===============  ================  =======================  =====

At the chip level, the ports that need a fresh look are those whose
budget was tight with release 2.0.1: ``stamp_ready``'s setup at SS rises by
22.8 ps, and the ``stamp_data`` clock-to-output arcs move between 100.4 ps
and 11.8 ps earlier at SS; in the hold model at FF they move between
38.3 ps earlier and 25.1 ps later. A chip timed with release 2.0.1's models
must be timed again with these.

The models of release 2.1.1 are fitted to its layout as those of 1.0.1 to
2.0 were, and ``make signoff`` reads them back with the same check and
limits.

Spare cells
-----------

From release 2.0 the block holds spare cells for a later change in metal alone: 64
clusters over the standard-cell area, none in a macro's halo or in the
channel on a macro's pin side, which is kept for the hold buffers on the
SRAM inputs. Every standard-cell bin of the core holds at least one
cluster, and the rest follow the logic's density. ``views/rrm_spares.txt``,
written by ``scripts/spare_list.tcl`` from the final layout (``make
views``), lists every spare with its cluster, instance name, cell, kind,
lower-left corner in the block's coordinates, orientation, status and the
nets on its inputs.

.. list-table::
   :header-rows: 1

   * - In each cluster
     - Cells
     - Connections
   * - Gates, RVT, fixed and ``dont_touch``
     - 2 ``INVx1``, ``BUFx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, ``AOI21x1``,
       ``OAI21x1``, ``AO22x1``, ``XOR2x1``
     - every input on the cluster's tie net, outputs open
   * - Tie cell, fixed and ``dont_touch``
     - ``TIELOx1``
     - drives the net ``spare_<n>_tie_net``, also ``dont_touch``
   * - Scan flops, RVT, fixed
     - 2 ``SDFHx1``
     - D on the tie net, SE on ``scan_en``, SI and QN in a scan chain,
       clock through the cluster's delay cell
   * - Clock delay cell, LVT or RVT
     - one of ``BUFx2`` and ``HB1xp67`` to ``HB4xp67``, named
       ``spare_clock_<n>``; in release 2.1.1, 47 ``BUFx2``, 7 ``HB1xp67``,
       8 ``HB2xp67`` and 2 ``HB3xp67``
     - from a net of the register tree that drives clock gates or
       registers, behind no clock gate; sized so that the flops' clock
       arrives with the gated registers'

The kit has no MUX2, so a multiplexer is the ``AO22x1`` with one of the
inverters on its select. The spare flops are part of the scan chains, so a
change that uses one keeps its SI and QN in the chain, or stitches the chain
around it in metal. Their clocks are balanced with the gated registers',
so a spare flop can take the place of a register of any stage.

A change in metal alone reconnects spare inputs from the tie net to the
logic, and spare outputs to their loads, and reroutes those nets; no cell
is added, moved or resized. ``make spare-reach`` maps the input logic of
the eight ``LAST`` flag registers onto the spares and reports the nearest
free spare of each kind, and ``make spare-trial`` rebuilds one such cone
from spares on a copy of the routed layout and times it (run record
*Release 2.0*).

Spares used by release 2.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0.1 makes ``SKIP_EMPTY`` in metal alone from the spares of release
2.0, in clusters 8, 10, 11, 23, 26, 28, 38, 39 and 54. Its spare list,
``eco/eco2/views/rrm_spares.txt``, shows the used spares with their new
input nets, and the rest still on their tie nets. The two used flops keep
their places in the scan chains, and every tie cell still drives the
cluster's other inputs.

.. list-table::
   :header-rows: 1

   * - Kind
     - In release 2.0
     - Used by release 2.0.1
     - Left
   * - ``INVx1``
     - 128
     - 1
     - 127
   * - ``BUFx2``
     - 64
     - 1
     - 63
   * - ``NAND2x1``
     - 128
     - 4
     - 124
   * - ``NOR2x1``
     - 128
     - 8
     - 120
   * - ``AOI21x1``
     - 64
     - 5
     - 59
   * - ``OAI21x1``
     - 64
     - 6
     - 58
   * - ``AO22x1``
     - 64
     - 3
     - 61
   * - ``XOR2x1``
     - 64
     - 0
     - 64
   * - ``SDFHx1``
     - 128
     - 2
     - 126

Five AOI21 and four of the OAI21 stand in for a NOR2 or a NAND2, with A1
and A2 on one net, where that spare lay nearer. The buffer drives the bit
over the 180 um between the register block and the merge stage. Clusters 10, 26 and 28
beside the merge stage gave most of their gates. A later change near the
merge stage or the register block will find fewer spares there and more
in the neighbouring clusters.

What the figures rest on
------------------------

The kit's SRAM models have a single typical Liberty view, and every corner
reads it. Every timing path inside the block that starts or ends at an SRAM
(the table reads, and the reads and writes of the buffer and the FIFO) is
therefore an estimate at SS and FF, derated by 10% in sign-off. No port
path passes through an SRAM, but the SRAMs' clock arrivals rest on the same
view. SRAM power is the Liberty figure plus 1.5 mW for each macro, and SRAM
leakage is the Liberty figure, both estimates. The power at the workload
and the IR drop rest on them and on the activity of the testbench's
workload run.

The kit has no layout for its SRAMs, so the GDS holds each one only as a
placed cell, and the chip's real memories must be merged in its place. The
kit also ships no simulation model of fakeram7_128x64, and netlist
simulation of the primitive buffer rests on the project's own model.
