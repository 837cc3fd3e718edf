Release 2.1
===========

Release 2.1 is the next base-layer revision after release 2.0.1. Its RTL
holds ``CTRL.SKIP_EMPTY``, which release 2.0.1 made in metal alone, and
mends three faults found in release 2.0.1, and the layout is closed again
from synthesis with the same outline, pins, pin order, macros, straps and
flow as release 2.0. Rows F1 to F4 of *Design review of rrm* name the faults
and their tests.

Register port: an acknowledge that answered the next request
-------------------------------------------------------------

A read held through a configuration reset is performed again once the
reset ends. When the master had already seen its acknowledge before the
reset and lowered ``cfg_req`` two or more ``cfg_clk`` cycles after it, the
repeated read's acknowledge came back after the fall. The bridge set its
acknowledge on every acknowledge taken from the core, and could not start
the master's next request while its own request was still up, so that
acknowledge answered the next request. The bench case ``cfg_held_reset``
(run ``reset_cfg``) shows it on release 2.0.1's RTL:

.. code-block:: text

   held COL_ENTRY read, reset 0.6 ns after cfg_ack for 3.3 ns, cfg_req lowered at edge 2 after the reset: ID in the next access read 0x002d0207, expected 0x52524d01
   cfg_ack rose while cfg_req was low (lowered at 103383.873 ns)
   ROW_ENTRY written in the next access read 0x0002000a, expected 0x0002000c

The bridge now remembers that ``cfg_req`` fell while its request to the
core was up, completes that access with the core and takes its
acknowledge without raising ``cfg_ack``. The acknowledge is set only at an
edge where ``cfg_req`` is high. With the mend the case passes at all seven
reset phases, 15 of 36 held reads acknowledged again at each.

