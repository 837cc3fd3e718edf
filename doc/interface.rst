Interface of rrm
================

The ``rrm`` macro takes primitives from setup on the ``prim_`` link, walks
every screen tile that each primitive's bounding box touches, and sends one
64-bit coverage record to dispatch on the ``stamp_`` link for every 4x4 stamp
of physical pixels that it tests. Screen tiles are 32 pixels square and each
has its own rate, loaded by the driver through the ``cfg_`` register port.
This document gives everything that is visible at the ports and registers,
and is written so that a testbench can be built from it alone.

Clocks and ports
----------------

``core_clk`` runs at 1.1 GHz (909 ps). ``cfg_clk`` may run at any frequency
up to 200 MHz, and may stop between accesses. The two are asynchronous. Every port below is sampled or driven on the rising
edge of the clock given for it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``prim_valid``
     - in
     - 1
     - core_clk
     - A primitive is on ``prim_data``
   * - ``prim_ready``
     - out
     - 1
     - core_clk
     - The block takes a primitive at this edge if ``prim_valid`` is high
   * - ``prim_data``
     - in
     - 256
     - core_clk
     - Primitive record (see below)
   * - ``stamp_valid``
     - out
     - 1
     - core_clk
     - A record is on ``stamp_data``
   * - ``stamp_ready``
     - in
     - 1
     - core_clk
     - Dispatch takes the record at this edge if ``stamp_valid`` is high
   * - ``stamp_data``
     - out
     - 64
     - core_clk
     - Coverage record (see below)
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register port clock
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - Access request (four-phase)
   * - ``cfg_write``
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - cfg_clk
     - Byte address of a 32-bit register
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - Access done (four-phase)
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - Read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - by chain
     - Chain inputs (chain 0 on ``cfg_clk``, 1 to 15 on ``core_clk``)
   * - ``scan_out``
     - out
     - 16
     - by chain
     - Chain outputs, tied low in the RTL and driven after scan insertion

Both data links transfer a record at a rising ``core_clk`` edge where valid
and ready are both high. Once ``stamp_valid`` is high it stays high, and
``stamp_data`` stays unchanged, until a transfer. The only exception is a core
reset. ``stamp_data`` is all zero while ``stamp_valid`` is low. The block does
not depend on setup holding ``prim_valid`` or ``prim_data`` while
``prim_ready`` is low.

Primitive record
----------------

Setup describes each edge i of a triangle by the edge function
E_i(x, y) = A_i x + B_i y + C_i, where x and y are screen positions in pixels
and the inside of the triangle is where all three functions are positive.
Vertex positions are S12.4, so A and B (differences of two positions) have 4
fraction bits and C (a cross product) has 8. The fields are stored as two's
complement integers a = 16 A, b = 16 B and c = 256 C.

.. list-table::
   :header-rows: 1

   * - Bits of ``prim_data``
     - Field
     - Format
   * - 17:0
     - a of edge 0
     - signed, 18 bits
   * - 35:18
     - b of edge 0
     - signed, 18 bits
   * - 70:36
     - c of edge 0
     - signed, 35 bits
   * - 76:71
     - first tile column ``tx0``
     - unsigned, 6 bits
   * - 82:77
     - last tile column ``tx1``
     - unsigned, 6 bits
   * - 88:83
     - first tile row ``ty0``
     - unsigned, 6 bits
   * - 94:89
     - last tile row ``ty1``
     - unsigned, 6 bits
   * - 96:95
     - view ``w``
     - unsigned, 2 bits
   * - 113:97
     - primitive ID
     - unsigned, 17 bits
   * - 131:114, 149:132, 184:150
     - a, b, c of edge 1
     - as edge 0
   * - 202:185, 220:203, 255:221
     - a, b, c of edge 2
     - as edge 0

The walker's fields sit between edge 0 and edge 1, so that they enter near the
middle of the north edge. The bounding box is inclusive. A primitive with
``tx0 > tx1`` or ``ty0 > ty1`` gives no record.

Rate tables
-----------

Each of the four views has a column table and a row table of 64 entries, one
for each 32-pixel tile. An entry holds the rate code k (unsigned 3.5 scale
s = k/32, so the tile is exactly k physical pixels wide or tall), the tile's
screen origin (32 times its index) and its physical offset, which is the sum
of the codes of the tiles before it in the same view and axis. A tile whose
column code or row code is 0 has no physical pixels and gives no record.

