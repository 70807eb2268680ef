Runs 43 to 48: release 3.0, the SRAM clock gates
=================================================

Release 3.0 gates the clock of each of the nine SRAMs by its access enable, as the specification's power plan
(section Release 3.0: power recovery) sets out, and builds a new base layout on release 2.1's outline, pins
and ports. Every run takes release 2.1's final DEF, which make rebuilds from commit ``7940723`` and holds to its
sha256 (``67294133dc49...``), as the start of the frozen check. Runs 43, 44 and 46 ran in the main checkout,
run 45 is one ``make signoff`` of commit ``cbc8254`` from a clean clone into an empty build folder, run 47 one
``make signoff`` of commit ``407f1e1`` the same way, and run 48 the rest of run 47's steps, the hand-off and the
release check in run 47's clone. CI passed on a clean clone of commit ``aa64616`` in 12.6 minutes.

Power before and after
----------------------

Both columns are the sign-off's own power check on the workload run at TT: run 40 on release 2.1's layout and
run 47 on release 3.0's, broken down by ``make power-breakdown``. The SRAM figures rest on the macros'
typical-only views and are estimates, and the 12.5 mW that the specification adds for the macros is in both.

.. list-table:: Power on the workload at TT, mW
   :header-rows: 1
   :widths: 40 15 15 15

   * - Category
     - Run 40 (2.1)
     - Run 47 (3.0)
     - Change
   * - Total (``power_mw``, goal at most 36.0)
     - 52.37
     - 33.45
     - -18.92
   * - Internal
     - 30.44
     - 11.46
     - -18.98
   * - Switching
     - 8.27
     - 8.32
     - +0.05
   * - Leakage
     - 1.17
     - 1.17
     - 0.00
   * - Clock (tree buffers and clock gates)
     - 2.59
     - 2.57
     - -0.02
   * - Sequential (flops)
     - 7.81
     - 7.82
     - +0.01
   * - Combinational
     - 7.69
     - 7.88
     - +0.19
   * - Macro, Liberty (estimate)
     - 21.77
     - 2.67
     - -19.10
   * - Macro, fixed by the specification
     - 12.50
     - 12.50
     - 0.00

.. list-table:: Power by unit, mW (cells only, without the fixed 12.5 mW)
   :header-rows: 1
   :widths: 40 15 15

   * - Unit
     - Run 40 (2.1)
     - Run 47 (3.0)
   * - Slot bank (eight macros, their gates and ports)
     - 19.44
     - 2.63
   * - Erasure list (macro and gate)
     - 2.42
     - 0.15
   * - Key equation
     - 3.84
     - 3.91
   * - Chien search
     - 3.63
     - 3.67
   * - Repair buffers
     - 3.09
     - 3.27
   * - Clock trees
     - 2.58
     - 2.55
   * - Syndrome bank
     - 2.15
     - 2.18
   * - Landing
     - 0.91
     - 0.91
   * - Erasure locator
     - 0.84
     - 0.85
   * - Correction
     - 0.36
     - 0.36
   * - Registers
     - 0.14
     - 0.14
   * - Spare cells
     - 0.12
     - 0.13
   * - Other logic and hold buffers
     - 0.36
     - 0.21

Each slot macro's clock pin now sees 0.136 edges a nanosecond, 8.00% of the clock's 1.70, and the erasure
list's 0.015 (0.88%), so their Liberty power fell from 2.42 mW each to 0.315 and 0.149 mW. The estimate of the
plan was 33.20 mW, and the layout came out 0.25 mW above it, most of it in repair buffers and logic.

Run 43: the first layout with the gates
---------------------------------------

The gated RTL (commit ``f12d8d4``) went through the flow with each gate set on its macro's clock pin and left to
legalization, and the whole sign-off gave:

.. code-block:: text

   FAIL  record       14 of 15 items passed
           fail power_mw: 33.391, recorded as 52.373 (within 1.05)
   SIGNOFF FAIL bchd (not signed off): 29 passed; failed: record

Everything else passed, with setup +28.7 ps at SS and hold +14.5 ps at FF. The power was as planned. The
review's row R4 then asked for each gate on the row above its pin with a bound, which placement now enforces.

Run 44: gates above their pins
------------------------------

With each gate on the row above its pin, legalization left them 1.5 to 2.2 um from the pins. The whole
sign-off passed but for the same record item (33.37 mW), with setup +37.9 ps and hold +13.1 ps. ``signoff run
--only power --record`` then wrote the new power figure into ``runs/signoff.csv``. The RTL freeze was declared on
this run. ``make macro-clocks`` gave the first figures of the macro clocks, which run 47 repeats.

Run 45: the first clean build
-----------------------------

