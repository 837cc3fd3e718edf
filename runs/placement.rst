Placement of the trial netlist
==============================

Two placements of the trial netlist decided the floorplan and gave the
placement figures in the README at the time. Both ran ``make place`` with eight threads,
ideal clocks, SS with 5% OCV and 27 ps of setup uncertainty, and hold repair
at FF.

First placement
---------------

The first run, on the RTL of commit 232ff3c less its last change to the
buffer priority in rtl/rrm.sv, placed the two output banks 14 um apart. The
floorplan check reported that the low bank's logic sat on the side away from
its pins.

::

    FAIL orientation: u_raster_pipe.u_out.u_bank_low.u_ram MY faces away from 45 cells east and 87 west

We moved the banks 64 um apart, facing each other, with the ``stamp_`` pins
and the output registers in the channel between them. The same run found
about 17,000 new cells with floating supplies after repair, so place.tcl now
runs ``global_connect`` and checks the supplies after each step. That run then
reached -9.86 ps at SS (TNS -124.5 ps), with hold at FF at +13.28 ps.

Placement at commit d54434e
---------------------------

The flow was run again on the committed RTL and scripts of commit d54434e, in
a build folder of its own.

::

    worst slack max -5.56
    tns max -125.70
    worst slack min 14.42

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - After repair and detailed placement
   * - Setup WNS at SS
     - -136.9 ps
     - -5.56 ps
   * - Setup TNS at SS
     - -28,370 ps
     - -125.7 ps
   * - Hold WNS at FF
     - -1.75 ps
     - +14.42 ps
   * - Placed cells (taps excluded)
     - 
     - 59,498
   * - Cell area with macros
     - 
     - 11,112 um2 (58% of the core)
   * - Global route overflow
     - 
     - 0 (19.1% usage, M2 at 45.9%)

The worst path runs inside the re-derivation unit of edge 2, from
``products_span_single`` to ``column_span``, which is the last-stamp-column
product of the plan's capture stage. It misses by 0.6% of the period, within
the 5% that this stage allows, and the clock tree and timing repair after it
have room to close it. Placement's repair used LVT on 799 cells by Vt swap,
and the mix stood at 84.7% RVT, 14.0% LVT and 1.4% SLVT.

Placement at commit 298ef64
---------------------------

The bridge fix of commit 298ef64 was placed again from synthesis with six
threads. It changed the timing only within the run-to-run spread.

::

    worst slack max -5.71
    tns max -91.94
    worst slack min 14.16

The placed design holds 59,141 standard cells besides taps, with 85.3% RVT,
13.5% LVT and 1.1% SLVT by count. The picture shows this placement, with
the four buffer banks along the north edge, the two tables west of the
second bank and the output banks facing each other across the ``stamp_``
channel at the south edge.

.. image:: place_298ef64.png

Not checked at this stage: propagated clocks, detailed routing, DRC and the
shift mode, which was timed only by the early sign-off run.
