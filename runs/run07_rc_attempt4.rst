Runs 16 and 17: attempt 4, the older extraction engine and a detailed route without timing
===========================================================================================

The measurements on run 14 (record of run 14, where the estimate departs from OpenRCX) showed that the forecast
followed a newer extraction engine than the OpenRCX it is judged against, and that nets with few routed
neighbours read high (1,807 nets with a neighbour one track away on under a fifth of their sides, 1.063 at the
median, 70.7% within). Attempt 4 removes the first cause and acts on the source of the second.

What changed and why
--------------------

The detailed router in its default timing mode chooses layers and spacing by slack, and it gives critical wires
room. The estimate, made on the global route, cannot know which wires the router will spread. As a trial, run
14's global route (commit 1d9e30c) was routed again without timing and measured with ``make rc-correlation``.
Nothing else changed. The nets with under a fifth of their sides next to a neighbour fell from 1,807 to 900,
and the share within 10% rose from 82.5% to 84.3%. The sign-off's setup slack on that trial layout was +67.8 ps
at SS (``--only slack,electrical``), against +81.1 on run 14, so the router's timing mode had been worth about
13 ps at the worst path.

Two changes went into the flow, both in ``tools/layout_hooks.tcl`` since they are options of the layout tool
alone (commit 1cfccac):

* the forecast follows the extraction engine e6c046fa in every stage that estimates (placement, clock tree,
  global route, and the correlation's own estimate);
* the detailed router routes without timing. Setup and hold are still repaired at every stage before it.

Run 16 is that flow. It passed the slack check but failed the electrical check on one pin::

   fail slew/func/SS: 1 pins over; worst hold23294/A 0.2106 ns (at most 0.2)

The net into that hold buffer is 100 um long. The global route had it on M3, M5 and M7 and the router laid
it all on M5. Without timing, the router does not weigh slew. Commit 274a8ae therefore repairs limits at global
route with a tenth of each slew limit in hand (``route_slew_margin`` in ``flow/settings.tcl``). Run 17 is that
commit, rebuilt exactly from a clean build folder (routed DEF sha256 6f7efcf7ae80...).

Results
-------

.. list-table:: Attempt 4 against release 1.0
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 16
     - Run 17
   * - Nets over 20 um within 10%
     - 82.5%
     - 85.5%
     - 85.0%
   * - Median, 5% and 95% ratio
     - 1.011, 0.879, 1.135
     - 0.995, 0.868, 1.099
     - 0.993, 0.866, 1.095
   * - Layer means, M2 to M7
     - 0.970 to 1.023
     - 0.965 to 1.007
     - 0.963 to 1.005
   * - Nets under 1/5 one-track, count and within
     - 1,807, 70.7%
     - 898, 84.4%
     - 954, 83.3%
   * - Two-pin nets within
     - 70.0%
     - 70.9%
     - 69.5%
   * - Setup, SS, sign-off
     - +81.1
     - +51.1
     - +13.7
   * - Hold, FF, sign-off
     - +9.1
     - +9.7
     - +8.8
   * - Electrical
     - PASS
     - FAIL, 1 pin
     - PASS
   * - Cell area, um2
     - 8,540.3
     - not recorded
     - 8,564.2
   * - Repair area, of which hold buffers, um2
     - +999.3, +79.8
     - not recorded
     - +1,023.2, +91.6
   * - Median excess, placement / tree / global route, ps
     - +19.1 / -49.2 / -28.0
     - not recorded
     - +20.9 / +14.7 / -0.7
   * - Stage margins
     - PASS
     - not recorded
     - PASS

The sign-off figures of runs 16 and 17 come from ``signoff run --only slack,electrical`` on each routed DEF,
in a folder of its own. Runs 16 and 17 were not taken through a whole sign-off run. Run 17's stage margins were
timed on that run's SS SPEF. Of the 2.5 points that run 17 gained over run 14, about 0.6 come from the older engine
(83.1% on run 14's layout) and the rest from the router.

Both parts of the target moved the right way, but the first stays short of 90%. Setup lost most of its margin
at the worst path. The routed slack is no longer improved by a router that works on timing, and run 17's
critical path (``u_slot_buffer.corr_select[2]`` to ``u_correct.word_newer[12]``) runs through a rebuffered
chain whose wires the router now lays without regard to its delay. It still passes sign-off by 13.7 ps.
Without the router's timing gains, the stages also read much closer to sign-off: the clock-tree stage's
median excess went from -49.2 ps to +14.7 ps and the global route's from -28.0 to -0.7 (stage-margin record).

What stays open
---------------

The per-length factor still causes most misses (49.5% of run 17's 1,220 misses against 34.6% for the length
and layer factor), and the global-route usage still predicts the routed neighbour share (Spearman 0.80 on run
17). That is what attempt 5 acts on. The detailed router still moves a third of the wire to other layers than
the global route gave it (65.1% on the same layers, run 17), and two-pin nets stay at 70%.
