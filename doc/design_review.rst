Luoyang-BCHD design review
==========================

The plan was reviewed before any design work, in three independent passes by readers who had no part in it and
had only the requirements and the plan. One pass worked normal codewords through the design, one its limits,
errors and mode changes, and one its budgets against the ASAP7 kit. Each reported only faults that it could show
with a concrete case, and every failing case below was confirmed with a GF(2^14) model, a cycle count or the
kit's files. Findings R1 to R6 came from that review, and S1 to S3 from a second review of the plan as fixed for
implementation. All nine held, and the Luoyang-BCHD specification carries every fix. "Covered by" names the
testbench run or check that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The key equation formed T = S Gamma mod x^48 and also started Berlekamp-Massey from Lambda = B = Gamma,
       so the erasures counted twice. One wrong erased bit and no error gave L = 2 with one root and was called
       uncorrectable. f = 16 with e = 16 gave a degree-32 locator with wrong roots in every trial, and the
       errors-only length rule 2L <= r gave degree 40 there.
     - One formulation: Lambda = B = Gamma, L = f, r = f to 47, discrepancies read from Delta seeded with T.
       The length changes when delta is nonzero and 2L <= r + f, to L = r + 1 + f - L. Omega = S Psi mod x^48,
       never T Psi.
     - Reference model against the true error pattern. Testbench run review with (e, f) = (0, 1), (1, 1) with
       the erased bit right and wrong, (0, 16), (16, 16), (2, 16), (8, 16), (12, 12), (20, 4), (23, 2), (24, 0).
       Key-equation unit testbench (every f from 0 to 16 with e at its largest, erased bits right and wrong).
   * - R2
     - high
     - The key-equation time followed f and e (about 528 cycles at f = 16, 648 at f = 1 with every phase run).
       At LANES = 8 the Chien search has no spare cycle, so a heavy codeword after light ones pushed every later
       search back for good. A sustained run of 20 to 32 codewords gave 1,067 to 1,080 cycles a codeword
       against the limit of 1,066.
     - Fixed key-equation schedule of 744 cycles for every f and e. Each Chien search starts D = 745 cycles
       after its key-equation load at the earliest, and the result waits in a hand-off register.
     - Testbench run workload (``FIGURE codeword_cycles``) and the check that every interval between last beats
       is exactly G cycles, in the runs workload, review, sweep and uncorrectable. Run sweep for f = 0 to 16
       with e at its largest.
   * - R3
     - medium
     - The first floorplan put the erasure locator, key equation and syndrome bank (about 22,000 cells) in the
       middle column over the slot bank, near 77% local density, with the west column near 20%.
     - The erasure locator and key equation move to the west column beside the 64x28 they read. Each region is
       sized from its unit's cell count.
     - Placement density map and placed timing by unit of the first placement of the committed RTL (run 2 of
       the run table).
       Global-route congestion of runs 3 and 4: no overflow, the tightest spot under the slot bank, not in the
       Chien search.
   * - R4
     - medium
     - The stock platform settings bar SDF* and ICG*, and the technology set-up may only tighten. Taken as the
       starting list, they leave synthesis and scan insertion no scan flop and no clock gate.
     - The set-up starts from the kit's Liberty and LEF views, and the stock list, written for a flow with
       neither scan nor clock gating, is not inherited. The specification gives the reason.
     - The synthesis and scan of run 2 in the run table, whose netlist holds ICG and SDFH cells, and the
       CI layout check of the chains and scan flops.
   * - R5
     - low
     - At LANES = 9 or 10 the first group is padded. A root on a padded lane, a position that does not exist,
       would raise the root count and let a failed decode pass.
     - The Chien search leaves the padded lanes out of its root count and its mask.
     - Reference-model check of a root on a padded position. Chien unit testbench case with a root at
       position 8,528 and on the first padded lane, at LANES = 9 and 10. LANES = 8 has no padding.
   * - R6
     - medium
     - The slot macros' M4 supply stripes run horizontally like M8, so only M9 straps reach them. At an M9 pitch
       above 8.93 um some macro would get no via stack.
     - M9 straps 1.2 um wide, each supply at a 6.0 um pitch, so every 8.93 um macro lies under a whole strap
       of each supply.
     - Sign-off macros, grid and IR drop checks of run 4: every macro reaches the grid, drop 1.32% on VDD.
   * - S1
     - high
     - The fixed search start D had no rule for a stalled output. With the output stopped, the next key-equation
       result and the next load still came at their fixed times, so a codeword could be overwritten and lost.
     - D is the earliest start. A Chien search also waits for the previous one to end. The key equation holds
       its result in the hand-off register until the Chien stage takes it and loads new syndromes only when
       free. The syndrome stage holds its final syndromes until then.
     - Testbench run backpressure (output stopped until all eight slots are full, then random ready and gaps).
   * - S2
     - high
     - Skew between the ``clk`` and ``s_axil_aclk`` pins was not budgeted. The hold checks between the two
       domains assumed none, so hold could fail in the controller after a clean block sign-off, where the
       block's timing model does not show these paths.
     - At most 20 ps of skew between the two clock pins. The constraints add it to the setup and hold
       uncertainty of paths between the two clocks only, and the integration notes make it a checked
       requirement on the controller.
     - Functional and shift constraints. Sign-off timing of run 4 at SS and FF, with the 20 ps in the
       uncertainty.
   * - S3
     - high
     - The uncorrectable check used the locator degree instead of the length L. A codeword plus
       g(x) / m47(x) has S_1 to S_46 and S_48 zero and S_47 nonzero. L reaches 47 at r = 46, but Lambda holds
       degrees up to 32 only, so Psi becomes a constant. Its degree 0 looks fine and the root count 0 matches,
       and the codeword passed as corrected.
     - L is kept at full width (7 bits). The codeword is uncorrectable when L > floor((48 + f) / 2) or L
       differs from deg(Psi).
     - Testbench run uncorrectable (the pattern is one of its vectors, with two codewords in which
       deg(Psi) < L inside the limit) and the reference model's own check. Key-equation unit testbench, with
       length failures from g(x) / m_j(x) for j = 25, 33, 41, 45 and 47.

