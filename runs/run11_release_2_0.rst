Runs 27 to 34: release 2.0, spare cells on release 1.2's outline
===================================================================

Release 2.0 builds ``bchd`` anew from the RTL of commit 2add29b, which has release 1.2's refresh threshold change
folded in, with spare clusters made in the placement stage, on release 1.2's outline and pins. The floorplan,
macros, power grid, scan, clock trees and sign-off settings are release 1.1's. Two routing changes came from
these runs: a cut of global routing room in the strip under the east pair of slot SRAMs, and a last stage that
repairs the routed layout on extracted parasitics.

Run 27: the first layout with spares
------------------------------------

Synthesis of the new RTL gave 55,814 cells, 7,503.6 um2 with scan, against release 1.1's 7,541, because the
whole design is mapped anew. On the fixed outline that is 55.69% at the floorplan, 56.75% with the spares.
Placement made 139 clusters (2,224 cells, 200.6 um2) from 180 centres in the 126 tiles, 18 of them dense, with
14 centres moved north and 41 dropped. The floorplan check found the 139 spare flops in no chain and failed,
as it should on a flop outside the chains; it now counts spare flops apart and fails on any that joins a chain
(a chain file with ``spare_050_flop`` added to chain 7 fails three of its checks). The frozen check against
release 1.2's layout passed (ports, pins, pin order and outline, 4 of 4).

The detailed router then sat at three M6 spacing violations for more than 30 passes, between rounds of 40 to
66, all within 1 um of the die's south edge under the east end of the slot bank:

::

   [INFO GRT-9011] Tightest area (126.5, 0.0) (128.8, 2.3) um: 117% of what detailed routing can fill
   violation type: Short   srcs: net:_2633_ net:net20811   bbox = (127.7650, 0.9600) - ... on Layer M6

The strip between the bank and the die edge is 1.1 um tall, and the read outputs of the east pair (slots 6 and
7) run east along it to the correction stage. Release 1.2's layout had the same tightest area at 110%. We
stopped the run.

Runs 28 to 31: the strip, and slew at sign-off
----------------------------------------------

