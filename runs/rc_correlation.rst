Layer RC against extraction on the routed layout
================================================

The technology set-up gives placement and global route a capacitance per micron for each layer. It is
computed from the kit's extraction rules for a wire with a neighbour at minimum spacing on a quarter of its
sides. We held that estimate against OpenRCX on the routed bchd. The specification (Technology set-up) asks
that the estimated capacitance of 90% of the nets longer than 20 um be within 10% of the extracted one, and
that the mean ratio of every layer be within 5%. The target is missed: 52.9% of the nets are within 10%, and
every judged layer reads 8% to 15% high.

How it was run
--------------

``make rc-correlation`` runs ``flow/rc_correlation.tcl`` twice and then ``scripts/rc_correlation.py``. The
figures below are from the current route of the block, the one that the latest sign-off run reads.

The first session is the router's, on ``build/layout/7_route.odb``. The database still holds the
global-route guides of 72,633 nets, so the estimate is ``estimate_parasitics -global_routing`` with the
set-up's ``set_layer_rc`` values, as the global-route stage ran it. The same step on ``6_global_route.odb``
gives the same capacitance on every net. The session also records the placement estimate and the routed
length of each net by layer, from the centre lines of its wires.

The second session is OpenROAD on the routed DEF. It runs ``extract_parasitics`` with the kit's
``rcx_patterns.rules``, writes the SPEF, reads it back and adds each net's extracted capacitance to
``build/rc_correlation/nets.csv``. Its SPEF matches the sign-off's own to 0.1 aF on every routed net. The
router's own ``extract_parasitics`` is a different extractor and cannot stand in here. On this layout its
total is 8.3% above OpenRCX (100.0 pF against 92.3 pF), and its median net is 17% above.

Each ratio is estimated over extracted total capacitance, pins included, with the slow-corner pin
capacitance and the functional constraints' port loads on both sides. A layer's mean weights every net by
the share of its routed length on that layer. A layer is judged when it carries at least 1% of the routed
length of the compared nets. The run takes about 95 s with four threads.

Results
-------

Of the 74,939 signal and clock nets, 8,287 are longer than 20 um (230 of them clock nets). Together they
have 335.7 mm of wire, 32.2 pF of pin load, 70.8 pF of estimated and 61.5 pF of extracted wire
capacitance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global-route estimate
     - Placement estimate
     - Target
   * - Nets within 10%, total capacitance
     - 52.9%
     - 42.5%
     - at least 90%
   * - Median ratio, total capacitance
     - 1.094
     - 0.953
     -
   * - 5% and 95% ratio
     - 0.983, 1.314
     -
     -
   * - Nets within 10%, wire capacitance alone
     - 33.0%
     -
     -
   * - Median ratio, wire capacitance alone
     - 1.152
     -
     -

Only the global-route estimate is judged. The placement figures are given because the placement and
clock-tree stages repair on that estimate.

.. list-table:: Mean ratio by layer, global-route estimate
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Share of length
     - Nets dominant
     - Mean by share
     - Mean of dominant nets
     - Verdict
   * - M1
     - 389
     - 0.1%
     - 1
     - 1.156
     - 1.331
     - not judged
   * - M2
     - 32,715
     - 9.7%
     - 262
     - 1.098
     - 1.098
     - off
   * - M3
     - 61,000
     - 18.2%
     - 1,730
     - 1.109
     - 1.102
     - off
   * - M4
     - 85,611
     - 25.5%
     - 2,545
     - 1.114
     - 1.115
     - off
   * - M5
     - 62,809
     - 18.7%
     - 1,756
     - 1.116
     - 1.112
     - off
   * - M6
     - 64,070
     - 19.1%
     - 1,286
     - 1.145
     - 1.158
     - off
   * - M7
     - 29,102
     - 8.7%
     - 707
     - 1.084
     - 1.070
     - off

Verdict: FAIL on both parts of the target.

The earlier route, made before the global route was run again, gave nearly the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier route
     - Current route
   * - Nets over 20 um
     - 8,303
     - 8,287
   * - Nets within 10%
     - 52.5%
     - 52.9%
   * - Median ratio
     - 1.094
     - 1.094
   * - Layer means, M2 to M7
     - 1.087 to 1.138
     - 1.084 to 1.145

