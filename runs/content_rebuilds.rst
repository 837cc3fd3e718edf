Rebuilds by content
===================

Until 27756fb the Makefile rebuilt a stage when an input's date was newer
than its database, so a build folder restored under a fresh checkout, whose
files all carry the checkout's time, started again from synthesis. Each
stage now depends on a stamp in ``build/flow/stamps/`` that holds the
sha256 of its scripts, constraints, RTL, ``design.json``, its upstream
checkpoint, and the sections of ``flow/settings.tcl`` that it or an earlier
stage reads. ``flow/stamp.tcl`` rewrites a stamp only when one of those
hashes changes, and it stops make on a settings section or command that it
cannot give to a stage.

The demonstration ran on a clone of 5b910c2 with the stamp files of
27756fb copied in, with a real synthesis (108 s) and floorplan (about 100
s) in ``/var/cache/h-build/flow``. For the ``make -n place`` steps the two
placement checkpoints were placeholders made current with ``make -t
place``, since ``make -n`` only needs their stamps. Excerpts::

    $ git ls-files -z | xargs -0 touch
    $ make -n floorplan;  make floorplan
        make: Nothing to be done for 'floorplan'.      (both)

    # fresh clone, build folder restored beside it with cp -a
    $ make -n floorplan
        make: Nothing to be done for 'floorplan'.
    $ make -n -f <the date-based Makefile> floorplan
        yosys -c flow/synth.tcl
        openroad ... flow/synth_odb.tcl
        openroad ... flow/floorplan.tcl

    $ sed -i 's/^set place_density 0.62/set place_density 0.60/' flow/settings.tcl
    $ make -n place
        stamp 3_1_global: settings: placement
        ...PLACE_STEP=global openroad ... flow/place.tcl
        ...PLACE_STEP=repair openroad ... flow/place.tcl

    $ sed -i 's/^set macro_halo 1.0/set macro_halo 1.2/' flow/settings.tcl
    $ make -n place
        stamp 2_floorplan: settings: floorplan
        ...flow/floorplan.tcl, then global placement and repair, no synthesis

.. list-table::
   :header-rows: 1

   * - Change
     - Stages that ``make -n place`` wanted
   * - Every tracked file touched, nothing changed
     - none
   * - A comment line added to the placement settings
     - none
   * - ``place_density`` 0.62 to 0.60
     - global placement and repair
   * - ``place_density`` back to 0.62
     - none, since the checkpoints were built from that content
   * - ``macro_halo`` 1.0 to 1.2
     - floorplan, global placement and repair

A settings line under the wrong section stops make, for example::

    stamp: flow/settings.tcl line 105: macro_halo is under 'placement',
    first read by 3_1_global, but 2_floorplan reads it

Not covered. Kit files under ``$FLOW_HOME`` are not hashed, ``make -n``
also refreshes the stamps, and a build folder from before the stamps is
adopted only where its databases are newer than their inputs.
