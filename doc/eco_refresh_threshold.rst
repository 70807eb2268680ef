Refresh threshold ECO
=====================

This is the plan of release 1.2, kept as it was built at commit ``d220836``. Release 2.0 has the change in its
RTL, and the patches, make rules, sign-off configuration and edit script named below are found at that commit,
not at the head. The general ECO round and its cone and netlist scripts stay at the head, for the next change.

Release 1.2 adds a refresh interrupt to the register block of release 1.1 as a functional ECO on its routed
layout. A codeword that needed many corrections sets a new ``IRQ_STATUS`` bit, so that firmware can refresh its
page before the codeword becomes uncorrectable. The interface document gives the register, the bit and the cases
where requests meet (``REFRESH_THRESHOLD`` at 0x34 and bit 3 ``REFRESH``). Ports, the status word, the counters
and every other field stay as they are.

The frozen design
-----------------

Release 1.1's RTL, testbench, model and flow scripts stay unchanged, so ``make`` still rebuilds its routed
database exactly. The change lives in ``eco/refresh_threshold/`` as patches, which make applies to a copy under
``build/eco/refresh_threshold/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Change
   * - ``rtl.patch``
     - ``bchd_regs``: the write data capture widens from bits 2:0 to 5:0, ``REFRESH_THRESHOLD`` and its write
       decode, the refresh event, bit 3 of ``IRQ_STATUS`` and ``IRQ_ENABLE``, and the read mux
   * - ``testbench.patch``
     - The refresh tests and the register map of the testbench
   * - ``design.patch``
     - The testbench runs of the ECO's sign-off configuration

The model holds no register state (it decodes codewords and gives their status words), so it needs no patch.

Registers
~~~~~~~~~

The refresh event is decoded from ``u_regs.event_status``, the register-clock copy of the codeword status that
is loaded when the event is sampled, and from the threshold, and is applied at the edge where the other
``IRQ_STATUS`` bits and the counters change. The comparison reads the threshold before that edge, so a write that
takes effect at the same edge applies from the next event. The RTL compares only the threshold and
``corrected``: uncorrectable and framing-error codewords report ``corrected`` = 0, so a threshold of 1 or more
already keeps them out, and terms for their bits would be logic that can never change the result.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Register
     - Flops
     - Kind
   * - ``u_regs.write_data[5:3]``
     - 3
     - New, captures ``s_axil_wdata[5:3]``
   * - ``u_regs.refresh_threshold[5:0]``
     - 6
     - New, reset 0 by ``s_axil_aresetn``
   * - ``u_regs.irq_status[3]``, ``u_regs.irq_enable[3]``
     - 2
     - New, reset 0 by ``s_axil_aresetn``
   * - ``u_regs.irq``
     - 1
     - Changed next state (bit 3 joins the OR)
   * - ``u_regs.s_axil_rdata[5:0]``
     - 6
     - Changed next state (address 0x34, bit 3 of the interrupt registers)

Every other register keeps its next-state function. Bits 31:6 of the read data return 0 at 0x34 as they did at
any unmapped address. The sign-off's equivalence check, which compares the final netlist with the resynthesized
one register by register, fails if a changed register is missing from this list.

Resynthesis of the patched RTL with the release's settings gives 8,287 flops (11 more) and, for the 18
registers above, fan-in cones of 191 cells up to the first flop or port, with 205 new nets and 88 inputs (83 flop
outputs and 5 input ports). The same cones of the 7 changed registers hold 132 cells in release 1.1's
synthesized netlist.

A plain resynthesis rebuilds the whole design differently (the Chien search alone came out 327 cells smaller),
and the register-level proof between the routed netlist and that one left 92 Chien sums undecided. The ECO's
synthesis therefore first runs the release's synthesis again, checks that it gives the release's netlist byte for
byte, and records how it built each operator. The patched RTL is then built like that wherever its logic is the
same (47 of 50 operators).

How the change is made
----------------------

