Runs
====

One row for each layout run that decided something. Slack is at SS in the functional mode, in ps; hold is
at FF once a clock tree exists. Area is the standard-cell area with scan, without macros.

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
