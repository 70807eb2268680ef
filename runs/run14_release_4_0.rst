Runs 49 to 53: release 4.0, the ten-lane derivative
====================================================

Release 4.0 adds ``bchd_lanes10``, the block at LANES = 10 for a 1,000 MT/s channel, as a second level built by
the same flow from per-level settings, and keeps ``bchd`` as released at 3.0. The only RTL change is the define
``BCHD_LANES`` that sets the top's default LANES (commit ``2a96d57``). ``bchd``'s synthesized netlist is byte for
byte release 3.0's (sha256 ``c242bfc97f45...``), its flow gives release 3.0's final DEF (sha256
``a56a3cfec9e2...``), and its final netlist is proved equal to the changed RTL. Run 49 is the derivative's first
layout and whole sign-off in the main checkout, run 50 one ``make signoff`` of both levels from a clean clone
into an empty build folder, and run 51 the hand-off and release checks in that clone. Runs 50 and 51 were made
from an earlier commit of this release that the repository's history does not hold, so run 52 repeats run 50
from a clean clone of commit ``169855a``. Run 53 is one ``make signoff`` of commit ``8c6d99d``, which holds the
fix of the view check's miss of run 51, from a clean clone into an empty build folder on a new machine, and then
the hand-off of both levels and the release checks in that clone.

Size and outline
----------------

The first synthesis at ten lanes gave 59,638 cells against ``bchd``'s 56,427. The Chien search grew by 2,607
cells and the syndrome bank by 428, and no other unit by more than 113. With each flop counted as its scan
twin the cells take 7,898.7 um2, so the outline at 56% and 1.5:1 is 424 rows by 3,180 sites, a core of
171.72 x 114.48 um and a die of 173.88 x 116.64 um (20,281.4 um2), 3.4% larger than ``bchd``'s because the
macros do not grow (specification, section Release 4.0: the ten-lane derivative bchd_lanes10). The floorplan
printed 55.89% and the column edges of the derivation, west to 81.4 um and middle to 143.7 um.

.. image:: images/run49_lanes10_placed.png
   :alt: The derivative at placement: key equation and erasure locator west, syndrome bank middle, Chien search
         east, slot bank along the south edge (image reduced from make LEVEL=bchd_lanes10 picture, run 49)

Congestion of the Chien column
------------------------------

``make region-congestion`` reads each column's density at placement and its global-route usage by layer. The
east column of the derivative is 4 um wider and 3 points denser than ``bchd``'s, and its usage rises by 3 to 5
points on every layer, with more gcells over their derated capacity on M6 and M7, where the power straps take a
third of the tracks. The middle column, with the syndrome bank and the slot bank's read nets, stays the most
used at both levels. Global routing of the derivative ended with 1,142 tracks of overflow on 798 gcell edges
and no edge short of tracks (``bchd``: 920 on 631), and its tightest area is the same corner east of the slot
bank at 113% against 109%. Detailed routing left no violation after its first call.

.. list-table:: East column (Chien search), run 49 against ``bchd``'s flow at release 3.0
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``bchd``
     - ``bchd_lanes10``
   * - Width, um
     - 25.3
     - 29.1
   * - Density at placement
     - 54.7%
     - 57.7%
   * - Usage at global route, M2 / M4 / M6 / M7
     - 44.3 / 37.9 / 61.4 / 63.1%
     - 46.9 / 42.7 / 65.3 / 66.1%
   * - Gcells over capacity at global route, M6 / M7
     - 13 / 38
     - 38 / 54

Worst paths
-----------

The review of the plan (design review, row V1) had estimated the syndrome read path near -33 ps at SS. At
placement no ``u_syndrome.buffer`` endpoint was among the 1,000 worst. The worst were three lane sums of the
Chien search, all from one coefficient bit:

.. code-block:: text

   Startpoint: u_chien.coefficient[19][0]$_DFF_P_
   Endpoint: u_chien.sum_value[5][6]$_DFFE_PP_
      ... rebuffer5097/Y (INVx2)  fanout 11   198.0
      ... u_chien._19983_/Y (INVx3)  fanout 10   315.4
      ... rebuffer11490/Y (HB1xp67)             792.8
      ... u_chien._34337_/Y (AO21x1)           1144.9
                             -45.2   slack (VIOLATED)

The coefficient bit reaches some 70 XOR inputs in ten lanes, and placement's repair built a tree of eleven
buffers and inverters for it (about 650 ps), ahead of the lane's XOR tree (about 350 ps). The tree stage's
repair of failing paths and the repair at global route closed it without an RTL change.

