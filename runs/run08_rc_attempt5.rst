Run 18: attempt 5, the estimate corrected for global-route usage
================================================================

After attempt 4 the per-length factor still caused half of the misses (run 17: 49.5% of 1,220), and the global
route's usage under each net's guides still predicted its routed neighbour share (Spearman 0.80). The layout
tool's forecast already prices a wire by the crowding of its gcells, but only in part: on run 17 the estimate
read 1.034 at the median for nets with few routed neighbours and 0.975 for nets at 0.4 to 0.5. Attempt 5
corrects the estimate net by net from the same usage, with values taken from an earlier layout.

What changed and why
--------------------

The global-route stage now writes its estimate as SPEF, scales each signal net's wire capacitance, and repairs
on the corrected SPEF (``estimate_global_routes`` in ``flow/settings.tcl``). The scale is

   sum over M2 to M7 of share x (base + slope x usage) + two_pins + three_or_four_pins + span x ln(gcells)

where share is the layer's part of the gcells under the net's guides, usage their usage over capacity, the
pin terms count only for nets of that many pins, and gcells is the number of gcells under its guides. Clock
nets and nets without guides on M2 to M7 keep the tool's estimate. The values live in
``flow/technology/usage_correction.csv``. They were fitted by ``scripts/usage_correction.py fit`` on run 17
(commit 274a8ae), whose estimate had no correction, over its 7,924 signal nets above 20 um (``make
usage-correction-fit`` repeats the fit on any layout). On run 17 itself the values would have brought 86.8%
within 10%. That is a fit, not a result, and the judged layout is run 18, made with them.

Before adopting the form we checked that such values carry from one layout to another, with
``scripts/usage_correction.py check``. A trial layout of run 16's flow with another placement seed (2) served as
the second layout. The values fitted on run 17 bring that trial layout from 85.2% to 87.4% (predicted on its
uncorrected estimate), and values fitted on the trial layout bring run 17 from 85.0% to 86.7%.

The correction applies in every step of the global-route stage that repairs, and in the correlation's estimate,
which also writes the uncorrected value beside it. Placement and the clock tree estimate from placement, where
there are no guides and no usage, so their estimates are not corrected. Run 18 is commit 6b0a04d.

.. list-table:: Values fitted on run 17
   :header-rows: 1

   * - Layer
     - Base
     - Slope on usage
   * - M2
     - 1.0008
     - -0.1678
   * - M3
     - 0.9848
     - 0.0741
   * - M4
     - 1.1675
     - -0.3020
   * - M5
     - 0.8420
     - 0.1203
   * - M6
     - 1.2430
     - -0.2386
   * - M7
     - 0.8906
     - 0.1495

The pin terms are -0.0118 for two pins and -0.0075 for three or four, and the span term is 0.0064. The slopes
of M4 and M6 are negative. There the tool's own forecast already rises with the usage more steeply than
OpenRCX does, and the correction takes some of that back.

Results
-------

.. list-table:: Attempt 5 against attempt 4 and release 1.0
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 17
     - Run 18
   * - Nets over 20 um within 10%
     - 82.5%
     - 85.0%
     - 87.5%
   * - Median, 5% and 95% ratio
     - 1.011, 0.879, 1.135
     - 0.993, 0.866, 1.095
     - 1.000, 0.885, 1.103
   * - Layer means, M2 to M7
     - 0.970 to 1.023
     - 0.963 to 1.005
     - 0.974 to 1.009
   * - Two-pin nets within
     - 70.0%
     - 69.5%
     - 76.4%
   * - Nets under 1/5 one-track, count and within
     - 1,807, 70.7%
     - 954, 83.3%
     - 954, 81.6%
   * - Setup, SS, sign-off
     - +81.1
     - +13.7
     - +32.0
   * - Hold, FF, sign-off
     - +9.1
     - +8.8
     - +11.5
   * - Cell area, um2
     - 8,540.3
     - 8,564.2
     - 8,610.4
   * - Repair area, of which hold buffers, um2
     - +999.3, +79.8
     - +1,023.2, +91.6
     - +1,069.4, +125.3
   * - Median excess, placement / tree / global route, ps
     - +19.1 / -49.2 / -28.0
     - +20.9 / +14.7 / -0.7
     - -4.8 / -9.5 / -0.4
   * - Stage margins
     - PASS
     - PASS
     - PASS

Run 18's figures are those of a whole ``make signoff`` of commit 6b0a04d from a clean checkout, which rebuilt
the same routed DEF (record of release 1.1). The global-route stage took 1,253 hold buffers where run 17 took
677. The correction lowers the estimate of 74% of the signal nets (median scale 0.978 at that stage), so more
short paths fall under the hold margin, and 909 of those buffers feed scan inputs.

What stays open
---------------

87.5% is the best figure of any run, and the layer means hold, but the target of 90% is missed. On run 18 the
per-length factor still causes 57.8% of the 1,015 misses and the length-and-layer factor 30.8%
(``make rc-factors``). What is left of the per-length factor is the spread of routed neighbours that the
usage does not predict. The length-and-layer factor is the detailed router's choice of layer, which puts a
third of the wire (65.1% on the same layers) on other layers than the global route gave it, with per-um values
that differ by up to 65% between layers. Neither is reached by a correction of the estimate from global-route
figures alone. A further fit on run 18 would be a third attempt and was not made.
