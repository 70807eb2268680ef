Run 14: where the estimate departs from OpenRCX
===============================================

Release 1.0 (run 14, rebuilt as run 15) met the layer means of the RC target but put only 82.5% of the nets
over 20 um within 10% of OpenRCX, against 90%. The record of runs 7 to 10 said that the misses are nets with
few routed neighbours, which an estimate made before detailed routing cannot see. That was asserted, not
measured. We measured it on the run-14 layout, rebuilt from commit 1d9e30c, before trying anything else.

Three measurements were made. ``make rc-factors`` reads the global route's usage and capacity of every
gcell under each net's guides (``flow/rc_factors.tcl``, from the gcell grid that the global route leaves in the
database) and the global and detailed wire length of each net by layer (``report_wire_length``), and
``scripts/rc_factors.py`` sets them against the correlation of ``make rc-correlation`` and the routed
neighbour share of ``make neighbour-occupancy``. ``make rc-versions`` repeats the estimate under each
extraction engine that the layout tool's forecast can follow.

Global-route usage against the routed neighbours
------------------------------------------------

For each compared net we took the usage over capacity of the gcells under its guides on M2 to M7, and the
share of its routed sides with another shape one track away. The two agree well: Pearson and Spearman
correlation 0.78 over the 8,179 nets. So the global route does tell which nets will have few neighbours, and
the claim that an estimate made before detailed routing cannot see them was wrong.

.. list-table:: Run 14, nets over 20 um by global-route usage along their guides
   :header-rows: 1

   * - Usage over capacity
     - Nets
     - Median one-track share
     - Within 10%
     - Median estimate over OpenRCX
   * - under 0.30
     - 177
     - 0.12
     - 78.0%
     - 1.034
   * - 0.30 to 0.45
     - 1,744
     - 0.21
     - 85.8%
     - 1.030
   * - 0.45 to 0.60
     - 2,616
     - 0.33
     - 78.7%
     - 1.015
   * - 0.60 to 0.75
     - 2,250
     - 0.60
     - 84.1%
     - 0.996
   * - 0.75 and over
     - 1,392
     - 0.72
     - 83.5%
     - 0.986

The estimate already leans with the usage (its median falls from 1.034 to 0.986 across the bands), because
the layout tool's forecast prices a wire by the crowding of its gcells. What it does not capture is the spread
inside each band. By routed neighbours the misses are still lopsided: nets with a neighbour one track away on
under a fifth of their sides (1,807) read 1.063 at the median and 70.7% are within, nets at 0.4 to 0.5 read
0.979 and 78.6% are within.

Length and layer against per-length error
-----------------------------------------

Each net's error was split into two factors. The length-and-layer factor prices the global route's wire and
the detailed route's wire of the net with one set of per-um values (OpenRCX's own, fitted on the routed
lengths by layer: M2 0.194, M3 0.158, M4 0.177, M5 0.174, M6 0.144, M7 0.239 fF/um and 0.011 fF a via) and
takes their ratio. The per-length factor is the rest: the forecast's price per um of its global route against
OpenRCX's per um of the routed wire. The forecast does not take the global route's gcell-centre lengths,
which run 7 % long at the median, so both factors are divided by their medians (1.071 and 0.943) before they
are judged.

.. list-table:: Run 14, each factor alone, nets over 20 um
   :header-rows: 1

   * - Factor
     - Nets within 10% with this factor alone
     - Misses (1,431) that it alone would cause
   * - Length and layer assignment
     - 79.4%
     - 32.6%
   * - Of that, total length only
     - 96.1%
     -
   * - Of that, layer assignment only
     - 87.6%
     -
   * - Per-length (neighbours and the forecast)
     - 75.3%
     - 54.7%

11.9% of the misses fail on both factors and 24.6% on neither, where the two partly cancel. The logarithms of the
two factors correlate at -0.64, so they are not independent. The per-length factor is the larger one. Within
the length-and-layer factor the layer assignment counts, not the length. Only 65.5% of the routed wire lies on
the layers that the global route gave the net (median 69.0%), and the detailed router moves wire between
layers of one direction both ways, as this table of routed um by global-route layer shows:

.. list-table:: Run 14, routed wire by global-route layer, um
   :header-rows: 1

   * - Global route on
     - Routed on M2 / M3
     - Routed on M4 / M5
     - Routed on M6 / M7
   * - M2
     - 25,270
     - 13,740
     - 10,140
   * - M4
     - 8,257
     - 52,531
     - 17,309
   * - M6
     - 5,877
     - 22,390
     - 46,544
   * - M3
     - 42,231
     - 18,282
     - 10,761
   * - M5
     - 8,424
     - 37,171
     - 9,742
   * - M7
     - 4,328
     - 15,570
     - 14,512

Because the per-um values of the layers differ by up to 65% (M6 against M7), each such move changes a net's
capacitance. Two-pin nets fare worst on both factors (64.2% and 57.9% within alone, 70.0% together), and nets
of nine pins or more pass on either.

The extraction engine of the forecast
-------------------------------------

The layout tool's forecast can follow its newest extraction engine (``main``, the default, which ``f48ff27f``
names too) or one of three older ones. The OpenRCX that the target is measured with, and that sign-off runs,
reports itself only as OpenROAD 26Q2, without a commit. So we compared each engine's forecast against that
OpenRCX on the same layout:

.. list-table:: Run 14, the global-route estimate under each engine against OpenRCX
   :header-rows: 1

   * - Engine
     - Within 10%
     - Median ratio
     - Wire capacitance alone within 10%
   * - main, f48ff27f
     - 82.5%
     - 1.011
     - 65.7%
   * - e6c046fa, 164eeb49, 79f63564
     - 83.1%
     - 1.009
     - 68.7%

The older engines foretell this OpenRCX better, and give the same figures as each other to the last digit on
this layout. The flow followed the newest, so that difference was a cause of its own, and it was removed
before the attempts (commit 1cfccac, e6c046fa). The layout tool's own extraction is a different engine under
every version and reads 1.07 times OpenRCX at the median net on this layout, so the flow's routed timing, which
uses it, is not a measure of sign-off.

What followed
-------------

The figures point to two causes that an attempt can act on. The detailed router's timing mode spaces and lifts
wires by slack, which is where the nets with few neighbours come from, and the global route's usage predicts
the neighbours that remain. Attempt 4 (runs 16 and 17) routes without timing, and attempt 5 (run 18) corrects
the estimate by the usage under each net's guides. The layer moves of the detailed router stay as they are:
adjusting the layers' capacities would move only the net flow between them, which is small against the moves
in both directions.
