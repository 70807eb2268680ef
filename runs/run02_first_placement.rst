Run 2: first placement of the committed RTL
===========================================

The first committed RTL at LANES = 8 was synthesized at SS with LVT and RVT cells, floorplanned from its cell
area, given scan flops, a power grid and eight scan chains, and placed.

Synthesis by unit against the plan's estimates:

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Cells
     - Flops
   * - ``u_ingest``
     - part of 9,000
     - 3,199
     - 866
   * - ``u_slot_buffer``
     - part of 9,000
     - 377
     - 79
   * - ``u_syndrome``
     - 5,000
     - 5,756
     - 768
   * - ``u_erasure_locator``
     - 7,000
     - 8,693
     - 867
   * - ``u_key_equation``
     - 10,000
     - 20,257
     - 4,217
   * - ``u_chien``
     - 17,000
     - 14,499
     - 928
   * - ``u_correct``
     - part of 9,000
     - 1,588
     - 292
   * - ``u_regs``
     - part of 9,000
     - 1,182
     - 259
   * - top and erasure-list wrapper
     -
     - 1,001
     - 0
   * - Total
     - 48,000
     - 56,552
     - 8,276

The key equation is twice its estimate because its two 80-entry rings, input bank and hand-off register hold
4,217 flops. The total is 18% over the plan, so LANES stays at 8, since 9 or 10 lanes only add cells.

The floorplan gives 7,541 um2 of cells with scan and 3,088 um2 of macros in a core of 168.91 x 112.59 um, 55.89%
utilization and an aspect of 1.500. Scan gives seven chains of 1,143 to 1,146 flops on ``clk`` and one of 257 on
``s_axil_aclk``. Placed timing at SS in the functional mode, with ideal clocks:

::

   unit                   worst_ps     tns_ps  failing
   u_ingest                  200.7        0.0        0
   u_slot_buffer             171.1        0.0        0
   u_erasure_list            436.0        0.0        0
   u_syndrome                153.3        0.0        0
   u_erasure_locator          58.5        0.0        0
   u_key_equation             69.3        0.0        0
   u_chien                    61.9        0.0        0
   u_correct                 151.8        0.0        0
   u_regs                    343.5        0.0        0
   ports                     220.8        0.0        0

The worst paths are inside the erasure locator's index conversion (``stage_position[0][8]`` to
``stage_inverse[1][9]``), the Chien lane sums (``coefficient[3][5]`` to ``sum_value[4][4]``) and the key
equation's step counter into its coefficient tap.

The placement follows the floorplan: the erasure locator, key equation and landing in the west, the syndrome
bank and registers in the middle above the slot bank, the Chien search in the east and correction at the
south-east corner. The density map below (bins of about 10 um) shows no bin far above the rest outside the
macros, which is the check of the review's finding R3 at placement. The global-route congestion map comes with
the first routed run.

.. image:: images/run02_density.png
   :alt: Placement density map of run 2

The placed netlist with scan was proved equal to the RTL, and the early sign-off of the placed DEF passed its
constraint, tap, exception and budget checks. Not checked in this run: clock trees, hold, routing, IR drop.
