Layer RC against extraction on the routed layout
================================================

Every stage of the flow repairs on an estimate of the net parasitics. The specification (Technology set-up)
asks that the estimated capacitance of 90% of the nets longer than 20 um be within 10% of OpenRCX, and that the
mean ratio of every layer be within 5%. On the final layout (run 19, a clean ``make signoff`` of commit
6b0a04d, the same routed DEF as run 18) the layer means are met, between 0.974 and 1.009, and 87.5% of the nets
are within 10%, short of the 90%. That is the best figure of any run. The row ``rc_correlation`` stays in
``signoff/pending``.

How it was run
--------------

``make rc-correlation`` runs ``flow/rc_correlation.tcl`` twice and then ``scripts/rc_correlation.py``, which also
reads each net's neighbour share from ``make neighbour-occupancy``.

The first session is the layout tool's, on ``build/layout/7_route.odb``, which still holds the global-route
guides. It estimates as the global-route stage does: the set-up's layer values first, then the tool's forecast
of OpenRCX from the kit's extraction rules under the extraction engine e6c046fa, which ``tools/layout_hooks.tcl``
turns on in every stage, and then the usage correction of ``flow/settings.tcl`` (record of run 18). It also
records the uncorrected estimate, the placement estimate and the routed length of each net by layer, from the
centre lines of its wires.

The second session is OpenROAD on the routed DEF. It runs ``extract_parasitics`` with the kit's
``rcx_patterns.rules``, writes the SPEF, reads it back and adds each net's extracted capacitance. Its SPEF
matched the sign-off's own to 0.1 aF on every routed net when it was checked on run 5.

Each ratio is estimated over extracted total capacitance, pins included, with the slow-corner pin
capacitance and the functional constraints' port loads on both sides. A layer's mean weights every net by the
share of its routed length on that layer, and a layer is judged when it carries at least 1% of the compared
length. The run takes about 95 s with four threads.

Results
-------

Of the 73,424 signal and clock nets, 8,117 are longer than 20 um (218 of them clock nets). Together they have
331.1 mm of wire, 29.9 pF of pin load, 61.9 pF of estimated and 62.3 pF of extracted wire capacitance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (layer values)
     - Run 14 (release 1.0)
     - Run 17 (attempt 4)
     - Run 19 (final)
     - Target
   * - Nets within 10%, total capacitance
     - 52.9%
     - 82.5%
     - 85.0%
     - 87.5%
     - at least 90%
   * - Median ratio, total capacitance
     - 1.094
     - 1.011
     - 0.993
     - 1.000
     -
   * - 5% and 95% ratio
     - 0.983, 1.314
     - 0.879, 1.135
     - 0.866, 1.095
     - 0.885, 1.103
     -
   * - Nets within 10%, wire capacitance alone
     - 33.0%
     - 65.7%
     - 73.2%
     - 75.8%
     -
   * - Placement estimate within 10% (not judged)
     - 42.5%
     - 72.8%
     - 76.2%
     - 76.6%
     -

.. list-table:: Mean ratio by layer, run 19
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Share of length
     - Nets dominant
     - Mean by share
     - Mean of dominant nets
     - Verdict
   * - M2
     - 32,365
     - 9.8%
     - 246
     - 1.009
     - 1.021
     - ok
   * - M3
     - 53,602
     - 16.2%
     - 1,453
     - 1.009
     - 1.015
     - ok
   * - M4
     - 84,731
     - 25.6%
     - 2,526
     - 0.991
     - 0.987
     - ok
   * - M5
     - 67,008
     - 20.2%
     - 1,886
     - 0.997
     - 0.998
     - ok
   * - M6
     - 63,127
     - 19.1%
     - 1,262
     - 1.004
     - 1.012
     - ok
   * - M7
     - 30,302
     - 9.2%
     - 744
     - 0.974
     - 0.971
     - ok

The detailed router of run 19 lays no wire on M1, so M1 carries none of the compared length.

Verdict: FAIL on the share of nets, PASS on the layer means.

Where the estimate misses
-------------------------

The misses follow the number of pins and the neighbours of the routed wire.

.. list-table:: Nets within 10% by kind, run 19
   :header-rows: 1

   * - Nets
     - Count
     - Median ratio
     - Within 10%
   * - Signal, 2 pins
     - 1,537
     - 0.987
     - 76.4%
   * - Signal, 3 or 4 pins
     - 2,623
     - 0.993
     - 82.1%
   * - Signal, 5 to 8 pins
     - 1,798
     - 0.998
     - 91.7%
   * - Signal, 9 to 19 pins
     - 1,393
     - 1.005
     - 97.6%
   * - Signal, 20 pins or more
     - 548
     - 1.013
     - 100.0%
   * - Clock
     - 218
     - 1.003
     - 100.0%
   * - A neighbour one track away on under a fifth of the sides
     - 954
     - 1.041
     - 81.6%
   * - A neighbour one track away on a fifth of the sides or more
     - 7,163
     - 0.994
     - 88.3%

The neighbour shares come from ``make neighbour-occupancy`` on the same layout, each net's over all its routed
sides. Since the detailed router routes without timing, half as many nets as on run 14 have almost no close
neighbour (954 against 1,807), and they read 4% high at the median. ``make rc-factors`` splits what is left
(record of run 18): of the 1,015 misses, 57.8% would miss on the per-length factor alone, the spread of routed
neighbours that the global route's usage does not predict, and 30.8% on the length-and-layer factor alone,
mostly the detailed router's choice of layer. A single scale on every estimate (1.000) would give 87.5%, and a
fitted value for each layer 88.2% (predictions on this layout, not runs). The records of runs 7 to 10, of run
14's measurements, and of attempts 4 and 5 give the way here.

Checks of the script
--------------------

The script was seen to fail with exit 2 on a copy of the CSV in which one row's extracted capacitance was
replaced by text, on a row with a field missing, on a long net with zero extracted capacitance, on a missing
CSV and on a missing set-up file. On a copy in which every estimate was set to the extracted value, it passed.
These were run on the layout of run 5. The neighbour split was added later: the script was seen to fail with
exit 2 on run 14's figures with a neighbour file that lacked a compared net, and with one whose share was
replaced by text. The usage correction's script was seen to fail with exit 2 on a values file that lacked a term
and on a SPEF net with a coupling capacitance.

Not checked
-----------

* Resistance, which the target does not cover.
* Nets of 20 um or less. M1, M8 and M9 carry no signal wire of the compared nets.
* Any corner but the one rules set that the kit provides, which serves every corner.
* Coupling is counted to ground at full value, as the timer reads the SPEF. Miller effects are not looked at.
* The routed lengths are centre lines.
* The SPEF of this run was not compared with the sign-off's again. The hand-off views' SPEF, written the same
  way, equals the sign-off's (record of release 1.1).
