Stage margins against sign-off
==============================

Each stage of the bchd flow repairs setup timing with a margin that stands for the error of its parasitic
estimate: 50 ps at placement, 30 ps after the clock tree and 20 ps after global route. The specification
(Technology set-up) asks that, among the 1,000 worst endpoints of each of these stages, none that meets its
stage margin fails at sign-off, and that the median excess (stage slack less sign-off slack) stays under
30 ps. On the current route all three stages pass.

How it was run
--------------

The stage slacks are the files that the flow writes at each stage (``build/layout/4_place_endpoints.csv``,
``5_cts_endpoints.csv`` and ``6_global_route_endpoints.csv``), each with the 1,000 worst setup endpoints at
SS in the functional mode. Placement and the clock tree time on the placement estimate, global route on the
estimate from its guides.

The sign-off's path reports list only the five worst paths of each clock, so ``make stage-margins`` times
every endpoint itself with ``flow/signoff_endpoints.tcl``. That is an OpenROAD session on the routed DEF
with the slow-corner libraries, the sign-off's SS SPEF and the functional constraints. The SPEF is read
before the constraints, because the port delays count from the mean clock arrival that the constraints
compute as they are read. The session gives the sign-off's setup slack at every one of the 17,041 endpoints
to within 0.05 ps, the rounding of our file, on the earlier route and on the current one. The make target
refuses to run when the sign-off's SPEF is older than the routed DEF. ``scripts/stage_margins.py`` then
pairs the endpoints by pin name. The whole run takes about 60 s with four threads.

The router's own timer was tried first, on the same database and SPEF, and does not reproduce sign-off. It
agrees to 0.2 ps at 87% of the register endpoints, but some paths come out up to 14 ps slower (on one of them
an ``OAI322xp33`` arc alone is 8 ps slower), and 55 of the 97 output ports are about 24 ps worse. Among the
sign-off's 1,000 worst endpoints it reads up to 9.7 ps low. The sign-off figures here therefore come from
OpenROAD.

Results
-------

The worst setup slack at sign-off is +58.4 ps (``u_erasure_locator.stage_inverse[1][2]$_DFF_P_/D``).

.. list-table:: Excess of stage slack over sign-off slack, ps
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
     - 50
     - 1,000
     - 1,000
     - 0
     - 19.4
     - 56.1
     - 104.3
     - PASS
   * - Clock tree
     - 30
     - 1,000
     - 1,000
     - 0
     - 1.6
     - 33.0
     - 65.4
     - PASS
   * - Global route
     - 20
     - 1,000
     - 1,000
     - 0
     - -46.1
     - -26.2
     - 7.5
     - PASS
   * - Detailed route (not judged)
     - 0
     - 1,000
     - 1,000
     - 0
     - -19.0
     - -11.6
     - -1.3
     -

Verdict: PASS. Every endpoint of the three stages was found at sign-off.

The earlier route, made before the global route was run again, gave the same picture.

.. list-table:: Median excess, ps
   :header-rows: 1

   * - Stage
     - Earlier route
     - Current route
   * - Placement
     - 22.2
     - 19.4
   * - Clock tree
     - 3.8
     - 1.6
   * - Global route
     - -47.0
     - -46.1
   * - Worst sign-off slack
     - +56.5
     - +58.4

Placement is the closest to the limit. Its excess includes whatever the clock-tree and global-route repairs
later gained on those endpoints. The placement estimate also reads low (the median net is 5% under OpenRCX in
total capacitance), which makes placement optimistic.

Global route is pessimistic by 46 ps at the median. Its estimate puts the median net 9% above OpenRCX (see
the layer RC correlation record), so the repair at that stage works against delays that the routed layout
does not have. That costs area and power, not timing. The detailed-route row uses the router's own
extraction and timer, which together read 19 ps pessimistic at the median.

Checks of the script
--------------------

The script was seen to fail with exit 2 on a missing sign-off file, on a clock-tree file with one slack
replaced by text, on a global-route file with one endpoint renamed to a pin that does not exist, and on a
placement file cut to 998 endpoints. On a copy of the sign-off slacks in which one endpoint
(``u_chien.sum_value[3][9]$_DFFE_PP_/D``) was set to -5 ps, it failed all three stages with exit 1 and named
that endpoint. The make target stopped on a SPEF dated before the routed DEF.

Not checked
-----------

* No endpoint fails at sign-off at all, so the first half of the target holds trivially on this layout. It
  will only bite once the sign-off slack comes close to zero.
* Setup at SS in the functional mode only. Hold, the fast and typical corners and the shift mode are not
  compared.
* The sign-off slack is our own run on the sign-off's SPEF, not the sign-off's reports, which do not list
  enough endpoints.
* The stage slacks come from the router's timer, which differs from sign-off's by -14 to +5 ps on register
  endpoints with the same parasitics, so part of every excess is the timer and not the estimate.
* The date check does not catch a SPEF written after the routed DEF from some other layout.
