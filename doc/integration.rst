Integration notes for rrm
=========================

The ``rrm`` macro is hardened once and placed in each of the four raster
engines, between primitive setup to the north and pixel dispatch to the
south. Its long edges abut those two units, and it takes primitives from
setup and sends coverage records to dispatch on two valid/ready links. The
driver reaches it through a request/acknowledge register port at the west
end. The behaviour at the ports and registers is specified in
*Interface of rrm*, and the floorplan in *Design plan of rrm*.

Placement and pins
------------------

The block must be placed with its long edges north and south, since the pin
sides follow the data flow. Every signal and clock pin is on the edge given
below, and the LEF gives its layer and position. The block uses every
signal layer (see *Design plan of rrm*, section Power grid), and no signal
route of the engine may cross it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Faces
   * - North
     - ``core_clk``, ``core_rst_n``, ``prim_valid``, ``prim_ready``,
       ``prim_data``
     - Primitive setup, abutting
   * - South
     - ``stamp_valid``, ``stamp_ready``, ``stamp_data``
     - Pixel dispatch, abutting
   * - West
     - ``cfg_clk``, ``cfg_rst_n`` and the ``cfg_`` register port
     - The register master, at a distance
   * - East
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - The chip's scan controller
   * - Top
     - ``VDD``, ``VSS`` on M9 straps
     - The engine's power grid

The ``prim_data`` pins are spread along the north edge in groups above the
columns that use them, and the engine's setup unit should place its output
registers to match.

Clocks and boundary budgets
---------------------------

``core_clk`` clocks both links, and ``cfg_clk`` clocks the register port.
They are asynchronous to each other, and the block does all of its own
crossing. ``cfg_clk`` must be the register master's own clock, or come from
the same source with a known phase, because the port's budget is counted
against it.

The budgets below count from the mean arrival of the clock at the block's
port registers. The Liberty arcs count from the clock pin and include the
block's own clock tree, so the engine balances its tree against them in the
usual way.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - What the neighbour must meet
   * - ``prim_`` inputs
     - 360 ps
     - Setup's data reaches the pins within 360 ps of the clock edge, and
       changes no earlier than the edge
   * - ``prim_ready``, ``stamp_`` outputs
     - 360 ps
     - Setup's and dispatch's paths from the pin to their registers need at
       most 360 ps, and their hold requirement is at most zero
   * - ``stamp_ready`` input
     - 360 ps
     - As for the ``prim_`` inputs
   * - ``cfg_`` inputs and outputs
     - 2.5 ns
     - The master and its wiring take up to 2.5 ns each way in a ``cfg_clk``
       period

The budgets assume that each input is driven by BUFx4_ASAP7_75t_R or a
stronger cell, and that each output drives at most 4 fF on the links and
10 fF on the register port.

Resets and bring-up
-------------------

Each reset is released through a synchronizer on its own clock, and both
clocks must therefore run while the resets are released. The two resets may
be asserted and released in any order. What each one does alone is specified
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
#. Set ``CTRL.ACCEPT``. From then on, ``prim_ready`` can rise.

A core reset loses every primitive and record that the block held, and
setup and dispatch must be reset with it or discard what they expect from
it. The reset also clears the tile codes and ``CTRL``, and the driver must
repeat steps 4 to 6.

A configuration reset leaves the core, its tables and ``CTRL`` as they were.
The driver repeats the access that it was making, which the block may or
may not have performed.

To change a view's rates while traffic flows, the driver clears
``CTRL.ACCEPT``, waits until ``STATUS.IDLE`` is set, rewrites the view's
entries from the first changed index to its last tile, and sets
``CTRL.ACCEPT`` again. Without the pause, primitives accepted between two
table writes would see a table that is only partly updated.

Scan
----

The scan chains enter and leave at the east edge, and their clocks and the
shift mode are given in *Interface of rrm*, sections Clocks and ports and
Test ports. Since ``scan_mode`` holds the synchronized resets inactive, both
resets must be asserted again before functional operation resumes after a
scan test.

Power
-----

The block's ``VDD`` and ``VSS`` pins are vertical straps on M9 across its
whole height, and the block has no supply pin on any other layer. The
engine's grid connects to them from above, or continues them on M9 at the
same pitch and offset across the abutting units. The strap positions are in
the LEF.

The block takes the static IR drop limit of *Design plan of rrm*, section
Power grid, on each rail, measured from its M9 pins at the workload's power
with the SRAM power assumed there. The drop of the engine's and chip's grid
between the bumps and those pins adds to it, and must fit within what
remains of the chip's budget.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout of the routed block
   * - LEF
     - Outline, pins, supply straps and obstructions
   * - Liberty
     - Timing models at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and
       FF (0.77 V, 0 C)
   * - Netlist
     - Verilog of the routed block, with the scan chains
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - One constraint set for each mode, ``func`` and ``shift``
   * - Vt mix report
     - The final share of SLVT, LVT and RVT cells, with leakage at TT
       before and after the Vt recovery

The Makefile builds every view from the routed database.

What the views rest on
----------------------

The kit's SRAM models have a single typical Liberty view. Every timing path
inside the block that starts or ends at an SRAM (the table reads, and the
reads and writes of the buffer and the FIFO) is therefore an estimate at SS
and FF, derated by 10% in sign-off. No port path passes through an SRAM.
The kit has no layout for its SRAMs either. The GDS holds each one only as a
placed cell without layout, and the chip's real memories must be merged in
its place. The kit
also ships no simulation model of fakeram7_128x64, and netlist simulation of
the primitive buffer rests on the project's own model. The IR drop figure
rests on the estimated SRAM power and on the activity of the testbench's
workload run.