Refresh threshold ECO
---------------------

The ECO plan for release 1.2 was reviewed before any of its scripts was committed or had produced a layout, by
one reader who had no part in it and had only the requirements, the change request, the specification and the
plan. A first draft of the edit and round was written while the review ran, and its one trial stopped on an
error before the findings came back; they were applied to it before any round completed. Findings E1 to E11 are that
review's. Runs 21 to 26 are the ECO's runs in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - medium
     - Uncorrectable and framing-error codewords report ``corrected`` = 0, so with a threshold of 1 or more the
       terms that exclude them never change the result. A mutant that drops them survives, and their coverage
       can never close.
     - The RTL compares only the threshold and ``corrected``. The interface document says why uncorrectable and
       framing-error codewords never set bit 3, and the test of that rule stays.
     - Testbench run refresh (threshold 1 against uncorrectable and framing-error codewords). Mutants and
       coverage of the ECO's configuration.
   * - E2
     - medium
     - The read data cones of bits 3:0 carry ``STATUS``, whose ``slots_used`` flops are on ``clk``, so the plan's
       claim that every new path is on ``s_axil_aclk`` and that no ``clk`` path changes was wrong. The new
       sinks could also crowd one clock leaf and shift the flops already on it.
     - The timing section budgets the crossing paths (1,121 ps setup, 28 ps hold uncertainty). The new write
       data flops share the leaf of the old ones, and each other new flop goes to the nearest leaf that has
       taken fewer than three. That leaf of the write data took six in all (36 to 42 sinks).
     - Sign-off of run 24, setup and hold in both modes at SS, TT and FF, and its clock and port-skew check.
   * - E3
     - medium
     - The new QN to SI links are timed only in shift, and hold repair under the functional constraints never
       sees them.
     - A second hold pass in the round frees ``scan_en``, with the scan enable nets held.
     - Sign-off of run 24, hold in shift mode at SS, TT and FF. Scan shift of every chain on the ECO's netlist.
   * - E4
     - medium
     - Start nets that gain or lose pins have no parasitics for the new pins in the sign-off's SPEF.
     - Nets whose pins the edit changed are timed on the placement estimate, the others on the sign-off's
       parasitics. The final timing is on a new extraction.
     - Round log of run 24 (start and end slack), and its sign-off.
   * - E5
     - medium
     - The round always repaired with new buffers, so a metal-only ECO could not reuse it.
     - Repair runs only when the edit asks for it. A metal-only edit leaves it off and adds no cells.
     - ``flow/eco/round.tcl``
   * - E6
     - medium
     - The round removes every fill cell and places fill again, and the plan did not say how fill counts
       against the ceilings and the frozen placement.
     - Fill is left out of the round's counts. The sign-off's frozen check and figures leave fill out too, as
       its report of run 22 shows (56 removed, 214 added, no fill among them).
     - Frozen check and goals of run 24
   * - E7
     - medium
     - Nothing checked that ``make`` still rebuilds release 1.1's routed database.
     - The ECO stage compares the rebuilt routed DEF with the sha256 recorded for runs 19 and 20 before it
       starts.
     - ``make signoff`` of runs 25 and 26
   * - E8
     - medium
     - The ceiling on rerouted nets did not follow from the stated sizes, and left out repair buffers and nets
       that lose loads.
     - The derivation counts new nets, repair buffer nets, cone inputs, old D nets, nets losing a load, clock
       leaves, scan enable nets and the chain's tail, with a factor of two for neighbours.
     - Goals of run 24
   * - E9
     - low
     - No codeword corrects more than 32 bits (e + f <= 32), but the interface gave ``corrected`` as 0 to 48, so
       thresholds 33 to 48 looked usable.
     - The interface gives 0 to 32 and says that a threshold above 32 never sets bit 3.
     - Testbench run refresh (a 32-bit errata codeword at thresholds 32 and 33)
   * - E10
     - low
     - The verification list left out the read-back of 0xFFFFFFFF, writes without byte 0's strobe, an
       erasure-overflow codeword with enough corrections, and the edge at which bit 3 changes.
     - Added to the list and the testbench.
     - Testbench runs registers, refresh and collisions
   * - E11
     - low
     - The edit's steps left tie cells, the new flops' names, the scan enable net, the port buffers' places and
       the chain order open.
     - Tie cells are copied with the cones, new flops keep their synthesized names, SE joins the nearest start
       flop's scan enable net, port buffers sit at their pins, and the chain order is nearest first from the
       chain's last flop.
     - Chain file and round log of run 24. Scan shift of every chain on the ECO's netlist.

