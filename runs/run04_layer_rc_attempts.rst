Runs 7 to 10: three attempts at the layer RC target
===================================================

The specification asks that the estimated capacitance of 90% of the nets longer than 20 um be within 10% of
OpenRCX, and that the mean of every layer be within 5%. The first sign-off layout missed both (52.9% of the
nets, layers 8% to 15% high). Three attempts were made, each through the flow to a routed layout and measured
with ``make rc-correlation`` against OpenRCX on the routed DEF. The best, runs 8 and 9, are now the flow. The
first part of the target is still missed.

Run 7 is the reference. It is the flow of commit 2e48c9f, whose scripts keep to OpenROAD's commands, with the
estimate on the set-up's layer values alone. It gives 54.0%, close to the 52.9% of the sign-off layout.

What the reports showed
-----------------------

On run 7, the estimate over the routed product (routed length times the layer value) is 1.124 at the median,
while OpenRCX over the same product is 0.981. The global route's own lengths (``report_wire_length``, read on
the sign-off layout of run 5) explain only part of that. Over all nets the global route has 2% less wire than
the detailed route, but each of its wires is counted from gcell centre to gcell centre plus one gcell of
0.57 um. For nets over 20 um the global length is 1.10 times the routed one at the median.

The second cause is the neighbours. They were measured on the routed layout of run 5 with ``flow/wire_segments.tcl``
(every straight wire and supply shape) and ``scripts/neighbour_occupancy.py`` (the share of each wire's
sides with another shape one or two tracks away). The set-up assumed one side in four at minimum spacing and
the rest one track away. Signal wires have far more neighbours than that.

.. list-table:: Sides of signal wires with a neighbour, run 5
   :header-rows: 1

   * - Layer
     - One track away
     - Two tracks away
     - Farther
   * - M2
     - 0.43
     - 0.24
     - 0.34
   * - M3
     - 0.39
     - 0.22
     - 0.38
   * - M4
     - 0.45
     - 0.24
     - 0.32
   * - M5
     - 0.44
     - 0.18
     - 0.38
   * - M6
     - 0.34
     - 0.22
     - 0.45
   * - M7
     - 0.55
     - 0.12
     - 0.32

Clock wires have a neighbour one track away on 1% to 5% of their sides on M3 to M7, because of their wider
spacing. A wire's own neighbours decide its capacitance: over the same routed product, OpenRCX runs from 0.69
to 1.25 (5% and 95%) on run 5.

The attempts
------------

Attempt 1, run 8: estimates from the kit's extraction rules. The layout tool can foretell OpenRCX from the
same rules file that sign-off extracts with, where the layer values can only give one figure per layer.
``tools/layout_hooks.tcl`` turns this on after the layer values in every stage, so placement, the clock tree
and global route all repair on it. On the database of run 5 the change alone, with nothing rerouted, gave 84.1%.
Through the flow it gave 80.6%, with every layer mean within 4%.

Attempt 2, run 9: a quarter less room for global routing on M6 and M7. On run 8 the detailed router laid 22%
less wire on M6 and 21% less on M7 than the global route gave them, and moved it to M2 and M3. The nets mostly
on M6 were the worst estimated (72% within 10%, 23% more than 10% high), because the estimate expects the
crowding of a full M6 that the routed layout does not have. Run 9 is run 8's clock-tree database routed
again with the two layers cut by a quarter, the share by which the detailed router left them. It gave 82.2%.
The global route still lays 33% more wire on M6 than the detailed route does.

Attempt 3, run 10: layer values from the measured neighbours. The set-up computed each layer's value from
the rules with the measured shares above, in place of the fixed one in four, and gave clock wires a value
of their own from their own shares (0.162 fF/um). This is the OpenROAD-only path, without the forecast. The
values rose by 1% (M3) to 19% (M7), and a prediction on the layout of run 5 gave 32%. The run gave 35.8%, with
every layer 14% to 19% high. Values that describe the metal truly make the length excess of the estimate show
in full. This attempt is not in the flow.

.. list-table:: Results, global-route estimate against OpenRCX on each routed layout
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
     - Run 9
     - Run 10
     - Target
   * - Nets within 10%
     - 54.0%
     - 80.6%
     - 82.2%
     - 35.8%
     - 90%
   * - Median ratio
     - 1.092
     - 1.022
     - 1.015
     - 1.131
     -
   * - 5% and 95% ratio
     - 0.98, 1.29
     - 0.90, 1.16
     - 0.89, 1.15
     - 1.01, 1.38
     -
   * - Layer means, M2 to M7
     - 1.08 to 1.13
     - 0.98 to 1.04
     - 0.98 to 1.03
     - 1.14 to 1.19
     - within 5%
   * - Placement estimate within 10% (not judged)
     - 42.4%
     - 71.7%
     - 73.2%
     - 45.8%
     -
   * - Worst setup slack, SS
     - +70.8
     - +95.4
     - +83.4
     - +72.8
     -
   * - Hold at FF, layout tool
     - +9.0
     - +8.3
     - +9.0
     - +7.1
     -
   * - Cells, um2, placed and routed
     - 8,511 / 8,747
     - 8,513 / 8,600
     - 8,513 / 8,599
     - 8,536 / 8,745
     -
   * - Median excess, placement / tree / global route
     - +27.3 / +14.9 / -54.4
     - +8.8 / -58.8 / -32.9
     - +16.0 / -54.4 / -32.7
     - -11.3 / +10.5 / -58.0
     - under 30

The setup slack and the stage margins were timed in OpenROAD on each layout's own OpenRCX SPEF, as ``make
stage-margins`` does, not by sign-off. The cell area is the design area less the 3,088 um2 of macros. No
stage in any run has an endpoint that met its margin and failed.

With the forecast, the global route no longer prices 9% of capacitance that the layout does not have: the
median net is 1.5% high, and the repair after global route adds 54 um2 instead of 64. The estimate at the
clock-tree stage now reads high too, so its slack sits 54 ps below the final one at the median. Part of that
is repair that the global-route stage still makes, and part is the timer. The next record gives the
stage-margin figures of the final layout.

What limits the target
----------------------

The nets that miss are mostly those whose routed wire has few neighbours. On run 8, nets with a neighbour one
track away on less than a fifth of their sides are 24% of the nets compared. The estimate puts them 8% high
at the median, and only 59% of them are within 10%. Nets with more neighbours are 87% to 89% within. Two-pin nets are 69% within and nets of 20 pins and more 99.6%. A global
route cannot know which wire the detailed router will leave alone, and a single scale on every estimate
would bring run 8 to 82.7% at best. So the 90% part of the target stays open, and listed in
``signoff/pending``. The layer means are met.

Not checked
-----------

* Each attempt is one run. Run 9 differs from run 8 by 1.6 points, which is about what two runs of the same
  settings could differ by; neither was repeated.
* Run 9 reused the placement and clock tree of run 8. The final layout runs the whole flow with both changes.
* Run 10's set-up was a scratch variant of ``flow/technology/make_setup.py`` and is not committed. Its shares
  came from run 8's layout, which differ from those of run 5 in the table above by at most 0.06.
* Sign-off was not run on runs 7 to 10. Hold is the layout tool's figure.
