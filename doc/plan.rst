Design plan of rrm
==================

The ``rrm`` macro sits in each raster engine of the GPU, between primitive
setup and pixel dispatch. Screen space is cut into 32-pixel tiles, and each
tile has its own rate, which makes it cover more or fewer physical pixels than
screen pixels. For every primitive we rescale its three edge equations into the
physical space of each tile that its bounding box touches, and then test the
physical pixel centres one 4x4 stamp at a time. Every stamp tested leaves the
block as one 64-bit record. What is seen at the ports and registers is
specified in *Interface of rrm*, and this plan explains how the block is built
to meet it.

Data flows from north to south. A primitive enters on the ``prim_`` link
along the north edge and is registered under its pins. It then waits in the
primitive buffer, or passes it by when the buffer is empty, until the tile
walker takes it. The walker visits the primitive's tiles in raster order and
reads each tile's code, origin and physical offset from the column and row
tables. For each primitive and tile, three copies of the re-derivation unit
(one per edge) rescale the edges, three copies of the stamp evaluator test
the samples, and the merge unit combines the three edges into a record. The
record leaves through the output register at the south edge, or through the
output FIFO when dispatch stalls. The driver loads the tables through the
register port at the west end.

Formats and arithmetic
----------------------

Setup sends positions in S12.4, which is 17 bits with 4 fraction bits. A
screen coordinate therefore lies between -4096 and just under 4096 pixels. The
primitive record is laid out in *Interface of rrm*, section Primitive record.
Its edge fields are the integers a = 16 A, b = 16 B and c = 256 C of the edge
function E = A x + B y + C.

A and B are differences of two positions. The difference of two 17-bit
numbers needs 18 bits, which gives a and b 18 bits with 4 fraction bits. C
is a cross product. Each product of two positions needs 34 bits with 8
fraction bits, and the difference of two such products needs 35, which is
the width of c.

A rate code k is 8 bits, read as an unsigned 3.5 scale s = k/32 physical
pixels per screen pixel. A tile is therefore exactly 32 s = k physical
pixels wide, which is why the format was chosen. Codes run from 0 to 255.
The 14-bit physical offsets are sized in *Interface of rrm*, section Rate
tables. A record's physical coordinate adds at most 252 for the stamp within
the tile, which still fits (16317 at most).

Rescaling
~~~~~~~~~

The centre of physical pixel u of a column tile with origin ox and code kx lies
at screen x = ox + (u + 1/2) / s_x. Multiplying the edge function by s_x s_y,
which is positive, removes the division and keeps every sign and every zero::

    E'(u, v) = A' (u + 1/2) + B' (v + 1/2) + C'
    A' = A s_y    B' = B s_x    C' = s_x s_y T    T = A ox + B oy + C

In the integers that the hardware holds, A' is a ky with 9 fraction bits
(4 from a and 5 from the code), and every sum is kept in units of 2^-18.
This is the exact integer E_int of *Interface of rrm*, section Rasterization,
which equals 2^18 E'. Because scaling by a positive number changes no sign,
the top-left rule is still decided from the signs of a and b.

Each width below holds the worst case. In magnitude, a and b are below
2^17 and c below 2^34, codes are below 2^8, and tile origins are at most 2016
(below 2^11).

.. list-table::
   :header-rows: 1

   * - Value
     - Bits, signed
     - Fraction bits
     - Why it fits
   * - A' = a ky, B' = b kx
     - 26
     - 9
     - 2^17 x 2^8 = 2^25
   * - kx ky
     - 16, unsigned
     - 10
     - 255 x 255 = 65025, below 2^16
   * - T = 16 a ox + 16 b oy + c
     - 36
     - 8
     - Each product term is below 2^4 x 2^17 x 2^11 = 2^32, and T is below
       2^32 + 2^32 + 2^34, which is less than 2^35
   * - C' = T kx ky
     - 52
     - 18
     - Below 2^35 x 2^16 = 2^51
   * - Sample sum E_int
     - 53
     - 18
     - With u and v at most 255, each term 256 (2u + 1) A' is below
       2^8 x 2^9 x 2^25 = 2^42, and the sum is below 2^51 + 2^43, less than
       2^52

Worked example
~~~~~~~~~~~~~~

Take edge 0 of the triangle with vertices (48, 40), (56, 56) and (40, 56),
in a tile with column index 1 (ox = 32, kx = 20) and row index 1 (oy = 32,
ky = 40). Setup sends A = -16, B = 8 and C = 448, which are a = -256,
b = 128 and c = 114688. We test sample u = 9, v = 13, which is lane i = 1,
j = 1 of stamp su = 2, sv = 3, mask bit 5::

    T   = 16 (-256) 32 + 16 (128) 32 + 114688     =      49152
    A'  = -256 x 40                                =     -10240
    B'  =  128 x 20                                =       2560
    C'  = 49152 x 800                              =   39321600
    stamp origin  C' + 256 (17) A' + 256 (25) B'   =   11141120
    lane offset   512 (1) A' + 512 (1) B'          =   -3932160
    E_int                                          =    7208960