Release 2.0
-----------

The plan for release 2.0 (the spare cells, the fold-in of the refresh change and the unchanged outline and pins)
was reviewed before any of its scripts was written, by one reader who had no part in it and had only the
requirements, the release request, the specification and the plan. Findings P1 to P14 are that review's. The
specification carries every fix. Runs 27 onwards are release 2.0's runs in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - major
     - Spares made before the chains are stitched are scan flops like any other, so the stitcher would pull them
       into the chains or stop on their tied SI. A later splice also makes scan hops that the base never timed.
     - The stitcher takes only flops without the spare prefix. The splice stays on one leaf of the tree where it
       can, and the ECO's sign-off must show hold at FF in shift on the new hops.
     - Floorplan check (flops outside the chains, all spares), scan shift through every chain
   * - P2
     - major
     - The 8 um bar for ``u_regs`` held only in dense tiles, and a ``u_regs`` cell in a tile with fewer than 10 of
       them could stand about 11.8 um from a spare, as the newly read ``s_axil_wdata[5:3]`` logic may.
     - Every tile that holds any ``u_regs`` cell is dense.
     - Spare check, ``u_regs`` distances by kind
   * - P3
     - major
     - The capacity bar counted flops and gates in bulk, around the bounding box of ``u_regs``. Counted by kind,
       the clusters near ``u_regs`` could not hold the refresh ECO's inverters and two-input gates once.
     - A third inverter in each cluster. Bars by kind within 15 um of any ``u_regs`` cell, from the refresh
       ECO with its larger gates split into two-input gates and twice its flops.
     - Spare check, capacity by kind
   * - P4
     - major
     - The clock of a spare flop in a tile that meets both dense rules was open, ``u_regs`` had no core-clock
       spare, and the check took any clock net.
     - ``u_regs`` wins; three ``s_axil_aclk`` flops and one ``clk`` flop in each of its dense tiles; bars for
       each clock; the check traces each flop's clock to the planned port.
     - Spare check, flops by clock
   * - P5
     - major
     - The plan did not say how equivalence and the scan and floorplan checks treat flops and gates that the
       RTL does not have.
     - Spares carry the prefix ``spare_``, which the scan stitcher and the floorplan check use. The equivalence
       checks compare netlists with the spares against the RTL, and the first run's record gives how each
       treats them.
     - Equivalence proof in CI, sign-off's equivalence and RTL checks, run record
   * - P6
     - minor
     - One tie cell drove 32 inputs behind dont_touch, so no repair could split it, and the cluster had no logic
       high for the ECO.
     - Two tie-low cells (30 and 3 inputs) and an open tie-high cell in each cluster.
     - Sign-off's electrical check on the spare nets, spare check
   * - P7
     - minor
     - The 12 um tiles left a thin column and row at the core's edges, the count could not be rebuilt, the
       dense threshold was not derived and the area base was not named.
     - 14 by 9 whole tiles of 12.065 x 12.51 um, the threshold derived from the cells a tile holds, a table of
       tiles, centres, moves and drops on release 1.2's placement, and the routed cell area without spares as
       the base.
     - Spare check and the run's count
   * - P8
     - minor
     - Later legalizations could pull a cluster apart, and the clearance from the SRAMs rested on a halo that
       was not given.
     - Spares are fixed after the first legalization. The SRAM halo is 2 um, centres stand 4 um clear, and the
       check holds every spare cell within 5 um of its centre and outside the halo.
     - Spare check
   * - P9
     - minor
     - The reader took CI's flow to stop before the spares exist.
     - CI's flow runs through placement, where the spares are made, so the floorplan check and the equivalence
       proof in CI see them. The plan says so.
     - CI
   * - P10
     - minor
     - The layers that a metal-only change may use were not given, and open outputs have no via to reach.
     - The next ECO may change every layer from V0 upward, so the pins need no stubs.
     - Next ECO's frozen check
   * - P11
     - minor
     - The pin list and the frozen start came from one rebuild, which could differ from the layout the
       controller holds.
     - make compares the rebuilt DEF with the sha256 of release 1.2's signed-off DEF before using it; the pin
       list is committed.
     - ``make signoff``
   * - P12
     - minor
     - Nothing showed that the new RTL is exactly release 1.2's once its patches leave the head.
     - make applies release 1.2's patches to its commit's files and compares them with the head's, file by
       file.
     - ``make signoff``
   * - P13
     - minor
     - The controller's cells line the slot bank, where quarter centres fall into the keep-outs and were
       dropped.
     - A centre in a keep-out moves north up to 6 um before it is dropped.
     - Spare check, controller distances
   * - P14
     - note
     - Small R-flavour spares cannot be resized, there is no hold cell, and the spare flops add clock power.
     - A BUFx4 and an INVx2 in each cluster drive larger loads, and pairs of spare buffers give delay. Power and
       IR drop are analysed on the layout with spares. No hold cell is added.
     - Sign-off's power and IR checks

