Verification of rrm
===================

The top-level testbench ``rrm_tb`` (``tb/rrm_tb.sv``, with its reference in
``tb/rrm_tb_pkg.sv``) drives the block only at its ports and was written from
*Interface of rrm*, without reference to the RTL. It keeps its own model of
the rate tables, built by the loader's rules from the table writes it makes,
and rasterizes every primitive that the block accepts against the tables as
they stood at that edge, in exact 64-bit integer arithmetic with the top-left
rule, the tile mask and the walk order of the specification. Every record
that leaves the block is compared bit for bit and in order with that
prediction.

For the vector sets of the reference model in ``tests/cases`` the model's
records are the expectation. Before any traffic is sent, the bench also
rasterizes the case's primitives itself and compares its records with the
model's, so the two independent readings of the specification are checked
against each other on every case.

Stimulus
--------

``core_clk`` runs at the period given by ``+period_ns`` (0.909 ns) and
``cfg_clk`` at 5 ns, started 1.373 ns late so that the two clocks drift
through every phase. The register-port master makes the four-phase handshake
of the specification. It changes ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` only while ``cfg_req`` is low: it places a request's fields before
the ``cfg_clk`` edge at which it raises ``cfg_req``, and drives random
values on them from the first edge after it lowers ``cfg_req``, also when it
has held the request through a configuration reset. One case raises
``cfg_req`` 2.4 ns after a ``cfg_clk`` edge instead, which still meets the
block's setup at the next edge. Across a configuration reset the master
either withdraws its request or keeps holding it, as each test asks. The primitive
source offers a primitive whenever it has one and ``CTRL.ACCEPT`` is set, and
drives random data while ``prim_valid`` is low. While a table write is in
flight it holds back primitives of the written view, so that every accepted
primitive has one defined set of entries. The stamp sink drives
``stamp_ready`` high, low, in a periodic pattern of up to 32 cycles, or at
random with a given probability.

Checks in every run
-------------------

- Every record equals the next expected record, and none arrives unexpected.
- No transfer completes on either link while ``core_rst_n`` is low, and
  ``prim_ready`` and ``stamp_valid`` are low 1 ps after the pin falls.
- Once ``stamp_valid`` is high it stays high with ``stamp_data`` unchanged
  until a transfer, and ``stamp_data`` is zero while ``stamp_valid`` is low.
- ``cfg_rdata`` is zero whenever ``cfg_ack`` is low (at both clock edges) and
  after a write. ``cfg_ack`` is low 1 ps after ``cfg_rst_n`` falls, never
  rises without a request or while ``core_rst_n`` is low, and never falls
  while ``cfg_req`` is still high outside a configuration reset.
- At the end, with the block idle, ``STATUS``, ``PRIM_COUNT`` and
  ``STAMP_COUNT`` match the bench's counts since the last core reset.

A run prints ``BENCH PASS`` as its last line only when nothing failed and it
compared at least one record. Each failure prints ``BENCH FAIL`` with its
time and reason, and the run ends in ``$fatal``. A watchdog ends a run after
400 µs of simulated time. The random generator is seeded from ``+seed``
(default 1) and the test name, so every run repeats exactly.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 35 15

   * - Run
     - Drives
     - Checks
     - Covers
   * - workload
     - The model's ``fullrate`` case, then after a core reset its ``single``
       case (tiles of code 4, one stamp each, one primitive a cycle), with
       ``stamp_ready`` high
     - Records against the model. Prints each case's rate over its first to
       last record and ``FIGURE gsamples_per_s`` as the lower of the two
     - R2, R3, S3
   * - latency
     - Isolated primitives into an idle block: first stamp covered, first
       stamp empty, no coverage, leading code-0 columns, rows and both (20
       columns and 10 rows), the R1 triangle (48, 40), (56, 56), (40, 56) at
       code 32, codes 255 and 1, single stamps, extreme coefficients, and
       primitives with no record
     - Cycles from the accepting edge to the edge at which the first record
       transfers, at most 18 each. Prints ``FIGURE latency_cycles`` as the
       worst. Then the cases ``busy_latency`` and ``STATUS`` behind a
       primitive just taken (below)
     - R1
   * - reset_core
     - Core reset 0.3 ns after an edge while primitives are taken, and again
       with dispatch stalled and the output full, ``stamp_ready`` raised
       during the reset. An access and ``prim_valid`` in the first cycle
       after each. A write held through a core reset, table writes pending
       through one, and reads and writes swept across the core's perform
       point, and a read of ``ID`` on an idle port. A write held through a
       core reset and cut by a configuration reset as the core leaves its
       reset (48 steps). A core reset that cuts
       a tile of code 255, then streams of single-stamp primitives led by a
       few of two to four tiles, with ``stamp_ready`` high
     - The read of ``ID`` acknowledged at the fourth ``cfg_clk`` edge after
       ``cfg_req`` rises. No transfer during the reset. Registers at their
       reset values, no record and ``prim_ready`` low until ``ACCEPT`` is set
       again. A pending
       table write is performed on the cleared loader. Each swept access
       returns the value before the reset only if ``cfg_ack`` rose before it.
       A held write is performed, and a withdrawn one is performed or
       dropped, both seen in the sweep. The streams have no idle link cycle
       from the first record to the last
     - R5, R6, S2
   * - reset_cfg
     - Configuration reset while a table write waits with dispatch stalled,
       reads cut by a reset at 15 points with dispatch stalled, a reset while
       ``cfg_ack`` is high, table writes held through resets during traffic,
       a waiting write withdrawn or held, then a different write, and a
       waiting write cut at 40 points around the cycle at which the
       primitives ahead of it have read their tables, followed at once by a
       write to the other table. Then the case ``cfg_held_reset`` (below)
     - A read in the first cycle after each reset returns exact values. A
       withdrawn waiting write is never performed, a held write takes effect
       once, and the tables never take a mix of the two writes. Traffic over
       the written entries checks every offset. ``cfg_ack`` rises only
       while the request that it answers is raised
     - R6, R7, S1
   * - backpressure
     - ``stamp_ready`` patterns 1,1,1,0 (with single-stamp and with larger
       primitives), 1,0, 0,1,1,0,1, 0,0,1,0 then 1 seven times, 0, 1 eight
       times, random at 50%, 90% and 95%, and a stall that fills the output
       FIFO. Primitives are offered every cycle
     - Every cycle with ``stamp_ready`` high and a record due carries a
       record, that is 3 records in 4 cycles for 1,1,1,0. A record is due
       once setup has offered primitives for 20 cycles without a break, or
       its primitive has been in for 20 cycles
     - R4
   * - fill
     - Dispatch stalled with 16-record primitives, then with single-record
       primitives, then drained. Back-to-back single-stamp primitives at one
       a cycle, and single-tile primitives of four stamps
     - At least 128 primitives taken before ``prim_ready`` first falls, at
       least 256 + 128 single-record primitives taken, ``STATUS.IDLE`` clear
       while they are held, nothing lost or reordered, no refused offer and
       no idle ready cycle at one primitive a cycle
     - R3
   * - tables
     - The register map at reset, writes to read-only and unmapped addresses
       (including unaligned ones), the loader's order rules, offsets up to
       16065, table writes during traffic with dispatch stalled, a write
       behind only two primitives, and clearing ``ACCEPT`` in traffic
     - Every register value and readback offset. ``ORDER_ERROR`` set by
       ignored writes and cleared only by writing 1. ``prim_ready`` low while
       a table write waits, earlier primitives on the old entries and later
       ones on the new. ``prim_ready`` low once ``ACCEPT`` is clear, with
       every accepted primitive finished
     - R7
   * - extreme
     - The model's ``extreme`` case with ``stamp_ready`` high
     - Records against the model
     -
   * - random
     - The model's ``random`` case with ``stamp_ready`` high 85% of cycles
       and gaps in ``prim_valid``
     - Records against the model
     -
   * - mixed
     - Random tables for four views, random triangles and coefficients,
       every ``stamp_ready`` mode, table rewrites and ``ACCEPT`` changes in
       traffic. Run with seeds 1 and 2
     - Records against the bench's reference
     -

Running the bench
-----------------

``signoff run signoff/rrm.toml --only design,bench`` builds the bench with
Verilator and runs all twelve runs (about 4 s of simulation together). Its
log folder keeps the Verilator command line and one command file per run,
from which a single run can be repeated. A run is chosen with
``+test=NAME``, and ``+seed=N`` and ``+watchdog_ns=T`` change the seed and
the watchdog. The cases that end two of the runs (below) can also be run
alone, with ``+test=cfg_held_reset`` and ``+test=busy_latency``.

The late request is raised by a process of its own in module scope, outside
the class that holds the sequencer's tasks. Before it was added, only that
class wrote ``cfg_req``, and Verilator 5.046 passed each change of
``cfg_req`` to the block's logic only at the next ``cfg_clk`` edge. Every
access then took five edges, and ``reset_core`` printed ``a read takes 25.0
ns``. The RTL gives four edges, which the bench has seen since the process
was added in commit 5138a55 (``a read takes 20.0 ns``) and checks since
commit d58a067. Results in this document that were measured before commit
5138a55, such as the failures of release 1.1's RTL in ``reset_cfg``, were
measured with the longer access.

The LAST flag
-------------

Release 1.2 added the LAST flag in bit 63 of each record as an ECO on
release 1.1. Its bench change was a patch on a copy of the bench, written
from the revised specification, apart from the RTL patch, and release 1.2 ran it on the patched copy with ``make bench-eco1`` (at its
commit, 9dea52e). Release 2.0 holds the change in its RTL, and ``tb/`` is
that patched bench with only the vector path returned from the copy's
``build/eco1/src/tests/cases/`` to ``tests/cases/``. The model writes LAST
by default, and the vector sets in ``tests/cases`` are written again by
``model/make_cases.py`` from it; only their ``records.hex`` files change,
in bit 63.

Every record's LAST bit is compared in every run, and each primitive is
counted to have exactly one LAST, on its final record, or none when it
gives no record. The run ``last`` makes twelve.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - Cases
   * - last
     - Isolated single-stamp primitives with ``stamp_ready`` high (the
       first record is the last), 300 single-stamp primitives back to back
       at one a cycle, bounding boxes that end in columns and rows of code 0
       (LAST in an earlier tile), primitives of code-0 tiles only (no record
       and no LAST) followed by ordinary ones, the last record held by
       stalls of one and two cycles and by long stalls through the banks,
       and 30 core resets while a 64-record primitive leaves, each followed
       by a new primitive in the first cycle after the reset, which must get
       exactly one LAST

At release 1.2, ``make bench-eco1`` also ran the patched bench on release
1.1's RTL and required it to fail on a missing LAST; every run failed there,
the ``last`` run first at record 1 of its first single-stamp primitive
(run record *ECO 1*). From release 2.0 sign-off plants the fault
``last_on_first_record``, a model that puts LAST on each primitive's first
record, with vector sets written from it, and the bench must fail on it.

Empty records (release 2.0.1)
-----------------------------

The model takes ``CTRL.SKIP_EMPTY`` as the option ``skip_empty`` of
``rasterize``, off by default, so release 2.0's vector sets stay as they
were, byte for byte. ``model/make_cases.py`` also writes the vector sets that
the runs for the bit need. A folder whose name ends in ``_skip`` holds the
same ``tables.hex`` and ``prims.hex`` as the folder without the suffix, and
in ``records.hex`` the records sent with the bit set, which its
``counts.hex`` counts. So one stimulus gives the expected records for both
values of the bit.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 40

   * - Folders
     - Primitives
     - Records at 0 and 1
     - Contents
   * - ``fullrate``, ``fullrate_skip``
     - 16
     - 5,376 and 2,901
     - The workload's half-covered boxes of code-32 tiles
   * - ``single``, ``single_skip``
     - 5,000
     - 5,000 and 5,000
     - The workload's single-stamp primitives
   * - ``isolated``, ``isolated_skip``
     - 13
     - 891 and 85
     - Primitives for the latency run, each to be sent alone into an idle
       block (below)

The primitives of ``isolated`` are these, in order:

- no sample covered, in one stamp, in a code-32 tile and in a 2 x 2 box of
  such tiles
- covered only in the last stamp of such a tile, of such a box and of a
  code-17 tile
- nothing covered, and then only the last sample, behind leading code-0
  columns and rows
- covered only in the first stamp, only in a middle stamp, and everywhere
- one covered stamp
- code-0 tiles only, which gives no record

The share of records that the sustained workload drops with the bit set
comes from the model's run that writes these sets (``python3
model/make_cases.py``), as the record counts of the two workload cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Records formed
     - Records sent
     - Dropped
   * - ``fullrate``
     - 5,376
     - 2,901
     - 2,475 (46.04%)
   * - ``single``
     - 5,000
     - 5,000
     - 0
   * - Both
     - 10,376
     - 7,901
     - 2,475 (23.85%)

In ``fullrate`` 2,480 records have mask 0, and 5 of them are sent as the
first or last of their primitive. In ``single`` 1,693 records have mask 0,
but each is the only record of its primitive, so none is dropped.

Runs for SKIP_EMPTY (release 2.0.1)
-----------------------------------

The bench change for the bit was ``eco/eco2/tb.patch``, a patch on release
2.0's ``tb/`` that release 2.0.1 ran in its patched copy. From release 2.1
``tb/`` is that patched bench, with the vector path returned to
``tests/cases/``. Sign-off allows twelve runs at most and release 2.0
already has twelve, so the cases for the bit were added to the end of six
existing runs instead of becoming runs of their own. Each of the six first
does everything it did in release 2.0, with the bit at 0.

With the bit set, the bench leaves out of its expectation every record of
mask 0 that is neither the first nor the last of its primitive. Every other
check stays on, so each primitive must still show exactly one ``LAST``, and
``STAMP_COUNT`` must match the records sent.

.. list-table::
   :header-rows: 1
   :widths: 13 45 42

   * - Run
     - Stimulus with the bit
     - Checks
   * - workload
     - ``fullrate_skip`` and then ``single_skip``, each after a core reset,
       with ``stamp_ready`` high. These are the primitives of the two plain
       cases
     - Records against the model's for the bit set. Each record sent leaves
       at the same cycle, counted from the first acceptance, as it did in the
       plain case. Prints the share dropped as ``FIGURE
       skip_dropped_percent`` (``fullrate``). The fill rate still comes from
       the plain cases
   * - latency
     - The 14 probes of release 2.0 again with the bit set. Then each of the
       13 primitives of ``isolated``, sent alone into an idle block with the
       bit at 0 and then at 1
     - At most 18 cycles to the first record in every probe, and ``FIGURE
       latency_cycles`` is the worst over both values. For each isolated
       primitive, the records sent at 1 are the predicted ones, each leaves
       at the same cycle as at 0, and the ``LAST`` record is among them
   * - backpressure
     - 150 random primitives under each of the patterns 1,1,1,0, 1,0,
       0,1,1,0,1 and random at 50% and 90%. Then a stall that fills the
       output FIFO while 120 primitives are offered, and 50 more primitives
       at random 70%
     - Records in order and content, one ``LAST`` per primitive, and some
       record dropped in every phase. Ready cycles are not judged here,
       because a dropped record leaves a gap on the link
   * - fill
     - Twice, dispatch stalled for 700 cycles while 220 primitives are
       offered, ``stamp_ready`` random at 50% for 300 cycles, and then a
       write of the bit with the output FIFO full, first from 0 to 1 and then
       from 1 to 0. The block drains after each write
     - Every record that the bit can change is judged by the port rule
       (below). Each write must give at least one record judged by its old
       value before ``cfg_req`` rose, and one of a primitive accepted after
       ``cfg_ack`` rose judged by its new value
   * - reset_core
     - A core reset in traffic with the bit set and ``stamp_ready`` random
       at 70%. Then a core reset with dispatch stalled and the output full,
       after which the first write to ``CTRL`` sets the bit and two
       primitives with an empty first stamp follow (view 2, code 16)
     - ``CTRL`` reads 0 in the first access after each reset. After the
       first reset, empty records are sent until the bit is written again,
       and dropped after that. After the second, the first primitive's
       first record is sent, although no ``LAST`` came before it
   * - tables
     - All ones written to ``CTRL`` at reset, then 0xFFFF_FFFE and
       0xFFFF_FFFC. At the end, all ones written with the tables loaded,
       and 60 random primitives with ``stamp_ready`` random at 70%
     - ``CTRL`` reads 0x3, 0x2 and 0x0. The traffic drops records, keeps one
       ``LAST`` per primitive and leaves the counters right

A write of the bit while records flow is judged at the ports, by the rule
of *Interface of rrm*, section Empty records. During the two writes in
``fill``, the bench keeps each record that the bit can change in its
expectation, marked as one that may be missing. When the next record
arrives, each marked record before it counts as sent if it is that record
and as dropped if not. The bench then takes the times at which ``cfg_req``
and ``cfg_ack`` rose for the write. A record sent before ``cfg_req`` rose,
or dropped before such a record, must follow the old value. A record of a
primitive accepted after ``cfg_ack`` rose must follow the new value. Any
other record is in the open window, may follow either value and is only
counted. On the patched copy the write of 1 gave 114 records sent before
``cfg_req``, 150 sent and 1,763 dropped in the open window, and 929 dropped
after ``cfg_ack``. The write of 0 gave 396 dropped before ``cfg_req``, 1,884
sent and 123 dropped in the open window, and 549 sent after ``cfg_ack``.

The flag that turns this judging on, the write step and the flag that says
whether the write's request has risen are set through the small functions
``judge_by_time`` and ``judge_phase``, not by plain assignments in the task
that makes the writes. Verilator 5.046 drops the first of two writes to such
a flag in one task. With plain assignments in a scratch
copy of the patched bench, ``fill`` fails on the patched copy at 13,053.695
ns, expecting an empty record that the block was allowed to drop, as if
the judging had never been turned on.

The interface gives a rule for several writes (Empty records), but the
bench lets the block drain after each write, so it never tests two writes
in close succession. It also takes any mix in the open window, as the rule
allows, so it cannot tell how soon the block takes up a new value.

The results below were measured at commit e25e970. With release 2.0's RTL
and the patched bench, in a copy made by ``make_copy.py --no-rtl-patch``,
``signoff run signoff/rrm_eco2.toml --only bench`` fails the six changed
runs and passes the other six (``reset_cfg``, ``extreme``, ``random``, both
``mixed`` and ``last``). The first failure of each run is this.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - First failure on release 2.0's RTL
   * - workload
     - ``fullrate_skip``, record 2: an empty record at (1188, 1088) where
       the covered one at (1184, 1092) was expected
   * - latency
     - The first probe with the bit set, record 828: an empty record where
       a covered one was expected
   * - reset_core
     - Traffic with the bit set, before its core reset, record 1301: an
       empty record where one of mask 0x0022 was expected
   * - backpressure
     - The phase 1,1,1,0 with the bit set, record 13437: an empty record
       where one of mask 0x000E was expected
   * - fill
     - The write of 1: an empty record of a primitive accepted after
       ``cfg_ack`` rose was sent
   * - tables
     - ``CTRL after writing all ones read 0x00000001, expected
       0x00000003``

On the patched copy, ``signoff run signoff/rrm_eco2.toml --only
design,bench,coverage,mutants`` passed all four checks. Release 2.0's
figures are those of its release build's sign-off run (run record *Release
2.0*).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Patched copy
   * - Runs passed
     - 12 of 12
     - 12 of 12
   * - ``gsamples_per_s`` (bit at 0)
     - 17.602
     - 17.602
   * - ``latency_cycles`` (worst)
     - 12
     - 12, bit at 0 and 1
   * - Records dropped in ``fullrate``
     - no such bit
     - 46.0%
   * - Lines covered
     - 100%
     - 100% (496 of 496)
   * - Branches covered
     - 100%
     - 100% (163 of 163)
   * - Mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20

The three survivors are at the places and with the changes of release
2.0's three (below): ``out_fifo.sv`` lines 97 and 99, and ``cfg_regs.sv``
line 86, which was line 85 before the patch. The draw put one mutant in the
new logic, the reset value of the bit's register, which ``latency`` caught,
and none in the merge stage's send decision. The proofs of the survivors
were not run again on the patched copy, and the netlist runs of the patched
bench are not part of these figures.

On the release build rel-201, sign-off of ``rrm_eco2`` gave the same
figures for the bench, coverage and mutants, with the same three
survivors, and its ``gatesim`` check passed all 24 netlist runs of the
patched bench on the resynthesized and the final netlist. Its planted
fault ``eco2_first_dropped``, a model that drops an empty first record
with the bit set, fails the patched bench as it should.

A request held through a configuration reset
--------------------------------------------

Sign-off allows twelve runs, so this case ends the run ``reset_cfg``, after
everything that the run did before. It is written from the register port's
four-phase rule and the configuration reset's rule that a request still held
when the reset ends is performed again. It counts no cycle of the block, so a
reset synchronizer that acts or releases a few edges later changes nothing
in it.

View 1 is loaded with column codes 5, 6 and 7, so ``COL_ENTRY`` reads
0x002D0207. The master reads ``COL_ENTRY``, and a configuration reset starts
shortly after ``cfg_ack`` rises, while ``cfg_req`` is still high, so the
acknowledge falls with the reset. The master keeps ``cfg_req`` high through
the reset and lowers it at one of the first 12 ``cfg_clk`` edges after the
reset ends. As soon as it sees ``cfg_ack`` low it raises, at the next edge,
a read of ``ID``, a write (to ``CTRL`` and to ``ROW_ENTRY`` in turn) or no
request at all. All 36 combinations are run at seven reset phases, with the
reset starting 0.6, 2.0, 3.4 or 6.2 ns after ``cfg_ack`` rose and lasting
3.0 to 7.9 ns, and never ending on a ``cfg_clk`` edge. The checks are these:

- Every acknowledge of the held read, before the reset, while the request is
  held after it and just after it is lowered, returns 0x002D0207. One comes
  again when the master holds the request for 12 edges after the reset.
- ``cfg_ack`` never rises while ``cfg_req`` is low, except in the time step
  in which the master lowers it. This is judged at every change of
  ``cfg_ack`` in the case, not only at clock edges.
- The next read returns 0x52524D01. The next write is acknowledged and then
  reads back the value written. With no next request, ``cfg_ack`` stays low
  for 40 cycles, and a read of ``ID`` after them is right.

The case ends with 30 primitives over view 1, which check the offsets of the
entries after all the resets.

With the RTL of commit 1147e9f the case fails. Once the master lowers
``cfg_req`` at the second edge after the reset or later, the repeated read's
acknowledge arrives after the request has fallen, and the first failures of
``reset_cfg`` are these, all at the first reset phase:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Next access
     - Lowered at
     - Failure
   * - Read of ``ID``
     - edge 2
     - ``ID in the next access read 0x002d0207, expected 0x52524d01``
   * - None
     - edge 2
     - ``cfg_ack rose while cfg_req was low (lowered at 103383.873 ns)``
   * - Write of ``ROW_ENTRY``
     - edge 3
     - ``cfg_rdata 002d0207 after a write``, then ``ROW_ENTRY written in
       the next access read 0x0002000a, expected 0x0002000c``

Lowered at the first edge after the reset, all three are right.

Latency behind a busy block
---------------------------

The latency bound of *Interface of rrm* is counted from an idle block. For a
primitive accepted while the block is busy, its first record must leave no
later than 18 cycles after its accepting edge, or in the cycle after the
record before it, whichever is later, plus one cycle for each primitive
between the two that gives no record. So a primitive that arrives in good
time right behind one that gives records follows the previous record with no
idle cycle. This case ends the run ``latency``, after everything that the run
did before.

It starts with a core reset, loads view 3 with code 32 on tile 0 of both
axes, view 0 with code 4 on all 64 tiles, and code 0 on tiles 0 to 3 of view
2, and sets ``CTRL`` to 0x1 with ``stamp_ready`` high. Each probe takes P1
(view 3, the box of tile 0, every sample inside, 64 records) into an idle
block at edge 0. P2 (view 0, the box of column 7 and row 9, one record) is
then offered for edge k, for every k from 1 to 66. A second sweep offers 20
primitives that give no record from edge 1, 5, 9 and so on up to 61, one a
cycle, and the one-record primitive right behind them. Their boxes lie on
the code-0 tiles of view 2 or on view 1, which is not written. For the last
primitive of each probe the bench takes the edge that accepted it and the
edge at which the record before it left (P1's ``LAST``), and its record must
leave no later than 18 cycles after the first or in the cycle after the
second, whichever is later. In the second sweep this bound leaves out the
cycle that the interface allows for each of the 20 primitives without a
record, so there the case asks more than the interface. P1 must give its
first record within 18 cycles and its 64 records in consecutive cycles.

Each probe prints its edges, and the run prints ``FIGURE busy_lag_cycles``,
the worst over the probes of the record's edge minus its bound, which is 0
or less when every probe meets the bound.

With the RTL of commit 1147e9f, P1's records leave one a cycle from edge 12
to its ``LAST`` at edge 75, so the bound is 76 for every k up to 58. The case
fails, and its worst lag is 26 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Probe
     - Taken at edge
     - Record at edge
     - Bound
   * - P2 offered for edge 1
     - 1
     - 76
     - 76
   * - P2 offered for edge 2 to 6
     - 2 to 6
     - 77 to 81
     - 76
   * - P2 offered for edge 7 to 63
     - 7 to 63
     - 82
     - 76 to 81
   * - P2 offered for edge 64 to 66
     - 64 to 66
     - 82
     - 82 to 84
   * - 20 empty from edge 1 or 5, then one record
     - 21, 25
     - 96, 100
     - 76
   * - 20 empty from edge 9 to 49, then one record
     - 29 to 69
     - 102
     - 76 to 87
   * - 20 empty from edge 53 to 61, then one record
     - 89
     - 102
     - 107

So 62 of the 66 one-record primitives and 13 of the 16 behind empty ones are
late. Note that in the last three probes the block stopped taking
primitives for a while, so the last one was taken at edge 89 and not right
behind the empty ones.

A STATUS read behind a primitive just taken
-------------------------------------------

A ``STATUS`` read returns ``STATUS`` as at some core cycle during the access,
and ``IDLE`` is clear while a primitive is held anywhere in the block. So a
read whose ``cfg_req`` rises after a primitive was accepted must return
``IDLE`` clear, as long as the primitive's records are still held when
``cfg_ack`` rises. This case ends the run ``latency``, after
``busy_latency``.

The tables are those of ``busy_latency``, with view 0 at code 4 on every
tile, and ``CTRL`` is 0x1. Each of 25 probes waits for an idle block, holds
``stamp_ready`` low, places a read of ``STATUS`` on the port, offers a
primitive of one record (view 0, tile 0), and raises ``cfg_req`` 2.4 ns
after a ``cfg_clk`` edge. The primitive is offered 0.1 ns later in each
probe, so it is taken at one of the last three ``core_clk`` edges before the
request. Every read whose primitive was taken before ``cfg_req`` rose must
return 0x0, and at least 8 of them must have been raised less than 2 ns after
their primitive.

We raise the request late in the cycle because the block samples ``STATUS``
a few core cycles after the ``cfg_clk`` edge that takes the request. A
request raised on an edge is taken 5 ns later, and in a scratch sweep its
value was sampled 7.8 to 8.6 ns after ``cfg_req`` rose, by which time a
primitive taken before the request has left the walker and the
re-derivation stages. Raised 2.4 ns after the edge, the request was sampled
5.3 to 6.2 ns after it rose.

With the RTL, all 25 reads come after their primitive, taken 0.33 to 2.09 ns
before the request, 16 of them within 2 ns, and all return 0x0. With
survivor 14 written into a copy of the RTL, the reads raised 0.33 to 0.35 ns
and 1.19 to 1.23 ns after their primitive return 0x1, for example
``STATUS read raised 1.185 ns after its primitive was taken read
0x00000001, expected 0x00000000``, and the run stops after 12 failures.

Mutants
-------

The mutants check of sign-off draws 30 mutants over all modules and 20 more
in control logic. On the current RTL the bench catches 27 and 18 of them,
above the bars of 85% and 70%. Survivor 14 is caught by the case ``STATUS``
behind a primitive just taken (above) in ``latency``. Three survivors change
nothing that a port can show: 5 and 25 in ``out_fifo`` and 99 in
``cfg_regs``. Each has an unbounded proof of that in ``tests/formal``, which
``make mutant-proofs`` runs. The sign-off check still lists them as
survivors, because its own proof on the whole block is undecided within its
time limit. Survivors 13 and 100 are open (below). The draw is numbered
afresh when the RTL changes, so the proofs carry the numbers of the current
draw: release 2.0's survivors 6 and 27 are now 5 and 25, with the same
change at the same line.

.. list-table:: Runs on the current RTL and bench
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``signoff run signoff/rrm.toml --only
       lock,design,bench,mutants,coverage``
     - All five checks pass. 27 of 30 and 18 of 20 mutants caught, 14 by
       ``test=latency``. Survivors 5, 13, 25, 99 and 100
   * - ``make mutant-proofs``
     - ``PROVED`` for ``mutant_05``, ``mutant_25`` and ``mutant_99``
   * - ``make mutant-proofs-case``
     - Each observable change fails its proof with a difference found
   * - ``make model-test``
     - 72 passed

.. list-table::
   :header-rows: 1
   :widths: 8 30 37 25

   * - Mutant
     - Change
     - Why no output shows it
     - Proof and result
   * - 5
     - ``out_fifo``, in the case for ``stamp_ready`` high: ``pop`` stuck at
       1 in ``keep_skid = !pop && skid_valid``
     - The two differ only while the skid register is full and the output
       register empty, and the skid register is never full alone.
     - ``mutant_05.tcl``, sat induction: ``Induction step proven:
       SUCCESS!`` at length 1
   * - 25
     - ``out_fifo``, in the case for ``stamp_ready`` low: ``count_zero``
       stuck at 1 in ``count_zero || (count_one && take_head)`` of
       ``take_record``
     - With records in the banks, a record is admitted only when both
       registers and the bank head are full. With ``stamp_ready`` low the
       skid register then stays full, so the record goes to the banks either
       way.
     - ``mutant_25.tcl``, sat induction: ``Induction step proven:
       SUCCESS!`` at length 2
   * - 99
     - ``cfg_regs``: ``capture`` inverted, so the access registers load in
       every cycle except the one that captures a request
     - The registers then follow the bridge's request fields, which change
       only as the bridge raises a new request, two ``core_clk`` edges
       before the core sees it. Both versions therefore hold the same fields whenever the
       core uses them, unless the bridge ends a request and raises another
       while the core still sees the first, which needs ``cfg_clk`` to run
       faster than the interface allows.
     - ``mutant_99.tcl``, ABC ``pdr``: ``Property proved`` in 2200 to
       2560 s, with an inductive invariant of 10033 clauses

Both ``out_fifo`` proofs take the module alone against its mutant, with
``miter -equiv -flatten -make_outputs`` and
``sat -verify -tempinduct -prove trigger 0 -prove-asserts -set-init-zero
-maxsteps 20``. The zero state is the state that ``rst_n`` leaves (pointers,
valid flags and the admission flag clear), and ``rst_n``, ``stamp_ready``,
``record_valid``, ``record`` and ``scan_en`` are free in every cycle. The
banks and the two clock gates are cut out. Their pins are compared like
outputs, and their read data and gated clocks become inputs that both sides
share, which hides nothing because equal pins give equal read data. The
output and skid registers are cut the same way, with their data inputs
compared in every cycle. The control registers are compared as well, and the
induction proves, alongside the miter, that the skid register is full only
when the output register is.
Because every input is free, the result holds for ``out_fifo`` wherever it
sits in the block.

Mutant 99 is proved on the register path of the block: the three reset
synchronizers, ``cfg_bridge`` and ``cfg_regs``, wired as in ``rrm``.
``clk2fflogic`` turns both clocks into inputs sampled on one global clock,
the reset synchronizer flops take their function from the kit's Liberty, and
the clock gate cell is modeled as a latch open while ``CLK`` is low, ANDed
with ``CLK``. The outputs compared are ``cfg_ack``, ``cfg_rdata``,
``CTRL.ACCEPT``, ``CTRL.SKIP_EMPTY``, ``table_req`` and the table request fields while
``table_req`` is high, because the loader stores those fields only at the
edge that starts a table write. The inputs from the rest of the core are
free. Sat's induction step failed at every length from 1 to 21 in 15
minutes, so the miter is written as AIGER and proved by ABC's ``pdr``, which
ends with an inductive invariant that it checks. The register path
left ``SKIP_EMPTY`` unconnected until the proof was revised for release
2.1's RTL, so earlier results did not cover it. Without it the proof took
900 to 1250 s (invariant of 7141 clauses), and with it ``pdr`` needs 2200 to
2560 s, so the runner allows an hour.

On the current RTL, with the clock assumption then at one ``core_clk``
edge between two ``cfg_clk`` edges, ``pdr`` found a difference in frame 23.
We turned its counterexample into a trace of both versions and read it
step by step:

#. The master raises a write of ``COL_ENTRY``. A configuration reset
   withdraws it, but the core has already seen the request, performs the
   table write and raises its acknowledge.
#. After the reset the master raises a second write of ``COL_ENTRY`` and
   lowers it before any acknowledge. The bridge's acknowledge synchronizer
   still holds the core's acknowledge of the first write, because only one
   ``core_clk`` edge falls in each ``cfg_clk`` period of the trace, and the
   bridge takes it as the answer to the second request and lowers that
   request.
#. At the next ``cfg_clk`` edge it raises a third request, a read of
   ``CTRL``, while the core is still in ``ACCESS`` for the second. The
   mutant's access registers load the new address at the next ``core_clk``
   edge, and the table request that follows carries row bit 1
   (``table_request`` 0x10000 against 0x0).

The difference needs ``cfg_clk`` about as fast as ``core_clk``. The
interface runs ``core_clk`` at 1.1 GHz and ``cfg_clk`` at 200 MHz at most,
so every ``cfg_clk`` period holds at least five ``core_clk`` edges, and the
proof now assumes exactly that. The trace lies outside the interface, so
no bench case was written for it.

.. list-table:: What the proof of mutant 99 assumes
   :header-rows: 1
   :widths: 35 65

   * - Assumption
     - Why it holds
   * - ``scan_en`` and ``scan_mode`` are 0
     - This is the functional mode. In shift mode ``scan_en`` opens the
       access gate whatever ``capture`` is.
   * - ``core_clk`` rises at least five times between two rising edges of
       ``cfg_clk``
     - The interface gives 909 ps for ``core_clk`` and at least 5 ns for
       ``cfg_clk``, so there are five or more. With one, ``pdr`` finds the
       difference above in frame 23. With two, it was undecided after
       1500 s.
   * - The proof starts with every register at 0
     - Every register with a reset clears to 0, and the synchronizer flops
       at 0 put a reset on both domains at their first edges. The reset
       pins are free from then on, and the registers without a reset can
       take any value later from the free inputs.

Nothing is assumed about the ``cfg_`` pins, so the master need not even keep
to the handshake. Every proof takes ``MUTANT_MODE`` to replace its survivor
by another change of the same signal, and ``make mutant-proofs-case`` runs
one such observable change for each and requires the proof to fail with a
difference found (a failed base case or an asserted frame), so that an
error in the script does not pass for a failed proof. Each of these changes,
written into a copy of the RTL, also fails the bench.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Proof
     - Observable change
     - Proof result, and bench
   * - ``mutant_05``
     - ``pop`` stuck at 0 instead of 1
     - Base case fails at step 4. Seven runs get a wrong record, the first
       in ``reset_cfg`` at record 3.
   * - ``mutant_25``
     - ``count_zero`` inverted instead of stuck
     - Base case fails at step 2. ``backpressure`` finds 292 of 876 ready
       cycles without a record.
   * - ``mutant_99``
     - ``capture`` stuck at 0 instead of inverted
     - ``pdr`` finds a difference in frame 36 in about 2 s. All twelve runs
       of the current bench fail, ``tables`` first with ``CTRL at reset read
       0x52524d01``.

Open survivors
--------------

The current draw leaves two survivors that have neither a failing case nor
a proof. Each was applied by hand to a copy of the RTL and run against the
bench and scratch stimulus on both versions.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - What the ports show
   * - 13
     - ``rrm_reset_sync``, instance ``u_core_reset_cfg_sync``: ``rst_n_out``
       stuck at 1, so the acknowledge synchronizer is not cleared during a
       core reset
     - An acknowledge taken while the port side sees the core reset is
       still dropped by the acknowledge gate, and the request is raised
       again, so only the time of ``cfg_ack`` differs. A read of ``ID``
       raised at the first ``cfg_clk`` edge after ``core_rst_n`` rose, 0.8 to
       4.9 ns after it, was acknowledged at the fifth edge after
       ``cfg_req`` on the RTL and at the fourth on the copy, and from the
       second edge on both took four. The interface lets a reset hold an
       access past the fourth edge, and by its Resets rule, read for the
       port's own clock, the port sees the core reset until the third
       ``cfg_clk`` edge after the pin rises. Both times are therefore
       allowed.
   * - 100
     - ``pair_track``: ``&valid`` stuck at 1 in ``full``
     - The buffer lets a write go ahead of a read also while a stage between
       the walker and the evaluator is empty. We ran about 60 scratch streams
       of 3600 primitives on both versions (single-stamp, four-stamp, 16 to
       64-stamp and empty primitives, setup gaps of 0, 10 and 30%,
       ``stamp_ready`` high or at random from 80%). Every record left in the
       same cycle on both, except in one stream, where the copy took a
       primitive one cycle earlier (edge 4704 against 4705) and the records
       after it moved with it. There neither version had a ready cycle with a
       record due and none sent. Only ``prim_ready`` can differ, and
       no rule fixes its cycles here, since the design plan's priority rule
       depends on which stages hold a pair, which the ports do not show.
