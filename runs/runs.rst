Runs of rrm
===========

Each row is one flow run. WNS and TNS are setup at SS, hold is the worst hold
slack at FF, and area is the standard-cell and macro area reported by the
stage. For full-1 they are the sign-off run's own figures. A record of each
run that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - before 232ff3c
     - global placement
     - about -1300
     -
     -
     -
     -
     -
     - Synthesis recipe for 909 ps
   * - place-1
     - 232ff3c, older rtl/rrm.sv
     - detailed placement
     - -9.86
     - -124.5
     - +13.28
     - 0
     -
     - 11,100
     - Placement of the trial netlist
   * - place-2
     - d54434e
     - detailed placement
     - -5.56
     - -125.7
     - +14.42
     - 0
     -
     - 11,112
     - Placement of the trial netlist
   * - place-3
     - 298ef64
     - detailed placement
     - -5.71
     - -91.9
     - +14.16
     - 0
     -
     - 11,080
     - Placement of the trial netlist
   * - route-1
     - 232ff3c, older rtl/rrm.sv and bridge
     - finish after ECO
     - +1.6
     - 0
     - +13.2
     - 0
     - 0
     - 11,900
     - First routed pass
   * - grid-trial-1
     - b113770 back end, trial block
     - finish and drc
     -
     -
     -
     - 0
     - 102
     - 492
     - Power grid trial
   * - grid-trial-2
     - b92963c grid, trial block
     - finish and drc
     -
     -
     -
     - 0
     - 0
     - 461
     - Power grid trial
   * - full-1
     - 5872f93 (RTL b820a87)
     - sign-off run
     - -14.1
     - -71.8
     - +15.0
     - 0
     - 0
     - 11,846
     - First full pass
   * - full-1-eco
     - c42c0a0 ECO on the full-1 build
     - sign-off run
     - -13.95
     - -69.3
     - +15.0
     - 0
     - 0
     - 11,846
     - First full pass, ECO stage again
   * - cts-trials
     - e7eff4a to 498d1f5, on the placements of full-1 and full-2
     - clock tree, before timing repair
     -
     -
     -
     -
     -
     -
     - Clock tree trials
   * - full-2
     - aa0c59b to placement, 498d1f5 from the tree
     - Vt recovery
     - 0.0
     - 0.0
     - +8.0
     - 0
     - 0
     - 11,049 at placement
     - Second full pass
   * - eco-trial
     - 3eebb39 ECO on full-2's Vt recovery
     - ECO and our clock check
     - -3.7
     - -5.9
     - +14.6
     - 0
     - 0
     -
     - Second full pass
   * - full-3
     - 9817c96 to detailed route, 3eebb39 ECO, 94ac872 finish, 001521b views and sign-off
     - sign-off run with --release
     - +5.07
     - 0
     - +14.5
     - 0
     - 0
     - 11,514
     - Second full pass
   * - rebuild-1.0
     - 353ed1d, clean checkout, stopped in Vt recovery
     - detailed route
     -
     -
     -
     - 0
     -
     - 11,049 at placement
     - Power recovery (stage estimates of the 1.0 layout)
   * - rel-b2
     - 1da361b, clean checkout
     - sign-off run, failed record and rebuilt
     - +5.07
     - 0
     - +14.5
     - 0
     - 0
     - 11,514
     - Release 1.0.1
   * - power-1
     - 1da361b with the placer's buffers not kept
     - detailed placement
     - -194.1
     - -704,110
     - +13.4
     -
     -
     -
     - Power recovery, attempt 1
   * - e2
     - 6d15df7's clock tree on rebuild-1.0's placement
     - sign-off timing, clock, power and IR checks
     - +5.23
     - 0
     - +15.0
     -
     -
     -
     - Power recovery, attempt 2
   * - e2b
     - 6d15df7 with RVT delay buffers, on rebuild-1.0's placement
     - clock tree, stopped
     - -5.7
     - -28.0
     - +10.4
     -
     -
     -
     - Power recovery, attempt 2
   * - e4
     - 6d15df7 with delay cells for hold at the tree, on rebuild-1.0's placement
     - global route
     - -2.7
     - -22.0
     - +15.0
     -
     -
     - 11,512
     - Power recovery, attempt 4
   * - e5
     - 8894008 on e4's placement
     - sign-off (all but the views' comparison)
     - +5.56
     - 0
     - +9.9
     -
     - 0
     - 11,575
     - Power recovery, attempt 5
   * - rel-11
     - 4197ef8, clean checkout
     - sign-off, SIGNOFF OPEN (power goal)
     - +5.56
     - 0
     - +9.9
     -
     - 0
     - 11,575
     - Release 1.1
   * - e1-1
     - ECO 1 on rel-11, an earlier form of the script
     - sign-off, equiv and gatesim fail
     - +5.56
     - 0
     - +10.6
     -
     - 0
     - 11,580
     - ECO 1
   * - e1-2
     - ECO 1 on rel-11, taps on every reused net
     - ECO stage, -23.3 ps at out_data[63]
     -
     -
     -
     -
     -
     -
     - ECO 1
   * - e1-3
     - ECO 1 on rel-11 (ba9f071)
     - sign-off, all but rebuilt and record
     - +5.56
     - 0
     - +9.6
     -
     - 0
     - 11,582
     - ECO 1
   * - e1-4
     - ECO 1 on rel-11 (f3306b0)
     - sign-off, SIGNOFF PASS
     - +5.56
     - 0
     - +9.7
     -
     - 0
     - 11,581
     - ECO 1
   * - rel-12
     - 9dea52e, clean checkout
     - sign-off, SIGNOFF PASS for rrm_eco1 (also --release), SIGNOFF OPEN for rrm (power goal)
     - +5.56
     - 0
     - +9.7
     -
     - 0
     - 11,581
     - ECO 1, Release 1.2
   * - r2-1
     - 7deb769, spares and change 1
     - sign-off, failed on clock slew and the power goal
     - +4.7
     - 0
     - +14.6
     -
     - 0
     -
     - Release 2.0
   * - r2-2
     - spare clocks on delay cells
     - stopped in the ECO stage
     -
     -
     -
     -
     -
     -
     - Release 2.0
   * - r2-3
     - d50d46f
     - ECO stage, stopped by DRT-1231
     - -18.5 (flow, before the ECO)
     -
     -
     -
     -
     -
     - Release 2.0
   * - rel-20
     - 00a6b32, clean checkout; views and records f3e77e9
     - sign-off, SIGNOFF OPEN (power goal); own clock_tree check fails
     - +2.1
     - 0
     - +9.2
     - 0
     - 0 (sign-off); 158 checker markers
     - 11,700
     - Release 2.0
   * - r2-4
     - rel-20's flow at 86625ec, then the first form of 761b0d8's ECO
     - final layout; own clock skew 47.7 ps at SS
     - +4.5 (flow, after the ECO)
     - 0
     - +6.2 (flow)
     -
     - 0 (ECO routing)
     -
     - Release 2.0
   * - rel-21
     - 761b0d8, clean checkout; views and records ff713e2
     - sign-off, SIGNOFF OPEN (power goal); own checks pass
     - +5.2
     - 0
     - +3.6
     - 0
     - 0 (sign-off); 144 checker markers
     - 11,700
     - Release 2.0
   * - rel-21b
     - fdad579, clean checkout, six threads
     - stopped in Vt recovery
     -
     -
     -
     -
     -
     -
     - Release 2.0
   * - e2
     - a4ac291, release 2.0's stages from an empty build folder, eight threads
     - release 2.0's final layout and views; spare list and Vt mix equal to
       release 2.0's committed views
     - +5.1 (own session)
     -
     - +3.9 (own session)
     - 0
     - 144 checker markers
     - 11,700
     - ECO 2
   * - t1, t2
     - ab9964a and a trial patch, on a copy of e2's detailed route
     - held-net route of ECO 2, 2 and 1 rounds, stopped
     -
     -
     -
     - 0
     - 148 and 155 checker markers, 4 and 11 on changed nets
     -
     - ECO 2
   * - e2-1
     - f21fa08 on e2
     - held-net route, stopped in its third round
     -
     -
     -
     - 0
     - 145 checker markers, 1 on a changed net
     -
     - ECO 2
   * - e2-2
     - bdc8bed on e2
     - ECO 2 with views; sign-off FAIL on electrical (slew on the bit's
       net) and record
     - +5.1
     - 0
     - +3.9
     - 0
     - 0 (sign-off); 144 checker markers, none on changed nets
     - 11,700
     - ECO 2
   * - e2-3
     - 55ef89b on e2, outside make
     - ECO 2 to its extraction; no slew over the limit
     - +5.2 (own session)
     -
     -
     - 0
     - 144 checker markers, none on changed nets
     -
     - ECO 2
   * - rel-201
     - f21fa08 clean checkout for release 2.0's stages, ECO at 3d30455,
       views 77e44e6, record 45e54fe
     - sign-off: ``rrm_eco2`` PASS, also with ``--release``; ``rrm`` OPEN
       (power goal) at da48b33; own checks pass
     - +5.2
     - 0
     - +3.8
     - 0
     - 0 (sign-off); 144 checker markers, none on changed nets
     - 11,700
     - ECO 2
   * - flow-a
     - b203afd (reset and register port mends, before the walker mend)
     - detailed route, stopped to start the release build
     - -6.9 (global route)
     - -46.5
     - +14.8 (global route)
     - 0
     -
     -
     - Release 2.1
   * - rel-210
     - 6d5281f clean checkout, views and record in the release commit
     - sign-off: ``rrm`` FAIL on clock pin slew at TT (62.3 ps) and goals;
       own clock tree check fails (skew 67.6 ps at SS), other own checks pass
     - +5.2
     - 0
     - +15.0
     - 0
     - 0 (sign-off); 168 checker markers
     - 8,665 cells
     - Release 2.1
   * - clk-1
     - trial of the clock ECO stage on rel-210's ECO database, not committed
     - clock ECO, estimates only; stopped before routing
     -
     -
     -
     -
     -
     -
     - Release 2.1.1
   * - clk-2
     - trial, not committed
     - clock ECO, round 0 routed; stopped
     - +1.1
     - 0
     - +7.5
     - 0
     -
     -
     - Release 2.1.1
   * - clk-3
     - trial, not committed
     - clock ECO, stopped with EST-0104 before routing
     -
     -
     -
     -
     -
     -
     - Release 2.1.1
   * - clk-4
     - trial, not committed
     - clock ECO, round 0 routed; stopped
     - -24.8
     - -274.4
     - +10.4
     - 0
     -
     -
     - Release 2.1.1
   * - clk-5
     - trial of ac05f27's stage at four threads
     - clock ECO and finish; its clock ECO database equals rel-211's
     - -2.5 (clock ECO), +5.1 (finish)
     - -2.5 (clock ECO)
     - +10.5
     - 0
     -
     -
     - Release 2.1.1
   * - rel-211
     - aad9315 clean checkout, pulled to fc468c2 for the ECO and ac05f27
       after it; views 20db52e, record b741113
     - sign-off: ``rrm`` OPEN (power goal), ``--release`` failing on that
       goal alone; own checks pass
     - +5.1
     - 0
     - +10.5
     - 0
     - 0 (sign-off); 166 checker markers
     - 8,689 cells
     - Release 2.1.1