Release 2.1
-----------

The plan of the CORRECTED_MAX metal-only ECO was reviewed after its first draft and before the first whole
sign-off, by one reader who had no part in the change and had only the requirements, the specification, the
interface and the plan. The review did not come before the first script: the ECO's scripts and run 36, a partial
sign-off of the first plan, came before it (the run record of release 2.1 gives the runs). The reader worked the
cases by hand. Findings E1 to E15 are that review's, and the plan now carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - major
     - If ``ar_held`` stayed high while a read response waits, the read data OR would add a new maximum to held
       data.
     - ``ar_held`` is high for exactly one cycle after each address is taken, since ``s_axil_arready`` stays low
       until the response is taken. The plan says so.
     - Sign-off equiv and rtl checks against the patched RTL, the ``registers`` and ``collisions`` runs
   * - E2
     - major
     - A clear held while ``s_axil_bready`` is low would clear again at a later event.
     - ``write_fire`` is high for one cycle, because both holding flops drop with it.
     - Sign-off rtl check, ``collisions`` (clears one edge before and after an event)
   * - E3
     - minor
     - The plan's gate counts did not add up.
     - Counted again from the gate list and the assignment.
     - ECO plan tables
   * - E4
     - major
     - Bits 0 and 4 of ``corrected_step`` carry two and three new loads, not one, on small gates.
     - The plan says so. The assignment weighs wire on a start net three times, which put each tap within a few
       microns of its gate.
     - Sign-off electrical check (slew) in both modes at three corners
   * - E5
     - minor
     - The launching clock of ``event_status`` was not given.
     - Both ``event_valid`` and ``event_status`` are ``s_axil_aclk`` flops.
     - Sign-off slack check
   * - E6
     - major
     - Some new paths have one or two gates, and no spare was kept for a hold fix.
     - The plan lists the short paths. A hold fix would use free buffers by wiring.
     - Sign-off hold in both modes at three corners, the ECO's new-path report
   * - E7
     - major
     - Rerouted start nets change existing paths too.
     - The sign-off times every path, not only the new ones.
     - Sign-off slack and electrical checks
   * - E8
     - major
     - The spare check would fail on the used spares, and the free ones could miss the distance bars.
     - The spare check takes the assignment and holds each used spare to it. The assignment takes a spare only
       where the free ones still meet the bars around ``u_regs``, and every bar is measured on the free spares.
     - ``make eco-own-checks`` (spare check on the ECO's DEF, 27 checks)
   * - E9
     - minor
     - Only the later flop's clock leaf was compared, and hops were not shown to be consecutive.
     - Hops are taken from consecutive pairs of the chain file, and both ends' leaves are compared. One hop
       (``max5``) has its earlier flop on another leaf.
     - Scan shift simulation on the ECO's chain file, sign-off hold in shift at FF
   * - E10
     - minor
     - M1 was counted as changed though the router draws no M1 wire, and the held list was stated, not measured.
     - M1 changes with the lower enclosures of the new V1 vias. make writes the changed and held layers from the
       old and new wires of every routed net, and the frozen check compares the held ones.
     - Frozen check, ``changed_layers.txt`` in the hand-off
   * - E11
     - note
     - ``>=`` in place of ``>`` cannot be caught.
     - It is equivalent and is left out of the mutant list with its reason.
     - Equivalence proof of that mutant in the testbench work
   * - E12
     - minor
     - Codewords sent in the register reset must not count, and an event at the release edge was not planned.
     - The ``register_reset`` run sends codewords during the reset and reads 0x38 in the first cycle after it.
       A sweep of the release edge around an event was not added.
     - ``register_reset``; from release 3.0 the extra bench ``bchd_reset_edges_tb`` sweeps the release edge over
       nine register-clock offsets around each event in both clock phases, and checks the exact boundary
   * - E13
     - minor
     - No access to 0x38 in the first cycle after a core reset.
     - The ``core_reset`` run holds the value across a reset that drops a codeword. The first-cycle access after
       a core reset reads ``REFRESH_THRESHOLD`` only.
     - ``core_reset``; from release 3.0 the extra bench ``bchd_reset_edges_tb`` reads 0x38 at the release edge
       and in the first register cycle after four core resets, on even and odd ``clk`` edges
   * - E14
     - minor
     - The new flops keep their spare names, and the gate list resolves differently in the two netlists.
     - One gate list gives both the layout edit and the netlist twin, and the sign-off matches the flops by
       function.
     - Sign-off equiv and rtl checks
   * - E15
     - minor
     - Hand-off views, the run record and a read of 0x38 at a clear's edge were not planned.
     - make handoff runs on the ECO's layout with the spare list and the changed layers. The run record is
       release 2.1's. The read at a clear's edge returns the value before, as for any register.
     - ``make handoff``, ``collisions`` (a clear and a read of 0x38 in one cycle)

Release 3.0 power plan
----------------------

The power plan of release 3.0 (specification, section Release 3.0: power recovery) was read before any RTL edit
of the release by one reader who had no part in it and had only the requirements, the specification, the
interface, the plan, the RTL of the memories and clock gates, the tree-building script and the kit's Liberty
views. The reader made no tool run and worked the cases by hand and from the Liberty tables. No cycle-by-cycle
case showed the gated design behaving differently from the ungated one. Findings R1 to R11 are that review's,
and the plan now carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - major
     - If the power check charged a clock pin behind a gate at the full clock rate, as some versions of the open
       timer do, the saving would be zero and no other item could reach the goal.
     - Settled on run 40 before the RTL edit. The check takes every pin's activity from the simulation. The
       Chien context gate's output is annotated at 1.5 million edges a second, and a flop behind it takes 2.8 nW
       against 1.03 uW for an idle ungated spare flop.
     - ``make power-breakdown`` on the sign-off run of release 3.0, with each macro's clock edge rate
   * - R2
     - minor
     - The enable loses about 85 ps at the gate, not 45 ps (a rising enable needs 87 to 100 ps of setup, and the
       memory clock buffer took 47 ps at SS), and one enable path starts at ``rst_n``.
     - The plan gives about +100 ps left and names the ``rst_n`` path.
     - ``make macro-clocks`` (nine enable slacks at SS and FF), sign-off setup at SS
   * - R3
     - minor
     - A gate drives one macro pin where the buffer drove two, so the slot macros are clocked some 9 ps earlier
       at SS, not later. The gates' clock pins load the feed nets after the tree is balanced.
     - The plan gives the right sign, and reports setup as well as hold into every macro. The repair after the
       tree sees the added load.
     - ``make macro-clocks``, the tree stage's latency lines
   * - R4
     - minor
     - A gate set on the pin lies over the macro or in the channel's blockage, so legalization alone chose its
       site, and its slew at SS is about 48 ps into 30 fF, not 40.
     - The gate is put on the row straight above its pin, and placement fails if it ends more than 5 um away.
     - The placement log
   * - R5
     - minor
     - The RTL named ICGx1 and the layout swapped in ICGx8DC, which misleads timing before the swap and makes
       equivalence compare different cells.
     - A parameter of ``bchd_clock_gate`` chooses ICGx8DC in the RTL, and the flow changes only its Vt flavour.
     - Equivalence of the placed and final netlists
   * - R6
     - minor
     - A gate whose enable is tied to 1 passes every functional test, since ``ce_in`` still carries the access.
     - The unit bench and an extra top-level bench count the clock edges at each macro against the cycles with
       its enable high.
     - Unit bench of the wrappers, extra bench, drawn mutants
   * - R7
     - minor
     - ``test_mode`` is untimed in func, and the interface allows it to fall in mid-traffic. On the gate's enable
       a late edge could shorten a macro's clock pulse.
     - ``test_mode`` stays off the gate's enable and reaches only ``ce_in``, as before.
     - Unit bench (test mode cases), the RTL; from release 4.1 the functional constraints time ``test_mode`` with
       the 470 ps budget of its port, and only ``scan_en`` is held by case analysis
   * - R8
     - minor
     - The syndrome bank takes a group every cycle on the sustained workload, so a gate there saves about
       0.05 mW, not 0.43 mW.
     - P2 is about 1.2 mW.
     - Arithmetic on run 40
   * - R9
     - note
     - Leaving out P2 to P5 holds only once R1 is settled. The hold margin into the macros is no argument against
       register gates.
     - R1 is settled. The reason given against P2 is now the skew between registers that gated branches bring.
     - The plan
   * - R10
     - note
     - The saving is 19.10 mW, the larger gates cost about 0.05 mW, the unit table leaves out the fixed 12.5 mW
       without saying so, and the steady-state slot duty is 8.71% against the run's 8.00%.
     - Corrected in the plan, with the steady-state figure.
     - The plan
   * - R11
     - note
     - Modes and scan still counted four gates, and the integration notes and the list of checks lacked the new
       points.
     - Modes and scan names the macro gates, the checks list the edge counts, scan shift and reset simulations,
       and the integration notes give the new power figure.
     - Specification, integration notes

The testbench work of release 3.0 found two more cases, from the interface and a short experiment on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E16
     - minor
     - A codeword whose last beat is taken one ``clk`` cycle before ``rst_n`` is sampled low (two when the beat
       falls between register edges) is not counted, since its event is still in the correction stage and the
       pulse stretcher, which the core reset clears. The interface said that a core reset keeps the registers and
       that every codeword sent counts once.
     - Fixed in the RTL at release 4.1. The three core-clock flops that carry the event to the register clock
       have no core reset, so a core reset drops no event, and the interface counts every codeword whose beat
       255 is accepted. At power-up ``s_axil_aresetn`` must stay low until ``rst_n`` has been sampled low at four
       ``clk`` edges.
     - ``bchd_core_reset_count_tb`` at both lane counts, with the first low edge of ``rst_n`` at T, T + 1 and
       T + 2, where T is the edge that accepts beat 255
   * - E17
     - note
     - A codeword whose last beat goes one register cycle before the register reset's release still counts,
       which a literal reading of the interface's register reset forbids.
     - The interface gives the exact rule: the event counts when the register edge that takes it in sees the
       reset released.
     - ``bchd_reset_edges_tb``

Release 4.0: the ten-lane derivative
------------------------------------

The derivative's section of the specification (Release 4.0: the ten-lane derivative bchd_lanes10), with its
power plan, was read before any layout or RTL edit of the derivative by one reader who had no part in it and had
the requirements, the plan, the specification, the interface, the derivative's locked limits, the run record of
release 3.0, the RTL and the floorplan scripts with the derivative's settings and pin list. The reader timed the
first synthesis netlists of both levels at SS with ideal clocks and no wires, and made no layout run. Findings
V1 to V7 are that review's. The plan now carries every fix, V1's as a step that the first placement decides.
That placement (run 49) put no syndrome read endpoint among the 1,000 worst, and its worst paths, in the Chien
search, closed in the flow, so V1's RTL change was not made. The power measured on the first routed layout
(35.79 mW) needed none of the items of V2 and V3.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - major
     - The released worst path is ``u_slot_buffer.synd_select`` through the 8:1 slot read mux and the bit
       buffer's shifter into ``u_syndrome.buffer`` (+51.8 ps at SS in run 47, with 1,039 ps of data path). At
       LANES = 10 the shift takes 12 values (0 to 9, plus P = 2 for word 0), so ``pending_shift`` grows from 3
       to 4 bits and the buffer from 41 to 45 bits. We timed both first synthesis netlists at SS with ideal
       clocks and no wires. From a slot macro's ``rd_out`` to the buffer the path passes 7 cells in 265.3 ps in
       ``bchd`` and 9 cells in 349.8 ps in the derivative (+84.5 ps). From ``synd_select`` the worst slack of
       the buffer endpoints falls from 606.1 to 503.8 ps. Unchanged units moved by up to 100 ps between the two
       syntheses, but the two added cells come from the shifter and are structural. If the wire and clock part
       of run 47's path stays the same, the derivative lands near 51.8 - 84.5 = -33 ps at SS. The section gives
       only the synthesis estimate (+12 ps), which did not show this path at ``bchd`` either, because that
       estimate named the ``s_axil_aresetn`` path.
     - Add a timing subsection that carries this path. Register the 34-bit syndrome read data after the
       slot mux in a generate for LANES + P > 8. The reader then fetches one cycle earlier, with its fetch
       threshold and the buffer one group larger. ``bchd`` elaborates to the same netlist. Take it in before the
       first placement, not after a failure at sign-off.
     - First placement's timing at SS (``u_syndrome.buffer`` endpoints in the stage-margin record). Locked bench
       at LANES = 10 with every interval 853. Equivalence of ``bchd``'s final netlist with the changed RTL.
   * - V2
     - medium
     - The power scaling recomputes to 35.22 mW low and 37.49 mW high from run 47's units, as the section
       says. P2 is worth about 1.2 mW at ten lanes (locator 0.62, landing 0.44, registers under 0.1, syndrome
       0.05), so it covers a measured figure up to 37.2 mW. At the section's own high figure,
       37.49 - 1.2 = 36.29 mW, which is 0.29 mW over the goal. P5 is named next but "not counted on", so a
       measured figure between 37.2 and 37.5 mW (13% of the stated range) has no item that reaches 36.0 mW.
       Release 3.0 already came out 0.25 mW above its own estimate, mostly in repair buffers. The sentence
       "These items close the gap" is therefore not shown.
     - Give the decision rule a third branch that is priced before it is needed. On the derivative's first
       routed layout, run the repair-area breakdown and price P5 from it (repair buffers are 3.46 to 4.32 mW in
       the table). Above 37.2 mW, P2 and that flow change are built and measured together. If the result still
       misses, it goes to ``signoff/pending`` with its figure. Remove "close the gap" or qualify it.
     - Sign-off's power check and the power breakdown on the derivative's first routed layout, and the
       repair-area breakdown of the same layout
   * - V3
     - medium
     - The section says twice that ``bchd`` stays as released, yet its rule builds P2 "for both levels" in
       shared RTL files. Take a measured 36.5 mW. P2 then puts clock gates on about 2,000 flops of landing, the
       locator and the registers in ``bchd`` as well, so ``bchd``'s final netlist, layout, timing views and
       sign-off all change. Its DRC seed list (1 to 32, 47, 63, 64) judges every window with cells on release
       3.0's layout only. ``bchd`` needs none of this, since it has 2.55 mW of margin at 33.45 mW. Release 3.0
       also gave the register skew of gated branches as its reason against P2, and P2's syndrome-bank part
       (0.05 mW) gates the endpoint of the worst path (V1).
     - Generate P2's gates only for LANES > 8, the parameter that already sets the derivative, so that
       ``bchd``'s netlist stays release 3.0's and is proved equal. Leave the syndrome bank out of P2. Say this
       in the section in place of "would rebuild ``bchd`` too".
     - Equivalence of ``bchd``'s final netlist with the changed RTL, locked bench at both levels, and the P2
       unit bench and hand-made mutants at LANES = 10
   * - V4
     - medium
     - The section checks IR drop only against the block's own 2%. The integration notes, however, give the
       controller's grid what the block leaves, which is 1.62% on ``VDD`` and 1.57% on ``VSS`` after
       ``bchd``'s 0.38% and 0.43%. Static drop scales with current density. Over the logic area the
       derivative's cell power (19.67 to 21.94 mW without the macros, against 18.29 mW) on 16,570 um2 (against
       15,930 um2) gives 3.4% to 15.4% more current density. That puts the block's drop at 0.445% to 0.496% on
       ``VSS`` and 0.393% to 0.438% on ``VDD``. A controller grid built for the faster part to ``bchd``'s
       published shares reaches 2.015% to 2.066% on ``VSS`` even at the low power figure.
     - State the split for the faster part in the section. For example, the block is held to at most 0.5% a
       rail by the project's own check on the sign-off's IR figure, and the controller gets 1.5%. The
       derivative's integration notes give 2% less the measured drop.
     - Sign-off's IR check on the derivative's first routed layout, and the integration notes of the
       derivative
   * - V5
     - minor
     - The section keeps the M9 pitch and offset but gives no supply pin positions, and the controller must lay
       its M9 straps on them. In R0 they stay at ``VSS`` 2.58 + 6k and ``VDD`` 5.58 + 6k um. The wider core
       should hold 29 ``VSS`` straps against 28. Under MY, however, the phase follows the die width (173.88
       against 171.072 um). Counted from the copy's origin, the derivative's ``VSS`` pins lie at 3.30 + 6k um
       and ``bchd``'s ``VDD`` pins at 3.492 + 6k um. A top grid that places a mirrored copy by ``bchd``'s rule
       therefore lays ``VDD`` over 1.0 um of each 1.2 um ``VSS`` pin.
     - List the derivative's M9 pin centres in R0 and MY (MY: ``VSS`` at 3.30 + 6k, ``VDD`` at 0.30 + 6k from
       the origin) in the section and in the derivative's integration notes.
     - The view check of four copies on the derivative's views, extended to the M9 supply pins
   * - V6
     - low
     - The padded-lane case "one error at a random position" expects "that bit flipped". 336 of the 8,528
       positions are parity bits, which are never sent, and ``corrected`` is 0 for an uncorrectable codeword.
       In 3.9% of draws the bench therefore cannot see the flip it claims to check.
     - Draw the random error among data bits 1 to 8,191 (bit 0 is the third case), and check a parity-position
       draw by its status alone.
     - Padded-lane extra bench at LANES = 10
   * - V7
     - low
     - "The other five slots" holds at ``bchd`` (3,103 / 1,066 = 2.91 codewords held) but not here. With a slot
       held 2,685 = 3 x 853 + 126 cycles, four slots are in use for 126 of every 853 cycles, and only four are
       free. Four free slots still take a page of four codewords.
     - Say "at least four of the other slots", with the 126 cycles.
     - Backpressure run of the locked bench at LANES = 10 (slot count in ``STATUS``)

