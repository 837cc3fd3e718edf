Synthesis recipe for 909 ps
===========================

The first synthesis script ran Yosys's stock fine step and ABC's quick
pass. On the RTL of the first integration it left ripple-carry chains in the
re-derivation and evaluation adders, and global placement reported a worst
setup slack of about -1.3 ns at SS. Unit synthesis of the same RTL gave
rederive -984 ps, stamp_eval -894 ps and tile_walker -741 ps against
909 ps.

We compared six recipes on a zero-wire timing check of the whole block (SS,
RVT, 27 ps uncertainty and 18 ps for scan). Two were worth keeping.

.. list-table::
   :header-rows: 1

   * - Recipe
     - Cells
     - Zero-wire WNS
   * - Booth multipliers and carry-save trees (``-booth -arith_tree``),
       Kogge-Stone prefix adders, ``-noabc``, own ABC delay script with
       buffering and sizing
     - 51k
     - -234 ps
   * - ABC ``map -B``
     - 73k
     - -42 ps

We took the first. The second gains about 190 ps before placement for 43%
more cells, and the placement repair of the first closed that gap at
about 19% more cells (run record "Placement of the trial netlist"). The first recipe is the one in
flow/synth.tcl.
