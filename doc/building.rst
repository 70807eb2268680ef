Luoyang-BCHD build notes
========================

One flow builds both levels of the block from the same RTL: ``bchd`` at eight lanes and ``bchd_lanes10`` at
ten. Make takes the level from ``LEVEL`` (``bchd`` when it is not given) and reads what differs between the
two from ``flow/levels/LEVEL.tcl``: the design description, the sign-off configuration, the RTL defines, the
build folder, the outline, the unit columns, the pin list, the spare tiles, the M9 straps, the start of the
frozen check and the DRC window draws. The layout scripts read the same file through ``flow/settings.tcl``.
``bchd`` builds into ``build/`` and ``bchd_lanes10`` into ``build/bchd_lanes10/``. A link from ``build`` to a
cache folder outside the checkout is convenient, because each stage is redone only when the content of its
inputs changes, not their dates. Nothing that make builds is committed.

Stages
------

``make synth``, ``floorplan``, ``scan``, ``power-grid``, ``place``, ``cts``, ``global-route``, ``route``,
``repair`` and ``gds`` run the flow of one level stage by stage, each from the database of the stage before
it. For example, ``make LEVEL=bchd_lanes10 place`` synthesizes the derivative with ``BCHD_LANES`` set to 10
and places it. On this machine one level goes from synthesis to the repaired layout in about two and a half
minutes.

Sign-off
--------