No tool computes the functional patch. The ECO copies cones from the resynthesized netlist into the routed
database and removes what they replace, in two scripts.

The edit, ``flow/eco/refresh_threshold.tcl``, with the cone list from ``scripts/eco_cones.py``:

#. ``scripts/eco_cones.py`` walks back from the D pin of each new and changed register in the resynthesized
   netlist to the first flop output or input port. Tie cells on the way are copied like any other gate and
   counted with the cone cells. Each cone cell gets a new name with the prefix ``eco_refresh_`` under its unit
   (``u_regs.``), and each new net one with that prefix, because the gate and net names of a new synthesis
   collide with those of the database. The new flops keep their synthesized names, so that equivalence, the
   chain file and the clock-tree exceptions can name them. A cone input from a start flop resolves to the net on
   that flop's QN in the database, found by the flop's name, which synthesis keeps, and one from a new flop to
   that flop's new QN net. All new nets are made before any cell, so the order in which cells and flops are made
   does not matter. An input port resolves to the output of its port buffer. Ports ``s_axil_wdata[5:3]`` were
   unread in release 1.1 and have none, so each gets a ``BUFx4_ASAP7_75t_L``, the flow's port buffer, placed
   at its pin.
#. Each changed register's D pin moves to its new cone. The gates that drove the old D nets and now drive nothing
   are removed, walking back from those nets until a gate still has a load. Nothing outside these cones is
   removed.
#. The new flops are made as SDFH scan flops, the twins that the scan step uses, with SE on ``scan_en``.
#. New cells are placed at the mean location of the cells and pins they connect to, new neighbours counted in
   six passes, and legalized with every start cell locked.
#. Each new flop's CLK joins a leaf net of the existing tree, so the tree is not rebuilt. The new write data
   flops join the leaf of ``write_data[2:0]``, which keeps the port registers of ``s_axil_wdata`` on one leaf.
   Each other new flop joins the leaf of the nearest start flop on ``s_axil_aclk`` whose leaf has taken fewer
   than three new flops in that search. The write data flops come last and are not held to that count, so the
   leaf of ``write_data[2:0]`` can gain six pins (it went from 36 to 42 sinks). SE joins the scan enable net of
   the same start flop, a leaf of the scan enable tree.
#. The new flops join the end of chain 7, the ``s_axil_aclk`` chain, ahead of the output buffer of
   ``scan_out[7]``. They are ordered nearest first from the chain's last flop, each next one nearest to the one
   before. The chain file lists them in that order, and chain 7 grows from 257 to 268 flops, all SDFH, so it
   inverts 268 times.

The round, ``flow/eco/round.tcl``, holds what any later timing or metal-only ECO reuses. It opens the routed
database with the sign-off's parasitics at the slow and fast corners, removes the fill cells, starts an
incremental global route and sources the edit. Where the edit asks for it, as this one does, the round then
repairs slew, setup and hold on the nets that the edit made or changed. Every start cell and every other start
net is held as it is, because the sign-off passed them, so repair can only add buffers on new or changed nets
and size new cells. Changed nets are timed on the placement estimate and the others keep the sign-off's
parasitics. A second hold pass frees ``scan_en``, so that the new QN to SI links are timed, with the scan enable
nets held, whose functional budget does not apply in shift. The round then legalizes the new and resized cells
with every other start cell locked, ends the incremental global route, removes the wires of every net whose pins
changed or whose cells moved, routes, repairs antennas and routes again where needed, puts the fill back,
connects supplies, and writes the database, DEF and netlist. Make streams the GDS from the DEF. A metal-only ECO
leaves the repair off and adds no cells.

Fill cells are not start cells of the round's counts. The round removes them all and places fill again, and the
sign-off's frozen check and figures leave fill out, so the ceilings below count logic cells only.

Sign-off
--------

