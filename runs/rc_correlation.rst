Layer RC against extraction on the routed layout
================================================

Every stage of the flow repairs on an estimate of the net parasitics. The specification (Technology set-up)
asks that the estimated capacitance of 90% of the nets longer than 20 um be within 10% of OpenRCX, and that the
mean ratio of every layer be within 5%. On the final layout (run 14, commit fe074fc, rebuilt from a clean
checkout) the layer means are met, between 0.970 and 1.023, and 82.5% of the nets are within 10%, short of the
90%. The best figure of any run is 82.6% (run 12). The row ``rc_correlation``
stays in ``signoff/pending``.

How it was run
--------------

``make rc-correlation`` runs ``flow/rc_correlation.tcl`` twice and then ``scripts/rc_correlation.py``, which also
reads each net's neighbour share from ``make neighbour-occupancy``.

The first session is the layout tool's, on ``build/layout/7_route.odb``, which still holds the global-route
guides. It estimates as the global-route stage does: the set-up's layer values first, then the tool's forecast
of OpenRCX from the kit's extraction rules, which ``tools/layout_hooks.tcl`` turns on in every stage. It also
records the placement estimate and the routed length of each net by layer, from the centre lines of its wires.

The second session is OpenROAD on the routed DEF. It runs ``extract_parasitics`` with the kit's
``rcx_patterns.rules``, writes the SPEF, reads it back and adds each net's extracted capacitance. Its SPEF
matched the sign-off's own to 0.1 aF on every routed net when it was checked on run 5.

Each ratio is estimated over extracted total capacitance, pins included, with the slow-corner pin
capacitance and the functional constraints' port loads on both sides. A layer's mean weights every net by the
share of its routed length on that layer, and a layer is judged when it carries at least 1% of the compared
length. The run takes about 95 s with four threads.

Results
-------

Of the 71,782 signal and clock nets, 8,179 are longer than 20 um (229 of them clock nets). Together they have
329.1 mm of wire, 29.5 pF of pin load, 60.8 pF of estimated and 60.4 pF of extracted wire capacitance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (layer values)
     - Run 12 (forecast)
     - Run 14 (final)
     - Target
   * - Nets within 10%, total capacitance
     - 52.9%
     - 82.6%
     - 82.5%
     - at least 90%
   * - Median ratio, total capacitance
     - 1.094
     - 1.013
     - 1.011
     -
   * - 5% and 95% ratio
     - 0.983, 1.314
     - 0.894, 1.150
     - 0.879, 1.135
     -
   * - Nets within 10%, wire capacitance alone
     - 33.0%
     - 66.8%
     - 65.7%
     -
   * - Placement estimate within 10% (not judged)
     - 42.5%
     - 74.1%
     - 72.8%
     -

.. list-table:: Mean ratio by layer, run 14
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Share of length
     - Nets dominant
     - Mean by share
     - Mean of dominant nets
     - Verdict
   * - M2
     - 34,142
     - 10.4%
     - 258
     - 1.023
     - 1.046
     - ok
   * - M3
     - 51,920
     - 15.8%
     - 1,463
     - 1.021
     - 1.027
     - ok
   * - M4
     - 79,042
     - 24.0%
     - 2,341
     - 1.009
     - 1.008
     - ok
   * - M5
     - 63,478
     - 19.3%
     - 1,826
     - 1.007
     - 1.009
     - ok
   * - M6
     - 68,424
     - 20.8%
     - 1,478
     - 1.008
     - 1.014
     - ok
   * - M7
     - 32,120
     - 9.8%
     - 813
     - 0.970
     - 0.961
     - ok

The detailed router of run 14 lays no wire on M1, so M1 carries none of the compared length.

Verdict: FAIL on the share of nets, PASS on the layer means.

Where the estimate misses
-------------------------

The misses follow the number of pins and, most of all, the neighbours of the routed wire.

.. list-table:: Nets within 10% by kind, run 14
   :header-rows: 1

   * - Nets
     - Count
     - Median ratio
     - Within 10%
   * - Signal, 2 pins
     - 1,505
     - 0.993
     - 70.0%
   * - Signal, 3 or 4 pins
     - 2,636
     - 0.997
     - 77.5%
   * - Signal, 5 to 8 pins
     - 1,889
     - 1.012
     - 84.5%
   * - Signal, 9 to 19 pins
     - 1,392
     - 1.018
     - 94.1%
   * - Signal, 20 pins or more
     - 528
     - 1.028
     - 98.7%
   * - Clock
     - 229
     - 1.036
     - 97.4%
   * - A neighbour one track away on under a fifth of the sides
     - 1,807
     - 1.063
     - 70.7%
   * - A neighbour one track away on a fifth of the sides or more
     - 6,372
     - 0.996
     - 85.8%

The neighbour shares come from ``make neighbour-occupancy`` on the same layout, each net's over all its routed
sides. A signal wire has a neighbour one track away on 32% (M6) to 56% (M7) of its sides, and a clock wire on 3%
to 8% of its sides on M3 to M7. One net in five has almost no close neighbour, and there the forecast, which
cannot know how the detailed router will space a wire, reads 6% high at the median. The other nets are 86%
within 10%, which is still short of 90%, because for short nets of few pins the routed path and layers differ
from the global route's. A single scale on every estimate (0.986) would give at most 82.7%, and a fitted value
for each layer 84.2% (predictions on this layout, not runs). The record of runs 7 to 10 gives the three attempts that led here.

Checks of the script
--------------------

The script was seen to fail with exit 2 on a copy of the CSV in which one row's extracted capacitance was
replaced by text, on a row with a field missing, on a long net with zero extracted capacitance, on a missing
CSV and on a missing set-up file. On a copy in which every estimate was set to the extracted value, it passed.
These were run on the layout of run 5. The neighbour split was added later: the script was seen to fail with
exit 2 on run 14's figures with a neighbour file that lacked a compared net, and with one whose share was
replaced by text.

Not checked
-----------

* Resistance, which the target does not cover.
* Nets of 20 um or less. M1, M8 and M9 carry no signal wire of the compared nets.
* Any corner but the one rules set that the kit provides, which serves every corner.
* Coupling is counted to ground at full value, as the timer reads the SPEF. Miller effects are not looked at.
* The routed lengths are centre lines.
* The SPEF of this run was not compared with the sign-off's again.
