Luoyang-BCHD integration notes
==============================

The controller places four copies of ``bchd``, one for each NAND channel, as hard blocks, and its faster part
places four copies of the ten-lane derivative ``bchd_lanes10`` instead. These notes give what the top needs from
each copy: outline, pins, supplies, clocks, resets, budgets, scan, spare cells and power, and the items still
open. The sections below describe ``bchd`` at release 3.0, a new base layout on release 2.1's outline and pins,
in which ``CORRECTED_MAX`` is part of the RTL and each SRAM is clocked only when it is accessed. Release 4.0
leaves ``bchd`` as it is, and section The ten-lane derivative gives what differs for ``bchd_lanes10``. The views come from
``make handoff`` (see the README), and the figures from the sign-off of run 47 in the run table, unless a line
names another run. Ports, streams and registers are in the Luoyang-BCHD interface, and the budgets and their
derivation in the Luoyang-BCHD specification.

Release 3.0
-----------

Nothing changes at the pins. Release 3.0 keeps the ports, outline, pins and pin shapes of release 2.1 (and so of
releases 2.0 and 1.2): the sign-off's frozen check compares them with release 2.1's final layout and finds no
change, and the LEF abstract that the view flow writes is identical, byte for byte, to the one it writes from
release 2.1's layout (``eco/abstract.txt`` in the hand-off). The register map and behaviour are release 2.1's,
``CORRECTED_MAX`` at 0x38 included, and the test protocol is unchanged. Inside, placement, clock trees and
routing are new, so the timing models, the clock arrivals below, the parasitics and the GDS must be taken again,
and the figures below replace release 2.1's.

Each SRAM wrapper now gates its macro's clock with the macro's access enable, so the block's power follows the
slot traffic: on the sustained workload it takes 33.4 mW against release 2.1's 52.4 mW. The gates stand on the
row above each macro's clock pin, at the mouths of the slot bank's channels, and are leaves of the register
tree like the memory clock buffers they replace. ``test_mode`` reaches the SRAMs' enables and landing, not the
gates, so the interface's rules for it stand. In shift, ``scan_en`` opens every gate and holds the SRAMs'
enables low, so they are clocked with their enables low and keep their contents.

The ten-lane derivative
-----------------------

``bchd_lanes10`` is the same RTL built with ``BCHD_LANES`` set to 10, so it decodes a codeword every 853 cycles
of the same 850 MHz clock instead of 1,066, for a 1,000 MT/s channel. Its ports, register map, clocks, resets,
modes, port budgets, test protocol and the order of the pins along each edge are ``bchd``'s. ``CONFIG`` reads
0x0002E90A, LANES = 10 in bits 7:0, so software can tell the parts apart. The outline is larger, because the
Chien search and syndrome bank grow, and every pin has moved along its edge. The figures come from the
derivative's sign-off of run 49 in the run table, which runs 50, 52 and 53 repeated with the same figures.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``bchd``
     - ``bchd_lanes10``
   * - Die
     - 171.072 x 114.75 um (19,630.5 um2)
     - 173.88 x 116.64 um (20,281.4 um2)
   * - Core, four rows (1.08 um) inside the die
     - 168.912 x 112.59 um
     - 171.72 x 114.48 um
   * - Pins
     - release 2.1's
     - ``bchd``'s on the same edges and layers and in the same order, each moved along its edge in
       proportion to the edge's length and onto its track
   * - ``clk`` and ``s_axil_aclk`` on the north edge
     - x = 85.548 and 93.516 um
     - x = 86.940 and 94.908 um
   * - M9 supply pins in R0, 1.2 um wide
     - ``VSS`` at x = 2.58 + 6k um, ``VDD`` at 5.58 + 6k um, 28 each
     - the same centres, 29 ``VSS`` and 28 ``VDD``, from y = 1.04 um to 115.6 um
   * - M9 supply pins under MY
     - ``VSS`` at x = 0.492 + 6k um and ``VDD`` at 3.492 + 6k um from the copy's origin
     - ``VSS`` at x = 3.30 + 6k um and ``VDD`` at 0.30 + 6k um from the copy's origin
   * - Static IR drop of the block, ``VDD`` and ``VSS``
     - 0.36% and 0.38%
     - 0.35% and 0.38%
   * - Power on the sustained workload at TT
     - 33.5 mW
     - 35.7 mW (12.5 mW of it fixed by the specification for the SRAMs)
   * - Mean clock arrival at the port registers, ``clk`` and ``s_axil_aclk``, SS, TT and FF
     - 175.8 and 168.4, 131.6 and 123.6, 107.7 and 97.9 ps
     - 183.0 and 179.2, 135.4 and 131.8, 109.8 and 104.3 ps
   * - Scan chains
     - 0 to 5 of 1,148 flops, 6 of 1,142, 7 of 274 on ``s_axil_aclk``
     - 0 to 5 of 1,153 flops, 6 of 1,150, 7 of 274 on ``s_axil_aclk``
   * - Spare clusters
     - 137 (2,192 cells)
     - 136 (2,176 cells)