.. list-table:: Setup at SS by stage, ps
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - ``bchd`` (release 3.0's flow)
     - ``bchd_lanes10`` (run 49)
   * - Placement, worst
     - +41.3
     - -45.2 (3 failing, TNS -114)
   * - Clock tree
     - +42.2
     - -25.8
   * - Global route
     - +46.9
     - +34.7
   * - Routed and repaired (flow's own extraction)
     - +33.7
     - +36.0
   * - Sign-off
     - +51.8 (run 47)
     - +47.8, from ``rst_n`` to slot SRAM 2's clock gate enable

Hold at FF is +14.3 ps at sign-off, on a scan path, and +15.9 ps into the slot SRAMs.

Power
-----

Run 49's sign-off gave 35.79 mW on the workload at TT, under the goal of 36.0 mW and near the low end of the
plan's 35.2 to 37.5 mW, so no power item of the plan was built. The SRAM figures rest on typical-only views and
are estimates. ``make power-breakdown``:

.. list-table:: Power on the workload at TT, mW
   :header-rows: 1
   :widths: 40 20 20 20

   * - Category or unit
     - ``bchd``, run 47
     - ``bchd_lanes10``, run 49
     - Plan, low to high
   * - Total (``power_mw``)
     - 33.45
     - 35.79
     - 35.2 to 37.5
   * - Internal, switching, leakage
     - 11.46, 8.32, 1.17
     - 12.37, 9.75, 1.17
     -
   * - Clock, sequential, combinational
     - 2.57, 7.82, 7.88
     - 2.61, 8.04, 9.61
     -
   * - Macros, Liberty and fixed (estimate)
     - 2.67 + 12.50
     - 3.03 + 12.50
     - 2.89 + 12.50
   * - Chien search
     - 3.67
     - 4.37
     - 4.33
   * - Key equation
     - 3.91
     - 4.25
     - 4.11 to 4.89
   * - Repair buffers
     - 3.27
     - 4.04
     - 3.46 to 4.32
   * - Syndrome bank
     - 2.18
     - 2.27
     - 2.34
   * - Clock trees
     - 2.55
     - 2.58
     - 2.70

Each slot SRAM is clocked in 9.9% of the cycles on the workload (8.0% at ``bchd``), which is 0.168 edges a
nanosecond and 0.36 mW a macro from its view.

Stage margins and macro clocks
------------------------------

.. code-block:: text

   margins: stage           margin  compared   met  fail   median     90%   worst  verdict
   margins: place             70.0      1000   971     0     -7.8    18.0   103.2  PASS
   margins: cts               30.0      1000   997     0     -7.5     4.1    57.8  PASS
   margins: global_route      20.0      1000  1000     0     -0.8     7.2    37.5  PASS

``make macro-clocks`` gave an enable setup of at least +47.8 ps at SS at the SRAM gates, hold into the SRAMs of
at least +15.9 ps at FF, and each SRAM clock pin 11 to 23 ps after the registers that launch its worst hold path
at FF. The gates stand 1.4 to 2.3 um from the clock pins. The spare check passed 26 of 26 on the routed layout,
with 136 clusters (2,176 cells, 2.14% of the cell area), and failed 12 of 26 on the damaged copy, as it must.

Run 49: the derivative's first whole sign-off
---------------------------------------------

The whole ``signoff run signoff/bchd_lanes10.toml`` passed every check but the record, which had no row for the
new level yet, in 18.5 minutes:

.. code-block:: text

   PASS  frozen       2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       ...
   figures: bench_codeword_cycles=853 synth_cells=59629 die_area_um2=20281 core_area_um2=19659
     cell_area_um2=9387.1 wire_length_um=5.6196e+05 power_mw=35.788 period_ns=1.176 setup_slack_ns=0.047753
     hold_slack_ns=0.014347 timed_endpoints=34311 exceptions=4 excepted_endpoints=0

The frozen check found no change of ports or pin order against release 3.0's final DEF. IR drop is 0.33% on ``VDD``
and 0.39% on ``VSS``, inside the 0.5% a rail that the plan gives the block. Coverage is 100% of lines and branches,
with the padded-lane bench among the extra benches. The drawn mutants gave 29 of 30 and 20 of 20. The survivor,
mutant 30 of the draw, sets bit 11 of the value that the erasure table clears its entries to. Every use of an entry
in the key equation is masked by the entry's index against the erasure count (``zero_erasure`` and
``forney_failure``), and the entries below the count are written before they are read, so no input was found that
could show it, and the sign-off's proof did not decide it in its time. A unit testbench of the erasure locator,
written later in the release, kills it (section Mutant 30). Then
``signoff run --only bench,size,placement,routing,power,slack,exceptions,constrained --record`` on the same layout
wrote the level's figures into ``runs/signoff.csv``.

The own checks passed on the routed netlist and DEF: scan shift through all eight chains with all nine
memories' 2,112 words kept (and 19 words of slot SRAM 0 changed on the damaged netlist), the four-state reset
simulation on the RTL and the netlist, and the layout targets. The final netlist is equivalent to the RTL with
``BCHD_LANES`` at 10. ``make padded-mutants`` caught both mutants.

DRC windows
-----------

A draw of the sign-off's DRC judges 44 of the 216 windows, and a run of the deck on one draw takes about four
minutes of the whole machine, so running seeds 1 to 32 of each level would take over an hour a level. The
derivative's layout has 184 windows with cells, as ``bchd``'s has. ``scripts/drc_seed_cover.py`` starts the
runs of a range of seeds, reads each run's window cuts, stops it, and picks seeds greedily until the windows
with cells that the whole run's own draw left are all drawn. ``make signoff`` runs only the chosen seeds for
each level, on the layout they were chosen on.

Run 50: the release build
-------------------------

``make signoff`` from a clean clone into an empty build folder ran from start to end with no step run by hand, in 2
hours 6 minutes. It rebuilt release 2.1's final DEF to its sha256 with its bench, and release 3.0's final DEF to
its sha256, and built both levels' layouts: ``bchd``'s final DEF is release 3.0's (``a56a3cfec9e2...``) and the
derivative's is run 49's (``4182286266d3...``). Both whole sign-offs passed:

.. code-block:: text

   SIGNOFF PASS bchd: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS bchd_lanes10: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the project's own workspace; in the main checkout
``signoff lock`` passes. ``bchd``'s figures equal run 47's: 1,066 cycles, 33.45 mW, setup +51.8 ps, hold +32.9,
+20.8 and +12.0 ps at SS, TT and FF, the frozen check 4 of 4 against release 2.1, drawn mutants 30 of 30 and 20
of 20. The derivative's equal run 49's, with the record and the die-area goal now passing: 853 cycles,
35.79 mW, setup +47.8 ps, hold +37.4, +24.3 and +14.3 ps, die 20,281.4 um2, ports and pin order unchanged
against release 3.0. At both levels the own checks passed on the routed netlist and DEF, the final netlist is
equivalent to the RTL, the damaged spare and scan copies failed as they must, the stage margins passed, and
the hand-made mutants were all caught (12 refresh, 20 ``CORRECTED_MAX``, 6 clock-gate, and 2 padded-lane at
the derivative).

.. list-table:: DRC windows, run 50
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - Draws
     - Windows judged
   * - ``bchd``
     - the whole run's and seeds 1 11 15 16 17 20 27 30 33 36 37 43 47 57
     - 199 of 216 in 15 draws, every one of the 184 with cells
   * - ``bchd_lanes10``
     - the whole run's and seeds 1 3 6 7 9 16 19 22 33 36 37 59
     - 191 of 216 in 13 draws, every one of the 184 with cells

No draw found a judged marker. The DRC loop took about 34 minutes for ``bchd`` and 25 for the derivative, against about 76 minutes for release 3.0's
35 seeds. The layer RC correlation, last, gave 86.8% on ``bchd`` and 86.1% on the derivative against 90%, so make
ended with an error, as it must while that target is missed.

Run 51: hand-off and release checks
-----------------------------------

In run 50's clone, ``make LEVEL=... handoff``, ``macro-clocks`` and ``power-breakdown`` ran for both levels,
beside ``signoff run signoff/LEVEL.toml --release`` of each, with its own ``--out``. Both release checks gave
SIGNOFF PASS with 29 checks passed. ``bchd``'s hand-off holds 44 files, its LEF abstract is identical to
release 2.1's (sha256 ``31f36ef4299e...``), its SPEF equals the sign-off's on all 72,685 nets, and at a top of
four copies every port's timing from the models is within 2.12 ps of the flat timing, against the bar of
5.0 ps.

The derivative's views were written (GDS, LEF, Liberty, netlist, SPEF and SDC of each corner and mode), and
their SPEF equals the sign-off's on all 79,440 nets, but the view check at a top of four copies failed on one
port:

.. code-block:: text

   check_views: FAIL timing SS: setup of a rise at u0/scan_in[7], flat 1120.45 ps, model 1126.20 ps, +5.75 ps over 5.0
   check_views: timing FF  setup input s_axil_aclk 940.8 largest  +4.98 ps at scan_in[7] rise
   check_views: 8 failed

``scan_in[7]``, the register chain's input, is timed in the functional mode against ``s_axil_aclk`` with 40%
of its period as external delay, and has about 1,120 ps of setup slack. The timing model gives it 5.75 ps more
at SS than the flat timing, in all four copies and both edges, so the model is optimistic there by 0.75 ps more
than the check allows. Every other port of the 3,168 checks a corner is within 4.98 ps. The cause was not
found in run 51, so ``make LEVEL=bchd_lanes10 handoff`` stopped at the view check and the derivative's hand-off
folder was not written then. The miss stood in ``signoff/pending`` until run 53, and the next section gives its
cause and fix.

The view check's miss
---------------------

The model session writes each corner's delays into an SDF, derates them and reads them back before the model writer
runs. It set every port net's delay to zero there, so that the port driver's delay, which the model writer would
otherwise fold into every arc, stayed out of the model. That also dropped the delay of the wire itself.
``scan_in[7]`` of the derivative reaches its first buffer over 7.08 fF of wire, and a session of the same corner
without port drivers gives that wire 4.89 ps at SS, 5.1 ps with the late derate, against 0.54 ps for ``bchd``'s
longest input wire. The model session now takes each input port's wire delay from such a session, one a corner, and
keeps the clock ports at zero, because a top gives the clock's arrival at the loads of the clock port's net.

.. list-table:: Largest difference between the model at a top of four copies and flat timing, ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - Run 51
     - Run 53
     - Bar
   * - ``bchd_lanes10``, ``scan_in[7]``, setup at SS / FF
     - +5.75 / +4.98
     - +0.62 / -0.35
     - 5.0
   * - ``bchd_lanes10``, ``scan_in[7]``, hold at SS / FF
     - -3.63 / -3.71
     - +0.98 / +0.95
     - 5.0
   * - ``bchd_lanes10``, any port
     - 5.75
     - 2.23
     - 5.0
   * - ``bchd``, any port
     - 2.12
     - 2.12
     - 5.0

Mutant 30
---------

The survivor of run 49 sets bit 11 of the value to which a start clears entry 5 of the erasure table's X^-1
(``inverse_entry[5]``). Entries below the erasure count are written before the key equation reads them, and
every entry from the count up is masked, so no output of the block changes. The specification now says that a
start clears the table, so that entries f to 15 hold zero, and ``tests/unit/bchd_erasure_locator_tb.sv`` checks
Gamma and all 16 entries of X^-1 and s against values that it computes from the stream indices, over 233
codewords with f from 0 to 16 in every slot and runs of few erasures right after 16. ``make
mutant-proof-lanes10_mutant30`` found the unit and its mutant different, and the bench passed on the RTL and
failed on the mutant from its first codeword:

.. code-block:: text

   lanes10_mutant30: proof exit 1
   ... Verdict: NOT-EQUIVALENT (exit 1)
   lanes10_mutant30: bench exit 0 on the released RTL, 0 on the mutant
   ERROR codeword 0 (slot 0, f 0): erasure_inverse[5] 0800, expected 0000 (cycle 11)

The bench fails on a copy that clears one entry of s to a nonzero value too. It runs in CI with the unit
benches of mutants 7 and 15. The sign-off's figure stays 29 of 30, because it counts only benches of the top.

Run 52: the release build again
-------------------------------

``make signoff`` of commit ``169855a`` from a clean clone into an empty build folder ran from start to end with
no step run by hand, in 1 hour 50 minutes. It rebuilt release 2.1's and release 3.0's final DEFs to their
sha256, and gave ``bchd``'s final DEF as release 3.0's (``a56a3cfec9e2...``) and the derivative's as run 49's
(``4182286266d3...``). Every figure equals run 50's:

.. code-block:: text

   SIGNOFF PASS bchd: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   15 draws judged 199 of 216 windows, 199 of the 216 with cells or wires
   SIGNOFF PASS bchd_lanes10: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   13 draws judged 191 of 216 windows, 191 of the 216 with cells or wires
   rc: nets within 10% 86.1% against 90%: FAIL

``bchd``: 1,066 cycles, 33.45 mW, setup +51.8 ps, hold +32.9, +20.8 and +12.0 ps, IR drop 0.43% at its worst
rail, mutants 30 of 30 and 20 of 20. ``bchd_lanes10``: 853 cycles, 35.79 mW, setup +47.8 ps, hold +37.4,
+24.3 and +14.3 ps, IR drop 0.39%, die 20,281.4 um2, mutants 29 of 30 and 20 of 20. The own checks, the
equivalence of each final netlist, the damaged copies, the stage margins and the hand-made mutants passed as in
run 50, and make ended on the missed RC target (86.8% and 86.1%).

Run 53: the release build on a new machine
------------------------------------------

``make signoff`` of commit ``8c6d99d`` from a clean clone into an empty build folder, on a new machine with 15
cores and 47 GB, ran from start to end with no step run by hand, in 3 hours 58 minutes, beside a CI run for its
first 29 minutes. Each step took about twice as long as on the machine of run 52, as the CI parts did. It
rebuilt release 2.1's and release 3.0's final DEFs to their sha256, gave the same final DEFs of both levels
(``a56a3cfec9e2...`` and ``4182286266d3...``) and every figure of run 52:

.. code-block:: text

   SIGNOFF PASS bchd: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   15 draws judged 199 of 216 windows, 199 of the 216 with cells or wires
   SIGNOFF PASS bchd_lanes10: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   13 draws judged 191 of 216 windows, 191 of the 216 with cells or wires
   rc: nets within 10% 86.8% against 90%: FAIL
   rc: nets within 10% 86.1% against 90%: FAIL

``bchd``: 1,066 cycles, 33.45 mW, setup +51.8 ps, hold at FF +12.0 ps, IR drop 0.43% (VSS), mutants 30 of 30
and 20 of 20. ``bchd_lanes10``: 853 cycles, 35.79 mW, setup +47.8 ps, hold at FF +14.3 ps, IR drop 0.39%
(VSS), die 20,281 um2, mutants 29 of 30 and 20 of 20. The stage margins passed at both levels (worst excess
over sign-off at global route 23.7 and 37.5 ps, 0 endpoints failing), and so did the repair-area check, the own
checks, the equivalence of each final netlist, the damaged copies and the hand-made mutants.

In the same clone, ``make handoff`` and ``make LEVEL=bchd_lanes10 handoff`` then ran side by side in 27 minutes.
Both view checks passed at a top of four copies, with 3,168 checks a corner: the largest difference between the
model and flat timing is 2.12 ps on ``bchd`` (``m_axis_tdata[25]``, setup at SS) and 2.23 ps on the derivative
(``m_axis_tuser[6]``, setup at SS), and ``scan_in[7]`` is within 0.98 ps. ``bchd``'s hand-off folder holds 44
files, its LEF identical to release 2.1's (sha256 ``31f36ef4299e...``); the derivative's holds 43, the same views
without the record that compares the LEF with release 2.1's. Each level's SPEF equals the sign-off's on all 72,685
and 79,440 nets.

Last, ``signoff run signoff/bchd_lanes10.toml --release`` and ``signoff run signoff/bchd.toml --release``, each
with its own output folder and one after the other, the first beside the end of the two hand-offs, gave SIGNOFF
PASS with 29 checks passed and the same figures, in 24 minutes each:

.. code-block:: text

   SIGNOFF PASS bchd_lanes10: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS bchd: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

What failed and what went unchecked
-----------------------------------

* The first seed cover for ``bchd`` was stopped: the deck's runs of windows already cut outlived their stopped
  sign-off runs, the machine reached a load of 185, and the stopped runs' folders filled the disk. The cover
  now stops the deck runs by folder and keeps only each seed's windows, and the second try gave the list above.
* Mutant 30 of the derivative's draw survives the sign-off's benches and is killed only by a unit testbench.
* Of the 32 windows of each level that hold only signal wires, 17 (``bchd``) and 25 (``bchd_lanes10``) were
  not judged by DRC.
* The layer RC correlation is missed at both levels, and no new attempt was made.
* The derivative's view check failed on ``scan_in[7]`` at SS by 0.75 ps over its bar in run 51, and its
  hand-off folder was first written in run 53, after the fix above.
* Runs 50 and 51 were made from a commit that the repository's history does not hold, so run 52 repeated run 50.
* On run 53's machine, CI on a clean clone of ``8c6d99d`` passed in 28.6 minutes beside the release build,
  against the 20-minute aim; a second CI run alone was stopped unfinished, so the aim is not shown there. Run
  53's ``make signoff`` took 3 hours 58 minutes, against 1 hour 50 minutes for run 52 on the earlier machine.
* The plan's estimate of the syndrome read path (V1) was not borne out at placement, and no RTL change was made
  for it. LANES = 9 is built by no level.
