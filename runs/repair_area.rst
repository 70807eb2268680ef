Cell area from placement to routing
===================================

The standard cells of bchd take 7,541.04 um2 in the power-grid layout, which holds the synthesized netlist with
its scan flops, and 8,610.41 um2 after global route on the final layout (run 19, a clean ``make signoff`` of commit
6b0a04d). Tap cells, fill and the nine SRAMs are left out of these figures. Detailed routing adds only fill and
keeps the cell area, so the growth of 1,069.37 um2 happens in three stages. This record splits it by the repair
behind it.

Most of the growth comes at placement, before any clock tree: 909.54 um2, or 85%. Nearly all of it is the
timing-driven placement's buffering (13,556 buffers, +893.86 um2, less 944 buffers of the synthesized netlist
that it removed). The setup repair on the global-route estimate now costs nothing (-0.04 um2, eight resized
cells). Hold repair adds 2,093 buffers and 125.29 um2, and three in four of them sit on the scan path. Against
release 1.0 (run 14, +999.28 um2) the hold buffers grew by 45.46 um2: the global-route stage's corrected estimate
reads most short nets 2% lighter (record of run 18), so more paths fall under the hold margin.

How it was run
--------------

``make repair-area`` runs ``flow/repair_area.tcl`` in OpenROAD with four threads and then
``scripts/repair_area.py``. The Tcl script reads the DEFs of the power grid, placement, clock tree, global
route and routed stages, each into a database of its own, and compares instance names and masters between
consecutive stages. Every cell that is added or removed, and every cell that keeps its name under another
master, is classed by the name that the repair commands give it:

.. list-table::
   :header-rows: 1

   * - Names
     - Class
   * - ``rebuffer*``, ``split*``, ``clone*``, ``remap*``, ``load_slew*``, ``wire*``, ``max_cap*``,
       ``fanout*``, removed buffers and logic
     - Setup buffering and remapping
   * - Other cells under a new master
     - Setup resizing
   * - ``hold*``
     - Hold buffers
   * - ``clkbuf_*``, ``memory_clock_*``, ``register_clock_delay*``
     - Clock tree
   * - ``input*``, ``output*``, ``scan_en_buffer*``, ``test_mode_buffer*``, tie cells
     - Other

A resized cell keeps the class of its name, so a hold buffer that is sized later still counts as hold repair. A
name that fits no rule is written as unknown, and the Python script refuses it. That happened once, on the
``remap*`` cells with which the setup repair restructures logic since the estimates forecast OpenRCX, and they
now count with the buffering, as the logic they replace already did. The masters alone would mislead, because
the placer's buffering uses ``HB1xp67``, the same cell that hold repair uses.

Each hold buffer is looked up in the routed DEF. The script follows its output through any buffers to the real
sink pins and its input back to the real driver, and times the worst hold path through it at FF on placement
estimates with the functional constraints. That path places the buffer, first match wins: an SRAM input pin at
the endpoint, then the scan path (an SI pin at the endpoint, or a ``scan_in`` or ``scan_out`` port), then a port
at either end, and otherwise elsewhere. The whole target takes about 2 minutes.

Results
-------

.. list-table:: Cell area added by class, um2, run 19
   :header-rows: 1

   * - Stage
     - Cell area
     - Growth
     - Setup resizing
     - Setup buffering and remapping
     - Hold buffers
     - Clock tree
     - Other
   * - Power grid
     - 7,541.04
     -
     -
     -
     -
     -
     -
   * - Placement
     - 8,450.58
     - +909.54
     - +68.22
     - +841.32
     - 0
     - 0
     - 0
   * - Clock tree
     - 8,537.51
     - +86.93
     - +35.12
     - -64.47
     - +52.20
     - +50.84
     - +13.24
   * - Global route
     - 8,610.41
     - +72.90
     - -0.04
     - 0
     - +73.09
     - 0
     - -0.15
   * - Detailed route
     - 8,610.41
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Total
     -
     - +1,069.37
     - +103.30
     - +776.85
     - +125.29
     - +50.84
     - +13.09

The setup repair of the clock-tree stage takes area back: it remaps 1,870 cells (+190.95 um2) and removes 1,231
buffers and 1,722 logic cells (-256.86 um2), so the stage ends 64 um2 below placement in that class. The clock
tree is 220 tree buffers, the five SRAM clock buffers and five buffers that balance the ``s_axil_aclk`` tree.
Other is the 196 port buffers.

.. list-table:: Hold buffers by sink class, run 19
   :header-rows: 1

   * - Sink class
     - At clock tree
     - At global route
     - Area (um2)
   * - Scan path (SI pins)
     - 691
     - 909
     - 93.42
   * - SRAM inputs
     - 45
     - 17
     - 3.51
   * - Port registers
     - 87
     - 76
     - 12.39
   * - Elsewhere
     - 17
     - 253
     - 15.96
   * - Total
     - 840
     - 1,255
     - 125.28

The global-route column counts 1,253 new hold buffers and two that the stage resized. Eighty-seven buffers
classed outside the scan path also drive an SI pin.

The functional constraints hold ``scan_en`` at 0, but the hold checks at the SI pins of the scan flops stay
timed, and the chains are stitched flop to flop by location with no logic between, so the repair pads those
hops. The shift mode needs the same padding, since hold does not depend on the period.

.. list-table:: Growth against run 5 and release 1.0
   :header-rows: 1

   * - Figure, um2
     - Run 5
     - Run 14
     - Run 19
   * - Placement
     - +906.25
     - +911.13
     - +909.54
   * - Setup repair after the tree
     - +2.77
     - -81.84
     - -29.35
   * - Setup repair at global route
     - +79.03
     - +24.83
     - -0.04
   * - Hold buffers
     - +123.35
     - +79.83
     - +125.29
   * - Clock tree and port buffers
     - +77.46
     - +65.35
     - +64.08
   * - Routed cell area
     - 8,729.83
     - 8,540.32
     - 8,610.41

The classes add up, to the last digit, to the change in cell area and cell count between each pair of stages,
and the routed cell area equals the sign-off's figure (8,610.4 um2).

Checks of the script
--------------------

The Python script was seen to fail with exit 2 on a missing clock-tree CSV, on a hold buffer whose kind and
class were set to unknown, and on a placement row cut to 14 fields, and on the unknown ``remap*`` cells of
this layout before they had a rule. With one hold buffer's row deleted from the clock-tree CSV it failed with
exit 1, since the classes then fell 0.058 um2 and one cell short of the stage difference, and ``make
repair-area`` stopped on it. The Tcl script stopped with an error on a folder without the DEFs. The tests other
than the ``remap*`` one were run on the layout of run 5.

Not checked
-----------

* The names are the only evidence of the command behind a cell. Resizes by the hold repair and by the
  design-rule repair cannot be told from setup resizes, and are counted as setup resizing. The design-rule
  buffers and the placer's buffering, which also serves the slew, load and fanout limits, count as setup
  buffering.
* The hold buffers are classed by their connections in the routed layout, not at the stage that inserted them,
  and by the worst path at FF in the functional mode on placement estimates. 87 hold buffers outside the
  scan class also drive an SI pin.
* The shift mode's own hold timing was not used to class the buffers.