``make signoff`` signs off both levels, ``bchd`` first, each with ``make LEVEL=... signoff-level``. For one
level it builds the level's frozen start from its release commit (release 2.1's final layout for ``bchd`` and
release 3.0's for the derivative, each held to the sha256 of its signed-off DEF), builds the layout, and runs
the whole ``signoff run`` of the level's configuration. It then runs the own checks on the routed netlist and
DEF (scan shift through every chain with the memories' contents, the same on a damaged netlist where it must
fail, the four-state reset simulation with the level's defines and lane count, the same expecting the other
level's lane count, where it must fail, the layout targets, the spare check), the equivalence proof of the
final netlist against the RTL, the spare check on a damaged copy, the stage margins, the repair-area breakdown,
the hand-made mutants with the unit benches, the padded-lane mutants for the derivative, and the DRC windows
of the level's seed list. After both levels, ``release-4-0-benches`` runs the landing and reset-count
testbenches on release 4.0's RTL, where they must fail. The layer RC correlation of each level runs last, and
make ends with an error while that target is missed at either level.

A draw of the sign-off's DRC judges 44 of the die's 216 windows, and one draw's deck run takes about four
minutes of the whole machine. Each level's settings therefore list only the seeds that ``make
drc-seed-cover`` chose on its final layout: with the whole run's own draw they hold every window with cells.
The draw follows the routed database, so the list must be chosen again whenever a level's layout changes.

Other targets
-------------

Each runs on the level that ``LEVEL`` names.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - What it builds
   * - ``views``
     - GDS, LEF abstract, netlist, SPEF, Liberty and SDC of the final layout into the level's ``views/``
   * - ``check-views``
     - the views at a top with four copies, against the block's own port timing
   * - ``spef-against-signoff``
     - the views' SPEF against the sign-off's extraction, net by net
   * - ``handoff``
     - the level's ``handoff/``: the checked views, the technology set-up, the cell lists with the spare list,
       the correlation records with their figures, a manifest naming the commit, and for ``bchd`` the abstract
       check against release 2.1
   * - ``power-breakdown``
     - the sign-off run's power by category, macro, unit and cell class (``POWER_RUN`` names another run)
   * - ``macro-clocks``
     - at SS and FF on the sign-off's parasitics: insertion at each SRAM's clock pin against the registers
       that feed it, setup and hold into the SRAM, and its clock gate's enable
   * - ``region-congestion``
     - each unit column's density at placement and its global-route usage by layer
   * - ``spares``, ``spares-damaged``
     - the spare check on a layout (``CHECK_DEF``, the placed DEF by default), and on the damages of
       ``tests/cases/spare_damage.tsv``, where it must fail
   * - ``scan-shift``, ``scan-shift-damaged``
     - the scan shift simulation with the memories' contents, and the same on the damage of
       ``tests/cases/scan_memory_damage.tsv``, where the memory check must fail while every chain passes
   * - ``release-3-0``, ``release-2-1``, ``release-1-2``
     - the final DEFs of those releases, rebuilt from their commits (this needs the repository's history)
   * - ``pins``, ``pins-lanes10``
     - ``flow/pins.tcl`` again from release 1.2's DEF, and the derivative's ``flow/pins_lanes10.tcl`` from
       it (both committed, so only needed if a list is lost or the outline changes)
   * - ``stage-margins``, ``repair-area``, ``rc-correlation``, ``neighbour-occupancy``
     - the figures of the records in ``runs/``
   * - ``rc-factors``, ``rc-versions``, ``usage-correction-fit``
     - where the layer RC estimate departs from OpenRCX, and the usage correction fitted on the current layout
   * - ``mutant-proofs``, ``mutant-unit-tests``
     - the unit proofs of mutants 7 and 15 of ``bchd``'s first draw and mutant 30 of the derivative's draw, and
       the unit testbenches that kill them
   * - ``refresh-mutants``, ``corrected-max-mutants``, ``unit-benches``, ``gate-mutants``, ``padded-mutants``
     - the hand-made mutants of the refresh, ``CORRECTED_MAX`` and padded-lane logic against their benches, the
       unit bench of the gated SRAM wrappers with the test-mode landing and core-reset count benches at both
       lane counts, and the clock-gate and enable mutants against the wrapper bench
   * - ``release-4-0-benches``
     - the test-mode landing and core-reset count benches on release 4.0's RTL, taken from its commit, where
       each must fail with its own errors at both lane counts (this needs the repository's history)
   * - ``reset-x-rtl``, ``reset-x-netlist``, ``reset-x-wrong-level``
     - the four-state reset simulation of the level's RTL and netlist, and the RTL run expecting the other
       level's lane count in ``CONFIG``, which must fail on that alone
   * - ``equivalence``, ``equivalence-final``
     - the equivalence proof of the placed and of the final netlist against the RTL with the level's defines
   * - ``drc-windows``
     - the sign-off's DRC on the level's further draws of its windows, and what each window holds
   * - ``picture``, ``picture-routed``, ``doc-images``
     - the placed and routed pictures, and the README's reduced copy of ``bchd``'s

The metal-only ECO scripts of release 2.1 (``flow/eco/``, ``scripts/eco_*.py``, ``tools/eco.mk`` and
``tools/eco_hooks.tcl``) stay for the next change. The current layouts do not use them, and neither ``make
signoff`` nor CI runs them from this commit. They run at release 2.1's commit ``7940723``, where ``make eco``
applies the ECO to release 2.0's layout, and ``make release-2-1`` runs them there.

Continuous integration
----------------------

CI runs ``.ci/run``, which installs what the checks need and then runs the test command, ``make test``. Its
parts run side by side, each in order inside and each printing its time: the model's tests with the unit bench
of the gated SRAM wrappers, the test-mode landing and core-reset count benches at both lane counts and the
wrapper's clock-gate and enable mutants, and for each level three separate runs of ``signoff
run`` (``--only lock,design,bench``, ``--only coverage`` and ``--only mutants``, each with its own ``--out``)
and the flow from synthesis through placement with its constraint, supply, floorplan and scan checks, the
equivalence proof of the placed netlist, ``signoff run --early`` on the placed DEF and the own checks on the
placed layout. The unit testbenches of mutants 7, 15 and 30 run in ``bchd``'s flow part, since the units they
test are the same at both levels. The reset-edge bench runs
in the coverage and mutant checks of both levels and the padded-lane bench in the derivative's, as extra
benches of the sign-off configurations.

On a clean clone of commit ``8c6d99d`` with an empty HOME, ``.ci/run`` passed in 28.6 minutes, beside the
release build of run 53 on a new machine, against the 20-minute aim. On the machine of the earlier runs it had
passed in 14.8 minutes beside run 50's build and in 10.5 minutes alone (commit ``2129e02``). Nothing in the test
command grew since then but the unit testbench of mutant 30, which takes under a second: every part took 1.7 to
1.9 times as long on the new machine beside run 53's build, at a load average of about 21 on 15 cores. A second
run alone on that machine was stopped unfinished to give run 53 the cores, so the aim is not
shown on it. The parts took, beside run 53:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - ``bchd``
     - ``bchd_lanes10``
   * - Mutants (``--only mutants``)
     - 1,629 s
     - 1,710 s
   * - Coverage
     - 355 s
     - 360 s
   * - Lock, design, bench
     - 319 s
     - 316 s
   * - Flow through placement and its checks (synthesis, placement, flow checks and picture, equivalence,
       early sign-off, own checks)
     - 404 s (25, 99, 35, 39, 179, 27), and the unit tests of mutants 7, 15 and 30 in a second
     - 420 s (28, 127, 31, 43, 167, 24)
   * - Model tests, unit bench and clock-gate mutants
     - 85 s
     -
