First full pass
===============

`make signoff` ran from a clean checkout of commit 5872f93 (frozen RTL of
b820a87) to the end, with `NUM_THREADS=8`: synthesis, floorplan, placement,
clock tree, global and detailed routing, Vt recovery, the ECO stage, finish,
extraction, the five hand-off views, the whole `signoff run
signoff/rrm.toml` (both modes, every corner) and our own checks. It took
2 h 26 min up to the sign-off run, which took 22 min more. The layout
picture is `runs/final_5872f93.png` (flow/picture.tcl, scaled to 1,000
pixels wide).

Flow stages
-----------

Setup is the worst slack at SS and hold the worst at FF, as each stage
reports them with its own parasitics (placement estimates up to global
route, extracted from the Vt stage on).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Global placement
     - -211.0
     - -88,171
     - +6.2
     - timing-driven
   * - Detailed placement after repair
     - -8.5
     - -109.1
     - +13.9
     - 2,520 endpoints repaired
   * - Clock tree, before repair
     - -106.2
     - -27,037
     - -41.0
     - 148 balancing buffers after the gates
   * - Clock tree, after repair
     - -4.0
     - -35.3
     - -4.5
     - 665 hold buffers, RSZ-0064 left a few
   * - Global route, after repair
     - -10.7
     - -120.9
     - +5.4
     - overflow 0, 22.5% usage
   * - Detailed route
     -
     -
     -
     - 0 router violations, 0 antenna violations
   * - Vt recovery, extracted
     - -23.2
     - -146.2
     - +2.1
     - 4,425 swaps, leakage at TT 66.3 to 60.8 uW
   * - ECO
     - +0.6
     - 0
     - +15.0
     - 24 setup and 284 hold endpoints, 269 hold buffers, 586 nets rerouted
   * - Final extraction (views)
     - -5.1
     - -9.2
     - +15.0
     - TT setup +159.0 ps

The ECO stage's own figures keep placement estimates for the nets that it
changed, and came out 5.7 ps better at SS than the final extraction.

Sign-off
--------

The run gave SIGNOFF FAIL with 24 checks passed, 5 failed and 5 not
applicable:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[14], ...
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 4 pins over; worst _47118_/A 0.4913 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.014091 ns (at least 0), u_prim_buffer.head_valid$_SDFF_PN0_/QN to
              u_raster_pipe.u_walker.g_prefetch[0].rows[22]$_DFF_P_/D; 12 of 14439 endpoints miss
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.054141 ns (at most 0.04545); 64 of 441 port registers over
         fail slew/func/TT: 91.525 ps (at most 60); 28 of 6969 pins over
   ERROR record       runs/signoff.csv has no row for rrm

Everything else passed on the real layout: bench, coverage (100% of lines
and branches), mutants (28 of 30, 19 of 20), gate-level simulation of both
netlists, equivalence and the RTL match, crossings, placement, macros, grid,
routing, IR drop, DRC (no marker outside the rules that stock blocks break,
on 45 of 224 windows), LVS, corners, parasitics, sdc, constrained,
exceptions and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - -14.1 / +146.3 / +215.6 ps
   * - Hold slack, func and shift, FF
     - +15.0 ps
   * - Power at the workload
     - 46.89 mW (36.74 mW of it the SRAMs, Liberty plus 1.5 mW each)
   * - Static IR drop
     - 2.03% (14.2 mV), each M9 strap fed at its two ends
   * - Placed cells, utilization
     - 67,619 cells, 62.7% (cells 8,948.6 um2 and macros 2,897.0 um2 over 19,039.4 um2)
   * - Wire length, vias
     - 338,870 um, 609,785
   * - Clock latency and skew (sign-off figures)
     - 337 ps mean at SS, 78 ps skew

Causes
------

The unread inputs are bits that the register map ignores on every write,
and the configuration now lists them. A second whole run of that
configuration on the same build, with `--record`, then gave 25 checks
passed and only slack, clocks and electrical failed, with the same figures,
and wrote runs/signoff.csv.

`scan_mode` enters unbuffered and runs to the reset bypass gates across the
die. It is a constant in both modes, so neither the port buffering nor the
resizer touched its net, while sign-off still holds it to the slew limit.

The setup miss is the walker's row search after the buffer's head flag
(g_prefetch rows[22] and columns[5]). The flow read -5.1 ps on the final
extraction where sign-off reads -14.1 ps, so the ECO's zero setup margin
left it short.

