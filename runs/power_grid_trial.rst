Power grid trial
================

The grid of the first routed pass went from the M5 straps to the M8 mesh
through stacked vias. We took the same grid through the whole back end on a
small trial block (a 90 by 58 um die with a 256x34 and a 256x32 SRAM and a
few hundred flops), since the full design takes hours to reach the deck.
The trial block is not kept in the repository. Its flow was the project's
back end (flow/cts.tcl to flow/finish.tcl) with its own placement script,
and `signoff run --only placement,grid,routing,drc` judged each GDS.

The stacked grid failed the deck in two rules that stock blocks do not
break:

.. code-block:: text

   fail rule/M6.W.2: 79 of 'Max. vertical width of M6 : 640nm'
   fail rule/V7.M7.EN.1: 23 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

The via stacks from M5 to M8 made M6 pads as tall as the 1.6 um M8 straps,
and their V7 cuts reached the ends of the M7 pads. We then gave M6 and M7
straps of their own (0.288 um every 5.4 um, 0.544 um every 9.6 um), so that
each via joins two adjacent strap layers, and tried two cut pitches between
M6 and M7.

.. list-table::
   :header-rows: 1

   * - Grid
     - M6 to M7 cuts
     - drc
     - placement, grid, routing
   * - M5 to M8 stacked
     - none
     - FAIL (M6.W.2, V7.M7.EN.1)
     - PASS
   * - Straps on M6 and M7
     - pitch 0.078 um
     - PASS
     - PASS
   * - Straps on M6 and M7
     - pitch 0.34 by 0.08 um
     - PASS
     - PASS

Both pitches passed, so flow/pdn.tcl keeps the single pitch of 0.078 um.
The deck ran on 36 of the trial die's 54 windows in each run, and about
16,000 markers fell in the 13 rules that stock blocks also break, which the
check does not judge. The full design's own drc result is in the sign-off
record.