The sample lies at screen (47.2, 42.8), where E = 35.2, and
35.2 x 256 x 800 = 7208960, which shows the sum is exact. It is positive,
and edge 0 covers the sample. Because a is negative this edge does not own its
boundary, which matters only where the sum is zero.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``cfg_bridge``
     - cfg_clk
     - Captures an access at the west pins and carries the four-phase
       handshake into the core and back
   * - ``cfg_regs``
     - core_clk
     - Control and status registers, counters, and the table write request
   * - ``table_loader``
     - core_clk
     - Running offset for each view and axis, table writes, and the flops
       that mark each tile's code as nonzero for the walker
   * - ``prim_input``
     - core_clk
     - Input register under the north pins and the registered ``prim_ready``
   * - ``prim_buffer``
     - core_clk
     - 128-entry FIFO over the four 128x64 banks
   * - ``tile_walker``
     - core_clk
     - Two prefetch registers, raster walk of the bounding box from the first
       column and row of nonzero code, table addresses
   * - ``rederive`` (three)
     - core_clk
     - A', B', T and C' for one edge
   * - ``stamp_eval`` (three)
     - core_clk
     - Steps the stamp origin and forms the 16 sample sums of one edge
   * - ``stamp_merge``
     - core_clk
     - Combines the three edges with the top-left rule, masks samples outside
       the tile and builds the record
   * - ``out_fifo``
     - core_clk
     - Output register, skid register and the 256-record FIFO over the two
       256x32 banks

Cycle budget
~~~~~~~~~~~~

Latency is counted and bounded as in *Interface of rrm*, section Throughput
and latency. The bound is fixed by the size of setup's ordering scoreboard,
and the plan uses 12 of its cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - Input register under the pins
   * - 2
     - Bypass into the walker's first prefetch register
   * - 3
     - Walker sends the first pair and the table addresses
   * - 4
     - Table read, registered at the SRAM output
   * - 5 to 8
     - Re-derivation, with the products a ky, b kx, a ox, b oy and kx ky in
       the first cycle, the sum T in the second, and T times kx ky over the
       last two
   * - 9, 10
     - Lane offsets 512 i A' + 512 j B' with the stamp origin, then the 16
       sums and their signs
   * - 11
     - Merge and record
   * - 12
     - Output register, bypassing the FIFO

The 6 spare cycles are for travel registers that the floorplan may need,
and never for a new multiplier stage. We expect to spend up to three of
them: one on the table data broadcast from the tables to the edge
columns, one on the re-derived coefficients where they fan out to the 16
sample lanes of a column, and one on the 32 sign and zero bits that each
column returns to the merge. The other three are held back until the first
placement shows where the long wires are. The built block needed none of
them, and its latency run measures the 12 cycles above.

Stage enable
~~~~~~~~~~~~

Six stages lie between the walker and the evaluator, with no queue: the
walker's issue register, the table read and the four re-derivation stages.
Each holds at most one pair and has a valid bit. A stage takes the pair
behind it at an edge when it is empty, when any stage ahead of it up to the
last re-derivation stage is empty, or when the evaluator takes its next
tile at that edge. So empty stages close up while the evaluator works
through a tile of many stamps, and the next pair waits in the last stage.
With no empty stage, every enable equals the evaluator's own, and a tile of
one stamp lets all stages move every cycle with no credit loop to limit
single-stamp tiles.

For example, take a primitive with one tile of code 32 (64 stamps) accepted
into an idle block at edge 0, and a single-stamp primitive accepted at edge
5. The first primitive's records leave at edges 12 to 75. The second one's
pair reaches the last re-derivation stage at edge 12 and waits there, and
its record leaves at edge 76, with no idle cycle on the link. The walker
also moves whenever it holds no pair, so a primitive whose box has no tile
of nonzero code is dropped from its prefetch register within a cycle, even
while the evaluator is busy. A run of such primitives behind a long tile
then costs the link nothing.

The enables must reach the clock gates in all three edge columns, so none
of them is a chain of "empty or moving" terms rippling across the stages.
The evaluator's tile enable is a register, set a cycle ahead when its next
stamp is the last of its tile, or it holds none, and the output side will
take a record. Beside it, the table read and each re-derivation stage have
a room flag, a register set a cycle ahead when any stage from that one to
the last re-derivation stage will be empty after the coming edge. Each valid
bit after the edge is a select between two valid flops by the stage's
enable, so a room flag is an OR of at most five such bits and does not see
the late ``stamp_ready``, which reaches only the evaluator's own registers.
A stage's enable is its room flag ORed with the evaluator's enable, and its
clock gate ANDs that with the valid bit of the pair behind it, so every gate
in the three columns sees one gate after flops and has almost the whole
cycle to be reached. An empty stage that takes an empty one therefore loads
nothing. The walker's issue stage moves when the read stage's enable is set
or when it holds no pair, an OR of flops that stays inside the walker.

A queue in that place would need a credit loop, and the first plan's queue
lost rate on single-stamp tiles as soon as its loop gained one travel
register (finding R2 in *Design review of rrm*). If the floorplan ever
needs a travel register on the enables, a queue at least as deep as the new
round trip must replace it. The walker's next-tile step is a single-cycle
loop, and its logic is kept together for that reason. In the built block it
sits below bank 0 at the west end.

Primitive buffer and output FIFO
--------------------------------