The derivative has ``bchd``'s share of static IR drop, and the controller's grid the same 1.5% beside it
(section Supplies). The derivative's grid has the same straps and pitch as ``bchd``'s, but a mirrored copy puts
them at other distances from its origin, since the die is wider, so a top must lay its M9 straps over each part
by that part's figures.

Outline and placement
---------------------

The block is a rectangle of 171.072 x 114.75 um (19,630.5 um2), with its origin at the lower left corner. Its
core sits four rows (1.08 um) inside the edge, and the pins stand in that margin.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - ``s_axis_*``, ``scan_in[7:0]``, ``scan_en``, ``test_mode``
   * - East
     - M4
     - ``m_axis_*``, ``scan_out[7:0]``
   * - North
     - M5
     - ``s_axil_*``, ``irq``, ``rst_n``, ``s_axil_aresetn``, ``clk`` at x = 85.548 um and ``s_axil_aclk`` at
       x = 93.516 um
   * - South
     - none
     - the slot SRAMs stand along this edge

Place each copy with ``place_macro`` on the top's placement grid. Any of R0, MY, MX and R180 can be used:
``make check-views`` places one copy in each, in a 2 x 2 array with 20 um channels, and finds every pin of
every copy on its edge and layer and on the top's tracks. MY mirrors the block about its vertical axis, so its input stream then
enters on the east edge and its output leaves on the west. MX and R180 turn the register interface and the
clocks to the south edge. ``place_macro`` puts a mirrored copy's tracks back on the top's tracks.

The abstract obstructs M1 to M8 over the whole outline. The top routes no signal over the block, and on M9
only its supply straps, as below. Keep the top's standard cells at least 2 um from the west, east and north
edges, as a halo, so that its router can reach the pins on their layers. The south edge has no pin and needs no
halo beyond the top's own spacing rules. The view check leaves 20 um channels between the copies, and finds every
pin of every copy on its edge, on its layer and on a routing track of the top.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9 only: 28 straps each, 1.2 um wide, running from y = 1.071 um to
y = 113.71 um. In R0 the ``VDD`` straps are centred at x = 5.58 + 6k um and the ``VSS`` straps at
x = 2.58 + 6k um, for k = 0 to 27. The top's M9 straps over each copy must lie on these, at the same 6.0 um
pitch for each rail, and join the block by overlap on M9. Under MY the centres move to x = 171.072 - x.

The specification allows 2% static IR drop on each rail, and the drops of the block and the controller's grid
add. The block's share is 0.5% of each rail, and the controller's grid, up to the block's M9 pins, may drop the
other 1.5% (10.5 mV) on ``VDD`` and on ``VSS``, for ``bchd`` and ``bchd_lanes10`` alike. With ideal supplies at
its M9 pins ``bchd`` drops 0.36% (2.5 mV) on ``VDD`` and 0.38% (2.6 mV) on ``VSS``, both worst at clock buffers
east of the middle of the die, and ``bchd_lanes10`` drops 0.35% and 0.38% (run 56). These figures take
each 256x34 at 1.5 mW and the 64x28 at 0.5 mW, as the specification states, on top of their Liberty power.

Clocks
------

``s_axil_aclk`` must be ``clk`` divided by two, with its rising edges aligned with every other rising edge of
``clk`` at the block's pins. The two pins must be within 20 ps of each other, in both directions and at every
corner. The block is signed off with that skew in the uncertainty of the paths between the two clocks, and
those paths are internal, so the timing models cannot show them. The top has to check the 20 ps in its own
clock tree.

The timing models carry the insertion delays, and the port budgets count from the mean clock arrival at the
block's port registers. For balancing, the sign-off of release 4.0's layout gave these mean arrivals from the
clock pins. Release 4.1's hand-off, with the new layout's arrivals, has not been made:

.. list-table:: Mean clock arrival at the port registers, ps
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``s_axil_aclk``
   * - SS
     - 175.8
     - 168.4
   * - TT
     - 131.6
     - 123.6
   * - FF
     - 107.7
     - 97.9

