Clock tree trials
=================

The first full pass (full-1) missed sign-off on the clock: port register
skew 54.1 ps against 45.45, clock pin slew 91.5 ps at TT against 60, and our
own check read 80.6 ps of register skew and 421.1 ps of insertion at SS. Its
failing setup path shows the cause. The launch clock of
``u_prim_buffer.head_valid`` ran through nine of the builder's delay buffers
to 394.6 ps, while the capture clock of ``g_prefetch[0].rows[22]`` ran
through the walker's gate and two of our balancing buffers to 309.6 ps. The
two shared only the port, so the path lost 85 ps to skew and the derates
weighed on the whole of both trees::

    0.3946 ^ u_prim_buffer.head_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
    1.1699 ^ u_raster_pipe.u_walker.g_prefetch[0].rows[22]$_DFF_P_/D
    1.2186 ^ u_raster_pipe.u_walker.g_prefetch[0].rows[22]$_DFF_P_/CLK
   -0.0140   slack (VIOLATED)

The data path takes 775 ps from clock pin to D, against 846 ps that a zero
skew leaves after the 27 ps of uncertainty and 36 ps of setup. So the miss
is the tree's and not the walker's logic depth, and the RTL stays frozen.

The trials below ran the new ``flow/cts.tcl`` up to the end of its
balancing (no timing repair) on a placement, with arrivals estimated from
the placement at SS. The first six used full-1's placement (5872f93), the
last the 4:1 placement of full-2 (aa0c59b). Gate copies count the gates
added to the RTL's 59.

.. list-table::
   :header-rows: 1

   * - Trial
     - Clusters
     - Gate copies
     - Leaf group means before balancing (ps)
     - After balancing (ps)
     - Register arrivals (ps)
     - Delay buffers
   * - T1
     - 20 registers, 16 um
     - 1,026
     - 260.5 to 322.6
     - stopped
     -
     - 751 in the first round
   * - T2
     - 24 registers, 24 um
     - 655
     - 243.8 to 320.0
     - not balanced
     - 242.5 to 321.5
     - 0
   * - T3
     - 16 registers, 40 um, gates resized
     - 777
     - 247.1 to 332.8
     - 272.9 to 319.1
     - 271.3 to 320.3
     - 210
   * - T4
     - 12 registers, 30 um
     - 1,337
     - 256.9 to 345.9
     - 255.5 to 342.4
     - stopped
     - 403
   * - A
     - as T3, 8 gates a leaf buffer
     - 777
     - 254.9 to 323.7
     - 274.7 to 309.7
     - 271.3 to 319.0
     - 189
   * - B
     - as A, buffers every 25 um
     - 777
     - 310.7 to 384.9
     - 333.4 to 369.8
     - not read
     - 198
   * - C (4:1)
     - as A, target the upper quartile, late clusters split
     - 495 and 128 splits
     - 251.6 to 323.5
     - 286.9 to 309.7
     - 283.4 to 309.8
     - 239

What each trial showed:

* T2 measured where the spread came from. A gate's delay grew with its
  cluster from 29 ps (fewer than four registers) to 68 ps (24), and the
  gates' own clock pins arrived over 212 to 262 ps.
* T3 cut clusters to nearly equal counts and resized each gate to its load.
  Resizing alone left a few gates toggling between two sizes, so it stops
  after three rounds. The late tail were ``ICGx5`` gates whose leaf buffer
  drove 16 gates over 30 um (38 to 50 fF, 52 to 65 ps of slew, 57 to 115 ps
  of leaf delay). The builder takes the gates for macros, so the
  ``-macro_clustering_*`` options set that leaf.
* T4 showed that smaller clusters only add gates and trunk sinks.
* A set 8 gates within 20 um to a leaf buffer and took the late tail from
  332.8 to 309.7 ps. B added repeaters every 25 um, which raised the whole
  tree by 60 ps for no gain in spread.
* C is the committed script. On the 4:1 placement, A left groups from 286.8
  to 325.3 ps. Splitting the clusters still late at ``ICGx5`` and balancing
  to the upper quartile of the group means left 26.4 ps between the
  earliest and latest register, with the SRAM clock pins 1.4 to 11.9 ps
  after the registers' mean.

On full-1's placement the whole stage (trial A with timing repair) ended at
-3.9 ps of setup at SS, against -4.0 ps for full-1's tree, with hold repair
adding 2,458 cells. Most of those sit on the ``prim_data`` inputs into the
primitive buffer's write registers, whose port budget allows the data to
change at the clock edge. The routed figures of the new tree are in
``runs/second_full_pass.rst``.
