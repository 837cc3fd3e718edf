First routed pass
=================

The first pass through clock tree, routing, Vt recovery and ECO ran on the
placement of the trial netlist taken from the RTL of commit 232ff3c less its
last change to rtl/rrm.sv and the bridge fix of commit 298ef64, in its own
build folder, with eight threads for the tree and routing. Its purpose was
to run every back-end stage on the real layout, however dirty.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - TNS at SS
     - Hold WNS at FF
     - Other
   * - Clock tree, before repair
     - -172.4 ps
     - -78,639 ps
     - -92.3 ps
     -
   * - Clock tree, after repair
     - -10.2 ps
     - -41.0 ps
     - -20.4 ps
     - 314 hold buffers
   * - Global route, after repair
     - -44.1 ps
     - -1,496 ps
     - +12.4 ps
     - overflow 0, 21.9% usage
   * - Detailed route, extracted
     - -15.3 ps
     - -20.0 ps
     - +1.5 ps
     - 0 router violations
   * - Vt recovery
     - -15.3 ps
     - -20.0 ps
     - +1.5 ps
     - 3,050 swaps
   * - ECO
     - +42.2 ps
     - 0
     - -49.8 ps
     - hold misses at the column table's inputs

The first global route stopped on pins of the west and east edges.

::

    [ERROR DRT-0074] No access point for PIN/scan_in[13].
    [ERROR DRT-0074] No access point for PIN/cfg_addr[0].

The ``cfg_`` and ``scan_`` pins of the short edges were drawn 0.024 um wide
and 0.24 um tall on M4, across their horizontal tracks. For this pass a
one-off script in the build folder redrew them 0.24 um long along the track,
after which every pin had access and global routing found no overflow. The
floorplan script now draws them that way (commit 3e61267).

Vt recovery swapped cells with more than 40 ps of setup slack one flavour
slower, in rounds that were undone if the worst slack moved. Leakage of the
standard cells at TT fell from 57.6 uW to 54.1 uW.

::

    before cells 67237 SLVT 3420 LVT 9170 RVT 54647
    after cells 67237 SLVT 3281 LVT 6398 RVT 57558
    before leakage_tt_uw 57.597
    after leakage_tt_uw 54.136

Both mixes are inside the specification's shares (SLVT at most 28%, RVT at
least 30%). The ECO round then closed setup at SS but opened hold misses of
up to 50 ps at the column table's address and write-data pins, which need
the 50 ps hold of the SRAM's Liberty. That is the next work of the back end.
This pass was not taken to GDS or sign-off within this record, and its
netlist predates the committed RTL, so gate-level simulation and the
equivalence checks against the RTL are not meaningful on it.
