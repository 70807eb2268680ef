Runs 11 to 15: closing the layout and the release build
=======================================================

The flow of runs 8 and 9 (estimates from the kit's extraction rules, a quarter less global-route room on M6
and M7) became the flow of commit 74a294e. One ``make signoff`` of that commit from a clean checkout failed the
electrical check on two pins, at 245 and 242 ps of slew against 200 ps. Both nets had been rerouted by the last
setup repair of the global-route stage, after that stage's design-rule repair had run. Commit 76cacf8 repairs
the design rules once more on the final global routes, inside an incremental global route, and runs 11 to 15
follow from there.

Run 11: one more design-rule repair, tree margin 20 ps
------------------------------------------------------

Run 11 is commit 76cacf8, with the clock-tree stage margin at 20 ps as first derived from runs 8 and 9. The
sign-off passed (setup +50.9 ps at SS, hold +6.7 ps at FF, 8,509 um2 of cells), but the stage margins failed at
placement, with a median excess of +47.4 ps against 30. A smaller tree margin lifts fewer endpoints after
placement, so the placement slacks read further above their final values. Commit a3ba067 puts the tree margin
back at 30 ps, and the specification now derives 70, 30 and 20 ps from the runs' medians.

Run 12: tree margin 30 ps
-------------------------

Run 12 is commit a3ba067. The sign-off passed with setup +80.6 ps at SS, hold +8.6 ps at FF and +34.9 ps at
SS, 8,540.3 um2 of cells and 52.33 mW, and the stage margins passed at every stage. The layer RC correlation
reached 82.6% within 10%, its best figure in any run. A further DRC draw (``--seed 1``) then found one judged
marker on this layout::

   drc:rule/V0.M1.AUX.3   1 at (46.30, 112.46)

It lay where the detailed router had laid a short M1 piece across the pin of a ``NOR2xp67`` cell. The default
draw and ``--seed 2`` did not cover that window.

Run 13: signals on M2 to M7 only
--------------------------------

Run 13 (commit 1eb3cf2) held global and detailed routing to M2 to M7. Global routing without M1 sent some nets
on detours of over 300 um along the slot SRAM bank, and the sign-off failed the electrical check on 24 pins with
up to 385 ps of slew. This run is not adopted.

Run 14: global routing on M1 to M7, detailed routing on M2 to M7
----------------------------------------------------------------

Run 14 (commit fe074fc) gives global routing M1 back, so the repairs see the same routes as in run 12, and holds
only the detailed router to M2 to M7. Placement, the clock tree and global route end with the same cell counts and
areas as in run 12 at every stage. Global routing ends 533 tracks over its adjusted capacity on 410 gcell edges, all within the physical
tracks (no edge short of tracks), with its tightest gcells, at 111%, beside the slot SRAMs on the south edge. The
detailed router finished with no violation and no M1 wire. One ``make signoff`` from a clean checkout into an
empty build folder rebuilt every stage in about 3 minutes and gave SIGNOFF PASS, and a second sign-off with
``--record`` wrote runs/signoff.csv. Excerpt of its report::

   PASS  slack        36 of 36 items passed
           note: paths that touch fakeram7_256x34, fakeram7_64x28 are estimates: the timing views are typical only
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 44 of the die's 216 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS bchd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Slack of run 14 by mode and corner, ps
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +81.1
     - +35.2
   * - func
     - TT
     - +240.4
     - +20.3
   * - func
     - FF
     - +310.0
     - +9.1
   * - shift
     - SS
     - +6,408
     - +35.2
   * - shift
     - FF
     - +6,675
     - +9.1

The worst setup path runs inside the erasure locator's inversion pipeline, and the worst hold path is a scan
hop in the correction stage (``u_correct.skid_user[7]`` to ``u_correct.out_user[8]/SI``). Power on the workload
is 52.36 mW at TT: 18.08 mW in the standard cells (7.70 mW in flops, 2.53 mW in the clock trees), 21.77 mW in the
SRAMs by their Liberty views and 12.5 mW that the specification adds for them. Static IR drop is 1.319% on VDD
and 0.860% on VSS. The clock slew is at most 42.7 ps and the port register skew of ``clk`` 16.0 ps.

