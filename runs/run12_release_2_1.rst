Runs 36 to 42: release 2.1, the CORRECTED_MAX metal-only ECO
=============================================================

Release 2.1 wires ``CORRECTED_MAX`` from spare cells on release 2.0's final layout, as the CORRECTED_MAX
metal-only ECO document plans it. Every run starts from the final DEF that ``make`` rebuilds at the head and
checks against release 2.0's sha256 (``c172f0660b19...``, runs 32, 34 and 35). Runs 36 to 39 and 41 ran from the
main checkout, run 40 is one ``make signoff`` of commit ``798d0d1`` from a clean clone into an empty build folder,
and run 42 the ECO's database, RC correlation and hand-off again in that clone at commit ``e5ec600`` (the scripts
of commit ``6677e61``).

Run 36: the first plan
----------------------

The first plan put the 64 gates and 6 flops of the change on 70 spares, used the clusters' tie-high cells to
make five NOR2 and AOI21 from other kinds, and drove each mux select straight from a spare NAND2 stand-in. The
route of the 133 changed nets on M2 to M4, with every other net held as fixed metal, left no violation and took
six seconds. A sign-off of the frozen, equiv, structure, routing, timing and goal checks then gave:

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   ERROR equiv        ... bchd.v:374191: ERROR: syntax error, unexpected ';', expecting ')' or ','
   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 24 pins over; worst spare_089_oai22/A1 0.3411 ns (at most 0.2)
           fail cells_added: 5 (at most 0)

The netlist twin wrote escaped net names without the space that ends them, which the writer now adds. The
selects fan out to six OAI22 in several clusters, and a spare NAND2xp5 or AOI22xp5 stand-in drives that at
341 ps and 285 ps against the 200 ps slew limit. Two taps on ``corrected_step`` broke it by 14 ps and 0.3 ps,
because the plan had put their gates 10 um from a NOR2xp33. The sign-off also counted the five tie-high cells as
added cells, although they stand in the start with the same name, master and place, and its frozen check found
placement and base layers unchanged. Their outputs were open in the start. We did not find why the figure counts
them, and the plan no longer uses the tie-high cells. The held layers and the clock tree were unchanged.

Run 37: buffers and weighted taps
---------------------------------

The second plan drives each select through a spare BUFx4, counts wire on a start net three times, and makes
NOR2 and AOI21 only from their own kinds, so no tie-high cell is used. It took 72 spares. The same checks and
the rtl check all passed, slew included. The spare check on its layout, however, failed two bars measured on the
free spares: the nearest free NAND2 was 11.7 um and the nearest free NOR2 13.0 um from a ``u_regs`` cell
(bar 8 um), and the nearest free ``s_axil_aclk`` flop 14.1 um (bar 10 um). The plan had spent every spare of
those kinds in the clusters around the register block's inputs.

Run 38 and 39: the plan that keeps the bars
-------------------------------------------

The third plan, which is the committed one, takes a spare only if the free spares still meet the bars around
``u_regs`` afterwards. It spreads the change over 14 clusters, and the estimated wire grew from 774 to 886 um.
The ECO routes 134 nets (72 new, 62 start nets) with no violation. Run 38, the first whole sign-off of
``bchd_corrected_max``, passed 29 checks and failed only the record check, since ``runs/signoff.csv`` had no row
for the configuration. Run 39 was the same run with ``--record``:

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 124 of 25369 compare points rest on 20000 random cycles (u_ingest.beat_fifo...)
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS bchd_corrected_max: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The compare points left to random cycles are the input FIFO's, as in release 2.0, and none is in the register
block.

The new paths, on run 39's parasitics (``make eco-new-paths``):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup
     - Worst hold
   * - func SS
     - +652.8 ps, ``used_count[0]`` to ``s_axil_rdata[0]`` D
     - +78.8 ps, ``spare_108_flop`` QN to ``corrected_bits[5]`` SI
   * - func TT
     - +811.7 ps, same path
     - +49.6 ps, same path
   * - func FF
     - +897.4 ps, same path
     - +30.6 ps, same path
   * - shift SS
     - +6,727.0 ps, ``corrected_bits[21]`` to ``scan_out[7]``
     - +65.3 ps, ``uncorrectable_count[5]`` QN to ``spare_104_flop`` SI
   * - shift TT
     - +6,809.6 ps
     - +39.3 ps, same hop
   * - shift FF
     - +6,856.6 ps
     - +22.4 ps, same hop

The worst new setup path is the ``STATUS`` read, a ``clk`` to ``s_axil_aclk`` path through the read mux that
now ends in the new AOI21 and inverter. The worst new hold is the scan hop of ``max5``, the one whose earlier
flop is on another clock leaf, at +22.4 ps at FF in shift. Neither is the block's worst path, so the block's
figures are release 2.0's.

The own checks on run 39's netlist and DEF passed: scan shift through all eight chains with chain 7 at 274 flops
(1,062 bits compared on it, no mismatch), the four-state reset simulation, the routing layers, and the spare
check, 27 of 27, with every bar met on the free spares (nearest free spare of each kind at most 7.7 um from a
``u_regs`` cell against 8, nearest free ``s_axil_aclk`` flop 8.5 um against 10, 27 free ``s_axil_aclk`` flops
within 15 um against 22). On a copy of the assignment with one flop moved to a spare that the layout does not
use, the spare check failed four checks, as it should, and the changed-area script failed on a net that the
layout does not hold.

Run 40: one make signoff from a clean clone
-------------------------------------------

