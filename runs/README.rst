Runs
====

One row for each layout run that decided something. Slack is at SS in the functional mode, in ps; hold is
at FF once a clock tree exists. Area is the standard-cell area with scan, without macros. From run 12 on, overflow counts
the gcell edges short of tracks, since global routing ends some tracks over its adjusted capacity but within the
physical tracks (record of runs 11 to 15).

.. list-table::
   :header-rows: 1
   :widths: 6 18 14 9 9 9 9 9 10 7

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - 1
     - before the first commit
     - placement
     - -102.7
     - -102.7
     - not run
     - not run
     - not run
     - 7,486
     - run01
   * - 2
     - first committed RTL
     - placement
     - +58.5
     - 0
     - not run
     - not run
     - not run
     - 7,541
     - run02
   * - 3
     - first committed RTL
     - routed, GDS, sign-off
     - +63.6
     - 0
     - +10.2
     - 0
     - 80
     - 8,603
     - run03
   * - 4
     - first committed RTL
     - routed, GDS, sign-off
     - +58.4
     - 0
     - +7.0
     - 0
     - 0
     - 8,730
     - run03
   * - 5
     - frozen RTL, commit 3fd49fe
     - sign-off recorded
     - +58.4
     - 0
     - +7.0
     - 0
     - 0
     - 8,730
     - run03
   * - 6
     - frozen RTL, commit bfbe155
     - clean make signoff
     - +58.4
     - 0
     - +7.0
     - 0
     - 0
     - 8,730
     - run03
   * - 7
     - frozen RTL, commit 2e48c9f
     - routed
     - +70.8
     - 0
     - +9.0
     - not recorded
     - not run
     - 8,747
     - run04
   * - 8
     - frozen RTL, forecast estimates
     - routed
     - +95.4
     - 0
     - +8.3
     - not recorded
     - not run
     - 8,600
     - run04
   * - 9
     - frozen RTL, M6 and M7 adjusted
     - routed
     - +83.4
     - 0
     - +9.0
     - not recorded
     - not run
     - 8,599
     - run04
   * - 10
     - frozen RTL, measured layer values
     - routed
     - +72.8
     - 0
     - +7.1
     - not recorded
     - not run
     - 8,745
     - run04
   * - 11
     - frozen RTL, commit 76cacf8
     - routed, GDS, sign-off
     - +50.9
     - 0
     - +6.7
     - not recorded
     - 0
     - 8,509
     - run05
   * - 12
     - frozen RTL, commit a3ba067
     - routed, GDS, sign-off
     - +80.6
     - 0
     - +8.6
     - 0 short
     - 1 (seed 1)
     - 8,540
     - run05
   * - 13
     - frozen RTL, commit 1eb3cf2
     - sign-off failed (slew)
     - not judged
     - not judged
     - not judged
     - not recorded
     - not run
     - not judged
     - run05
   * - 14
     - frozen RTL, commit fe074fc
     - clean make signoff
     - +81.1
     - 0
     - +9.1
     - 0 short
     - 0
     - 8,540
     - run05
   * - 15
     - frozen RTL, commit 07b0620
     - clean make signoff, release check
     - +81.1
     - 0
     - +9.1
     - 0 short
     - 0
     - 8,540
     - run05
   * - 16
     - frozen RTL, attempt 4 without slew margin
     - routed, slack and electrical
     - +51.1
     - 0
     - +9.7
     - not recorded
     - not run
     - not recorded
     - run07
   * - 17
     - frozen RTL, commit 274a8ae
     - routed, slack and electrical
     - +13.7
     - 0
     - +8.8
     - 0 short
     - not run
     - 8,564
     - run07
   * - 18
     - frozen RTL, commit 6b0a04d
     - routed, slack and electrical
     - +32.0
     - 0
     - +11.5
     - 0 short
     - not run
     - 8,610
     - run08
   * - 19
     - frozen RTL, commit 6b0a04d
     - clean make signoff
     - +32.0
     - 0
     - +11.5
     - 0 short
     - 0
     - 8,610
     - run09
   * - 20
     - frozen RTL, commit db69b15
     - clean make signoff, release check
     - +32.0
     - 0
     - +11.5
     - 0 short
     - 0
     - 8,610
     - run09
   * - 21
     - release 1.1 RTL with the refresh patch
     - ECO round, not signed off
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - run10
   * - 22
     - release 1.1 RTL with the refresh patch
     - ECO round, logic, timing and layout sign-off
     - +32.0
     - 0
     - +11.5
     - 0 short
     - not run
     - 8,624
     - run10
   * - 23
     - release 1.1 RTL with the refresh patch
     - ECO round, whole sign-off
     - +32.0
     - 0
     - +11.5
     - 0 short
     - 0
     - 8,624
     - run10
   * - 24
     - release 1.1 RTL with the refresh patch, commit 1f150cc
     - ECO round, whole sign-off
     - +32.0
     - 0
     - +11.5
     - 0 short
     - 0
     - 8,623
     - run10
   * - 25
     - release 1.1 RTL with the refresh patch, commit 1f150cc
     - clean make signoff of both layouts, release check
     - +32.0
     - 0
     - +11.5
     - 0 short
     - 0
     - 8,623
     - run10
   * - 26
     - release 1.1 RTL with the refresh patch, commit 0e7520b
     - clean make signoff of both layouts
     - +32.0
     - 0
     - +11.5
     - 0 short
     - 0
     - 8,623
     - run10
   * - 27
     - release 2.0 RTL, commit 2add29b, with spares
     - detailed route, stopped
     - not run
     - not run
     - not run
     - not judged
     - not run
     - 7,504 synthesized
     - run11
   * - 28
     - release 2.0 RTL with spares, strip cut under the bank
     - routed, slack, electrical and clocks
     - +24.4
     - 0
     - +3.7
     - 0 short
     - not run
     - not recorded
     - run11
   * - 29
     - release 2.0 RTL with spares
     - slew ECO round, slack and electrical
     - +24.1
     - 0
     - +3.4
     - 0 short
     - not run
     - not recorded
     - run11
   * - 30
     - release 2.0 RTL with spares, strip cut under the east pair
     - routed, slew ECO round, slack and electrical
     - +18.3
     - 0
     - +4.5
     - 0 short
     - not run
     - not recorded
     - run11
   * - 31
     - release 2.0 RTL with spares
     - slew ECO round with held lengths
     - not run
     - not run
     - not run
     - 0 short
     - not run
     - not recorded
     - run11
   * - 32
     - release 2.0 RTL with spares, commit dc4c4c2
     - routed repair stage, make signoff
     - +36.3
     - 0
     - +12.4
     - 0 short
     - 0
     - 8,726 (8,525 without spares)
     - run11
   * - 33
     - release 2.0 RTL with spares, commit c66d0e5
     - clean make signoff, frozen start missing
     - +36.3
     - 0
     - +12.4
     - 0 short
     - 0
     - 8,726
     - run11
   * - 34
     - release 2.0 RTL with spares, commit ae938cc
     - clean make signoff, release check
     - +36.3
     - 0
     - +12.4
     - 0 short
     - 0
     - 8,726
     - run11
   * - 35
     - release 2.0 RTL with spares, commit bd32cb0
     - make signoff on a new machine, empty build folder; hand-off, release check
     - +36.3
     - 0
     - +12.4
     - 0 short
     - 0
     - 8,726
     - run11
   * - 36
     - release 2.0 with the CORRECTED_MAX patch, first plan
     - metal-only ECO, partial sign-off: slew and cell count failed
     - +36.3
     - 0
     - +12.4
     - 0 short
     - 0
     - 8,726
     - run12
   * - 37
     - same, select buffers, no tie-high cells
     - metal-only ECO, partial sign-off passed; spare bars failed
     - +36.3
     - 0
     - +12.4
     - 0 short
     - 0
     - 8,726
     - run12
   * - 38
     - same, plan that keeps the spare bars
     - metal-only ECO, whole sign-off: record row missing
     - +36.3
     - 0
     - +12.4
     - 0 short
     - 0
     - 8,726
     - run12
   * - 39
     - same
     - whole sign-off with --record, SIGNOFF PASS
     - +36.3
     - 0
     - +12.4
     - 0 short
     - 0
     - 8,726
     - run12
   * - 40
     - CORRECTED_MAX ECO, commit 798d0d1
     - clean make signoff: SIGNOFF PASS for both configurations, ECO RC estimate unreadable
     - +36.3
     - 0
     - +12.4
     - 0 short
     - 0
     - 8,726
     - run12
   * - 41
     - same
     - equivalence against a plain resynthesis: 92 registers undecided
     - not run
     - not run
     - not run
     - not run
     - not run
     - 8,726
     - run12
   * - 42
     - same, commit 6677e61
     - ECO database with guides, RC correlation 86.7%
     - not run
     - not run
     - not run
     - not run
     - not run
     - 8,726
     - run12
   * - 43
     - SRAM clock gates, commit f12d8d4
     - whole sign-off: all but the power record pass, 33.39 mW
     - +28.7
     - 0
     - +14.5
     - 0 short
     - 0
     - 8,843
     - run13
   * - 44
     - same, gates above their pins
     - whole sign-off: all but the power record pass, 33.37 mW recorded
     - +37.9
     - 0
     - +13.1
     - 0 short
     - 0
     - 8,845
     - run13
   * - 45
     - same, commit cbc8254
     - clean make signoff: SIGNOFF PASS, stopped at the damaged spare check, stage margins fail
     - +37.9
     - 0
     - +13.1
     - 0 short
     - 0
     - 8,845
     - run13
   * - 46
     - same, setup repair of failing paths only after the tree
     - whole sign-off: SIGNOFF PASS, 33.45 mW, stage margins pass
     - +51.8
     - 0
     - +12.0
     - 0 short
     - 0
     - 8,872
     - run13
   * - 47
     - same, commit 407f1e1
     - clean make signoff: SIGNOFF PASS, release 3.0's figures
     - +51.8
     - 0
     - +12.0
     - 0 short
     - 0
     - 8,872
     - run13
   * - 48
     - same
     - hand-off views and release check
     - not run
     - not run
     - not run
     - not run
     - not run
     - 8,872
     - run13
   * - 49
     - ``bchd_lanes10``, RTL frozen at 2a96d57
     - whole sign-off: all but the new level's record pass, 35.79 mW
     - +47.8
     - 0
     - +14.3
     - 0 short
     - 0
     - 9,387
     - run14
   * - 50
     - both levels, an earlier commit of release 4.0
     - clean make signoff: SIGNOFF PASS at both levels, every DRC window with cells judged, RC missed
     - +51.8 / +47.8
     - 0
     - +12.0 / +14.3
     - 0 short
     - 0
     - 8,872 / 9,387
     - run14
   * - 51
     - same, in run 50's clone
     - hand-off of both levels and release checks: SIGNOFF PASS at both, the derivative's view check misses on scan_in[7]
     - not run
     - not run
     - not run
     - not run
     - not run
     - 8,872 / 9,387
     - run14
   * - 52
     - both levels, commit 169855a
     - clean make signoff: run 50's figures and final DEFs
     - +51.8 / +47.8
     - 0
     - +12.0 / +14.3
     - 0 short
     - 0
     - 8,872 / 9,387
     - run14
   * - 53
     - both levels, commit 8c6d99d, on a new machine
     - clean make signoff, hand-off of both levels and release checks: SIGNOFF PASS at both, both view checks pass
     - +51.8 / +47.8
     - 0
     - +12.0 / +14.3
     - 0 short
     - 0
     - 8,872 / 9,387
     - run14