The skew among the port registers of one clock is at most 14.8 ps at SS (the sign-off's port skew).

Resets
------

``rst_n`` and ``s_axil_aresetn`` are synchronous and active low, each on its own clock, so both clocks must run
while a reset is asserted. Each works alone in operation. At power-up both must be asserted, and
``s_axil_aresetn`` must stay low until ``rst_n`` has been sampled low at four ``clk`` edges, because the
core-clock flops that carry a codeword's event to the registers have no core reset. The Luoyang-BCHD interface,
section Clocks and resets, gives what each does at the ports.

Port budgets
------------

Every port is timed against the specification's external delay, counted from the mean clock arrival above:
470 ps on the input stream and ``s_axis_tready``, 645 ps on the output stream and ``m_axis_tready``, 1,060 ps
on the register interface, its reset and ``irq``, and 40% of the period on ``rst_n``, ``test_mode`` and the scan
data ports in the functional mode, where ``scan_en`` is held at 0 and not timed. The top's logic and wires
outside a copy must fit inside these, with each input driven as a BUFx4 would drive it and each output loaded
with at most 10 fF. The timing models give the block's own side of each port
at SS, TT and FF. Read ``bchd_SS.lib``, ``bchd_TT.lib`` or ``bchd_FF.lib`` for the latest arrivals and the
matching ``_min.lib`` for the earliest, since a model holds only one clock-to-output for each arc. The models
carry the block's derates already. At SS and FF, ``make check-views`` on release 3.0's views (run 48) found
every port's setup and hold slack at the top within 2.12 ps of the block's own timing of the same port, over
3,168 checks a corner, and the views' SPEF equals the sign-off's on all 72,685 nets. Each timing view is
written in a session of its own corner.

Scan
----

There are eight chains, each from ``scan_in[i]`` to ``scan_out[i]``, each on one clock. Chains 0 to 5 hold 1,148
flops and chain 6 holds 1,142, all on ``clk``. Chain 7 holds the 274 ``s_axil_aclk`` flops, those of
``CORRECTED_MAX`` among them. The 137 spare flops stand outside the chains. For shift,
``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. ``scan_en`` keeps the SRAMs disabled, so
their contents survive scan shift. Every scan flop has only an inverted output, so the data inverts at each
flop along a chain. ``scan_en`` and ``test_mode`` must be 0 in functional operation.

Spare cells
-----------

Each copy carries 137 spare clusters for metal-only ECOs of the controller's base, 2,192 cells and 198.3 um2 in
all, named ``spare_<cluster>_<kind>``, all free. The plan, grid and bars are release 2.0's; the new placement
left two fewer tiles dense with register-block cells, so the plan drew 137 clusters where release 2.0 drew 139,
and every distance and capacity bar of the specification is met. The hand-off's cell lists hold ``spares.csv``
with each spare's name, kind, cell, clock, place and use. A cluster holds two ``TIELOx1`` cells, one ``TIEHIx1``, two ``INVx1`` and one
``INVx2``, ``NAND2xp5``, ``NOR2xp33``, ``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``,
``AO22x1`` (a mux with an inverter on the select), ``BUFx4`` and ``SDFHx1``, all of the R flavour. Every input is
tied low through the cluster's tie cells and every output is open. The spare flops are leaves of the clock
trees, on ``s_axil_aclk`` around the register block and on ``clk`` elsewhere, and in no scan chain. A
metal-only ECO may change every layer from V0 upward. It splices a spare flop into the chain of its clock, and
its sign-off must then show hold at FF in shift on the new scan hops. The spares add nothing at the ports, and
their leakage and clock load are in the power and IR figures below.

Power
-----

On the testbench's sustained workload at TT, the block takes 33.4 mW (52.4 mW at release 2.1). The standard
cells take 18.3 mW of it, of which 7.8 mW are flops and 2.6 mW the clock trees and gates. The SRAMs take
15.2 mW: 2.7 mW from their Liberty views, now that each is clocked only when accessed (8% of the cycles for a
slot SRAM and 0.9% for the erasure list on this workload), and 12.5 mW that the specification adds for them.
The block's power therefore falls with its traffic, and an idle block pays for no SRAM clock edge. The SRAM
views are typical only, so the SRAM power, the IR drop that follows from it and every timing path through an
SRAM are estimates. The sign-off times those paths with a 10% derate at every corner.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - What it means for the top
   * - Layer RC correlation
     - The block's timing is signed off on OpenRCX extraction, and the views' SPEF equals the sign-off's net
       by net, so the views are not affected. The technology set-up's estimates reach 87.7% of the long nets
       within 10% of OpenRCX against 90% (86.8% on release 3.0's layout). Blocks that take the set-up should expect that, and leave margin at
       global route. The set-up's usage correction was fitted on this block's layouts, so a block of other
       congestion should check it with ``make rc-correlation`` before relying on it. The block is not signed
       off while this item is open.
   * - Hold at FF
     - The block meets hold by 12.0 ps at FF, on a scan path, and by 14.9 ps into slot SRAM 0, whose view is
       typical only. Flat timing at a top has read a few ps worse hold inside blocks than the blocks alone, so the top
       should time hold flat, or at least keep its pin skew within the 20 ps that the block was signed off with.
   * - SRAM views
     - Typical-only views: SRAM timing and power are estimates, as above.
   * - Timing models' input wires
     - Up to release 3.0 the models left out the delay of each input port's own wire inside the block, up to 0.5 ps
       at ``bchd`` at SS. The derivative's ``scan_in[7]`` reaches its first buffer over 7.1 fF of wire, and its
       model gave it 5.75 ps more setup slack at SS than flat timing at a top of four copies (run 51). From release
       4.0 the models keep those wire delays, and every port of both levels is within 2.23 ps of flat timing at SS
       and FF (run 53). A top that took release 3.0's models should take the new ones.
   * - DRC
     - The sign-off's DRC judges sampled windows of the die. In run 50, fifteen draws on ``bchd``'s layout judged
       199 of the 216 windows and thirteen on the derivative's judged 191, every one that holds cells, with no
       judged marker, and runs 52 and 53 repeated it. The others hold only signal wires over the slot SRAMs on
       the south edge and have not been judged, so the top's full-chip DRC is the first to see them.