The reader also worked these and found them sound:

* Outline. A = 10,987.0 / 0.56 = 19,619.6 um2 and h = 114.37 um, which rounds to 424 rows (114.48 um). The
  width 1.5 x 114.48 = 171.72 um is exactly 3,180 sites, the utilization 55.89%, and the die
  173.88 x 116.64 um = 20,281.4 um2. The first synthesis table adds up (59,638 cells, 8,331 flops,
  7,898.7 um2), and the scan twin adds 0.0729 um2 a flop in every unit. Core area grows 3.4% and cell area
  4.7%. The cells setting is 53,500 x 2 = 107,000, and 59,638 is 55.7% of it. ``CONFIG`` reads 0x0002E90A
  (D = 0x2E9).
* Columns. The script's formulas give the west edge at 81.378 um and the east at 143.748 um. Region densities
  are 62.0% west (4,508.5 on 7,271.8 um2) and 62.0% east (2,062.7 on 29.06 x 114.48 um), with the middle region
  at 24% (996.3 on 62.4 x 66.48 um). Counting macros and the unassigned units (331 um2) by x-range, the columns
  stand at 63.8%, 42.9% and 62.0% against ``bchd``'s 64.3%, 41.7% and 62.0%. The average is 55.9%, and no
  column moves more than 1.2 points from the released layout.