The driver writes a table one entry at a time through ``COL_ENTRY`` or
``ROW_ENTRY`` (see the register map), with the view, the tile index and the
code. The block computes the offsets as the entries arrive, so the entries of
one view and axis must be written in order from index 0. For each view and
axis the loader keeps the last index L that it wrote, with that entry's
offset and code. A write of index i is handled as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Offset written
     - Effect
   * - i = 0
     - 0
     - Entry written, L becomes 0
   * - i = L + 1
     - offset(L) + code(L)
     - Entry written, L becomes i
   * - i = L
     - offset(L)
     - Entry written again with the new code, L unchanged
   * - anything else, or i > 0 with no L since reset
     - none
     - Write ignored, ``STATUS.ORDER_ERROR`` set

Writing the same index with the same code twice in a row therefore leaves the
table unchanged. Writing index 0 again restarts the sequence, and the entries
after it keep their old codes and offsets until they are written again. A
tile that has not been written since the last core reset counts as code 0,
whatever its SRAM word holds.
The largest offset is 63 x 255 = 16065, which fits the 14-bit physical
coordinate of a record.

A table write waits in the block until every primitive accepted before it has
had all its table entries read, and ``prim_ready`` is low while it waits. A
primitive accepted before ``cfg_req`` rises for a table write uses the old
entries and one accepted after ``cfg_ack`` rises the new ones. Of those
accepted in between, all that use the old entries come before all that use
the new. Note that a write issued while dispatch is stalled can wait until
dispatch takes records again.

Rasterization
-------------

Take a primitive of view w, and let kx(t), ox(t) = 32 t and px(t) be the code,
origin and offset of column tile t, and ky, oy, py those of row tiles. The
centre of physical pixel u (0 <= u < kx) of column tile t lies at screen
x = ox + (u + 1/2) 32 / kx, and the same holds for rows. Multiplying the edge
function by the positive number 256 kx ky gives an exact integer with the same
sign and the same zeros:

E_int(u, v) = T kx ky + 256 (2u + 1) a ky + 256 (2v + 1) b kx,
with T = 16 a ox + 16 b oy + c.

T fits in 36 bits and E_int in 53 bits, both signed. No product is rounded.

A sample (u, v) of a tile is covered when, for each of the three edges,
E_int > 0, or E_int = 0 and the edge owns its boundary. An edge owns its
boundary when a > 0, or when a = 0 and b > 0 (the top-left rule, with y
growing downward). A sample with u >= kx or v >= ky lies outside the tile and
is never covered.

The walk visits tiles in raster order, rows from ``ty0`` to ``ty1`` and
within a row columns from ``tx0`` to ``tx1``, and skips every tile with
kx = 0 or ky = 0. Within a tile it visits stamps in raster order: stamp row
sv from 0 to ceil(ky/4) - 1 and within it stamp column su from 0 to
ceil(kx/4) - 1. Each stamp covers samples u = 4 su + i and v = 4 sv + j for
i, j from 0 to 3. Every stamp visited forms one record, whether or not any
sample is covered, and every record formed is sent unless ``CTRL.SKIP_EMPTY``
drops it (see Empty records). Records leave in this order, and primitives in
the order in which they were accepted.

Coverage record
---------------

.. list-table::
   :header-rows: 1

   * - Bits of ``stamp_data``
     - Field
   * - 15:0
     - Mask, bit 4 j + i for sample (4 su + i, 4 sv + j)
   * - 29:16
     - Physical x of the stamp, px(t) + 4 su
   * - 43:30
     - Physical y of the stamp, py(t) + 4 sv
   * - 45:44
     - View
   * - 62:46
     - Primitive ID
   * - 63
     - ``LAST``, 1 on the last record of a primitive (release 1.2 on)

Bit 63 and ``CTRL`` bit 1 (see Empty records) depend on the release.
Everything else in this document holds for every release.

.. list-table::
   :header-rows: 1

   * - Release
     - Bit 63 of ``stamp_data``
   * - 1.0.1 and 1.1
     - Always 0
   * - 1.2, 2.0 and 2.0.1
     - ``LAST``

``LAST`` is 1 on the last record of each primitive and 0 on every other
record. The last record is the last stamp, in the raster order above, of the
last tile that the walk visits. That tile lies at the last column with
kx > 0 and the last row with ky > 0 inside the bounding box, so a box whose
last columns or rows have code 0 gives ``LAST`` in an earlier tile. A
primitive of a single record has ``LAST`` on that record. Like the rest of
``stamp_data``, the bit is 0 while ``stamp_valid`` is low.