The four 128x64 banks hold one 256-bit primitive per address, 64 bits in
each bank, and behave as one single-port memory that can read or write once
a cycle. The input register and the walker's two prefetch registers take
primitives directly. The banks are written only when all three registers
are full, and they read ahead into a prefetch register as soon as it frees.
Back-to-back single-tile primitives therefore flow at one a cycle without
touching the banks. When the banks hold primitives, a read into a free
prefetch register takes priority over a write, and ``prim_ready`` is low in
that cycle, so the walker still gets one primitive a cycle. A write wins
instead in two cases. The first is when the walker cannot run dry before a
later read lands, because every stage from the walker to the evaluator
holds a pair, the evaluator's tile has three or more stamps left, and the
walker and the buffer's head hold primitives. The second is when a
record has waited at the south pins for 12 cycles, so that a long dispatch
stall fills the buffer to 128 rather than refusing setup. The first plan's
single prefetch register sent every single-tile primitive through the banks
and halved the rate (finding R3).

The output side works the same way. The two 256x32 banks hold one 64-bit
record per address and act as one single-port FIFO of 256 records. The
output register and one skid register take records straight from the merge.
The banks are written only when both registers are full, which happens only
while dispatch stalls, and they read ahead into whichever register is free.
While the banks drain, the merge waits. The link still moves one record a
cycle, and a short stall never touches the SRAM. A single output register
lost a link cycle to the FIFO's read latency whenever a record met a
one-cycle stall (finding R4).

Clocks, resets and modes
------------------------

``core_clk`` clocks everything except the bridge at the west end, which runs
on ``cfg_clk``. The two clocks are asynchronous, and their periods are given
in *Interface of rrm*, section Clocks and ports. Three signals cross between
them. The bridge's request level enters the core and the core's acknowledge
level returns, each through an ``rrm_sync`` of two flops, and the core reset
reaches the bridge through a reset synchronizer of its own (see below). The
address, write data, write flag and read data are held stable by the
handshake. Every crossing path has a maximum delay of 0.9 ns, shorter than a
``core_clk`` period, so held fields settle before the level that travels
with them is seen. Timing targets apply at the kit's SS corner with 5% OCV,
and hold also at FF. The setup uncertainty is 27 ps and the hold uncertainty
8 ps on both clocks.

Resets
~~~~~~

Each reset pin is asserted asynchronously and released through an
``rrm_reset_sync`` clocked in its own domain. Its first two stages are
asynchronous-reset flops (DFFASRHQNx1), the second preset straight from the
pin, and a third, plain flop samples the second. The logic takes its reset
from the third stage, so every register of a domain sees a reset at the same
edge, the second after the pin falls, and leaves it at the third edge after
the pin rises. A reset that reached the logic from the second stage could
fall just before an edge and reset some registers there and others one edge
later. All three stages stay outside the scan chains. Every other flop has a
synchronous reset or none, because ASAP7 has no scan flop with an
asynchronous reset. ``rrm_clock_gate`` opens while its domain's reset is
asserted, because otherwise a flop behind a closed gate never sees its
reset (finding R5).

``prim_ready``, ``stamp_valid`` and ``cfg_ack`` are registered and then
ANDed with their domain's reset mask, which is low while either the second
or the third stage holds the reset. They fall when the reset pin falls, and
not at the next edge. The mask reaches the ports alone, and the block's own
transfers use the unmasked valid and ready, since the logic is reset an edge
later anyway. ``stamp_data`` and ``cfg_rdata`` are
masked in the same way, since they must be zero whenever their valid or
acknowledge is low. Outputs with only a synchronous reset let a transfer
complete after the reset pin had fallen (finding R6). The outcome of each
reset at the ports is given in *Interface of rrm*, section Resets.

Register access across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The handshake must survive a reset on either side. The bridge raises a new
request only when its synchronized acknowledge is low, and the core drops an
access that it has not yet performed if the synchronized request falls
first. A request that the master holds through a configuration reset is
then performed again, and every register write must be safe to repeat. For
table writes, the loader keeps the last index written for each view and
axis, with its offset and code, so that writing the same index again gives
the same entry. The first plan's loader was not safe to repeat, and a
repeated write shifted the rest of the view (finding R7).

Two further rules close the remaining cases.

The bridge's captured address, write data and write flag have no reset.
They are loaded only at the ``cfg_clk`` edge at which the bridge starts a
new request, and never while the configuration reset is asserted. A
configuration reset lowers the bridge's request, but the core's synchronizer
still shows it for up to two more ``core_clk`` edges, and a table write that
has been waiting for primitives in flight may be performed in that window.
Because the held fields cannot change during the reset, the write performed
is always the one that the master asked for.

``core_rst_n`` also passes through a second ``rrm_reset_sync``, clocked by
``cfg_clk``. While its output is asserted, the bridge's acknowledge
synchronizer is held clear and no acknowledge from the core is accepted. The
bridge keeps its request raised meanwhile. Once the core leaves reset, it sees
the request as a new one and performs it. An access is therefore performed
again after a core reset, and it is never completed with read data that the
reset changed.

That output reaches the bridge an edge after the pin falls, but ``cfg_ack``
must not rise at all while ``core_rst_n`` is low, and must stay high through a
core reset once it has risen. ``cfg_ack`` is therefore the bridge's
acknowledge register ANDed with a gate, a kit asynchronous flop that this
synchronizer's mask clears while no acknowledge is set. Once cleared, the
gate stays low until the acknowledge that it held back has been dropped. An
acknowledge taken in the edges before the bridge sees the reset is then
never shown, the bridge drops it at the next edge and starts the request
again. While the gate is cleared, ``cfg_ack`` and the gate's own input
depend on the acknowledge register alone, so the clear changes nothing
between edges.

