Runs
====

One row per run that decided something. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and
0.25 ns setup uncertainty, ideal clocks before the clock tree. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
   * - synthesis-1
     - 66c50c7
     - synthesis, N = 10 and N = 12
     - 
     - 
     - 
     - 
     - 
     - 611,556 (N = 10), 659,727 (N = 12)
   * - function-1
     - 5be9e7b
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - placement-1
     - 5be9e7b
     - detailed placement
     - +0.03
     - 0.00
     - -0.59 (SRAM A_DIN, before the tree)
     - 0.099 (global placement density)
     - not run
     - 726,371 after global placement
   * - cts-1
     - 336d60a
     - clock tree and global route
     - met (slow, route)
     - 0.00
     - -0.30 slow, -0.19 fast (SRAM inputs)
     - 0 (global route)
     - not run
     - 
   * - route-1
     - 336d60a
     - detailed route, GDS, whole sign-off
     - -0.56 (signed off, extracted)
     - 
     - -0.018 fast
     - 0
     - clean
     - 
   * - final-1
     - 4f975c3
     - clean build to GDS, ECO, whole sign-off
     - -0.53 (``dac_valid``)
     - 
     - -0.216 fast
     - 0
     - clean
     - 818,390
   * - final-2
     - 4f975c3 to GDS, 0bb0ec0 for the ECO rounds
     - repeater, two ECO rounds, whole sign-off, project checks
     - -0.72
     - 
     - -0.026 fast
     - 0
     - clean
     - 
   * - closure-1
     - 4aa0c22 to GDS, 9ba5d03 for the ECO
     - wider channel, clock routes on Metal4-5, branch balance; base and first ECO round judged
     - -1.96 base, -0.228 after one round (trial, 6930f6e)
     - 
     - -0.054 fast (after one round)
     - 0
     - clean
     - 
   * - release-1
     - 6930f6e, sign-off again at the views commit
     - one make signoff from a clean checkout, two ECO rounds, whole sign-off, project checks
     - +0.141
     - 0.00
     - -0.005 fast
     - 0
     - clean
     - 818,859
   * - parts-1
     - 9515021 (working tree), on release-1's placement
     - clock tree by placement band with the flow's own part trees, through global route (four trials)
     - +0.07 (flow's estimate, trial D)
     - 0.00
     - +0.09 (flow's estimate)
     - 0
     - 
     - 
   * - release-2
     - 9196823 (flow as 9515021), sign-off again at cdc90b2
     - one make signoff from a clean checkout, two ECO rounds, whole sign-off, project checks
     - +0.179
     - 0.00
     - +0.081 fast (func), +0.027 fast (shift)
     - 0
     - clean
     - 794,291
   * - function-2
     - 6cc0e2c (database of release-2)
     - test-mode reset in the bench; function checks, whole sign-off again, project checks
     - +0.179
     - 0.00
     - +0.081 fast (func), +0.027 fast (shift)
     - 0
     - clean
     - 794,291
   * - lane-swap-1
     - e5cd022 to 646007b (release 1.1's database)
     - lane-exchange ECO: patch, trial, first whole sign-off of the ECO (routing faults), fanout and reset fixes
     - +0.24 (ECO's extraction)
     - 
     - +0.04 (ECO's extraction)
     - 
     - 74 open clock nets, 9,846 minimum-area faults
     - 
   * - lane-swap-2
     - 646007b (release 1.1), ECO 4666f1e, sign-off bee78e9
     - release 1.1 and the ECO from a clean checkout; whole sign-off of both, project checks
     - +0.166 (ECO; release 1.1 +0.179)
     - 0.00
     - +0.087 fast (func), +0.027 fast (shift)
     - 0
     - clean
     - 797,714
   * - lane-swap-3
     - ECO 38c3590, views 0a170c6
     - the ECO with the scratch route on release 1.1's database; its whole sign-off, project checks
     - +0.164 (ECO; release 1.1 +0.179)
     - 0.00
     - +0.081 fast (func), +0.027 fast (shift)
     - 0
     - clean
     - 797,719
   * - release-1.3
     - RTL d1895e5, flow c36c51c, views d992a54
     - calibration fixes in the RTL with the lane exchange, one layout from RTL with three ECO rounds; whole sign-off, project checks
     - +0.091
     - 0.00
     - +0.099 fast (func), +0.032 fast (shift)
     - 0
     - clean
     - 816,863
   * - release-1.3-clean
     - 54f9abc
     - release 1.3 by one make signoff from a clean checkout; every sign-off figure as release-1.3, DEF the same
     - +0.091
     - 0.00
     - +0.099 fast (func), +0.032 fast (shift)
     - 0
     - clean
     - 816,863
   * - release-1.3.1
     - flow d369df6, views 90967c9
     - an antenna diode at each input pin; one make signoff from a clean checkout, views committed, second whole sign-off
     - +0.084
     - 0.00
     - +0.101 fast (func), +0.038 fast (shift)
     - 0
     - clean
     - 817,730
