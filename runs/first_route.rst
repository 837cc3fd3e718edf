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
   * - ECO, extracted
     - +1.6 ps
     - 0
     - +13.2 ps
     - 448 nets rerouted, 0 router violations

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
least 30%). After the ECO round the extracted timing met setup and hold at
every corner (SS +1.6 ps setup, FF +13.2 ps hold, TT +174.4 ps setup and
+21.8 ps hold). A first report of the ECO stage had shown +42.2 ps of setup
and -49.8 ps of hold, but those figures came from global-route estimates on
the routed design, and that report was taken out of the stage.

Our own checks on this pass: the scan shift through all 16 chains (6,960
flops), the four-state reset simulation, the Vt mix (SLVT 4.9%, RVT 85.6%),
leakage (54.2 uW of standard cells, the eight SRAMs add 1,031 uW by their
Liberty) and utilization (62.4% final) passed. The clock tree check failed:
register skew was 106.6, 91.7 and 86.9 ps at SS, TT and FF against 45.5 ps,
with 386.7 ps of insertion at SS. A later tree with the clock-gated groups
balanced and the SRAM clocks padded to the registers' mean arrival reached
48.6 ps at SS on another placement, but used 5,247 hold buffers, which needs
a look.

The finished GDS of this pass was not taken through sign-off, and its netlist
predates the committed RTL, so gate-level simulation and the equivalence
checks against the RTL are not meaningful on it.