``make signoff`` of commit ``cbc8254`` rebuilt release 2.1's DEF to its sha256, built the same final DEF as run
44 (sha256 ``e995decca252...``), and the whole sign-off gave SIGNOFF PASS with 30 checks passed. The make then
stopped at the spare check on the damaged copy, which exited 2 instead of failing, because one damage renamed
the key equation's input gate by its old instance path. The gate wrapper's cell now sits in a generate block,
and the damage list gives its new path (commit ``bbeb881``). The rest of the make, run by hand in the same
clone, failed at the stage margins:

.. code-block:: text

   margins: stage           margin  compared   met  fail   median     90%   worst  verdict
   margins: place             70.0      1000   995     0     51.6   102.5   178.1  FAIL
   margins: cts               30.0      1000  1000     0    -10.8     5.0    59.3  PASS
   margins: global_route      20.0      1000  1000     0     -4.9     3.7    37.3  PASS

The placement stage read its worst endpoints 51.6 ps above sign-off at the median, against 30 ps. The synthesis
of the gated RTL met its estimate with 10 ps to spare against release 2.0's 5 ps and left more low-Vt cells
(11,134 at placement against 7,061), so placement's worst slack rose from -47.0 to +41.3 ps. The setup repair
after the tree then sized 13,018 cells together for slack and area (4,275 up, 2,722 down, 6,021 to another Vt),
most on paths that met, and spent their slack down towards the tree's 30 ps margin. One of the worst, the
erasure locator's ``stage_locator[1][13]``, had +201 ps at placement and +39 ps after the tree with the same
logic, its cells moved from LVT to RVT. Placement cannot foresee that, so the record's median limit failed.

Run 46: repair of failing paths only
------------------------------------

The tree stage's setup repair now changes only the cells of failing paths (``-few_cells``, in the layout hooks),
which resized 6 cells instead of 13,018. A trial of the tree stage alone had cut the drop from placement to the
tree from a median of 68 to 24 ps on the common endpoints. The flow from the tree on and a whole sign-off then
gave SIGNOFF PASS with 30 checks passed: setup +51.8 ps, hold +12.0 ps at FF and 33.45 mW, 0.08 mW more than run
44. The stage margins passed with medians of +9.0, -12.8 and -5.8 ps.

Run 47: the release build
-------------------------

``make signoff`` of commit ``407f1e1`` from a clean clone into an empty build folder rebuilt release 2.1's final
DEF to its sha256 and its bench to the head's, and built the same final DEF as run 46 (sha256 ``a56a3cfec9e2...``). The whole
sign-off gave:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       15 of 15 items passed
   figures: bench_codeword_cycles=1066 synth_cells=56418 die_area_um2=19631 core_area_um2=19018
     cell_area_um2=8872.4 wire_length_um=5.0594e+05 power_mw=33.447 period_ns=1.176 setup_slack_ns=0.051807
     hold_slack_ns=0.01203 timed_endpoints=34159 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS bchd: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup at SS is +51.8 ps in both modes, from the slot buffer's syndrome select into the syndrome bank, against
release 2.0's +36.3 ps. Hold is +32.9, +20.8 and +12.0 ps at SS, TT and FF, the last on a scan path from the
Chien search into the slot buffer's metadata. IR drop is 0.38% on ``VDD`` and 0.43% on ``VSS``. The own checks
passed: scan shift through all eight chains (chain 7 at 274 flops), the four-state reset simulation on the RTL
and the netlist, the layout targets, the spare check (26 of 26, 137 clusters) and the damaged copy (12 of 26
failing, as it must), the stage margins, the repair-area breakdown, the hand-made mutants (12 of 12 refresh,
20 of 20 ``CORRECTED_MAX``, 6 of 6 clock gate) and the unit bench.

The make then drew DRC windows, four seeds at a time, until every window with cells should be judged. Each
batch took about 9.5 minutes, and after 32 seeds the draws had judged 182 of the 184 windows with cells, all
clean. The two left were window 5,4 over slot SRAMs 0 and 1 (22 logic cells) and window 17,9 at the east edge.
At that rate the loop's cap of 96 seeds would have outrun the session, so the make was stopped there, and the
rest of its steps ran by hand in the same clone. ``scripts/drc_seed_screen.py`` started seeds 37 to 66 six at a
time, read each draw's windows as soon as they were cut and stopped the runs that held neither window. Seed 47
holds 17,9, and seeds 63 and 64 hold 5,4; those three ran to the end. Together with the sign-off's own draw and
seeds 1 to 32:

.. code-block:: text

   content        windows  judged
   cells+wires        184     184
   wires               32      20
   36 draws judged 204 of 216 windows, 204 of the 216 with cells or wires