For example, let view 2 have column codes 8, 8, 0, 0 and row codes 8, 8, 0
for tiles 0 to 3, and take a primitive whose box runs over columns 0 to 3
and rows 0 to 2. The walk visits columns 0 and 1 of rows 0 and 1, four tiles
of 2 x 2 stamps each, and the primitive gives 16 records. The last tile
visited is column 1 of row 1, and ``LAST`` is set on its stamp (su, sv) =
(1, 1), the 16th record, at physical x = 8 + 4 = 12 and y = 12.

A primitive that gives no record, because every tile in its box has a
column or row code of 0 or because ``tx0 > tx1`` or ``ty0 > ty1``, gives
no ``LAST`` either. The record after a ``LAST`` is therefore the first
record of the next primitive that gives any. A core reset can also end a
primitive without ``LAST`` (see Resets).

Empty records
-------------

From release 2.0.1 the driver can set ``SKIP_EMPTY`` (``CTRL`` bit 1) to
spare dispatch the records whose mask (bits 15:0) is 0. While it is set, a record of mask 0 is
dropped, unless it is the first or the last record of its primitive. The
first record is the one of the first stamp of the first tile that the walk
visits, and the last is the one that carries ``LAST``. Both are sent whatever
their masks, so the latency bound holds and dispatch still sees the end of
every primitive that gives a record. Records with a nonzero mask are always
sent, and the records that are sent keep their order and their contents.

.. list-table::
   :header-rows: 1

   * - Release
     - ``CTRL`` bit 1
   * - 1.0.1, 1.1, 1.2 and 2.0
     - Reads 0, ignored on write
   * - 2.0.1
     - ``SKIP_EMPTY``, read and write, reset 0

For example, take view 0 with code 8 on both axes, so tile 0 holds 2 x 2
stamps, and a primitive with the box of tile 0 alone that covers only the
samples (4, 1) to (7, 1). Its four records are these.

.. list-table::
   :header-rows: 1

   * - Record
     - Stamp (su, sv)
     - x, y
     - Mask
     - ``LAST``
     - Sent with ``SKIP_EMPTY`` at 0
     - Sent with ``SKIP_EMPTY`` at 1
   * - 1
     - (0, 0)
     - 0, 0
     - 0x0000
     - 0
     - yes
     - yes, the first record
   * - 2
     - (1, 0)
     - 4, 0
     - 0x00F0
     - 0
     - yes
     - yes
   * - 3
     - (0, 1)
     - 0, 4
     - 0x0000
     - 0
     - yes
     - no
   * - 4
     - (1, 1)
     - 4, 4
     - 0x0000
     - 1
     - yes
     - yes, the last record

A primitive that covers no sample sends one record if the walk visits one
stamp, since that record is both first and last, and two records otherwise.
So a primitive of one code-4 tile that covers nothing sends its one record,
with mask 0 and ``LAST``. One of a code-32 tile (8 x 8 stamps) that covers
nothing sends the records at (su, sv) = (0, 0) and (7, 7), the second with
``LAST``, and drops the 62 between them. The same holds for a box of many
tiles, whose first record is in the first tile visited and whose last is in
the last. A primitive that gives no record at all, as in the previous
section, sends none with the bit at either value.

The block decides whether a record is sent as it forms it, and a dropped
record is never held for the link. With ``stamp_ready`` high, each record
that is sent leaves in the same cycle as it would with ``SKIP_EMPTY`` clear, so a dropped record leaves an idle cycle on the link
and never delays a later record. ``STAMP_COUNT`` counts the records sent
and not the dropped ones. ``STATUS.IDLE`` keeps its meaning. Since the last
record is always sent, a primitive that gives records keeps ``IDLE`` clear
until dispatch takes its ``LAST`` record, with the bit at either value.

A write that changes ``SKIP_EMPTY`` while records flow is specified at the
ports, taking the records that the walk forms, in order:

- Every record sent before ``cfg_req`` rises for the write follows the old
  value, and so does every record dropped between two of them.
- Every record of a primitive accepted after ``cfg_ack`` rises for the write
  follows the new value.
- Any other record follows one value or the other, each record on its own.

With several writes, each record follows a value that the bit held at some
time between the edge that accepted its primitive and the edge that sends
the record, each write taking effect at some time between its ``cfg_req``
and its ``cfg_ack`` rising.

The third case exists because each record is decided as it is formed, and up
to 259 decided records can wait in the block while dispatch stalls. Only a
record of mask 0 that is neither first nor last can differ between the two
values, so the records sent keep their order in every case, and each
primitive still sends its first and its last record.

To change the bit cleanly while traffic flows, the driver uses this sequence:

#. Write ``CTRL`` with ``ACCEPT`` clear and ``SKIP_EMPTY`` at its old value.
#. Read ``STATUS`` until ``IDLE`` is set.
#. Write ``CTRL`` with ``ACCEPT`` clear and ``SKIP_EMPTY`` at its new value.
#. Write ``CTRL`` with ``ACCEPT`` set and ``SKIP_EMPTY`` at its new value.

Every record before the switch then follows the old value and every record
after it the new one. Note that step 1 must keep the old value, because
writing 0 to the whole of ``CTRL`` also clears ``SKIP_EMPTY`` while the block
still holds records.

Throughput and latency
----------------------

With ``stamp_ready`` high and ``CTRL.SKIP_EMPTY`` clear, the block sends one
record every ``core_clk`` cycle for as long as it has primitives, with no
idle cycle between stamps, tiles or primitives. This holds for tiles of a single stamp (code 4 on both
axes) and for back-to-back single-tile primitives arriving one per cycle.
Skipped tiles of code 0 cost no cycle. A primitive that gives no record at
all may cost one cycle. At 16 samples a record, this is 17.6 Gsamples/s.
The first record of a primitive accepted while the block is busy is sent no
later than 18 cycles after its accepting edge or in the cycle after the
previous record, whichever is later, plus one cycle for each primitive
between the two that gives no record.

Latency is counted from the ``core_clk`` edge that accepts a primitive into an
idle block (every earlier record sent) to the first edge at which
``stamp_valid`` is high with that primitive's first record, with
``stamp_ready`` high throughout. It is at most 18 cycles for every primitive
that gives a record, including those whose first stamp is uncovered and those
whose bounding box starts with tiles of code 0, with ``CTRL.SKIP_EMPTY`` at
either value. Each primitive that gives no record and is still held when a
primitive is accepted may add one cycle to its latency.

With dispatch stalled, the block keeps accepting primitives until at least
128 primitives are in flight, and then lowers ``prim_ready``. It holds at least 256 records
before it stops rasterizing. When dispatch takes records again, no record is
lost, repeated or reordered.