* Pins. ``flow/pins_lanes10.tcl`` has 77 west, 59 east and 103 north pins, the same names and the same order
  on each edge as ``flow/pins.tcl``. Every centre is on its M4 or M5 track (offset 0.012, pitch 0.048 um),
  and the closest pair is 0.096 um apart (two tracks) at both levels. ``clk`` is at 86.940 um (the middle),
  and ``s_axil_aclk`` is at 94.908 um, 7.968 um (166 tracks) away, with no pin between. Scaling it would have
  given 8.112 um.
* M9 over the bank. Any 8.93 um span keeps a whole strap of each supply 0.5 um clear of both edges, because
  8.93 - 1.0 = 7.93 um > 6.0 + 1.2 um. At the derivative's bank (43.20 to 130.64 um) the worst macro has
  0.95 um of clearance.
* Schedule. A slot sees 743 accesses in 8 x 853 = 6,824 cycles (10.9%). Landing owns a slot, then the syndrome
  bank, then the correction stage, so no slot has two users. The erasure list keeps its locator-first rule,
  and landing (267) and output (256) fit in 853. The slot hold of 267 + 853 + 745 + 820 = 2,685 cycles is
  right, because word 240 completes at virtual bit 8,195, in group 819.
* Key equation. 744 cycles are below 853, and the unit is free 109 cycles before the next load. D = 745, and
  the hand-off at c + 1,597 meets search n's last group (c + 745 + 852). The idle latency of
  2 x 853 + 745 = 2,451 cycles plus about 13 (as at ``bchd``) is 2.9 us.
