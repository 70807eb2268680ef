Stage margins against sign-off
==============================

Each stage of the bchd flow is held to a setup margin: 70 ps at placement, which reports but does not repair
setup, and 30 ps after the clock tree and 20 ps after global route, where repair works to them. The
specification (Technology set-up) derives these margins, and asks that, among the 1,000 worst endpoints of each
stage, none that meets its stage margin fails at sign-off, and that the median excess (stage slack less
sign-off slack) stays under 30 ps. On the final layout (run 19, a clean ``make signoff`` of commit 6b0a04d)
all three stages pass.

How it was run
--------------

The stage slacks are the files that the flow writes at each stage (``build/layout/4_place_endpoints.csv``,
``5_cts_endpoints.csv`` and ``6_global_route_endpoints.csv``), each with the 1,000 worst setup endpoints at
SS in the functional mode. Placement and the clock tree time on the placement estimate, global route on the
estimate from its routes, both with the layout tool's forecast of OpenRCX from the kit's extraction rules.

The sign-off's path reports list only the five worst paths of each clock, so ``make stage-margins`` times
every endpoint itself with ``flow/signoff_endpoints.tcl``. That is an OpenROAD session on the routed DEF
with the slow-corner libraries, the sign-off's SS SPEF and the functional constraints. The SPEF is read
before the constraints, because the port delays count from the mean clock arrival that the constraints
compute as they are read. The session gave the sign-off's setup slack at every one of the 17,041 endpoints
to within 0.05 ps, the rounding of the file, when it was checked on run 5. The make target
refuses to run when the sign-off's SPEF is older than the routed DEF. ``scripts/stage_margins.py`` then
pairs the endpoints by pin name. The whole run takes about 60 s with four threads.

On run 5 the router's own timer was tried first, on the same database and SPEF, and it did not reproduce
sign-off. It agreed to 0.2 ps at 87% of the register endpoints, but some paths came out up to 14 ps slower (on
one of them an ``OAI322xp33`` arc alone was 8 ps slower), and 55 of the 97 output ports were about 24 ps worse.
Among the sign-off's 1,000 worst endpoints it read up to 9.7 ps low. The sign-off figures here therefore come from
OpenROAD.

Results
-------

The worst setup slack at sign-off is +32.0 ps (``u_erasure_locator.stage_inverse[1][6]$_DFF_P_/D``).

.. list-table:: Excess of stage slack over sign-off slack, ps, run 19
   :header-rows: 1

   * - Stage
     - Margin
     - Compared
     - Met margin
     - Fail at sign-off
     - Median excess
     - 90% excess
     - Largest excess
     - Verdict
   * - Placement
     - 70
     - 1,000
     - 963
     - 0
     - -4.8
     - +39.8
     - +119.9
     - PASS
   * - Clock tree
     - 30
     - 1,000
     - 1,000
     - 0
     - -9.5
     - +4.5
     - +43.7
     - PASS
   * - Global route
     - 20
     - 1,000
     - 1,000
     - 0
     - -0.4
     - +9.6
     - +33.4
     - PASS
   * - Detailed route (not judged)
     - 0
     - 1,000
     - 1,000
     - 0
     - -16.9
     - -11.8
     - +1.0
     - 

Verdict: PASS. Every endpoint of the three stages was found at sign-off.

.. list-table:: Median excess, ps, by run
   :header-rows: 1

   * - Stage
     - Run 5
     - Run 12
     - Run 14 (release 1.0)
     - Trial, run 14 routed without timing
     - Run 17 (attempt 4)
     - Run 19 (final)
   * - Placement
     - +19.4
     - +20.1
     - +19.1
     - +43.1
     - +20.9
     - -4.8
   * - Clock tree
     - +1.6
     - -48.4
     - -49.2
     - -24.5
     - +14.7
     - -9.5
   * - Global route
     - -46.1
     - -26.7
     - -28.0
     - -3.3
     - -0.7
     - -0.4
   * - Worst sign-off slack
     - +58.4
     - +80.6
     - +81.1
     - +67.8
     - +13.7
     - +32.0

Why the clock-tree stage read low
---------------------------------

On run 14 the clock-tree stage read 49.2 ps below sign-off at the median and the global-route stage 28.0 ps.
Two causes add up there, and we measured them by routing run 14's own global route once more without the
detailed router's timing mode (the trial column, same database up to global route, sign-off SPEF from
``signoff run --only slack,electrical`` on that DEF).

* About 25 ps at both stages is the timing-driven detailed router. It gives critical wires room and better
  layers, so sign-off came out better than any estimate made before it. Without it the tree stage's median
  went from -49.2 to -24.5 ps and the global route's from -28.0 to -3.3 ps, while the worst sign-off slack fell
  from +81.1 to +67.8 ps.
* The remaining 21 ps between the tree stage and the global-route stage is the placement estimate against the
  route estimate, on the paths that the global-route stage then repairs. It depends on the engine that the
  forecast follows: with the older engine of attempt 4 the tree stage read 14.7 ps high on run 17, and with the
  usage correction of attempt 5, which changes the global-route stage's repair, 9.5 ps low on run 19.

So attempt 4 removed most of the pessimism, by giving up the router's timing gains, and the stages now read
within 10 ps of sign-off at the median. The cost is at the worst path: +32.0 ps at sign-off against +81.1.
Placement now reads 4.8 ps low at the median, because setup repair after placement has less to lift.

Where the cell area grows is in the repair-area record.

Release 3.0
-----------

The first clean build of release 3.0 (run 45) failed the placement stage's median limit, and run 47 passes all
three stages:

.. list-table:: Median excess, ps, release 3.0
   :header-rows: 1

   * - Stage
     - Run 45
     - Run 47
   * - Placement
     - +51.6 (FAIL)
     - +9.0
   * - Clock tree
     - -10.8
     - -12.8
   * - Global route
     - -4.9
     - -5.8
   * - Worst sign-off slack
     - +37.9
     - +51.8

The gated RTL synthesized with more low-Vt cells, and placement's worst slack rose from -47.0 ps to +41.3 ps.
The setup repair after the tree then sized 13,018 cells together for slack and area, most of them on paths that
met, and spent their slack down towards the tree's margin, which placement cannot foresee. The tree stage's
setup repair now changes only the cells of failing paths, and resized 6 cells on run 47. The record of runs 43 to
48 gives the details.

Checks of the script
--------------------

The script was seen to fail with exit 2 on a missing sign-off file, on a clock-tree file with one slack
replaced by text, on a global-route file with one endpoint renamed to a pin that does not exist, and on a
placement file cut to 998 endpoints. On a copy of the sign-off slacks in which one endpoint
(``u_chien.sum_value[3][9]$_DFFE_PP_/D``) was set to -5 ps, it failed all three stages with exit 1 and named
that endpoint. The make target stopped on a SPEF dated before the routed DEF.

Not checked
-----------

* No endpoint fails at sign-off at all (worst +32.0 ps), so the first half of the target holds trivially on this
  layout. It will only bite once the sign-off slack comes close to zero.
* Setup at SS in the functional mode only. Hold, the fast and typical corners and the shift mode are not
  compared.
* The sign-off slack is the project's own run on the sign-off's SPEF, not the sign-off's reports, which do not list
  enough endpoints.
* The stage slacks come from the router's timer, which differs from sign-off's by -14 to +5 ps on register
  endpoints with the same parasitics, so part of every excess is the timer and not the estimate.
* The date check does not catch a SPEF written after the routed DEF from some other layout.
