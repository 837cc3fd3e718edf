Own sign-off scripts on the first full pass and on bad inputs
=============================================================

We ran the project's own sign-off scripts on a copy of the first full
pass's build (``6_final.odb``, ``6_final.v``, ``6_final.spef``,
``2_floorplan.odb`` and the Vt recovery's record), and then ran each script
that judges the final layout on a bad input made from that build. The bad
inputs are made by small scripts and one patch in ``tests/cases``, so no
built file is kept, and ``make check-cases`` runs them all. It took 487 s
with four threads, and every case failed with the message it expects.

Vt mix by kind of cell
----------------------

The Vt mix report now counts each flavour by kind of cell as well. Flops
are the scan and plain flops and the reset synchronizer's flops. The clock
tree is every clock gate and every other cell on a clock net, which takes in
the tree's buffers, the balancing and SRAM delay buffers and the dummy
loads. Hold buffers are recognized by the instance name ``hold<N>`` that
``repair_timing -hold`` gives each buffer it inserts. In this build all
6,766 of them are ``BUFx2_ASAP7_75t_R``, the flow's hold buffer, and no
other step of the flow names a cell that way. The stage logs report
1,533 hold buffers in their RSZ-0032 lines, and 2,768 of the 6,766 cells are
driven by another hold buffer, so the log appears to count insertion points
rather than cells.

============= ====== ===== ===== ======
Kind          RVT    LVT   SLVT  All
============= ====== ===== ===== ======
Flops          6,969     0     0  6,969
Clock tree       177 1,032   100  1,309
Hold buffers   6,766     0     0  6,766
Logic         44,301 4,385 3,892 52,578
All           58,213 5,417 3,992 67,622
Share          86.1%  8.0%  5.9%
============= ====== ===== ===== ======

The shares meet the specification's limits (SLVT at most 28%, RVT at least
30%), and the check passed.

Leakage at TT
-------------

The leakage check reads the figures that the Vt recovery recorded before and
after its swaps, and measures the final design. Measured on the recovery's
own output (``5_3_vt.odb``) it gives 60.8 µW, the recorded 60.807 µW, so the
check and the recovery count on the same basis. The SRAM figures come from
the kit's typical-only SRAM view and are estimates.

====================== =============== ============== =======
Leakage at TT (µW)     Before recovery After recovery   Final
====================== =============== ============== =======
Standard cells                    66.3           60.8    61.9
SRAM macros (estimate)                                1,031.2
Total (estimate)                                      1,093.1
====================== =============== ============== =======

The check keeps its rule that the final standard-cell leakage must be below
the figure before recovery. The ECO stage raises it by 1.1 µW over the
figure after recovery, and it stays 6.7% below the one before.

Bad inputs
----------

==================== ==================== ================================================================= =========================================================================================
Case                 Script               Expected message                                                  Seen
==================== ==================== ================================================================= =========================================================================================
vt_mix               ``vt_mix.tcl``       FAIL vt_mix: SLVT                                                 FAIL vt_mix: SLVT 87.9%, RVT 10.6%
leakage              ``leakage.tcl``      FAIL leakage: final not below the recorded figure before recovery FAIL leakage: final not below the recorded figure before recovery, 61.9 uW against 6.6 uW
utilization          ``utilization.tcl``  FAIL utilization: starting utilization                            FAIL utilization: starting utilization 48.0% against the planned 54.0%
clock_tree           ``clock_tree.tcl``   FAIL clock_tree: core_clk at fast, insertion                      FAIL clock_tree: core_clk at fast, insertion 703.0 ps (limit 409.1)
reset_states_rtl     ``reset_states.tcl`` RESET FAIL: prim_ready unknown                                    RESET FAIL: prim_ready unknown at 106000 ps
reset_states_netlist ``reset_states.tcl`` RESET FAIL: prim_ready unknown                                    RESET FAIL: prim_ready unknown at 4000 ps
scan_shift           ``scan_shift.tcl``   SCAN FAIL: chains hold                                            SCAN FAIL: chains hold 46 flops, the netlist has 47 scan flops
==================== ==================== ================================================================= =========================================================================================

The cases are these. The Vt mix case moves every cell off the clock network
to SLVT. The leakage case cuts the recorded figure before recovery to a
tenth. The utilization case grows the floorplan's outline by 8.64 µm to the
north. The clock tree case replaces every clock buffer with the kit's
smallest delay cell. The RTL reset case removes the reset of the input
register's ready flag, and the netlist reset case cuts the core reset
synchronizer off from its pin. The scan case is the existing small netlist
whose chain skips a flop.

What failed or went unchecked
-----------------------------

The clock tree check fails on the good build too. The core clock's skew is
80.6, 54.3 and 53.8 ps at SS, TT and FF against 45.5 ps, and its insertion
is 421.1 ps at SS against 409.1 ps, as the pending list records. Its case
therefore looks for the insertion delay at FF, which the good build meets
at 250.7 ps and the bad tree misses at 703.0 ps. The sign-off fault for it
can only be judged once the tree meets its limits.

The reset check simulates the RTL when it is run without a netlist. It also
passed with the final netlist, and from 5f2f42c on ``make signoff`` runs it
on both.

The same cases were also given to ``signoff run --only faults`` as
``[[fault]]`` entries, on a copy of the project with this build. All six
that are not kept for a release passed in 306 s. Each check passed on the
clean copy (scan shift through 16 chains of 6,963 flops in all) and failed
with its message on the damaged one. The clock tree fault is planted only
at a release and was not run.