* Padded lanes. ``PADDED_LANES`` = 0b11 masks lanes 0 and 1 of group 0, at positions 8,529 and 8,528. For
  c + (x^8529 mod g), Psi = 1 + alpha^8529 x with its root masked, which gives 0 roots against degree 1 and
  cause 3 (``CAUSE_ROOTS``). The third case counts lane 2 (stream bit 0, offset 2 from ``stream_base`` = -2)
  and flips it, so a mask shifted by one lane fails one of the first three cases.
* Power arithmetic. Every row of the table recomputes from run 47 (low 35.22 mW, high 37.49 mW). The P2 figure
  at ten lanes is about 1.2 mW.
* Chien search at ten lanes. Each lane still sums 33 terms, so the width does not lengthen the cone. In the
  synthesized netlists at SS the worst ``sum_value`` slack moved from 363.7 to 372.8 ps and the root count
  from 334.8 to 374.3 ps. Run 47 had +62.4 ps on ``sum_value``.
* Port budgets and scan. The budgets do not depend on the codeword rate. There are 8,057 ``clk`` flops over
  seven chains (about 1,151 each) and 274 on chain 7, which still shift at 100 MHz.

The derivative's plan had been checked once before, with its draft limits, against the requirements, the plan
and the released design's documents, and the plan and limits were corrected then. Those findings, and one risk
that no case has shown yet, are kept here with what covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - medium
     - With LANES only a parameter defaulting to 8, the derivative's bench would run at eight lanes and measure
       1,066 cycles. Setting the default to 10 instead changes ``bchd``'s ``CONFIG`` value (0x0002E908 to
       0x0002E90A) and its throughput figure.
     - The top's default LANES comes from the define ``BCHD_LANES``, which the derivative's design description
       and synthesis settings set to 10. Without it LANES stays 8.
     - The locked bench at both levels (1,066 and 853 cycles), and the equivalence of ``bchd``'s netlist with the
       changed RTL
   * - D2
     - medium
     - The locked vectors put a root only on padded position 8,528. An RTL with lane 0 (position 8,529) unmasked
       passes all 12 locked runs, yet c + (x^8529 mod g) would be reported corrected.
     - Cases of the derivative's own (specification, section Padded lanes), in the reference model's tests and an
       extra bench at LANES = 10, and two hand-made mutants that unmask lane 0 or lane 1.
     - ``bchd_padded_lanes_tb`` in the derivative's coverage and mutant checks, ``make padded-mutants``, the
       model's tests
   * - D3
     - medium
     - The sign-off allows 1.5 times the ``cells`` setting, so a file that called the setting the bar misstated
       it.
     - The locked comments say that the setting is twice the planned size (53,500 for the derivative, from the
       requirements' unit estimates at ten lanes).
     - ``signoff validate`` on both limits files
   * - D4
     - low
     - ``bchd``'s ``[frozen]`` table carried over would hold the derivative to ``bchd``'s outline, which its larger
       outline cannot meet.
     - The derivative's table keeps only ports and pin order against release 3.0's final DEF.
     - The derivative's sign-off (frozen check)
   * - D5
     - risk
     - The syndrome shifter gains a mux level on ``bchd``'s worst path (+51.8 ps), which one AO22 at SS (46 to
       50 ps) about uses up. No failing case was shown.
     - Time the first synthesis at placement at SS and fix the path in the RTL before the freeze (V1).
     - The derivative's first placement

The review of release 3.0 found three more points, which release 4.0 takes up.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E18
     - medium
     - No ``make signoff`` ran release 3.0's fixed DRC seed list from start to end. The release's make stopped in
       its DRC loop, and its last steps ran by hand.
     - Release 4.0's ``make signoff`` runs both levels from a clean clone with no step run by hand.
     - The release run of release 4.0 in the run table
   * - E19
     - medium
     - The scan shift simulation did not check that the SRAMs keep their contents while the chains shift, so a
       macro enable that test mode no longer holds low would pass.
     - The scan shift bench loads every word of the nine memory models, shifts every chain, and compares every
       word, counting macro clock edges with ``ce_in`` not low.
     - ``make scan-shift`` at both levels, and ``make scan-shift-damaged``, which must fail on a netlist whose
       slot 0 macro no longer sees ``test_mode``; from release 4.1 ``scan_en`` holds the enables low through
       shift, and the damaged ``ce_in`` takes the access enable alone, without ``scan_en``
   * - E20
     - low
     - The README had grown past the short one that the requirements ask for.
     - The README keeps the design, one picture, the targets of both levels, the releases, what is open, the
       test command and the tools. The make targets and CI times move to the build notes.
     - The README of release 4.0
