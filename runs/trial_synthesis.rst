Trial synthesis and the planned size
====================================

Run on the RTL of commit 232ff3c with ``make synth`` (flow/synth.tcl, RVT
first, DFFHQx4 not used). Yosys reported 50,951 cells, of which 6,960 are
plain flops, 6 are the reset synchronizers' DFFASRHQNx1 and 59 are ICGx1
clock gates. With every flop counted as its SDFHx1 scan twin the standard
cells take 7,391.5 um2, and the eight macros 2,897.0 um2.

We fix the outline from these figures. At 54% the core needs 19,039 um2. We
snap its height to 69.12 um, a multiple of the 2.16 um that both the rows and
the M4 pin tracks divide, so the core is 275.454 x 69.120 um and the die
279.774 x 73.440 um with a 2.16 um margin. flow/settings.tcl holds these
numbers, and a floorplan run from them reproduces the same core.

``STAMP_SAMPLES`` stays at 16. The count is already close to the plan's
50,000, and 8 samples would halve the fill rate to 8.8 Gsamples/s, which
cannot meet the 17.6 Gsamples/s of the specification's limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - Cells after synthesis
     - about 50,000
     - 50,951
   * - Cells after placement (taps excluded)
     - about 50,000
     - 59,498
   * - Standard-cell area with scan flops
     - 10,000 um2
     - 7,391.5 um2
   * - Core
     - about 310 x 78 um
     - 275.454 x 69.120 um

Placement adds 9,341 repair buffers, so the placed count is about 19% above
the planned 50,000 and well under the limit of 100,000 cells. Nothing was
added or removed to move it.