The buffer's memories have one port, so accepting a primitive and reading one
ahead for the walker can meet in one cycle. Through a stall of fewer than 12
cycles (counted from the edge at which a record starts to wait on the link)
reading wins, so short stalls never cost the walker a cycle. From the 12th
cycle on, accepting wins, so that setup can fill the buffer to 128. The walker
can then run dry, and once dispatch resumes the link can idle, for at most
18 cycles in all, while the buffer reads ahead again. The full-rate rule above holds
from the first cycle at which the walker is fed again.

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``. The master raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` held stable.
The block performs the access in the core and raises ``cfg_ack``, with the
read data on ``cfg_rdata`` for a read. The master then lowers ``cfg_req`` and
the block lowers ``cfg_ack``. The master must keep the request fields stable
while ``cfg_req`` is high, and must not raise ``cfg_req`` again before
``cfg_ack`` is low. ``cfg_ack`` rises only while the request that it answers
is raised. ``cfg_rdata`` is zero whenever ``cfg_ack`` is low and after a
write. ``cfg_ack`` rises at the fourth rising edge of ``cfg_clk`` after
``cfg_req`` rises, or at the fourth or fifth for a table write. It rises
later only while a table write waits, while a reset holds the access, or
while the block completes a request that it repeated after a configuration
reset and that the master lowered before its acknowledge. A write has taken
effect in the core by the time ``cfg_ack`` rises.

Register map
------------

Addresses are byte addresses. Any address not listed reads as zero and
ignores writes, and is acknowledged like any other.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x52524D01
     - Block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ACCEPT``: ``prim_ready`` can rise only while it is 1.
       Bit 1 ``SKIP_EMPTY`` (release 2.0.1): while it is 1, records of mask 0
       are dropped, except the first and last of each primitive (see Empty
       records). Bits 31:2 read 0 and are ignored on write.
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0x1
     - Bit 0 ``IDLE`` (RO): no primitive or record is held anywhere in the block.
       Bit 1 ``ORDER_ERROR``: set by an ignored table write, cleared by
       writing 1 to it. A read returns ``STATUS`` as at some core cycle
       during the access, and ``IDLE`` sets one cycle after dispatch takes
       the last record.
   * - 0x000C
     - ``PRIM_COUNT``
     - RO
     - 0
     - Primitives accepted, modulo 2^32
   * - 0x0010
     - ``STAMP_COUNT``
     - RO
     - 0
     - Records sent, modulo 2^32. Records dropped by ``SKIP_EMPTY`` are not
       counted.
   * - 0x0020
     - ``COL_ENTRY``
     - RW
     - 0
     - Write: bits 7:0 code, 13:8 tile index, 17:16 view. Read: the last
       entry written to a column table, bits 7:0 code, 13:8 tile, 17:16 view,
       31:18 its offset, bits 15:14 read 0. Bits 15:14 and 31:18 are ignored
       on write. There is one such value for all four views, an ignored write leaves it
       unchanged, and a core reset clears it.
   * - 0x0024
     - ``ROW_ENTRY``
     - RW
     - 0
     - As ``COL_ENTRY``, for the row tables

A counter read while traffic flows returns its value at some core cycle
during the access. Only its value in an idle block is exact.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The block's logic sees a reset from the second edge of its
own clock after the pin falls until the third edge after the pin rises. The
tables' SRAM contents survive both resets.

While ``core_rst_n`` is low, ``prim_ready`` and ``stamp_valid`` are low, from
the moment the pin falls and not from the next edge, so no primitive or
record is transferred. The core reset clears every held primitive and record,
``CTRL``, ``STATUS``, both counters, the loader's last indices and the values
that ``COL_ENTRY`` and ``ROW_ENTRY`` read, and marks
every tile as code 0. After a core reset the driver must therefore load the
tables again from index 0 and set ``CTRL.ACCEPT``. A register access does not
complete while the core is in reset. The request is held and is performed
once the core has left reset, and an access that the core had performed just
before the reset, but not yet acknowledged, is performed again. The register
port's own side keeps running.

A primitive is in flight from the edge that accepts it until dispatch takes
its last record. A core reset ends every primitive in flight without
``LAST``, because no further record of it is sent, even when its last record
was already waiting on the link.

While ``cfg_rst_n`` is low, ``cfg_ack`` and ``cfg_rdata`` are low from the
moment the pin falls, and the core keeps running with no effect on either
link. An access that the core has not yet performed when the request is
withdrawn by the reset is dropped, and one that it has performed stays done.
A request that the master still holds when the reset ends is performed again.
Because the master cannot tell these cases apart, every register write is
safe to repeat, table writes included (see the table above).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write while primitives are in flight
     - The write waits, with ``prim_ready`` low, until every earlier primitive
       has read its tables. A primitive accepted before ``cfg_req`` rises
       uses the old entries and one accepted after ``cfg_ack`` rises the new
       ones. Of those accepted in between, all that use the old entries come
       before all that use the new.
   * - ``CTRL`` write while primitives are in flight
     - ``ACCEPT`` takes effect at once. Clearing it stops new transfers but
       finishes every accepted primitive.
   * - ``SKIP_EMPTY`` changed while records flow
     - Records sent before ``cfg_req`` rises follow the old value, records of
       primitives accepted after ``cfg_ack`` rises the new one, and any other
       record either (see Empty records).
   * - Buffer full (128 primitives held) and ``prim_valid`` high
     - ``prim_ready`` is low until a primitive leaves the buffer.
   * - Buffer empty
     - A new primitive bypasses the buffer's memories, within the latency
       bound.
   * - Output FIFO full
     - The block stops rasterizing until dispatch takes records.
   * - ``STATUS`` W1C at the cycle an ignored table write sets ``ORDER_ERROR``
     - Cannot happen, since one access is in the core at a time.
   * - Counter read during traffic
     - Order free: the value of some cycle during the access.
   * - Access during a core reset
     - Held, then performed after the reset (see Resets).
   * - Request held through a configuration reset
     - Performed once or twice. Writes are idempotent.
   * - Core reset while ``cfg_ack`` is high
     - The access is complete and is not performed again. ``cfg_ack`` stays
       high until the master lowers ``cfg_req``.
   * - Core reset between a primitive's first and last record
     - The primitive ends without ``LAST`` (see Resets).
   * - Core reset with ``SKIP_EMPTY`` set
     - The bit is cleared with ``ACCEPT``. The first record formed after the
       reset is the first of its primitive.
   * - Core reset during a pending table write
     - The write is performed after the reset, on the cleared loader, so any
       index but 0 sets ``ORDER_ERROR``.

Test ports
----------

In functional mode ``scan_en`` and ``scan_mode`` are 0. In scan shift both are
1, both clocks run at 100 MHz, and each chain shifts from ``scan_in[n]`` to
``scan_out[n]``. ``scan_mode`` holds both synchronized resets inactive and
``scan_en`` opens every clock gate.