A first version made the acknowledge register itself the kit's
asynchronous flop (see below), with its next state a continuous
expression of ``cfg_req``. In the bench, a request lowered at an edge then
reached it one edge late, and ``cfg_ack`` pulsed for one cycle after the
fall. The acknowledge is a plain register again and the asynchronous flop
gates it. On the RTL as Yosys reads it (the mutants check's first run), the
bench's own nonblocking write of ``cfg_req`` in the time step of an edge
was seen one edge late by Verilator, so ``cfg_held_reset`` now lowers
``cfg_req`` with a blocking write.

Resets: the pin's assertion inside the logic
--------------------------------------------

Each reset synchronizer's second stage is preset straight from the pin,
and its output was the reset of the domain's logic. A reset falling just
before an edge could therefore reach some registers at that edge and
others one edge later, and in the bridge set the acknowledge with the
request to the core still up, or with the read-data gate closed. The logic
now takes its reset from a clocked third stage (``u_reset_stage3``). A mask
of the second and third stages still lowers the link and register port
outputs at the pin, and a gate flop on ``cfg_ack``, cleared by the core
reset's mask while no acknowledge is set, keeps ``cfg_ack`` from rising
while ``core_rst_n`` is low. The register port's request to the core is
its request register ANDed with the configuration reset's third stage, so
that the core still sees it fall at the first edge after the pin falls.
With the request register alone it fell an edge later, and ``reset_core``'s
sweep of writes cut as the core leaves its reset found 24 performed and none
dropped, where it needs both. signoff's crossings check then named both
flops as sources into the request synchronizer, and they are listed.

Our own check ``scripts/reset_reach.tcl`` walks each pin's fanout through
combinational cells and asynchronous clears and presets. On the
synthesized netlists it gives:

.. list-table::
   :header-rows: 1

   * - Reached by
     - Release 2.0.1's RTL (995add4)
     - Release 2.1's RTL
   * - ``core_rst_n``, asynchronous pins
     - 4, the stages of both synchronizers
     - 5, the same and the clear of ``cfg_ack``'s gate
   * - ``core_rst_n``, synchronizer inputs
     - 2
     - 4
   * - ``core_rst_n``, output ports
     - 66 (``prim_ready``, ``stamp_valid``, ``stamp_data``)
     - 99 (the same, ``cfg_ack`` and ``cfg_rdata``)
   * - ``core_rst_n``, behind the gate's clear
     - none
     - 2 (the gate's own input and the acknowledge register)
   * - ``core_rst_n``, register and gate inputs between edges
     - 724
     - none
   * - ``cfg_rst_n``, asynchronous pins, synchronizer inputs, outputs
     - 2, 1, 33
     - 2, 2, 33
   * - ``cfg_rst_n``, register and gate inputs between edges
     - 4
     - none

The 724 inputs that ``core_rst_n`` reached on release 2.0.1's RTL,
collapsed by register name from the check's report, were the D pins of
``accept_enable``, ``bridge_ack``, ``bridge_req``, ``col_nonzero`` and
``row_nonzero`` (256 each), ``held_valid``, ``prim_accepted``,
``ready_held``, ``skip_empty``, ``stall_cycles`` (4), ``stamp_sent``,
``tile_busy``, the bridge's ``ack_held``, ``ack_synced`` and its
synchronizer's first stage, ``u_cfg_regs`` (``order_error``, both counters,
``req_synced`` and its first stage, ``state``), the primitive buffer's
pointers, count, bank addresses and enables, the pipe's valid bits and
stepping registers, the output FIFO's pointers and valid bits, and the
table loader's valid bits and pending flag; the enables of the clock gates
of the read data, the access, both counters, the input slices, the loader's
views and entries; and the address, enable and write pins of both table
SRAMs. The 4 inputs that ``cfg_rst_n`` reached were ``bridge_req``, the
bridge's ``ack_held`` and the enables of its capture and read-data gates.
The reached set on the final netlist is in the release build's figures
below.

Walker: idle link cycles behind a long tile
-------------------------------------------

The walker, the table read and the four re-derivation stages moved only on
the evaluator's next-tile enable. A primitive taken while the evaluator
worked through a 64-stamp tile waited with six empty stages ahead of it,
and crossed them only after that tile's last stamp. The bench case
``busy_latency`` (run ``latency``) on release 2.0.1's RTL:

.. code-block:: text

   busy_latency: 62 of 66 one-record primitives late, the first one record offered for edge 2: taken at edge 2, previous record at 75, its record at 77, bound 76
   busy_latency: 13 of 16 one-record primitives behind 20 empty ones late

Each stage now has a registered room flag, set a cycle ahead when a stage
from it to the levels stage will be empty, and moves when that flag or the
evaluator's enable is set. The walker drops record-less primitives while
the evaluator works. The case passes with a worst lag of 0 cycles, and the
latency into an idle block stays 12 cycles. At placement, on a build of
the mend alone, synthesis gave 15 more cells (5 room flags), and the worst
paths through the changed logic had +33.8 ps into the evaluator's enable
and +46.8 ps into the walker's issue flag.

CI
--

``make ci`` ran the bench of ``signoff/rrm.toml`` while release 2.0.1 was
signed off from ``signoff/rrm_eco2.toml``. ``DELIVERED`` in the Makefile now
names the delivered release's configuration, and with release 2.1 that is
``signoff/rrm.toml`` again. ``eco/eco2/eco2.mk`` is no longer included.

Release build rel-210
---------------------

A clean clone of 6d5281f built every stage from an empty build folder
with eight threads (``make views``, 172 min beside the checks of other
runs). The clone was then pulled to ee63489, whose changes touch no input
of a stage, for the views, the sign-off record and the sign-off runs.

.. code-block:: text

   5_4_eco slow  setup      5.2 ps  tns        0.0 ps  hold     34.7 ps
   5_4_eco fast  setup    233.6 ps  tns        0.0 ps  hold     15.0 ps
   SIGNOFF FAIL rrm (not signed off): 28 passed; failed: clocks, goals; not applicable: frozen, antenna, levels, record
   fail slew/func/TT: 62.265 ps (at most 60), u_core_reset_sync.u_reset_stage1/CLK; 10 of 7117 pins over
   fail clock_slew_ps: 62.265 (at most 57)
   fail std_cell_power_mw: 31.722 (at most 28.6)
   FAIL clock_tree: core_clk at slow, skew 67.6 ps (limit 45.5)

``signoff run signoff/rrm.toml --record`` passed every other check:
bench, coverage, mutants (26 of 30, 18 of 20), ``gatesim`` (24 of 24),
equivalence, crossings, structure, slack, corners, electrical, routing,
drc, lvs, power, IR drop and the eleven faults that are planted without
``--release``. ``--release`` failed on the same checks and on ``faults``,
because the clean copy already fails the own clock tree check that
``clock_tree_weak`` plants against. Our own checks: scan shift (16 chains,
7,107 flops) and its case, both reset checks, ``reset_reach``,
utilization (54.4% at start, 61.5% final), Vt mix (SLVT 3.1%, RVT 91.6%)
and leakage (33.9 uW at TT) pass, ``clock_tree`` fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0.1 (rel-201)
     - Release 2.1 (rel-210)
   * - Setup at SS, TT, FF (ps)
     - +5.2, +153.7, +228.5
     - +5.2, +159.6, +233.4
   * - Hold at SS, TT, FF (ps)
     - +27.1, +22.3, +3.8
     - +34.7, +23.1, +15.0
   * - Clock pin slew at TT (ps)
     - 50.9
     - 62.3
   * - Register clock skew at SS (ps)
     - 44.2
     - 67.6
   * - Standard-cell power (mW)
     - 32.04
     - 31.72
   * - IR drop, VSS
     - 2.74%
     - 2.66%
   * - Wire (um)
     - 298,904
     - 296,216
   * - Cells after synthesis
     -
     - 50,979

The slew miss is on the leaf net ``clknet_3_1__leaf_core_clk_regs``, which
a trunk buffer (``clkbuf_3_1__f_core_clk_regs``, BUFx16f) drives straight
to 13 pins: the core reset synchronizer's three stages and ten registers.
The new third stage (``u_reset_stage3``) was placed at x = 20.8 um, 16 um
east of the other two stages, which lengthened the net. The skew miss comes
from ``eco_clock_delay_127``, a delay element that the ECO stage put in
front of 10 registers (``u_track.valid[3]`` is the latest, at 321.9 ps);
its group arrives at 318.5 ps against 302.1 ps for the next latest and
255.2 ps for the earliest (``scripts/clock_groups.tcl`` at SS). Neither was
mended, for want of time: a buffer for the reset stages near them, and a
smaller delay element, each in a scripted ECO stage, are the next work.
