Run 3 and 4: clock trees, routing and the first whole sign-off
==============================================================

Run 3 took the placed layout of run 2 through the clock trees, global and detailed routing, fill and the GDS,
and ran the whole sign-off on it. Run 4 is the same flow after the fixes below, and it is the layout the
README's figures come from.

The clock tree starts from ``clk`` at the middle of the north edge. The nine SRAM clock pins are taken off the
macro tree and each pair of slot macros is fed from its own BUFx12f one level above the nearest leaf buffer, so
the macros are clocked within about 10 ps of the registers and their inputs need little hold repair. The
``s_axil_aclk`` tree was balanced to the core tree's insertion delay (199 ps at SS) with six root buffers. The
SDC is sourced again after the tree, so the port budgets count from the mean clock arrival, and timing is
repaired for setup at SS and hold at SS and FF.

Flow timing by stage (the layout tool's own timer, ps, estimated wires up to global route):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Utilization
   * - Placement (ideal clocks)
     - +109.0
     - not timed
     - not timed
     - 61.1%
   * - Clock tree
     - +87.3
     - +31.2
     - +12.0
     - 61.9%
   * - Global route, before repair
     - -25.6 (6 endpoints)
     -
     - +1.3
     -
   * - Global route, after repair
     - +31.2
     - +32.3
     - +10.2
     - 62.6%
   * - Detailed route, extracted
     - +49.3
     - +28.0
     - +7.1
     - 62.5%

Global route ended with no overflow. Layer usage was 4% on M1, 23% on M2, 28% on M3, 35% on M4, 19% on M5,
35% on M6 and 16% on M7. The tightest area was (126.5, 0.0) to (128.8, 2.3) um at 111% of what detailed routing
can fill, with 1.6% of the die above 100%. That spot is the strip under the slot bank where the low read-data
bits of the east macros run to the correction logic, not the Chien search, which answers the review's finding
R3 at global route. Detailed routing left 6 violations after its first call and none after a second.

The first whole sign-off of run 3 failed on three checks:

::

   structure:constant_output  4 constant outputs not listed: s_axil_bresp[0], s_axil_bresp[1], s_axil_rresp[0], ...
   structure:unread_input     36 unread inputs not listed: s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], ...
   drc:rule/M7.W.2            80 of 'Max. horizontal width of M7 : 640nm' at (128.58, 1.15) ... stock blocks have none

The responses are OKAY by the register map and the address bits 1:0, the upper strobes and data bits 31:3 are
unused by it, so they are now listed with that reason. The M7 markers were the pads of the memories' power via
stacks, which had 11 cuts a row and came out 1.17 um wide. The power grid now caps them at 4 cuts a row. Two
further faults came out of the flow's own reports: a branch of the ``scan_en`` tree had a 320 ps slew against
the 200 ps limit, because the timer skips slew on a net under case analysis, so the last repair of the clock tree
and global route stages lifts the case analysis on ``scan_en`` and ``test_mode``. And the router could not reach
the macros' 24 nm M4 pins off-track (DRT-0073 on all 697 pins), so the macros are now placed on the M4 track
grid, 24 nm above the core edge.

Sign-off of run 4 (12.5 minutes of wall time), excerpt of its report:

::

   PASS  slack        36 of 36 items passed
           note: paths that touch fakeram7_256x34, fakeram7_64x28 are estimates: the timing views are typical only
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 126 of 25318 compare points rest on 20000 random cycles (u_ingest.beat_fifo[0][5] ...)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 44 of the die's 216 windows; --seed draws others
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 28 pin shapes on M9; VSS over its 28 pin shapes on M9
   SIGNOFF PASS bchd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its slack by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +58.4
     - +29.0
   * - func
     - TT
     - +222.2
     - +18.0
   * - func
     - FF
     - +291.4
     - +7.0
   * - shift
     - SS
     - +6,404
     - +29.0
   * - shift
     - FF
     - +6,657
     - +7.0

Power on the workload run is 52.5 mW (34.3 mW in the macros, an estimate on their typical views, and 1.17 mW
leakage). Static IR drop is 1.32% on VDD and 0.86% on VSS against 2%, fed over the M9 pins. DRC found no judged
marker on the 44 of 216 windows that a run samples (31,070 markers lie in rules that stock blocks break too).
LVS found no open, short or missing port. Clock skew is 19.8 ps and clock slew 38.7 ps against 60 ps. Coverage
was 99.8% of lines and 98.8% of branches in run 3, and 100% of both in run 4 with the bench's added checks.
The mutants were all caught in run 4 (30 of 30, and 20 of 20 in control logic, against 18 of 20 in run 3).
runs/signoff.csv was recorded by a sign-off between runs 3 and 4, after the structure and DRC fixes, and run 4's
figures lie within 2% of it.

Hold at FF is the thinnest margin, 7.0 ps on a syndrome-to-key-equation scan path. DRC was run on sampled
windows only, never on the full die. The macro timing and power rest on typical-only views and are estimates.

Run 5 repeated the whole sign-off on the same layout with the testbench of commit ``3fd49fe`` and ``--record``,
which rewrote runs/signoff.csv: SIGNOFF PASS with 28 checks passed, setup +58.4 ps at SS, hold +7.0 ps at FF,
power 52.5 mW, and the same layout figures as run 4 (12.9 minutes of wall time). The project's own checks on the
routed netlist and DEF then passed (scan shift through all eight chains, no unknown control output after reset
on the RTL and the netlist, signal wires on M1 to M7 only), and so did the stage margins. The layer RC
correlation failed as in its own record.

Run 6 was one ``make signoff`` from a clean checkout of commit ``bfbe155`` into an empty build folder. It
rebuilt synthesis, the floorplan, scan, grid, placement, clock trees, routing and the GDS in about six minutes,
with every stage's figures equal to run 4's, and the sign-off gave SIGNOFF PASS with the record check within 2%
of runs/signoff.csv. The own checks and the stage margins passed, and the make stopped at the layer RC
correlation (52.9% within 10%), 19 minutes after it started.
