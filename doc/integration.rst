Luoyang-BCHD integration notes
==============================

The controller places four copies of ``bchd``, one for each NAND channel, as hard blocks. These notes give what
the top needs from each copy: outline, pins, supplies, clocks, resets, budgets, scan, spare cells and power, and
the items still open. They describe release 2.1, which is release 2.0 (built anew from the RTL with release
1.2's refresh change and with spare cells) with the ``CORRECTED_MAX`` register added as a metal-only ECO. The views come from ``make handoff`` (see the README), and the figures from the sign-off of
run 40 in the run table, unless a line names another run. Ports, streams and registers are in the Luoyang-BCHD
interface, and the budgets and their derivation in the Luoyang-BCHD specification.

Release 2.1
-----------

Release 2.1 adds ``CORRECTED_MAX`` at 0x38, the largest ``corrected`` field since the last register reset or
``COUNTER_CLEAR``, which firmware reads to set ``REFRESH_THRESHOLD`` for each die. The interface document gives
the register. The change is wired from 72 of the spare cells on release 2.0's routed layout: every cell, its
place, the fill and the clock trees are release 2.0's, and the sign-off's frozen check compares them, and every
wire and via on V4 and above, with release 2.0's final layout and finds no change. Only M1 to M4 and V1 to V3
change, seven masks. The ports, pins and outline are release 2.0's (and so release 1.2's), and the LEF abstract
that the view flow writes from the ECO's layout is identical, byte for byte, to the one it writes from release
2.0's (``eco/abstract.txt`` in the hand-off). The timing models, the parasitics and the GDS change inside and
must be taken again. ``eco/changed_layers.txt`` in the hand-off lists the changed and held layers, and
``spares.csv`` marks each spare that the ECO used with its gate.

Release 2.0
-----------

Release 2.0 keeps the ports, outline, pins and pin shapes of release 1.2, so the top takes its abstract as it
took release 1.2's: sign-off's frozen check compares the ports, pins, pin order and outline with release 1.2's
routed layout and finds no change, and the LEF abstract that the view flow writes is identical, byte for byte,
to the one that the same flow writes from release 1.2's layout at its commit. The register map and behaviour are release 1.2's (``REFRESH_THRESHOLD`` at
0x34 and bit 3 ``REFRESH`` of ``IRQ_STATUS`` and ``IRQ_ENABLE``). Inside, the placement, clock trees and routing
are new, so the timing models, the clock arrivals below and the GDS must be taken again, and the figures below
replace release 1.2's.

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
add. With ideal supplies at its M9 pins the block drops 1.32% (9.2 mV) on ``VDD`` and 0.86% (6.0 mV) on
``VSS``, both worst at the 64x28 erasure-list macro in the south-west corner. The controller's grid, up to
the block's pins, may therefore drop at most 0.68% (4.8 mV) on ``VDD`` and 1.14% (8.0 mV) on ``VSS``. These
figures take each 256x34 at 1.5 mW and the 64x28 at 0.5 mW, as the specification states.

Clocks
------

``s_axil_aclk`` must be ``clk`` divided by two, with its rising edges aligned with every other rising edge of
``clk`` at the block's pins. The two pins must be within 20 ps of each other, in both directions and at every
corner. The block is signed off with that skew in the uncertainty of the paths between the two clocks, and
those paths are internal, so the timing models cannot show them. The top has to check the 20 ps in its own
clock tree.

The timing models carry the insertion delays, and the port budgets count from the mean clock arrival at the
block's port registers. For balancing, the sign-off gives these mean arrivals from the clock pins:

.. list-table:: Mean clock arrival at the port registers, ps
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``s_axil_aclk``
   * - SS
     - 187.4
     - 199.5
   * - TT
     - 137.6
     - 146.1
   * - FF
     - 110.2
     - 115.2