Port skew and clock slew come from the tree. The gated groups were balanced
to the latest group's arrival, which left the north input banks' registers
54 ps after the mean of the port registers. Leaf clusters of up to 40 um
(`-sink_clustering_max_diameter 40`) gave leaf slews of up to 91.5 ps at TT
on the edge-0 capture registers, the walker's prefetch registers and a
table view.

Own checks
----------

Scan shift through all 16 chains (6,963 flops, chains of 459 and 460 and
the configuration chain of 69) passed, and failed as it must on the broken
chain. The four-state reset simulation, utilization (54.0% at the start,
62.7% final), the Vt mix (SLVT 5.8%, LVT 8.0%, RVT 86.2% of 67,619 cells)
and leakage (60.9 uW at TT, 8.1% below the 66.3 uW before recovery, plus
1,031.2 uW of SRAM leakage by Liberty) passed. The clock tree check failed
at every corner:

.. code-block:: text

   CLOCK core_clk slow skew 80.6 ps insertion 421.1 ps mean 365.2 ps registers 6896
   CLOCK core_clk typical skew 54.3 ps insertion 305.2 ps mean 268.1 ps registers 6896
   CLOCK core_clk fast skew 53.9 ps insertion 250.7 ps mean 215.5 ps registers 6896
   CLOCK cfg_clk slow skew 13.9 ps insertion 165.2 ps mean 163.1 ps registers 73

The limits are 45.5 ps of skew and 409.1 ps of insertion. The whole
`make signoff` took 2 h 59 min.

Not run or not judged: the deck covered 45 of the die's 224 windows, SRAM
timing and power rest on typical-only views and are estimates, and the
activity for power comes from a run without cell delays.

ECO stage again
---------------

Two of the misses could be mended on the routed database. Commit c42c0a0
gave the ECO stage a buffer beside the `scan_mode` pin, with that net
repaired while its case analysis is lifted, and a setup margin of 15 ps.
The same build was taken on from the Vt stage's database with `make -o
build/flow/5_3_vt.odb signoff`, so that the ECO, finish, extraction, views,
the sign-off run and our checks ran again, in 75 min.

The ECO repaired 108 setup endpoints to +15.1 ps on its own figures by
sizing and Vt, added 269 hold buffers, four buffers on three nets in the
first electrical repair, and on `scan_mode` one buffer beside the pin and
two more along the net. It rerouted 860 nets with no router violation. Its
own timing then read +6.0 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - ECO stage again
   * - Sign-off checks passed
     - 24 (25 with the structure listing)
     - 26
   * - electrical
     - 4 pins over, 0.491 ns
     - pass
   * - Setup at SS
     - -14.1 ps, 12 endpoints
     - -13.95 ps, 11 endpoints
   * - Hold at FF
     - +15.0 ps
     - +15.0 ps
   * - Port register skew at SS
     - 54.1 ps
     - 54.1 ps
   * - Clock pin slew at TT
     - 91.5 ps
     - 91.5 ps
   * - Power, IR drop
     - 46.89 mW, 2.03%
     - 46.89 mW, 2.03%
   * - Placed cells
     - 67,619
     - 67,622
   * - Vt mix (SLVT, RVT)
     - 5.8%, 86.2%
     - 5.9%, 86.1%
   * - Leakage at TT, standard cells
     - 60.9 uW
     - 61.9 uW

Our own checks gave the same results as before (the clock check read
53.8 ps of skew at FF where it had read 53.9). The setup miss did not move, because sign-off reads that path about 20 ps
worse than the flow does. Its launch clock runs through nine delay buffers
at the root of the register tree and its capture clock through the
walker's clock gate and two balancing buffers, so the two share only the
clock port. With 5% early and late derates on 0.3 to 0.4 ns of separate clock
path on each side, small differences in the clock wires' parasitics weigh
heavily there. The path itself runs through buffers of fanout 51 and 59 from
the buffer's head flag. We leave it in the pending list: the next pass
should rebuild the tree (see Causes) and give the ECO sign-off's own
parasitics.

A whole run of the configuration of commit c42c0a0 on this build then gave
26 checks passed, slack and clocks open under their pending rows, and the
record check passed (19 figures within 2% of runs/signoff.csv). Electrical
failed only because its pending row for `scan_mode` no longer matched a
miss, and that row is removed.
