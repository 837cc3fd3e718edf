Design review of rrm
====================

The plan was reviewed twice, each time from the requirements and the plan
alone, with concrete cases worked through it.
Every finding below was confirmed and the plan was changed for it. Rows R1
to R7 come from the first review and rows S1 to S3 from the second. Rows
E1 to E4 come from the review of release 1.2's change, the LAST flag, which
is made as an ECO on release 1.1, and rows B1 to B5 from the review of
release 2.0, the next base-layer revision with that change in its RTL and
spare cells in its layout. Rows C1 to C6 come from the review of release
2.0.1, the ``SKIP_EMPTY`` bit made in metal alone on release 2.0's routed
database. Rows F1 to F4 are faults found in release 2.0.1 after it was
released, mended in release 2.1. The runs named in the last column are runs
of the testbench unless stated. Release 1.2's ECO files and its configuration
``rrm_eco1`` are at its own commit, 9dea52e; at release 2.0 the E rows are
covered by the tests named for release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Empty stamps were dropped. A triangle with vertices (48, 40), (56, 56)
       and (40, 56) at code 32 gave its first record from stamp 19, at cycle
       32 against a bound of 18. The latency figure counted only primitives
       whose first stamp was covered and could not see it. Each tile of code 0
       at the start of a bounding box also cost a walker cycle.
     - high
     - Every stamp tested gives a record, empty masks included. The walker
       starts at the first column and row of nonzero code, from flags that
       the loader keeps.
     - latency, over isolated primitives with an uncovered first stamp, with
       no coverage, and with tiles of code 0 at the start of their bounding
       box
   * - R2
     - An 8-entry coefficient queue had an 8-cycle credit loop. One travel
       register on the table broadcast gave 8 pairs in 9 cycles on
       single-stamp tiles, 15.6 Gsamples/s against 17.6.
     - high
     - No queue. The walker, table read and re-derivation stages move on
       enables driven from registers: the evaluator's next-tile enable, ORed
       in each stage with a registered flag that a stage ahead of it will be
       empty. A queue as deep as the round trip replaces them if the
       evaluator's enable ever needs a register.
     - workload, on tiles of code 4 (one stamp each)
   * - R3
     - With one prefetch register and a bypass only into an empty buffer,
       every single-tile primitive took one write and one read of the
       single-port buffer, and the walker got a primitive every other cycle
       (8.8 Gsamples/s).
     - medium
     - The input register and two prefetch registers take primitives
       directly. The banks are written only when all three are full and read
       ahead as a register frees.
     - workload, with back-to-back single-tile primitives, and fill, which
       fills the buffer to 128 and drains it
   * - R4
     - With one output register, a record that met a one-cycle stall went
       through the FIFO and its read latency cost a cycle. A ``stamp_ready``
       pattern of 1, 1, 1, 0 moved 2 records in 4 cycles instead of 3.
     - medium
     - Output register plus a skid register. The banks are written only when
       both are full and read ahead into a free register.
     - backpressure, with random and periodic ``stamp_ready`` patterns,
       checking records per ready cycle and their order
   * - R5
     - Flops with a synchronous reset behind a closed clock gate missed the
       reset. An ``out_fifo`` held by a dispatch stall kept ``stamp_valid``
       high through a core reset.
     - high
     - ``rrm_clock_gate`` opens while its domain's reset is asserted.
     - reset_core, with a core reset in mid-traffic while dispatch stalls and
       an access in the first cycle after it, on the RTL and on the netlist
       from random starting states
   * - R6
     - ``prim_ready``, ``stamp_valid`` and ``cfg_ack`` came from flops with a
       synchronous reset. A reset falling 0.3 ns after an edge let setup
       complete a transfer at the next edge, which the input register then
       discarded.
     - high
     - The first two synchronizer stages are asynchronous-reset flops outside
       the chains, and the three outputs are gated after their registers by
       a mask that falls with the pin (see F2 for the logic's own reset).
     - reset_core and reset_cfg, each asserting one reset in mid-transfer,
       checking that no transfer completes while it is low, with an access in
       the first cycle after it ends
   * - R7
     - A configuration reset in mid-handshake made the held request be
       performed twice, and the loader then put tiles 6 to 63 of the view
       16 pixels too far along. A stale request in the core could also
       answer a later read with a write's data.
     - high
     - The core drops an access not yet performed if its synchronized
       request falls first. The bridge raises a request only when its
       synchronized acknowledge is low. Every register write is safe to
       repeat, and the loader keeps the last index, offset and code for each
       view and axis.
     - reset_cfg, during a table write and during a read with dispatch
       stalled, then a read in the first cycle after the reset, and tables,
       which repeats and reorders table writes
   * - S1
     - A table write waits in the core for primitives in flight. A
       configuration reset then clears or reloads the bridge's held address
       and data while the core's synchronizer still shows the request, and
       the core performs a write to the wrong register or with the wrong
       data.
     - high
     - The held address, write data and write flag have no reset and are
       loaded only when the bridge starts a new request, never during a
       configuration reset.
     - reset_cfg, resetting the register port while a table write waits for
       primitives in flight
   * - S2
     - The core performs a read and raises its acknowledge, and a core reset
       follows before the bridge has seen it. The reset clears the read data
       in the core, and the access completes with the cleared value.
     - high
     - ``core_rst_n`` also has a reset synchronizer on ``cfg_clk``. While it
       is asserted, the bridge accepts no acknowledge and keeps its request
       raised, so the access is performed again after the reset.
     - reset_core, with a core reset right after the core performs a read
   * - S3
     - The rule that chose ``STAMP_SAMPLES`` by the cell count nearer 50,000
       could select 8 samples, which halves the fill rate to
       8.8 Gsamples/s.
     - medium
     - ``STAMP_SAMPLES`` is fixed at 16. The trial synthesis corrects only
       the planned cell count and outline.
     - workload, by its ``gsamples_per_s`` figure, and the trial synthesis
       cell count in the run records
   * - E1
     - Release 1.1's netlist already holds ``out_data[63]`` and
       ``skid_data[63]``, fed only from the bank's read data, since the
       merge's constant bit was removed. An ECO that adds them as new flops
       clashes with them, or leaves their old logic, so a single-stamp
       primitive with ``stamp_ready`` high leaves with bit 63 at 0 through
       the bypass and skid paths. A flag inside a packed field vector would
       renumber every register of that vector, and copying by name then
       fails.
     - high
     - The register list comes from comparing each register's input logic
       in release 1.1's synthesized netlist with the patched resynthesis:
       eight new flops, the input logic of the two output-side registers
       replaced in place, and the high bank's ``wd_in[31]`` connected. Each
       stage's flag is a register of its own name.
     - ``equiv`` of ``rrm_eco1`` against the patched resynthesis, and the
       patched bench's ``last`` run (single-stamp and back-to-back
       primitives with ``stamp_ready`` high, and stalls through the skid
       register and the banks); at release 2.0, ``equiv`` of ``rrm`` and
       the bench's ``last`` run
   * - E2
     - The locked testbench compares all 64 record bits against a zero bit
       63, so it fails on the first LAST record. A bench change written
       with the RTL patch would sign release 1.2 off with a testbench from
       the RTL's author.
     - medium
     - The bench change is a patch on a copy of the locked testbench,
       written from the revised specification apart from the RTL patch. It
       must fail on release 1.1's RTL and pass on the
       patched copy, whose vector sets come from the model with LAST.
     - ``make bench-eco1`` at release 1.2, which ran the patched bench on
       release 1.1's RTL (every run failed on a missing LAST) and on the
       patched copy (every run passed); at release 2.0 the same bench is
       ``tb/`` with its vector path restored (runs/release_2_0.rst)
   * - E3
     - A primitive of two records whose core reset falls between them loses
       its second record, which carries LAST, with every held record, and
       dispatch's entry is never freed. The plan implied that every
       primitive with a record gets LAST.
     - medium
     - The specification says that a core reset ends every primitive in
       flight without LAST, and the integration notes say that dispatch
       frees all its entries on that reset.
     - ``last``, with core resets between a primitive's first and last
       record and a new primitive in the first cycle after each reset,
       which gets exactly one LAST
   * - E4
     - Release 1.2's Vt mix and Liberty differ from release 1.1's, and the
       ``rebuilt`` check of ``rrm`` holds ``views/`` to release 1.1's build,
       so one folder cannot serve both releases.
     - low
     - Release 1.2's views go in ``eco/eco1/views/``, held by the
       ``rebuilt`` entries of ``rrm_eco1``, which also hold its LEF equal to
       release 1.1's.
     - ``rebuilt`` of ``rrm`` and of ``rrm_eco1`` in ``make signoff`` at
       release 1.2; at release 2.0 ``views/`` holds 2.0's views and the
       ``rebuilt`` check of ``rrm`` holds them, the LEF equal to release
       1.1's
   * - B1
     - ``signoff/rrm.toml`` keeps release 1.1's 28.6 mW goal on
       ``std_cell_power_mw``, which stays pending, so release 2.0 ends
       SIGNOFF OPEN. A 32.6 mW bar on the same figure is covered by the same
       pending row, so a build at 33 mW would still read OPEN and never fail.
     - high
     - Release 2.0's power bar is a goal on a figure of its own,
       ``std_cell_power_2_0_mw`` at most 32.9 mW. Release 2.0 ends OPEN on
       the 28.6 mW goal alone and ``--release`` fails on it.
     - the goals of the release run, which list the new goal with its
       figure and no pending row for it (runs/release_2_0.rst)
   * - B2
     - The chains are stitched inside the global placement step, so spare
       flops added after it are in no chain and the scan shift check fails.
       Stitching again stops at the driven ``scan_out``, and a flop with a
       tied clock stops the step's constrained-endpoint check.
     - high
     - Spare flops are placed after the rough placement and before the
       stitching (``flow/spares.tcl``, sourced by ``flow/place.tcl``), fixed,
       with their clock pins on the core clock's port net.
     - the scan shift check through every chain with the spare flops
       counted, and ``--early`` and the floorplan check on the global
       placement that holds them (``make ci-flow``)
   * - B3
     - At 1 to 2% of the cells and ECO 1's share of flops, 90 to 175 spare
       flops at 1.1 GHz take roughly 0.09 to 0.26 mW against 0.31 mW of
       headroom under 32.6 mW, and load the leaves that must come down to
       57 ps.
     - medium
     - The spares get 0.3 mW of their own (32.9 mW in all), reported
       apart, and the number of spare flops, 128, is set from it. Spare
       flops sit on the trunk, behind no clock gate.
     - the own check ``spare_power`` on sign-off's power run, with and
       without the spares, and the goal on ``clock_slew_ps`` at most 57 ps
   * - B4
     - "At least as good as release 1.2" fails on ordinary variation (IR
       drop rises to about 2.64%) or is met by the spares themselves (RVT
       spares lower the SLVT share and hide extra SLVT logic cells).
     - medium
     - IR drop and Vt mix are held to the specification's limits. Vt mix,
       leakage and power are reported with and without the spares, and
       compared with release 1.2 only without them.
     - the own checks ``vt_mix``, ``leakage`` and ``spare_power``, and the
       before-and-after table of runs/release_2_0.rst
   * - B5
     - The sufficiency check counted spares within 15 um of release 1.2's ECO
       sites, which release 2.0 does not build, and ignored timing, while
       ECO 1 reached -22.8 ps at SS even with resizing, moves and Vt swaps.
     - medium
     - The check runs on release 2.0's own placement around the eight flag
       registers' input cones, and a timed trial reconnects one cone to its
       nearest spares in metal only on a scratch copy, routes it and reports
       setup at SS.
     - ``make spare-reach``, which fails on the bad input of ``make
       spare-reach-case``, and ``make spare-trial`` (runs/release_2_0.rst)
   * - C1
     - With ``SKIP_EMPTY`` set, a primitive in one 8 x 8-stamp tile that
       covers no sample sends only its ``LAST``, 75 cycles after it is
       accepted, and one covered only in the last stamp of a 2 x 2-tile box
       sends its first record after 267 cycles, against the 18-cycle bound.
     - high
     - The first record of every primitive is always sent, like the
       ``LAST``. It is found from the previous record's bit 63 and a
       first-after-reset register.
     - ``latency`` with the bit set on the ``isolated`` primitives (all
       empty, covered only in the last stamp), worst 12 cycles at both
       values of the bit (doc/verification.rst, Runs for SKIP_EMPTY)
   * - C2
     - A plain detailed route of a metal-only change moves neighbours and
       clock trunks while register skew at SS has 1.3 ps left, release
       2.0's trial ended at 33 markers near x = 147.5 um, and nothing
       checks unchanged wires.
     - high
     - Held-net routing: the changed nets are routed in a scratch design
       in which every other net is held as special wiring, and spliced
       back. A goal bounds ``nets_rerouted``, an own check compares every
       unchanged net's wiring with release 2.0's, and spares near
       x = 147.5 um count as 30 um farther away.
     - the trials t1 to e2-3 (runs/eco2.rst, Routing), then the goal on
       ``nets_rerouted``, the ``frozen`` check and the own check
       ``eco2_unchanged_wiring`` in the release build rel-201
   * - C3
     - Clearing release 2.0's markers in metal would reroute nets whose
       connections do not change, which the routing rule forbids.
     - medium
     - The change adds no marker and none on its nets. Release 2.0's 144
       markers stay, and their cause is recorded.
     - the router's checker on the final layout, run by ``make eco2``'s
       final stage, which fails above 144 markers or with one on a changed
       net, and runs/eco2.rst, Release 2.0's markers
   * - C4
     - Under backpressure up to 259 records decided with the old value
       still leave after ``cfg_ack``, so a rule stated for records formed
       between request and acknowledge cannot be checked at the ports.
     - medium
     - The rule is stated at the ports (doc/interface.rst, Empty records),
       with a clean switch through ``ACCEPT`` and ``STATUS.IDLE``.
     - ``fill``, which writes the bit both ways with the output FIFO full
       and judges every record by that rule
   * - C5
     - Release 2.0 ignores ``CTRL`` bits 31:1 and its bench writes all ones
       and reads 0x1, while release 2.0.1 then turns the bit on and reads
       0x3.
     - low
     - The integration notes ask for bit 1 written as 0 for release 2.0's
       behaviour (doc/integration.rst, Resets and bring-up).
     - ``tables``, which writes all ones, reads 0x3 and then runs traffic
   * - C6
     - The plan committed release 2.0.1's netlist, which the requirements
       forbid.
     - low
     - Only Liberty, the Vt mix and the spare list are committed, in
       ``eco/eco2/views/``. Make builds the netlist, SPEF and GDS.
     - the release commit's file list and the ``rebuilt`` entries of
       ``rrm_eco2``

   * - F1
     - A read held through a configuration reset and lowered two or more
       ``cfg_clk`` cycles after it was performed again, and its acknowledge
       answered the master's next request: ``ID`` read 0x002D0207, a write
       in its place was acknowledged and not performed, and with no request
       ``cfg_ack`` pulsed while ``cfg_req`` was low.
     - high
     - The bridge remembers that ``cfg_req`` fell while its request to the
       core was up and takes that acknowledge without raising ``cfg_ack``,
       which is set only at an edge where ``cfg_req`` is high.
     - ``reset_cfg``, whose case ``cfg_held_reset`` holds a ``COL_ENTRY``
       read through a configuration reset at seven phases, lowers it 1 to 12
       edges after, and follows with a read of ``ID``, a write or nothing; it
       fails on release 2.0.1's RTL
   * - F2
     - Each synchronizer's second stage is preset from the pin, and its
       output went into the synchronous resets, the bridge's start and
       accept terms and the clock-gate enables. A core reset falling just
       before a ``cfg_clk`` edge could set the acknowledge with the request
       still up, or with the read-data gate closed.
     - high
     - The logic takes each reset from a clocked third stage. The pin
       reaches only the first two stages, the output masks and the clear of
       a gate on ``cfg_ack``, which holds back an acknowledge taken while
       ``core_rst_n`` is low.
     - our own check ``reset_reach`` on the final netlist (724 register and
       gate inputs reached by ``core_rst_n`` and 4 by ``cfg_rst_n`` on
       release 2.0.1's RTL, none now), with its bad input
       ``reset_reach_direct``; ``reset_core`` and ``reset_cfg`` for the
       outcomes at the ports
   * - F3
     - A primitive taken while the evaluator worked on a 64-stamp tile
       crossed the six stages ahead of it only after that tile's last stamp,
       so its record left six cycles after the previous ``LAST``, 21 cycles
       after it was accepted. Record-less primitives held the walker in the
       same way.
     - high
     - Each stage between the walker and the evaluator takes the pair
       behind it when a stage ahead of it will be empty, and the walker
       drops record-less primitives while the evaluator works.
     - ``latency``, whose case ``busy_latency`` offers a one-record
       primitive at each edge from 1 to 66 behind a 64-stamp tile, and
       behind 20 record-less ones, against the bound of Throughput and
       latency; it fails on release 2.0.1's RTL
   * - F4
     - CI ran the bench of release 2.0's RTL while release 2.0.1 was
       delivered, so a broken ECO patch landed green.
     - medium
     - ``make bench`` runs the configuration that ``DELIVERED`` names.
     - ``make ci``

The reviews left three questions to measurement, and the runs answer them:
the cell count and die size, the timing of the stage enable across the
three columns, and the static IR drop of the planned grid.