The skew among the port registers of one clock is at most 6.0 ps at SS (the sign-off's port skew).

Resets
------

``rst_n`` and ``s_axil_aresetn`` are synchronous and active low, each on its own clock, so both clocks must run
while a reset is asserted. Each works alone. The Luoyang-BCHD interface, section Clocks and resets, gives what
each does at the ports.

Port budgets
------------

Every port is timed against the specification's external delay, counted from the mean clock arrival above:
470 ps on the input stream and ``s_axis_tready``, 645 ps on the output stream and ``m_axis_tready``, 1,060 ps
on the register interface and ``irq``, and 40% of the period on the resets and test ports in the functional
mode. The top's logic and wires outside a copy must fit inside these, with each input driven as a BUFx4 would
drive it and each output loaded with at most 10 fF. The timing models give the block's own side of each port
at SS, TT and FF. Read ``bchd_SS.lib``, ``bchd_TT.lib`` or ``bchd_FF.lib`` for the latest arrivals and the
matching ``_min.lib`` for the earliest, since a model holds only one clock-to-output for each arc. The models
carry the block's derates already. At SS and FF, ``make check-views`` on release 2.1's views (the layout of
runs 40 and 42) found every port's setup and hold slack at the top within 3.10 ps of the block's own timing of
the same port, over 3,168 checks a corner, and the views' SPEF equals the sign-off's on all 70,821 nets.

Scan
----

There are eight chains, each from ``scan_in[i]`` to ``scan_out[i]``, each on one clock. Chains 0 to 5 hold 1,146
flops and chain 6 holds 1,143, all on ``clk``. Chain 7 holds the 268 ``s_axil_aclk`` flops and, from release
2.1, the six spare flops of ``CORRECTED_MAX`` spliced between them (274 in all). The 133 other spare flops stand
outside the chains. For shift,
``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. ``test_mode`` keeps the SRAMs disabled, so
their contents survive a scan test. Every scan flop has only an inverted output, so the data inverts at each
flop along a chain. ``scan_en`` and ``test_mode`` must be 0 in functional operation.

Spare cells
-----------

Each copy carries 139 spare clusters for metal-only ECOs of the controller's base, 2,224 cells and 200.6 um2 in
all, named ``spare_<cluster>_<kind>``. Release 2.1 used 72 of them, in 14 clusters around the register block,
and the free ones still meet every distance and capacity bar of the specification. The hand-off's cell lists
hold ``spares.csv`` with each spare's name, kind, cell, clock, place and use (its gate, or free). A cluster holds two ``TIELOx1`` cells, one ``TIEHIx1``, two ``INVx1`` and one
``INVx2``, ``NAND2xp5``, ``NOR2xp33``, ``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``,
``AO22x1`` (a mux with an inverter on the select), ``BUFx4`` and ``SDFHx1``, all of the R flavour. Every input is
tied low through the cluster's tie cells and every output is open. The spare flops are leaves of the clock
trees, on ``s_axil_aclk`` around the register block and on ``clk`` elsewhere, and in no scan chain. A
metal-only ECO may change every layer from V0 upward. It splices a spare flop into the chain of its clock, and
its sign-off must then show hold at FF in shift on the new scan hops. The spares add nothing at the ports, and
their leakage and clock load are in the power and IR figures below.

Power
-----

On the testbench's sustained workload at TT, the block takes 52.4 mW. The standard cells take 18.1 mW of it, of
which 7.8 mW are flops and 2.6 mW the clock trees. The SRAMs take 34.3 mW: 21.8 mW from their Liberty views and
12.5 mW that the specification adds for them. The SRAM views are typical only, so the SRAM power, the IR drop
that follows from it and every timing path through an SRAM are estimates. The sign-off times those paths with a
10% derate at every corner.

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
       within 10% of OpenRCX against 90%. Blocks that take the set-up should expect that, and leave margin at
       global route. The set-up's usage correction was fitted on this block's layouts, so a block of other
       congestion should check it with ``make rc-correlation`` before relying on it. The block is not signed
       off while this item is open.
   * - Hold at FF
     - The block meets hold by 12.4 ps at FF, from a landing register into slot SRAM 0, whose view is typical
       only. Flat timing at a top has read a few ps worse hold inside blocks than the blocks alone, so the top
       should time hold flat, or at least keep its pin skew within the 20 ps that the block was signed off with.
   * - SRAM views
     - Typical-only views: SRAM timing and power are estimates, as above.
   * - DRC
     - The sign-off's DRC judges sampled windows of the die. Forty-nine draws on release 2.0's layout judged
       204 of the 216 windows, every one that holds cells, with no judged marker. The other twelve hold only
       signal wires over the slot SRAMs on the south edge and have not been judged, so the top's full-chip DRC
       is the first to see them.