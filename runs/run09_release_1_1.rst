Runs 19 and 20: the release 1.1 build
=====================================

Attempt 5 (run 18, commit 6b0a04d) gave the best layer RC figure of any run and passed the sign-off's slack and
electrical checks, so its flow became release 1.1. Two clean builds follow it, each one ``make signoff`` from a
fresh clone into an empty build folder.

Run 19: recording the figures
-----------------------------

Run 19 built commit 6b0a04d and ran the whole sign-off with ``--record``, since the layout had changed and the
sign-off's record of release 1.0 no longer held. It rebuilt run 18's routed DEF exactly (sha256 01e07e94e9d2...)
and gave SIGNOFF PASS with 27 checks passed and the record written (the clone lay outside the project's
folder, so the lock check had nothing to compare). Its figures are those of the records of the correlation,
the stage margins and the repair area, and of the integration notes.

``make views check-views spef-against-signoff`` then ran on run 19's build. The four copies at a top read
every port's setup and hold slack within 2.64 ps of the block's own timing at SS (largest: setup at
``scan_in[7]``) and within 2.38 ps at FF, hold within 1.53 ps, over 3,120 checks a corner. The views' SPEF
equals the sign-off's at SS, TT and FF on all 71,142 nets (0.000 aF, 0 ohm).

Run 20: the release build
-------------------------

Run 20 is one ``make signoff`` of commit db69b15, which holds the regenerated records, the unit testbenches of
the mutants and the routed picture, from a clean clone into an empty build folder. It took 32.4 minutes on a
machine shared with other runs. It rebuilt the same routed DEF, and the sign-off gave::

   figures: bench_codeword_cycles=1066 synth_cells=56543 die_area_um2=19631 core_area_um2=19018
            cell_area_um2=8610.4 wire_length_um=5.1136e+05 power_mw=52.426 period_ns=1.176
            setup_slack_ns=0.03203 hold_slack_ns=0.01151
   SIGNOFF PASS bchd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed (scan shift through eight chains, reset unknowns on the RTL and the routed netlist,
routing layers), as did the stage margins and the repair area. ``make signoff`` then stopped, as it must, at
the layer RC correlation: 87.5% within 10% against 90%, layer means met.

``signoff run signoff/bchd.toml --release`` from the same checkout, in a folder of its own, gave SIGNOFF PASS
with 29 checks passed in 22.3 minutes. As at release 1.0, the layer RC target is not among the sign-off
command's checks, and ``signoff/pending`` is the project's own file, so the release check cannot fail on it.
The block is therefore released but not signed off.

``make handoff`` on the same checkout rebuilt the views, their check at a four-copy top and the SPEF
comparison, with the same figures as on run 19, and wrote 42 files into ``build/handoff`` with a manifest
naming commit db69b15daf38 (20.3 minutes). Nothing of it is committed.

Mutants 7 and 15 of draw 1
--------------------------

Both survivors of the draw ``--seed 1`` that the record of runs 11 to 15 argued equivalent were put to the
equivalence checker, each mutated unit against the released one from a reset with every input free (``make
mutant-proofs``, in ``tools/mutant_proofs.mk``).

.. list-table::
   :header-rows: 1
   :widths: 10 35 25 30

   * - Mutant
     - Change
     - Proof
     - Unit testbench
   * - 7
     - ``read_needed && !read_allowed`` stuck at 0 as the condition of ``sum_valid <= search_active`` in the
       Chien search
     - not equivalent (exit 1): ``mask_valid`` differs in frame 14, after a hand-off with ``mask_ready`` low
       in the next cycle
     - ``tests/unit/bchd_chien_stall_tb.sv`` holds ``mask_ready`` low after a search starts from idle and
       after its last group: passes on the released RTL (24 codewords, 0 errors), fails on the mutant
   * - 15
     - bit 8 of ``theta_ring[DERIVATIVE_BASE + 5]`` stuck at 1 in the Psi' zero test of the key equation
     - no answer (exit 2) within 600 s and 1,800 s budgets; the released unit against itself proves in seconds
     - ``tests/unit/bchd_key_equation_forney_tb.sv`` puts Psi'(y) = 0 on each erasure through a Gamma with a
       double root: passes on the released RTL (56 loads, 0 errors), fails on the mutant (load 5, f = 16)

So neither mutant is equivalent at its unit, and both are now caught there. Both unit testbenches run in CI
(``make mutant-unit-tests``) and pass under Verilator as well. The top-level bench still does not catch them,
and the sign-off's draw 1 still lists both as survivors: the stall right behind a hand-off and a Gamma with a
double root are not known to be reachable from the ports, and neither the proofs nor the testbenches show
whether they are. The older unit testbenches in ``tests/unit`` are not run by CI.

DRC windows
-----------

The sign-off's DRC judges 44 of the die's 216 windows a draw. On the release 1.1 GDS (run 20's, the same as
run 19's), the default draw and 27 further draws (``make drc-windows``, seeds 1 to 9, 11, 16 to 18, 26, 27, 30,
32, 33, 36, 37, 40, 46, 47, 50, 53, 58 and 60, each with its own ``--out``) all passed with 0 judged markers,
and together judged 207 of the 216 windows. ``scripts/drc_window_contents.py`` reads the routed DEF and tells
what each window holds:

.. list-table:: Windows by content, release 1.1 layout
   :header-rows: 1

   * - Content
     - Windows
     - Judged
   * - Standard cells and signal wires
     - 184
     - 184
   * - Signal wires only, over the slot SRAMs
     - 32
     - 23
   * - Macro or supply shapes only
     - 0
     - 0

Every window that holds standard cells has been judged. The nine that no draw reached hold only signal wires
(241 to 630 wire shapes each, mostly M4 to M7) crossing the slot SRAMs along the south edge: windows 6 to 9 and
11 of row 0, 9 of row 1, 12 of row 2, and 7 and 8 of row 3 (column and row counted from the south-west
corner). The draw lists each run's windows in nearly falling order of their routing density, so windows this
sparse are drawn about once in a hundred draws. That was read off the outputs of 61 draws on the release 1.0
layout, which judged 209 of 216 windows and left seven such windows over the SRAMs. No window is excluded, but
judging these would take a few hundred more draws. The same outputs also showed that a seed's windows follow the
routed database, not only the seed: seeds 1 and 37 chose one or two other windows on this layout than on
release 1.0's, so the seed list was run again on the release layout rather than carried over.

CI time
-------

On a clean clone of commit 73b81c5, with an empty HOME and an empty build folder, ``.ci/run`` passed in 785 s
(13.1 minutes) against the aim of 20, with no check left out. The machine was running the DRC draws at the
same time.

.. list-table:: CI steps, commit 73b81c5
   :header-rows: 1

   * - Part
     - Step
     - Seconds
   * - Sources
     - model tests
     - 23
   * - Sources
     - sign-off groups lock, design, bench and mutants
     - 760
   * - Layout
     - synthesis
     - 13
   * - Layout
     - placement
     - 31
   * - Layout
     - constraint, supply, floorplan and scan checks, picture
     - 13
   * - Layout
     - equivalence of the placed netlist
     - 22
   * - Layout
     - early sign-off on the placed DEF
     - 84
   * - Layout
     - own checks
     - 7
   * - Layout
     - unit testbenches of mutants 7 and 15
     - under 1

The mutants set the time, as before.