.. list-table:: Runs 11 to 14
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
     - Run 13
     - Run 14
   * - Sign-off
     - PASS
     - PASS
     - FAIL (slew)
     - PASS
   * - Setup at SS, ps
     - +50.9
     - +80.6
     - not judged
     - +81.1
   * - Hold at FF, ps
     - +6.7
     - +8.6
     - not judged
     - +9.1
   * - Cell area, um2
     - 8,509
     - 8,540.3
     - not judged
     - 8,540.3
   * - Stage margins, median excess at placement, ps
     - +47.4 (FAIL)
     - +20.1
     - not run
     - +19.1
   * - Layer RC, nets within 10%
     - not run
     - 82.6%
     - not run
     - 82.5%
   * - Judged DRC markers, draws run
     - 0, default
     - 1 (``--seed 1``), default and 2 clean
     - not run
     - see below

Run 15: the release build
-------------------------

Run 15 is one ``make signoff`` from a clean checkout of commit 07b0620, which holds the final testbench, the
hand-off scripts and the regenerated records, into an empty build folder. It took 18.7 minutes. Every stage
came out as in run 14, down to the same routed DEF, and the sign-off gave the same figures::

   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS bchd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed (scan shift through all eight chains, no unknown control output after reset on the RTL
and the routed netlist, signal wires on M2 to M7 only), and so did the stage margins and the repair-area
breakdown. The make then stopped at the layer RC correlation, 82.5% within 10% against 90%, as expected.

``signoff run signoff/bchd.toml --release`` then ran on the same checkout, into a folder of its own, and took
13 minutes::

   PASS  record       15 of 15 items passed
   SIGNOFF PASS bchd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars pass, but the layer RC target is not among the sign-off command's checks. Its row in
``signoff/pending`` is the project's own, which the command does not read, so the release check cannot fail on
it, and the block stays not signed off while that target is missed.

``make handoff`` on the same checkout wrote the views, checked them at a four-copy top (largest port slack
difference 2.68 ps at SS and 2.18 ps at FF, 1.25 ps for hold at FF, against 5 ps), found their SPEF equal to the sign-off's at every
corner (69,504 nets, no difference), and collected 42 files with a manifest naming commit 07b0620. It took 14.4
minutes beside the release check.

DRC draws on run 14
-------------------

The sign-off's DRC runs the kit's deck on 44 of the die's 216 windows (an 18 x 12 grid of 9.5 x 9.6 um), drawn
afresh by each ``--seed``. ``make drc-windows`` ran the drc check with seeds 1 to 8 on the GDS of run 14, each
into a folder of its own, and ``scripts/drc_windows.py`` mapped every run's windows onto the grid by the
extent of their cut shapes. Every draw passed with no judged marker, including seed 1, whose window now holds
no M1 wire. Together with the default draw of the recorded sign-off, the nine draws covered 164 of the 216
windows (75.9%)::

   all runs: 164 of 216 windows (75.9%)
     #########.#.######
     .#################
     .###.############.
     ##################
     ############.#####
     ##.#########.#####
     ##.######..#######
     .####..##.########
     #.###.....#...####
     ####....#....##.##
     .####..#......####
     .####........#####

North is at the top. Most of the 52 windows never drawn lie in the south, over the slot SRAMs, which stand in
the GDS as black boxes with their LEF pins. Each draw took about 3.5 minutes with every core in use.

Testbench
---------

The interface now states the exact bound of every ``s_axis_tready`` drop with a slot free, derived from the
landing logic: 5 cycles when no flagged beat came in the last 41 cycles, 12 with a flagged beat and only whole
frames, and 39 with a flagged beat and a frame of under 267 beats, and every low cycle lies at most 5 cycles
after a frame of one to three beats or 41 after a flagged beat. The testbench checks every low cycle of every
run against these. Directed streams reach 5, 12 and 39 exactly, and a 36-cycle stall behind the last opening
beat in the FIFO, and the bench fails if the longest drop falls short of them, so a landing that stalls less
than the design is caught as well as one that stalls more. The random runs do not prove that no stream can
exceed the bounds. That rests on the derivation in the interface.