A master that lowers ``cfg_req`` before its acknowledge, as one does that
holds a request through a configuration reset and then sees its earlier
acknowledge, leaves the bridge with a request to the core that it no longer
wants. The bridge remembers that ``cfg_req`` fell while its request was up,
completes the access with the core, and takes that acknowledge without
raising ``cfg_ack``. The next request starts only once the synchronized
acknowledge is low, so each acknowledge answers its own request.

Table writes wait for primitives in flight as *Interface of rrm*, section
Rate tables, requires. The loader writes an entry only in a cycle where the
pipe reports that no primitive still has a table read to make and the input
register and buffer are empty.

Clock gating and modes
~~~~~~~~~~~~~~~~~~~~~~

Clock gates (``rrm_clock_gate`` around ICGx1) sit on every register group
with a natural enable: pipeline valids, the stage enables, the buffer and
output registers, and the register file. Their test enable is ``scan_en``.

There are two modes, ``func`` and ``shift``, and the test inputs select
them as *Interface of rrm*, section Test ports, describes. Our own script
stitches the chains after placement, each within its clock domain and
balanced by length. The reset synchronizers are not scanned.

Floorplan
---------

The outline is a 4:1 rectangle with its long edges north and south, fixed at
RTL freeze. Its core is sized for 54% utilization, counted as synthesized
standard-cell area with scan flops plus macro area, over core area.

Before synthesis we estimated 50,000 placed cells at about 0.2 um2 each
(10,000 um2) plus 2,897 um2 of macros (the macro table below), which at 54%
and 4:1 asked for a core of about 309 by 77 um. The trial synthesis
replaced that estimate, and the outline was set from the frozen RTL's
synthesis by the same arithmetic.

The RTL is frozen at commit b820a87. Its synthesis gives 50,916 cells, with
7,389.4 um2 of cells (scan flops counted) and 2,897.0 um2 of macros, so 54%
needs a core of 19,049 um2. Integration reserves the die's outline, so the
die itself is 4:1. The core is 282.960 by 66.960 um (248 rows, a height of
31 steps of 2.16 um so that macros flush with either edge keep their pins
on the M4 tracks). Margins of 2.16 um north and south and 1.08 um east and
west make the die 285.120 by 71.280 um, exactly 4:1 and 20,323 um2, and the
core starts at 54.3%. A core 32 steps high would have needed a die below
4:1 or a starting utilization near 51%. That outline is fixed in the flow's
settings. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit.

.. note::

   The measured cell count, area and outline are in the results table of
   the README and in the run records under ``runs/``.

Each edge keeps its wide values in its own column, and only narrow signals
cross between columns: the table data (two 34-bit entries), the stage
enable, and 32 sign and zero bits from each column to the merge. The
floorplan script places pins and macros from the data flow. The north pins
follow the bit order of ``prim_data``, so each field group lies above its
column. Each 128x64 bank is centred under its own 64-bit slice, the two
tables stand west of bank 1, whose slice holds the walker's fields, and the
output banks are centred on the middle of the core, clear of the tables.
The logic is placed without fences. Each column's logic starts under its
pins in the north half and moves east toward the merge in the south half,
so neighbouring columns overlap.

The table gives the regions of the built block from west to east, in um
from the die's west edge (the core runs from x = 1.08 to 284.04). The macro
positions are as built. The macros of the north row end at the core's north
edge (y = 69.12), and the output banks start at its south edge (y = 2.16).
The logic spans are where placement put each unit's registers, rounded to
5 um.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Contents
   * - West end
     - 1 to 40
     - ``cfg_bridge`` and ``cfg_regs`` at the west pins, ``table_loader``
       with the flags of nonzero tiles, and the walker's control below
       bank 0
   * - Edge 0 column
     - 35 to 150
     - Bank 0 (29.3 to 46.0) with its write registers, the prefetch
       registers and first ``rederive`` stages of edge 0 around the column
       table (66.3 to 75.2) and the row table (83.3 to 92.2), then the last
       ``rederive`` stages and ``stamp_eval`` of edge 0 in the south half
       from about 95 to 150
   * - Middle
     - 80 to 175
     - Bank 1 (100.2 to 116.9), and in the south half the stamp stepping
       with the stage enable, ``stamp_merge``, and the output and skid
       registers between the low output bank (102.0 to 110.4) and the high
       one (174.7 to 183.1)
   * - Edge 1 column
     - 125 to 235
     - Bank 2 (170.6 to 187.3), the prefetch registers and ``rederive`` of
       edge 1 from about 125 to 215, and its ``stamp_eval`` in the south
       half from about 185 to 235
   * - Edge 2 column
     - 190 to 284
     - Bank 3 (239.1 to 255.8), the prefetch registers and ``rederive`` of
       edge 2, and its ``stamp_eval`` in the south half from about 235 to
       284

Pin plan
~~~~~~~~