``signoff/bchd_refresh.toml`` includes the same ``signoff/bchd.limits.toml``. It names the patched RTL and
testbench through the copied ``design.json``, the resynthesized netlist as ``files.synth``, and the ECO's DEF and
GDS. The resynthesized netlist that equivalence reads is the release's synthesized netlist with the same cones
copied in, the netlist twin of the layout edit (``scripts/eco_netlist.py``). Against the plain resynthesis the
register proof left 91 of the Chien search's sums undecided, because synthesis maps the whole design anew even
where its RTL is the same. The RTL check then compares the layout with the patched RTL directly. Its ``[frozen]`` table starts from release 1.1's routed DEF and keeps ports, pins, pin order, outline,
placement and the clock tree. Its exceptions are listed by name: the gates removed from the replaced cones
(placement) and the 11 new flops (new sinks of the clock tree). Unread inputs lose ``s_axil_wdata[5:3]``.

Targets
~~~~~~~

Each ceiling follows from the size of the change, as the cone extraction gives it before the round runs (191
cone cells, 205 new nets, 88 cone inputs, 11 flops, 3 port buffers, 7 changed registers):

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Figure
     - Ceiling
     - Derivation
   * - ``cells_added``
     - 300
     - 191 cone cells, 11 flops and 3 port buffers (205), with room for 95 repair and antenna buffers, about
       five for each new flop and port buffer plus one for each of the 7 changed registers
   * - ``cells_removed``
     - 200
     - 132 cone cells in the synthesized netlist, and the buffers that repair added inside them
   * - ``cells_resized``
     - 0
     - Repair holds every start cell
   * - ``cells_moved``
     - 0
     - Start cells are locked while the new cells are legalized
   * - ``nets_rerouted``
     - 1,000
     - 205 new nets and 95 repair buffer nets (300), 88 cone inputs that gain a load, 7 old D nets and up to
       one net more for each of the 132 old cone cells that lose a load, up to 11 clock leaves and 11 scan
       enable nets, and the chain's tail: 550 in all, and the same again for the neighbours that the router
       moves, capped at 1,000

Timing
~~~~~~

Most new paths run from a register-clock flop to another (2,352 ps). The port inputs ``s_axil_wdata[5:3]`` have
the specification's 1,060 ps input budget, so 1,257 ps remain inside the block after 35 ps of uncertainty. The
read data cones of bits 3:0 also carry ``STATUS``, whose ``slots_used`` flops are on ``clk``, so those paths
cross from ``clk`` to ``s_axil_aclk`` with one core period less 55 ps of uncertainty (1,121 ps) and 28 ps of
hold uncertainty. The ``slots_used`` QN nets gain loads, and their other loads are ``clk`` paths, which have 32
ps of setup slack at SS in release 1.1. Setup is repaired with the flow's global-route margin of 20 ps and hold
with its margin of 12 ps, at the slow and fast corners. The sign-off times every mode at every corner again, the
crossing paths and the new scan links in shift among them.

Verification
------------

The patched testbench checks the register's reset value and read-back (0xFFFFFFFF reads back as 0x3F, and a
write without byte 0's strobe changes nothing), that a threshold of 0 never sets bit 3, that ``corrected`` equal
to the threshold sets it and one below does not, that uncorrectable and framing-error codewords never set it,
that an erasure-overflow codeword with enough corrections sets bits 2 and 3 at the same edge, that bit 3 changes
at the edge of the counters, W1C, ``irq`` with and without the enable, each meeting case of the interface
document, each reset alone in mid-traffic, and an access to 0x34 in the first cycle after each reset ends. The
workload run must still report 1,066 cycles a codeword.

``make signoff`` rebuilds release 1.1 first and compares its routed DEF with the one recorded for runs 19 and 20
(sha256 in ``eco/refresh_threshold/start.sha256``) before the ECO starts from it.

Coverage and mutants run on the patched RTL under the ECO's configuration. The own checks (scan shift through
every chain with the new chain file, the four-state reset simulation, routing layers and the layer RC
correlation) run on the ECO's netlist and DEF as well as on release 1.1's.