Cause
-----

Most of the error is in the estimate's wire length, not in the layer capacitance. Over the compared nets,
OpenRCX gives 0.969 times the routed length times the set-up's layer capacitance (the routed product below),
so the set-up's values per micron are close to the extractor overall. The estimate gives 1.116 times the
routed product. With the same capacitance per micron, the global route therefore prices about 12% more wire
than the detailed router lays down, and the wire capacitance alone comes out 15% high at the median. This is
inferred from the two sums, since the global route's own lengths are not exposed. The excess is largest for
nets of three to eight pins (median 1.14 of the routed product) and smallest for nets over 80 um (1.04). Nets
between 20 and 40 um make up 60% of the compared nets, and there the estimate is 13% over the routed product.

The spread matters as much as the mean. Per net, the estimate over the routed product runs from 0.91 to 1.41
(5% to 95%), and OpenRCX over the same product from 0.69 to 1.25, because the neighbours of a wire vary across
the die. Clock nets extract at 0.76 of the routed product.

What would correct it
---------------------

The script fits a factor on each layer's estimated wire capacitance that minimizes the relative error of
total capacitance over the compared nets. Each net's estimate is split over the layers by its routed length,
because the estimate's own split is not available. It also fits the extracted capacitance per routed micron
of each layer, for comparison with the set-up.

.. list-table:: Capacitance per layer, fF/um
   :header-rows: 1

   * - Layer
     - Set-up
     - OpenRCX per routed um
     - Fitted factor
     - Fitted ``set_layer_rc -capacitance``
     - Mean ratio with it
   * - M2
     - 0.1684
     - 0.1910
     - 0.853
     - 0.1437
     - 0.994
   * - M3
     - 0.1806
     - 0.1518
     - 0.803
     - 0.1450
     - 0.995
   * - M4
     - 0.1978
     - 0.1858
     - 0.866
     - 0.1714
     - 0.991
   * - M5
     - 0.1900
     - 0.1944
     - 0.856
     - 0.1626
     - 0.990
   * - M6
     - 0.1904
     - 0.1530
     - 0.808
     - 0.1538
     - 0.990
   * - M7
     - 0.1994
     - 0.2365
     - 0.967
     - 0.1929
     - 0.991

With the fitted values, every layer mean would come within 1%, but only 80.4% of the nets would be within
10%. The fit is not stable to better than about 0.07: on the earlier route the factor of M2 came out 0.780
and that of M6 0.824. The set-up's own knob, the share of sides with a neighbour at minimum spacing, gives
much the same. At a share of 0 instead of 0.25, the values of M2 to M7 drop by 11% to 16% (M4 0.1762, M6
0.1616), the layer means would be 0.96 to 1.03, and 78.9% of the nets would be within 10%. For that figure
each net's estimate was scaled layer by layer in the share of its routed length. Both are predictions on
this same layout, not runs, and both would make the layer values make up for the global route's extra length
rather than describe the metal.

So the layer means can be met by lowering the layer capacitance, but the 90% share cannot be reached by layer
RC alone. That part needs an estimate whose length follows the routed wire more closely, or a target that
allows for the spread between a global route and a detailed route. The flow's settings are unchanged.

Checks of the script
--------------------

The script was seen to fail with exit 2 on a copy of the CSV in which one row's extracted capacitance was
replaced by text, on a row with a field missing, on a long net with zero extracted capacitance, on a missing
CSV and on a missing set-up file. On a copy in which every estimate was set to the extracted value, it
passed.

Not checked
-----------

* Resistance, which the target does not cover.
* Nets of 20 um or less, and M1, which carries 0.1% of the compared length. M8 and M9 carry no signal wire.
* Any corner but the one rules set that the kit provides, which serves every corner.
* Coupling is counted to ground at full value, as the timer reads the SPEF. Miller effects are not looked
  at.
* The routed lengths are centre lines. On the earlier route their total over all nets (513.9 mm) was the
  sign-off's wire length.
* The fitted values and the share of 0 were not run through the flow, so their effect on repair and on
  timing is unknown.