Mutant 5 of the draw ``--seed 2`` (``record || head.close`` stuck at 1 in the ingest stage's queue push) had
survived the bench of commit 96dbe98, whose stall checks rested on what runs had shown. With the bounds it is
caught in the framing run::

   ERROR at cycle 70602: longest landing stall after flagged beats near frames under 267 beats is 27 cycles, the worst case should give 39
   ERROR at cycle 79961: stall behind the last opening beat in the FIFO was 10 cycles, not 36

The sign-off draws 30 mutants and 20 more in control logic. The default draw stays at 30 of 30 and 20 of 20.
Two further draws, ``--seed 1`` and ``--seed 2``, were run with the bench of the stall bounds and left these
survivors:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Draw, mutant
     - Change
     - Outcome
   * - 1, 7
     - ``sum_valid`` of the Chien search ignores the read stall
     - not caught: it differs only if a read stall falls on the first or last cycle of a search, and a stall
       needs a data-word read while data words are still read, which never happens in a codeword's first groups
       or its last 41 (27,572 stall cycles over ten runs of an instrumented copy, none in such a cycle)
   * - 1, 15
     - the zero test of Psi' at erasure 5 (counted from 0) never fires
     - not caught: the outputs differ only if Psi'(y) and Omega(y) are both zero without a length failure, and
       then a shorter locator would fit all 48 syndromes, which Berlekamp-Massey would have returned (no such
       case in 73,687 random syndrome sets of the model)
   * - 1, 91
     - bit 21 of ``UNCORRECTABLE_COUNT`` never set
     - not caught: needs 2^21 uncorrectable codewords, about 2.2e9 cycles
   * - 1, 102
     - bit 28 of ``CODEWORDS`` never set
     - not caught: needs 2^28 codewords, about 2.9e11 cycles
   * - 1, 105
     - the upper half of ``CORRECTED_BITS`` never increments
     - caught now: 2,048 codewords of 16 erasures and 16 errors carry it past 65,535
   * - 2, 12
     - the erasure list stays enabled in test mode
     - caught now: a codeword landing in test mode must decode from its slot's earlier contents
   * - 2, 103
     - bit 31 of ``FRAMING_COUNT`` never set
     - not caught: needs 2^31 framing errors, about 2.3e12 cycles

No counter can be preset through the ports, so the upper counter bits stay untested by simulation. With the two
new tests, draw 1 catches 28 of 30 and 18 of 20 (survivors 7, 15, 91 and 102) and draw 2 catches 30 of 30 and
19 of 20 (survivor 103, with one mutant set aside by the sign-off). Both pass the sign-off's bars. The two mutants argued equivalent above are not proved so by the
sign-off, which could not decide them, and stay listed as survivors of draw 1. The new tests add about 19 s to
the bench on the RTL (the carry run is 2.2 million cycles), and the gate-level runs and the default draw of
mutants still passed (gatesim in 373 s, mutants in 710 s of one run).

CI time
-------

CI runs ``make test``, which runs two parts side by side, each in order and each step timed. On a clean clone
of commit 07b0620, with an empty HOME and an empty build folder, ``.ci/run`` passed in 665 s (11.1 minutes)
against the aim of 20, with no check left out:

.. list-table:: CI steps, commit 07b0620
   :header-rows: 1

   * - Part
     - Step
     - Seconds
   * - Sources
     - model tests
     - 19
   * - Sources
     - sign-off groups lock, design, bench and mutants
     - 643
   * - Layout
     - synthesis
     - 9
   * - Layout
     - placement
     - 19
   * - Layout
     - constraint, supply, floorplan and scan checks, picture
     - 8
   * - Layout
     - equivalence of the placed netlist
     - 14
   * - Layout
     - early sign-off on the placed DEF
     - 74
   * - Layout
     - own checks
     - 4

The mutants set the time: the layout part ends after about two minutes and waits for them. Nothing else ran on
the machine in that time.

Not checked
-----------

* The DRC deck judged only the windows listed above, never the whole die.
* Runs 11 to 13 were each run once. Run 14 was rebuilt twice with equal results, in the main checkout and in a
  clean one.
* Hold at FF is the thinnest margin, 9.1 ps on a scan hop.
* The SRAM timing and power rest on typical-only views.
* The view check compares port timing at SS and FF in the functional mode. The TT models and the shift mode's
  constraints are written but not compared at the top, and the top's supply grid is not built: the M9 pins are
  checked by their shapes only.
* The block's own timing that the view check compares with is OpenROAD's on the views' netlist and SPEF, which
  equal the sign-off's. That OpenROAD matches the sign-off's timer was measured on register endpoints at SS
  (stage-margin record), not on every port at FF.
* ``make drc-windows``, the release check and ``make handoff`` ran on runs 14 and 15, whose routed DEFs are the
  same file content, not each on both.