``make signoff`` of commit ``798d0d1``, cloned beside the main checkout into an empty build folder, took 67
minutes (CI ran beside it for 11 of them). It rebuilt release 1.2's DEF and release 2.0's final DEF to their
sha256, and the ECO's DEF to the same sha256 as run 39 (``67294133dc49...``).

.. code-block:: text

   SIGNOFF PASS bchd: 30 passed; not applicable: antenna, rebuilt, levels, faults
   spares: PASS  all 26 checks                         (release 2.0, and 12 failed checks on the damaged copy)
   refresh mutants: 12 of 12 caught
   SIGNOFF PASS bchd_corrected_max: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan shift: pass, 8 chains of .../eco/corrected_max/layout/8_eco.v      (chain 7: 274 flops)
   PASS  all 27 checks                                 (spare check of the ECO against its assignment)
   refresh mutants: 20 of 20 caught                    (the hand-made mutants of CORRECTED_MAX)
   windows over the change: 11 of 11 judged            (sign-off's draw and seeds 1 to 9, all clean)
   rc: nets within 10% 87.7% against 90%: FAIL         (release 2.0)
   rc: unreadable input, 8067 nets over 20 um, 121 of them without wire capacitance

The new-path report gave the figures of run 39 above. The DRC draws judged 169 of the 216 windows in all, with no
judged marker, every one of the 11 that hold a wire of a routed net and 12 of the 14 around them.

The last line is the ECO's RC correlation, which could not run. The ECO's database was read from its DEF, which
carries no global-route guides, so the estimate fell back to placement and left 121 long nets without wire
capacitance. Run 41 and 42 follow from it.

Run 41: equivalence against a plain resynthesis
-----------------------------------------------

``make eco-resynthesis-equiv`` synthesized the patched RTL afresh and ran the sign-off's equivalence of the
ECO's netlist against it. It left 92 of 8,293 registers undecided, all sums of the Chien search
(``u_chien.sum_value``), as release 1.2's did. Synthesis maps the whole design anew even where its RTL is the
same, so these sums are built differently. The equivalence against the netlist twin and the rtl check against
the patched RTL pass (run 40), and the plain resynthesis stays an open item.

Run 42: the ECO's RC correlation
--------------------------------

The ECO's database now takes the start's guides for every net that does not change and the ECO route's guides
for the others. With them the estimate still came out far off, 76.4% of long nets within 10% and three layer
means out of 5%. The same DEF and guides read plainly, without the route check of the final session, gave
86.7%, so the database is now written before that check. Release 2.0's own layout read the same way, from its
DEF and guides, gives 86.7% as well, against 87.7% from its own database. ``make eco eco-rc-correlation`` in the
clean clone, pulled to commit ``e5ec600``, rebuilt the ECO's DEF to the same sha256 and gave:

.. code-block:: text

   rc: total capacitance within 10%: 86.7% of nets (target 90%), estimate over extraction median 0.996
   rc: nets within 10% 86.7% against 90%: FAIL
   rc: layer means within 5%: PASS

The row in ``signoff/pending`` carries the new figure. ``make handoff`` then wrote 45 files from the ECO's
layout: the views' check at a top passed with the largest port difference 3.10 ps against 5.0, the views'
SPEF equals the sign-off's on all 70,821 nets, the LEF abstract is identical to release 2.0's (sha256
``31f36ef4299e...``), and the spare list marks the 72 used spares with their gates.

Masks
-----

The layers of the old and new wires of the 134 routed nets (``make`` writes them to ``changed_layers.txt``):

.. code-block:: text

   changed M1 V1 M2 V2 M3 V3 M4
   held V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

M1 changes only by the lower enclosures of new V1 vias. The frozen check compared V4 to M9 wire by wire with
release 2.0's layout and found them unchanged.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 32)
     - Release 2.1 (runs 39, 40 and 42)
   * - Setup, func, SS / TT / FF
     - +36.3 / +232.2 / +293.3 ps
     - +36.3 / +232.2 / +293.3 ps
   * - Setup, shift, SS / TT / FF
     - +6,367.8 / +6,548.2 / +6,643.5 ps
     - +6,367.8 / +6,548.2 / +6,643.5 ps
   * - Hold, func and shift, SS / TT / FF
     - +31.5 / +22.4 / +12.4 ps
     - +31.5 / +22.4 / +12.4 ps
   * - Standard cells, cell area
     - 69,932 at routing without spares, 8,726.0 um2 with them
     - the same cells, 8,726.0 um2
   * - Spares used, free
     - 0, 2,224
     - 72, 2,152
   * - Nets rerouted
     - (base)
     - 134, against the ceiling of 134
   * - Power at TT, workload
     - 52.4 mW
     - 52.4 mW (52.37)
   * - Static IR drop, worst rail
     - 1.32% (VDD)
     - 1.32% (VDD)
   * - DRC windows judged
     - 204 of 216 over 49 draws, all clean
     - 169 of 216 over 10 draws (run 40), all clean, all 11 that hold an ECO wire
   * - Layer RC correlation
     - 87.7% (86.7% read from DEF and guides)
     - 86.7% (run 42)
   * - Wire length
     - 502,145 um
     - 503,012 um

What failed and what went unchecked
-----------------------------------

Runs 36 and 37 failed as described above, and their plans are not the committed one. The release-edge sweep of
the register reset around an event, and a read of 0x38 in the first cycle after a core reset, were not added to
the testbench (design review rows E12 and E13). The sign-off's mutant draw is random over the design, so twenty
hand-made mutants of the new logic stand in for it there, and one further mutant (``>=`` for ``>``) is left out
because it is equivalent.