Pins on the north and south edges are on M5 and those on the west and east
edges on M4, both at the kit's track pitch of 0.048 um. We keep at least
one free track between pins, which is 0.096 um a pin. The bit layout of
``prim_data`` places the walker's fields between edge 0 and edge 1, which
puts each field above the column that uses it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Placed (um along the edge from the die's lower-left corner)
   * - North
     - ``prim_data[70:0]`` (edge 0)
     - 71
     - Over the edge 0 column, 4.0 to 78.9
   * - North
     - ``prim_data[113:71]`` (walker's fields), ``prim_valid``,
       ``prim_ready``, ``core_clk``, ``core_rst_n``
     - 47
     - Over the middle, 80.0 to 129.2
   * - North
     - ``prim_data[184:114]`` (edge 1)
     - 71
     - Over the edge 1 column, 130.2 to 205.2
   * - North
     - ``prim_data[255:185]`` (edge 2)
     - 71
     - Over the edge 2 column, 206.2 to 281.1
   * - South
     - ``stamp_valid``, ``stamp_ready``, ``stamp_data``
     - 66
     - Centred on the output registers, 111.4 to 173.8
   * - West
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_write``,
       ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - 85
     - Along the whole edge, 4.0 to 67.3
   * - East
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 34
     - Along the whole edge, 4.0 to 67.3

The room on each edge of the die is ample.

.. list-table::
   :header-rows: 1

   * - Edge
     - Length (um)
     - Pins that fit at 0.096 um
     - Pins
     - Used
   * - North
     - 285.1
     - 2,970
     - 260
     - 9%
   * - South
     - 285.1
     - 2,970
     - 66
     - 2%
   * - West
     - 71.3
     - 742
     - 85
     - 11%
   * - East
     - 71.3
     - 742
     - 34
     - 5%

Each 71-bit edge group would need only about 7 um. The flow spreads the
north pins evenly over the edge instead, from 4 um inside each corner and
1.056 or 1.104 um apart, so each 71-bit group spans about 75 um of the
edge. The exact pin positions are in *Integration notes for rrm*, section
Pins. Chain 0 holds the ``cfg_clk`` flops, and chains 1 to 15 share the
``core_clk`` flops equally. Each of those is a strip of the die from west
to east, stitched after global placement and walked band by band of rows
in a serpentine. The wire of chain 0 runs from the west end to the east
pins, which is harmless at the 10 ns shift period.

Macro plan
~~~~~~~~~~

The sizes come from the kit's LEF views. Every macro has its pins on the
left edge on M4 and obstructs M1 to M4 only. M5 straps can therefore cross
it.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Size (um)
     - Area (um2)
     - Place
   * - fakeram7_128x64
     - Primitive buffer, one 64-bit slice of ``prim_data`` each
     - 4
     - 16.72 x 21.6
     - 1,444.6
     - Flush with the north edge and centred under its own slice. Banks 0
       and 1 are mirrored (MY) and banks 2 and 3 are not (R0), so banks 0,
       2 and 3 face the walker's fields and bank 1 faces away from the
       tables
   * - fakeram7_256x34
     - Column and row tables
     - 2
     - 8.93 x 42.0
     - 750.1
     - Flush with the north edge west of bank 1, whose slice holds the
       walker's fields, the row table (R0) next to it and the column table
       (MY) beyond. The two face each other across a channel of 8.0 um
   * - fakeram7_256x32
     - Output FIFO, 32 bits of each record
     - 2
     - 8.36 x 42.0
     - 702.2
     - Flush with the south edge, centred on the core's middle (x =
       142.56) and 64.4 um apart, facing each other (low bank MY, high bank
       R0) across the output and skid registers under the ``stamp_`` pins
   * - Total
     -
     - 8
     -
     - 2,897.0
     -

A macro is mirrored where that turns its pin edge toward its logic. The
tables and the output banks are both 42 um tall, and 42 + 42 is more than
the 66.96 um core height, so they must not share an x range. The output
banks therefore start east of the row table, the low bank 9.8 um east of
it. A 128x64 bank at the north (21.6 um) and an output bank at the south
can share an x range, as bank 1 and the low bank do and bank 2 and the high
bank. They leave 3.36 um between them, or 1.36 um outside the halos.

Every macro has a 1 um halo. The SRAM inputs need about 50 ps of hold at
every corner, so each pin edge also gets room for about five hold buffers an
input. For a 128x64 bank that is 73 inputs and about 365 BUFx2 cells, some
27 um2, which needs a strip of 2.5 um along its 21.6 um pin edge at half
density. The channel on every pin side is at least 6 um wide, because it
also holds the registers next to the pins.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only power. The grid is planned as
follows:

* M1 and M2 rails along every row, 0.018 um wide
* M5 straps 0.12 um wide, a VDD and VSS pair every 5.4 um, running over the
  macros as well, where they land on the macros' horizontal M4 supply pins
* M6 straps 0.288 um wide, a horizontal pair every 5.4 um
* M7 straps 0.544 um wide, a vertical pair every 9.6 um
* M8 straps 1.6 um wide, a horizontal pair every 19.44 um, the first about
  2 um above the south core edge
* M9 straps 1.6 um wide, a vertical pair every 19.2 um from the south
  edge of the die to the north edge, which are the block's VDD and VSS pins
  over their whole length

Each via joins two adjacent strap layers. The first grid went from M5 to M8
through stacked vias, and on a trial block those left M6 pads wider than the
deck allows and V7 cuts too close to the ends of their M7 pads. The M5
straps take about 5% of the M5 tracks, the M6 straps about 11% of M6 and the
M7 straps about 11% of M7.

The limit is 3% static drop on each rail at the workload's power, with
1.5 mW added for each SRAM macro. The drop is judged at the typical corner,
so the budget is 21 mV of 0.7 V on each of VDD and VSS. We assume 30 mW for
the standard cells, above a rough count of clock and data switching, plus
8 x 1.5 = 12 mW for the macros. That is 42 mW, or 60 mA in each rail. Spread
over the 20,950 um2 of the estimated core outside the macros, the cells
draw about 2 uA/um2, and we take twice that for the dense multiplier
columns. A macro draws 2.1 mA.

The estimates below use sheet resistances of about 0.46 ohm a square on M5
and 0.34 on M8, 6 to 17 ohm for a single via cut, and about ten cuts a level
in the stacks from M5 to M8. Each figure is the worst point of its part of
the path from an M9 pin down to a cell or to a macro's M4 pins.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Budget (mV)
     - Estimate, cells (mV)
     - Estimate, over a macro (mV)
   * - M8 straps and V8 below the M9 pins
     - 5
     - 0.4
     - 1.5
   * - Stacks from M8 down to M5
     - 5
     - 0.6
     - 1.0
   * - Along the M5 straps
     - 6
     - 1.0
     - 1.6
   * - M1 and M2 rails with their stacks to M5, or the V4 cuts to the macro
       pins
     - 5
     - 0.8
     - 0.3
   * - Total
     - 21 (3%)
     - 2.8 (0.4%)
     - 4.4 (0.6%)

The estimate was made for a grid that fed the M5 straps from M8 alone, and
there the M5 runs between M8 pairs took the largest share. The M6 straps now
feed every M5 strap each 5.4 um, which only shortens those runs, so the
table is an upper bound for the cells. The real figure comes from the
sign-off analysis on the routed block, with each M9 strap fed only at its
north and south ends, where the GPU's mesh joins it. The straps reach the
die's edges because the abstract blocks M9 over the rest of the outline, so
the mesh can join them only by abutment.

The power for that analysis is the average over the testbench's sustained
stream (from ``busy_from_ns`` to ``busy_to_ns`` of its workload run, about
4.5 us), not over the whole run, most of which loads the tables with the
core's gates shut. Over that window the routed block of release 1.1
draws 68.98 mW, of which 32.27 mW in the standard cells and 36.71 mW in the
SRAMs (Liberty plus the 1.5 mW a macro, an estimate), and the static drop
is 18.4 mV (2.63%) on ``VSS`` and 17.6 mV (2.52%) on ``VDD`` (build e5, run
record *Release 1.1*; release 1.0.1 drew 70.36 mW and dropped 19.6 mV on
``VSS``). The power is 1.6 times the 42 mW assumed above, since the cells
draw 8% more and the SRAMs three times more, and the drop is 4.2 times the
estimate over a macro. It leaves 2.6 mV of the 21 mV on ``VSS`` and 3.4 mV
on ``VDD``. The engine's and the chip's grids must therefore fit within
0.37% of the supply on ``VSS`` and 0.48% on ``VDD``, or the block's share
must be set lower by a denser grid in a later release.

Clock plan
----------

``core_clk`` enters at the middle of the north edge and clocks about 6,900
registers, of which all but about 100 sit behind one of 59 clock gates. A
gate of the RTL can drive up to 360 registers spread over 245 um of the
strip. The first pass put each gate near the root and built a subtree
behind it, so two registers shared only the port, and the 5% derates then
weighed on 0.3 to 0.4 ns of separate tree. Its gated groups were then padded
with buffers until each reached the latest group, which left the port
registers up to 54 ps from their mean and the clock skew at 81 ps at SS.

The tree is now built the other way round, as a trunk that stays common down
to the gates:

* Each gate's registers are cut into clusters of nearly equal count by
  halving the longer side, as often as it takes to hold every cluster to 16
  registers and a half-perimeter of 40 um. Each cluster gets its own copy of
  the gate (``ICGx2`` in LVT to start with) at its centre, with the enable
  and the test enable of the original. On the final placement that adds
  495 copies to the 59 gates of the RTL, each driving its cluster directly
  over a few microns.
* The tree builder builds only the nets of the two clock ports, from the pin
  to the gates and to the few registers without one, with 12x and 16x LVT
  buffers, routed on M4 to M7 and estimated with M5's resistance of 19
  ohm/um (the kit's estimate of 51 ohm/um made the tree deeper than it
  needed). The builder treats the gates as macros and by default hangs 16
  of them over 30 um on one leaf buffer, and those leaf nets alone spread
  the gates' arrivals by 50 ps. A leaf buffer now takes at most 8 gates
  within 20 um.
* Every leaf group, a gate's cluster or the registers on one leaf net, is
  balanced to one target arrival, the upper quartile of the group means. A
  gate's delay follows its cluster's load (29 ps for a few registers, 68 ps
  for 24 on ``ICGx2``), so a group is first mended by resizing its gate
  between ``ICGx1`` and ``ICGx5`` for three rounds. The clock pin of every
  size loads the trunk with the same 2.1 fF, so resizing never moves a
  neighbour. A group still late then is split in two, each half on its own
  gate, and the halves are resized for two more rounds. On the final
  placement 128 groups of ``core_clk`` and one of ``cfg_clk`` were split,
  which brings the gates to 683. A group still early after that, or one
  without a gate, gets a delay buffer in front of its gate (``BUFx4f`` in
  LVT) or of its registers (``BUFx6f`` in LVT) per round. Release 1.0
  used the trunk's 12x buffer there; the smaller ones give less delay
  each but draw less. Release 1.1 has 321 of them against 239, and its
  clock network draws 1.0 mW less (run record *Power recovery at the
  sustained workload*, attempts 2 and 5).
* From release 2.0 the delay in front of an early group is a delay element
  chosen by the delay that it adds (``flow/clock_balance.tcl``): a 2x
  buffer or one of the kit's HB delay cells in LVT or RVT in front of a
  gate, from about 28 to 89 ps at SS, or a 6x buffer in front of a group
  of registers. The shortest element gives about 28 ps, so a 2x buffer in
  front of every group more than 6 ps early, as before, left groups up to
  20 ps late; each element now brings its group nearest the target
  without taking it more than a cap past it, and one already there is
  resized or taken out by the same rule. The cap is 10 ps, or the lateness
  of the latest group that nothing mends, up to 25 ps: early groups may
  then end anywhere below that group, since the register skew runs from it
  to the earliest. Late groups have their gates sized up. The rounds run
  on a legal placement, three more follow the timing repair after the
  tree, and the ECO balances again on extracted parasitics. Release 2.0's
  register skew is 44.2 ps at SS against the limit of 45.5 (run record
  *Release 2.0*).
* Hold repair after the tree, and at global route and in the ECO, may use
  the kit's HB delay cells, which the rest of the flow keeps out. Release
  1.1 has 2,316 hold cells, 1,936 of them ``HB4xp67`` in RVT, against
  3,138 hold buffers in release 1.0.1.
* The SRAM clock pins are taken off before the tree is built and hung on the
  trunk afterwards, each through a buffer beside its pin, on the leaf net
  that brings it within 10 ps of the registers' mean. Otherwise the builder
  gives the macros a tree of their own with a different arrival, which
  costs hold buffers on every SRAM input.
* The ECO times the nets that it changes on placement estimates until they
  are routed, and on release 2.1's first layout a delay element that it
  added in front of the pair tracker's ten flops, read as early there,
  arrived 16 ps after every other group once routed. The same layout left
  one trunk buffer driving the core reset synchronizer over 60 um, with
  62.3 ps of slew at TT. From release 2.1.1 a clock ECO stage follows
  (``flow/clock_eco.tcl``). It works on the routed design with the
  extracted parasitics of every net that it leaves alone, and judges
  register clock pin slew at TT, where sign-off does, to 54 ps, and the
  flops' skew at SS to 40 ps. A driver over the slew limit is sized up. A
  trunk buffer with no larger size gets a twin on its own input net among
  the pins over the limit, and a gate at its largest size gets a twin with
  its enables for the far half of its registers. For the skew, elements in
  front of groups later than the latest group without one are made faster
  or taken out, and groups more than 40 ps earlier are slowed by a smaller
  or RVT gate first, by a new element only where that cannot reach. Each
  round is routed and extracted before it is judged.

The budgets at the ports count from the mean clock arrival at the port
registers, and with every register one gate below a common trunk the port
registers along both long edges stay within the skew limit of that mean.
On the first pass's placement the trunk and the balancing gave an estimated
insertion of about 310 ps at SS against the first pass's 421 ps, and the
final layout of release 1.1 measures 311.9 ps (308.8 ps in 1.0.1), with a
register skew of 41.3 ps at SS against the limit of 45.5.

``cfg_clk`` enters at the west edge and stays at the west end. It clocks
only the bridge (its captured fields, its request and acknowledge flops, its
synchronizers and the read data), and chain 0 in ``shift``. All of these lie
within about 10 um of the west edge, next to the register port's pins, and
its tree is a few buffers, built the same way.

Vt plan
-------

The first closure may use any Vt, and we expect it to use SLVT on the
multiplier columns, the table read into re-derivation, the walker's
next-tile loop and the stage enables. A recovery stage, run as a script on the
routed block, then swaps cells by slack until SLVT is at most 28% and RVT at
least 30% of cells, with LVT for the rest. The RVT share comes from cells
with large slack: the register port, the counters, buffer and FIFO control,
scan logic, and the hold buffers, which are RVT from the start. Leakage at
TT is recorded before and after the recovery, and sign-off runs at the final
mix.

Spare cells
-----------

From release 2.0 the base layers hold spare cells, so that a late change
can be made in metal alone. ``flow/spares.tcl`` places them after the rough
global placement, before the scan chains are stitched, so the spare flops
join the chains, and the later placement, repair and tree see them as
fixed cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Why
   * - Count
     - 64 clusters of 14 cells, 896 cells in all (about 1.4% of the placed
       cells), 116.6 um2
     - 1 to 2% of the cells, as is usual for a block of this size
   * - Gates in a cluster
     - 2 ``INVx1``, ``BUFx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, ``AOI21x1``,
       ``OAI21x1``, ``AO22x1``, ``XOR2x1``, all RVT
     - what a change to a pipeline flag or a select needs: inversion,
       AND and OR in either sense, an and-or for a multiplexer (the kit has
       no MUX2, so a multiplexer is the AO22 with an inverter on its
       select) and a compare bit. The smallest drive whose pins are full
       width, since the cells in ``*xp*`` are kept out of the flow; RVT for
       the least leakage
   * - Tie
     - one ``TIELOx1`` a cluster drives every gate input and flop D pin
     - a floating input leaks and switches; one tie a cluster keeps the
       cluster's inputs on one net that a change cuts pin by pin
   * - Flops in a cluster
     - 2 ``SDFHx1`` RVT, SE on ``scan_en``, in the scan chains
     - 128 spare flops at about 2 uW each with their clock cells stay
       within the spares' allowance of 0.3 mW of standard-cell power
       (release 2.0's bar of 32.9 mW is release 1.2's 32.6 mW plus 0.3 mW)
   * - Flop clock
     - one HB delay cell a cluster, ``spare_clock_<n>``, from a net of the
       register tree in front of clock gates, behind no clock gate, sized
       so that the pair's clock arrives with the gated registers'
     - a spare flop must serve a register of any stage through a spare
       multiplexer, so its clock runs free and is balanced like the rest.
       A delay cell draws a fraction of a buffer chain's power
   * - Grid
     - the core in 12 by 4 bins of 23.6 by 16.7 um; each bin with at least
       30% free room gets one cluster, and the other clusters go to the
       bins in proportion to the cell area of the rough placement there
     - every part of the logic has spares within about one bin, and dense
       logic, where changes land, has more
   * - Place in a bin
     - a bin's clusters side by side across it, at the height of its cells'
       centre of area, each on two stacked rows at the nearest free sites
     - close to the logic, on legal sites that later placement leaves alone
   * - Keep-out
     - no spare in a macro's halo or in the channel on a macro's pin side,
       which holds the hold buffers on its inputs; two sites between cells
     - the SRAM inputs need that room for hold repair, and detailed
       placement pads every cell by a site on each side
   * - Status
     - gates, ties and tie nets fixed and ``dont_touch``; flops fixed but
       not ``dont_touch``
     - repair must not size or remove a spare gate; the tree builder must
       reach the flops' clock pins

Change 2 in metal alone
-----------------------

Release 2.0.1 adds ``CTRL.SKIP_EMPTY`` (*Interface of rrm*, section Empty
records) to release 2.0's routed layout, using only its spare cells and
new wiring. Release 2.0's RTL, flow and database stay as they are, and the
change is built under ``build/eco2`` from the files in ``eco/eco2/``, at
the release's commit, 45e54fe. From release 2.1 the RTL holds the change
and the layout is closed again from synthesis, so those files are no longer
part of the build.

We write the change as an RTL patch first, in the shapes that the spare
kinds can take, and let the frozen synthesis script map the patched copy.
Comparing the two synthesized netlists register by register then names the
input logic to rebuild: two new registers (the bit and the
first-after-reset flag) and two changed ones (``record_valid`` and bit 1 of
the register port's read data). ``eco/eco2/patch.tcl`` maps that logic by
hand onto free spares and proves each new cone equal to the resynthesized
one by SAT before anything is routed.

.. list-table::
   :header-rows: 1

   * - Step
     - Plan
     - Why
   * - Sources
     - taken from existing nets: the ``CTRL`` write decode that
       ``ACCEPT`` already uses, the read decode of ``CTRL``, the bit's data
       from the access register, the merge stage's mask and ``LAST`` inputs
       and its record clock gate's enable
     - release 2.0 already decodes ``CTRL``, so no compare is built from
       spares
   * - New registers
     - the two spare scan flops nearest the registers that they join
       (``ACCEPT`` and record bit 63), with the clear as a gate in front
       of D
     - no spare flop has a reset, and the spare flops are already clock
       tree sinks and scan flops, so the tree and the chains stay as they
       are
   * - Send decision
     - a tree of spare NOR2 and NAND2 gates over the bit, ``ACCEPT``, the
       first and last flags and the 16 mask bits, gating the old next
       state of ``record_valid`` in an AO22
     - the merge stage decides from the record that it forms, so the
       decision adds no cycle
   * - Spare choice
     - the nearest free spare of the kind to the mean place of its inputs'
       drivers and loads, with spares within 6 um of x = 147.5 um counted
       30 um farther away; a NOR2 may be an AOI21 and a NAND2 an OAI21
     - the channel between the output banks is where release 2.0's trial
       left its shorts
   * - Routing
     - the nets whose connections change are routed in a scratch design
       read from the patched DEF, in which every other net is special
       wiring, and their wiring is spliced into the patched database
     - a plain detailed route moves neighbours and clock trunks, and
       register skew at SS has 1.3 ps left
   * - Markers
     - the router's checker runs on the whole spliced layout; a marker on
       a changed net grows the held wire beside it in the scratch design,
       and the changed nets are routed again, up to four rounds
     - the scratch design lacks the clock nets' non-default rules and
       some of the held wiring's corner rules, so the full check judges
   * - Frozen
     - ports, pins, pin order, outline, placement, base layers, the clock
       tree, and every mask that no changed net reaches
     - the base layers are made; a change that needs a new cell is not a
       metal-only change

A hold miss may be fixed only with spare buffers and inverters. Release
2.0.1's ``make signoff`` built release 2.0 first, signed it off as
released, and then built and signed off the change.

Stamp size parameter
--------------------

``STAMP_SAMPLES`` is fixed at 16. The evaluator then tests one 4x4 stamp a
cycle and the link carries its record, which gives 16 x 1.1 GHz =
17.6 Gsamples/s. With 8 samples a stamp would take two cycles and the fill
rate would halve to 8.8 Gsamples/s. With 32 the evaluator would make two
records a cycle, which the one-record link cannot carry, and the rate would
not rise. The trial synthesis therefore corrects only the planned cell count
and the outline, and the design is neither padded nor cut to reach a size.