Run 28 gave global routing half the room of the strip under the whole bank (M2 to M7, to 1.2 um above the
macros' lower edge). The detailed route closed in its first call. Sign-off's slack, electrical and clock checks
on the routed layout gave setup +24.4 ps and hold +3.7 ps, but 8 pins over the 200 ps slew limit at SS, the
worst at 352.9 ps. Those nets run from the landing side (x = 31 to 36 um) to the correction stage (x = 130 to
137 um), and the cut sent them round the crowded corner east of the bank and down the die's east edge: 180 to
300 um of wire for a span of about 100 um, which the estimates before detailed routing did not see. Run 28 also
found two ``u_regs`` cells 10.3 um from the nearest ``s_axil_aclk`` spare flop, over the 10 um bar. They sat in a
tile that had no register cell at global placement, and repair moved them there later. A single cluster in a
tile beside a register tile now puts its flop on ``s_axil_aclk``. ``u_regs`` then has fewer ``clk`` flops around
it, so its ``clk`` flop bar is now the other units' 16 um; the plan gives the reason.

Runs 29 to 31 tried an ECO round on the routed database that freed the nets near the limit for repair, timed on
the sign-off's own parasitics. It left 2 pins over the limit, and 1 once the cut covered only the strip under
the east pair (run 30), because the repair sized a buffer for the span while the wire behind it still went
round (306.6 um, 317.9 ps at SS). Holding the repair's new nets to 1.5 times their span changed nothing (run 31).

Run 32: the repair of the routed layout
---------------------------------------

The last stage, ``8_repair``, takes the routed layout through the layout tool's own repair on extracted
parasitics, which routes what it changes, puts new repeaters where a wire went round, and undoes a round that
makes things worse:

::

   [INFO RCX-0910] Routed: setup slack 12.004, total 0.000, hold slack 5.726, pins at or over limits 6.
   [INFO RCX-0911] Round 1 kept: setup slack 23.222, total 0.000, hold slack 11.714, pins at or over limits 1.
   [INFO RCX-0911] Round 2 kept: setup slack 23.954, total 0.000, hold slack 13.288, pins at or over limits 0.

``make signoff`` of commit dc4c4c2 (layout scripts as at commit 1bc07e4) then gave **SIGNOFF PASS** for
``bchd`` with 30 checks passed and 4 not applicable, in both modes at SS, TT and FF, with the frozen check
passing on all four items and no exception. It took 14.0 minutes.

::

   PASS  frozen       4 of 4 items passed, 128 s
   PASS  slack        36 of 36 items passed, 120 s
   PASS  electrical   13 of 13 items passed, 115 s
   PASS  drc          3 of 3 items passed, 461 s
   PASS  lvs          7 of 7 items passed, 282 s
   SIGNOFF PASS bchd: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed: scan shift through all eight chains (8,287 flops, 1,335 cycles, the 139 spare flops left
out), no unknown control output after either reset on the RTL and on the routed netlist, the routing layers, and
the spare check (26 of 26). On the damages of ``tests/cases/spare_damage.tsv`` the spare check failed 12 of its
checks, as it must. The stage margins and the repair-area breakdown passed, and the 12 hand-made refresh mutants
were all caught. The layer RC correlation reached 87.7% against 90%, with every layer mean within 3%.

The worst setup path at SS runs inside the erasure locator (``stage_inverse[0][9]`` to ``stage_inverse[1][9]``,
+36.3 ps). The worst hold at FF is from ``u_ingest.write_data[16]`` into slot SRAM 0 (+12.4 ps), in both modes.

Against release 1.2
-------------------

Release 1.2 figures from run 24, release 2.0 from run 32, both from the sign-off. Slack in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Setup, func, SS / TT / FF
     - +32.0 / +212.2 / +282.4
     - +36.3 / +232.0 / +293.0
   * - Setup, shift, SS / TT / FF
     - +6,370.2 / +6,554.0 / +6,656.9
     - +6,367.7 / +6,548.2 / +6,643.4
   * - Hold, func and shift, SS / TT / FF
     - +35.4 / +22.5 / +11.5
     - +31.5 / +22.4 / +12.4
   * - Cells at routing, without spares (taps and fill aside)
     - 70,761
     - 69,932
   * - Spare cells
     - none
     - 2,224 in 139 clusters
   * - Cell area
     - 8,623.4 um2
     - 8,525.3 um2 without spares, 8,725.9 um2 with them
   * - Utilization at the floorplan
     - 55.9%
     - 55.69% without spares, 56.75% with them
   * - Synthesized cells
     - 56,691 (netlist twin of the ECO)
     - 55,805
   * - Power, workload at TT
     - 52.43 mW (34.27 mW macros)
     - 52.37 mW (34.27 mW macros)
   * - Static IR drop, VDD / VSS
     - 1.32% / 0.86%
     - 1.32% / 0.86%
   * - DRC
     - 0 judged markers, 207 of 216 windows over 28 draws
     - 0 judged markers, 204 of 216 windows over 49 draws, every window with cells
   * - Layer RC correlation
     - 87.4%
     - 87.7%

Spares
------

The spare check on the routed DEF of run 32, worst distance from a cell of each unit to the nearest spare of
each kind, and 90% of the cells, in um:

.. list-table::
   :header-rows: 1

   * - Kind
     - ``u_regs``
     - Controller
     - Key equation
   * - Inverter
     - 5.4 / 3.4
     - 10.9 / 6.9
     - 10.7 / 6.5
   * - NAND2, NOR2
     - 5.3 / 3.6
     - 10.4 / 7.8
     - 11.7 / 6.7
   * - AOI21, OAI21
     - 5.4 / 3.4
     - 12.2 / 5.9
     - 11.4 / 6.7
   * - AOI22, OAI22
     - 5.7 / 3.4
     - 12.0 / 6.3
     - 11.1 / 6.7
   * - XOR2
     - 5.5 / 3.4
     - 11.1 / 6.5
     - 10.5 / 6.7
   * - Mux (AO22)
     - 5.2 / 3.5
     - 10.7 / 7.1
     - 10.9 / 6.7
   * - Buffer
     - 5.1 / 3.5
     - 10.3 / 7.5
     - 11.3 / 6.7
   * - Flop, ``s_axil_aclk``
     - 5.9 / 4.3
     -
     -
   * - Flop, ``clk``
     - 14.1 / 8.9
     - 10.3 / 7.4
     - 13.8 / 6.8
   * - Bar, every cell / 90%
     - 8 (flops 10 and 16)
     - 16 / 12
     - 16 / 12

Within 15 um of a ``u_regs`` cell stand 33 ``s_axil_aclk`` spare flops (bar 22), 169 inverters and buffers (91),
170 NAND2, NOR2, AOI21 and OAI21 (104), 84 AOI22 and OAI22 (26) and 42 muxes (2). The spare area is 200.6 um2,
2.35% of the cell area without spares. Every spare cell stands within 2.28 um of its cluster's centre and
outside the SRAM halo, every input is on its cluster's tie net, and every output is open.

The equivalence proof of the placed netlist against the RTL passed with the spares in it. It compares the
registers without pairing them one to one, and the spares drive no output. Sign-off's equivalence, RTL,
structure and crossing checks passed with no entry for the spares.

Runs 33 and 34: the release build
---------------------------------

Run 33, one ``make signoff`` from a clean clone of commit c66d0e5 into an empty build folder, rebuilt the same
layout but failed the frozen check, which found no start DEF: the ``signoff`` rule named release 1.2's DEF
through a variable that the Makefile set only further down, and make expands a rule's prerequisites where the
rule stands, so the start was never built. Commit ae938cc moves the variables up. Run 34, a clean clone of that
commit, built release 1.2's layout from its commit (sha256 checked, patches compared with the head), rebuilt
release 2.0's final DEF exactly (sha256 c172f0660b19...) and gave SIGNOFF PASS with 29 checks passed (the lock
check had nothing to compare outside the project's folder), the frozen check 4 of 4, every own check, the damaged
spare check failing as it must, the stage margins, the repair area and the 12 refresh mutants, and stopped at the
RC correlation (87.7%). It took 28.1 minutes beside other runs.

Run 35: the build on a new machine
----------------------------------

Run 35, one ``make signoff`` of commit bd32cb0 on a newly set-up machine into an empty build folder, built
release 1.2's layout from its commit (sha256 c7333414a2d2... checked, patches compared with the head), rebuilt
release 2.0's final DEF to the same sha256 as runs 32 and 34 (c172f0660b19...), and gave SIGNOFF PASS with 30
checks passed, the frozen check 4 of 4 with no exception, every own check (scan shift through the 8 chains, the
spare check 26 of 26 with the damaged input failing 12, stage margins, repair area, the 12 refresh mutants caught)
and the RC correlation at 87.7% again. It took 72 minutes, against 28 for run 34: the sign-off's mutant check
alone took 2,175 s and its RTL check 1,511 s, so this machine is slower than the one before.

``make handoff`` on run 35's build wrote 43 files, the spare list (2,224 rows) among them. The four-copy check of
the views passed, the largest difference between model and flat timing 3.11 ps (SS setup) against 5.0 ps, and the SPEF written with the views equals the sign-off's on all
70,755 nets at every corner. ``signoff run signoff/bchd.toml --release`` on the
same build gave SIGNOFF PASS with 30 checks passed.

DRC windows
-----------

The sign-off's DRC runs the kit's deck on 44 of the die's 216 windows, drawn with a bias to dense routing. ``make
-j4 drc-windows`` drew 48 more sets on run 32's layout (seeds 1 to 48, about 7 minutes each, four at a time).
All 49 draws passed with no judged marker, and together they judged 204 windows, every one that holds cells.
The 12 left hold only signal wires over the slot SRAMs, between them and the die's south edge. The last windows
with cells to be drawn stood on the east edge (columns 17, rows 8 and 9, with 65 and 151 logic cells), which the
draw's bias reaches rarely; seeds 42 to 48 judged them.

What is open
------------

The layer RC correlation stays at 87.7% against 90%, the best of any layout so far. It is in
``signoff/pending``. No attempt at it was made in this release. Hold at FF passes by 12.4 ps, into a slot SRAM
whose views are typical only. The 12 DRC windows with wires alone over the slot SRAMs were never drawn.