Every draw passed with no judged marker. ``make signoff`` now runs the seed list 1 to 32, 47, 63 and 64 and then
checks that every window with cells was judged, which holds on this layout only. The layer RC correlation,
run by hand next, gave 86.8% of the nets over 20 um within 10% of OpenRCX against 90%, with layer means of 0.97
to 1.01, and stays in ``signoff/pending``.

The clocks at the SRAMs, from the sign-off's SPEF: the SRAM clock pins (the capture latency) against the
register or port reference of the worst path into each, setup into the SRAM and the gate's enable at SS, and
hold at FF. The slot SRAMs are clocked 10 to 24 ps after the registers that launch their worst hold paths, and
the flow's hold repair covers that with at least 14.9 ps to spare.

.. list-table:: Clocks at the SRAMs, run 47, ps (``make macro-clocks``)
   :header-rows: 1
   :widths: 16 12 12 16 12 16 12

   * - SRAM
     - Setup in, SS
     - Enable setup, SS
     - Clock pin against launch, SS
     - Hold in, FF
     - Clock pin against launch, FF
     - Enable hold, FF
   * - erasure list
     - +505.9
     - +553.5
     - 163.5 / 193.8
     - +15.8
     - 120.3 / 109.8
     - +103.6
   * - slot 0
     - +161.7
     - +182.4
     - 167.1 / 191.0
     - +14.9
     - 126.9 / 103.0
     - +116.1
   * - slot 1
     - +175.7
     - +148.9
     - 167.4 / 191.0
     - +15.4
     - 127.4 / 102.9
     - +130.5
   * - slot 2
     - +182.5
     - +170.9
     - 165.7 / 191.0
     - +34.7
     - 118.1 / 102.3
     - +132.5
   * - slot 3
     - +184.6
     - +192.6
     - 166.1 / 191.0
     - +45.5
     - 118.7 / 104.4
     - +122.6
   * - slot 4
     - +131.3
     - +178.4
     - 168.9 / 206.5
     - +39.0
     - 125.8 / 104.2
     - +116.3
   * - slot 5
     - +185.1
     - +164.2
     - 168.8 / 191.0
     - +38.8
     - 125.8 / 104.4
     - +118.5
   * - slot 6
     - +114.9
     - +162.2
     - 169.4 / 191.0
     - +28.7
     - 126.7 / 105.7
     - +92.6
   * - slot 7
     - +125.6
     - +205.4
     - 169.7 / 191.0
     - +23.0
     - 127.2 / 105.7
     - +131.2


Run 48: hand-off and release checks
-----------------------------------

In run 47's clone, ``make handoff`` wrote 44 files in 17 minutes, beside the DRC screen. The four-copy view
check passed, with every port's setup and hold slack at the top within 2.12 ps of flat timing at SS and FF
(bar 5.0 ps, over 3,168 checks a corner), the views' SPEF equals the sign-off's on all 72,685 nets at SS, TT and
FF, and the LEF abstract is identical to the one the view flow writes from release 2.1's final layout (sha256
``31f36ef4299e...``, as at releases 2.0 and 2.1). The hand-off's manifest names commit ``407f1e1`` with changes,
because the screen script had been copied into the clone. ``signoff run signoff/bchd.toml --release``, with
its own output folder, then gave SIGNOFF PASS with 30 checks passed and the same figures in 15 minutes. The
clone was then pulled to commit ``aa64616``, which adds the final equivalence target and the DRC seed list, and
``make equivalence-final`` proved the final netlist equal to the RTL (EQUIVALENT, exit 0, in 16 s) without
rebuilding the layout.

What failed or went unchecked
-----------------------------

* Run 43's gate placement and run 45's make signoff failed as described above, and run 45's stage margins
  failed on the placement stage.
* Run 47's make signoff did not finish in one go: its DRC loop was stopped after 32 seeds, and the seed screen,
  the RC correlation, the hand-off, the release check and the final equivalence ran by hand in its clone. No
  ``make signoff`` has yet run the fixed seed list from start to end.
* The DRC seed list judges every window with cells on this layout only, and twelve windows with wires alone,
  over the slot SRAMs, stay unjudged.
* A codeword whose last beat is taken one or two ``clk`` cycles before a core reset is not counted (design
  review row E16). It is stated in the interface and left open, and no bench covers those two cycles.
* The top-level bench may not look inside the design, so a gate that opens too often is seen only by the unit
  bench, its six hand-made mutants and the sign-off's power figure. The unit bench counts edges through the
  hierarchy, so it runs on the RTL alone, in zero delay: a clock pulse shortened by a late enable is not
  modelled.
* The scan shift simulation does not check that the SRAMs keep their contents while the chains shift.
* Register gates (P2), a smaller tree (P3), Vt recovery (P4) and fewer repair buffers (P5) were estimated and
  not built.
