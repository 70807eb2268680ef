Luoyang-BCHD interface
======================

Luoyang-BCHD takes BCH codewords from one NAND channel on an AXI4-Stream input, corrects them and sends the
8,192 data bits of each on an AXI4-Stream output, with a status word on the last beat. An AXI4-Lite slave holds
the control, interrupt and counter registers. This document gives everything that is seen at the ports and in
the registers, to the cycle where it matters, so that the block can be verified from it.

Ports
-----

Every port except the two clocks is sampled or driven on the rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 850 MHz (1,176 ps)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, synchronous, active low
   * - ``s_axil_aclk``
     - in
     - 1
     -
     - Register clock, ``clk`` divided by two, rising edges aligned with ``clk`` at the pins
   * - ``s_axil_aresetn``
     - in
     - 1
     - ``s_axil_aclk``
     - Register reset, synchronous, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - Codeword bits
   * - ``s_axis_tuser``
     - in
     - 32
     - ``clk``
     - Erasure flag of each bit of ``s_axis_tdata``
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Beat valid, last beat of a codeword
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - Corrected data bits
   * - ``m_axis_tuser``
     - out
     - 16
     - ``clk``
     - Codeword status on the last beat, 0 on the others
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Beat valid, last beat of a codeword
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Consumer ready
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 8
     - ``s_axil_aclk``
     - Byte address (bits 1:0 are ignored)
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``, ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1
     - ``s_axil_aclk``
     - AXI4-Lite handshakes
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1
     - ``s_axil_aclk``
     - AXI4-Lite handshakes
   * - ``s_axil_wdata``, ``s_axil_rdata``
     - in, out
     - 32
     - ``s_axil_aclk``
     - Write and read data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``s_axil_aclk``
     - Byte strobes
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - ``s_axil_aclk``
     - Always OKAY (0)
   * - ``irq``
     - out
     - 1
     - ``s_axil_aclk``
     - Interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - Eight scan chains

The code
--------

A codeword is 8,528 bits: 8,192 data bits followed by 336 parity bits of a narrow-sense binary BCH code over
GF(2^14) with the primitive polynomial x^14 + x^10 + x^6 + x + 1, shortened from length 16,383. The generator
is the product of the minimal polynomials of alpha^1, alpha^3, ..., alpha^47. Stream bit s (s = 0 to 8,527) is
the coefficient of x^(8527 - s), so the first bit on the stream is the highest power. The parity bits are the
remainder of m(x) x^336 divided by g(x), where m(x) is the data polynomial. The block corrects any pattern of e
errors and f erasures with 2e + f <= 48 and f <= 16.

Input stream
------------

A codeword arrives as 267 beats. Bit j of ``s_axis_tdata`` in beat b is stream bit 32b + j, and bit j of
``s_axis_tuser`` is its erasure flag (1 marks the bit as unreliable). Beat 266 carries stream bits 8,512 to
8,527 in bits 15:0. Its bits 31:16, data and flags alike, are ignored. ``s_axis_tlast`` is high on beat 266.
For example, the last parity bit is bit 15 of beat 266, and the first data bit is bit 0 of beat 0.

The erasure flags of a codeword are counted over its 8,528 bits. When ``CTRL.ERASURE_EN`` is 1 and at most 16
flags are set, those bits are decoded as erasures (f is the count). When more than 16 are set, the codeword is
decoded errors-only (f = 0) and its status has ``erasure_overflow`` set. When ``CTRL.ERASURE_EN`` is 0 every flag
is ignored. A codeword takes the value of ``CTRL.ERASURE_EN`` held in the cycle before the ``clk`` edge that
accepts its first beat, so a write that takes effect at that edge or later applies from the next codeword.

``s_axis_tready`` is low during a core reset (section Clocks and resets), and it can stay low while all eight
codeword slots are in use. Seen from the ports, a codeword holds its slot from its first input beat until its
last output beat. Landing gets the slot back earlier, once the correction stage has read the last data word, and
the last output beat comes at least 42 cycles after that at LANES = 8, because the Chien search still has the 336
parity positions to pass. Otherwise a new codeword can start in the cycle after the previous one's last beat, and
four codewords (a 4 KiB page) land at one beat per cycle.

With a slot free, ``s_axis_tready`` drops only for two reasons:

* A beat that can open a codeword is taken only when no earlier slot claim is still on its way. After a frame of
  one to three beats the next beat may already be in before that frame's claim has gone through, and no further
  opening beat is taken until both claims have.
* The positions of flagged beats wait in a queue of four beats and are written to the erasure list at up to two a
  cycle. A beat with 15 or 16 counted flags takes eight cycles, and each read of the erasure locator that meets a
  pending write costs one more. The locator reads at most eight list words for a codeword, every other cycle.
  While the queue is full the beat FIFO does not move, and ``s_axis_tready`` drops once the FIFO holds three
  beats. If the last beat taken closed a frame, it also stays low until no opening beat is left in the FIFO, so
  short frames behind a full queue give the longest drops.

A drop is a run of consecutive low cycles. Every low cycle with a slot free lies at most 5 cycles after the last
beat of a frame of one to three beats or at most 41 cycles after a flagged beat, which here means any beat with a
bit of ``s_axis_tuser`` set, whether landing counts the flag or not. The longest drop depends on what came before
it. The row is chosen at each low cycle from the beats taken before it, and bounds the drop up to that cycle.

.. list-table:: Longest drop of ``s_axis_tready`` with a slot free
   :header-rows: 1
   :widths: 70 30

   * - Beats taken before the low cycle
     - Longest drop
   * - No flagged beat in the last 41 cycles
     - 5 cycles
   * - A flagged beat in the last 41 cycles, and every frame that ended in that time had 267 beats or more
     - 12 cycles
   * - A flagged beat and the end of a frame under 267 beats, both in the last 41 cycles
     - 39 cycles

For example, two one-beat frames in a row hold ``s_axis_tready`` low for the five cycles after the second. In a
stream of whole codewords, a closing beat with 15 flags followed by flagged beats of the next codeword drops it
for four cycles, and for twelve when the locator reads a 15-erasure list meanwhile. The 39 cycles take a burst
of short frames, most of them with 15 flags or more, such as only a faulty source sends. The testbench checks
every low cycle of every run against these bounds.

Framing errors
~~~~~~~~~~~~~~

A codeword that ends with ``s_axis_tlast`` on a beat before beat 266 is closed there and marked
``framing_error``. A beat 266 without ``s_axis_tlast`` closes the codeword, marked ``framing_error``, and every
following beat up to and including the next one with ``s_axis_tlast`` is accepted and dropped. Every closed
codeword, good or not, produces exactly one output codeword. The output of a framing-error codeword has all
data beats zero, and its status has ``uncorrectable`` and ``framing_error`` set, ``corrected`` and ``cause`` zero,
and ``erasures`` and ``erasure_overflow`` as counted over the beats that landed.

Output stream
-------------

Each codeword leaves as 256 beats in input order: bit j of ``m_axis_tdata`` in beat b is corrected stream bit
32b + j, for the data bits 0 to 8,191. Parity bits are corrected internally but never sent. ``m_axis_tlast`` and
the status are on beat 255, and ``m_axis_tuser`` is 0 on every other beat. Beat 255 is held until the Chien
search has passed every parity position, because the root count is only known then.

.. list-table:: Status word, ``m_axis_tuser`` on beat 255
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``corrected``
     - Bits flipped over the whole codeword, parity included (0 to 32); 0 when bit 12 is set
   * - 10:6
     - ``erasures``
     - Erasures used in decoding, f (0 to 16)
   * - 11
     - ``erasure_overflow``
     - More than 16 flags were set and the codeword was decoded errors-only
   * - 12
     - ``uncorrectable``
     - The data must not be used
   * - 13
     - ``framing_error``
     - Early ``s_axis_tlast``, or none on beat 266
   * - 15:14
     - ``cause``
     - 0 none, 1 locator length, 2 erasure value, 3 root count; 0 when bit 13 is set

A codeword is uncorrectable when the locator length L exceeds (48 + f) / 2 (rounded down) or differs from the
degree of the errata locator (``cause`` 1), when the value computed at an erased position is neither 0 nor 1
(``cause`` 2), or when the number of roots found differs from the locator degree (``cause`` 3). The first
applies when two or more hold. For causes 1 and 2 no bit is flipped. Cause 3 is known only after the last data
beat has been corrected, so those beats may carry wrong corrections, and the consumer must drop the data of
every codeword whose ``uncorrectable`` bit is set. An erased bit whose computed value is 0 was right and is
not flipped.

``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` hold while ``m_axis_tvalid`` is high
and ``m_axis_tready`` is low. Back-pressure of any length delays codewords and never drops or reorders them.
When it lasts long enough, all eight slots fill and ``s_axis_tready`` goes low.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With input offered continuously and ``m_axis_tready`` held high, the last beats of successive codewords are
exactly ceil(8,528 / LANES) core cycles apart (1,066 at LANES = 8). When the block is otherwise idle, the last
output beat of a codeword follows its last input beat by 2,890 core cycles at LANES = 8 and 2,464 at LANES = 10,
and by up to 7 cycles more when its last beats carry erasure flags that landing is still writing to the erasure
list. For example, 16 flags in beat 266 give 2,897 cycles at LANES = 8.

Registers
---------

The registers sit on ``s_axil_aclk``. Addresses are byte addresses, and every register is 32 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 14 42

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x42434844
     - Block identifier
   * - 0x04
     - ``CONFIG``
     - RO
     - see fields
     - [7:0] LANES, [18:8] D, the key-equation latency in core cycles
   * - 0x08
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] ``ERASURE_EN``
   * - 0x0C
     - ``STATUS``
     - RO
     - 0
     - [3:0] slots in use (0 to 8)
   * - 0x10
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``UNCORRECTABLE``, [1] ``FRAMING``, [2] ``ERASURE_OVERFLOW``, [3] ``REFRESH``
   * - 0x14
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Same bits as ``IRQ_STATUS``
   * - 0x18
     - ``CODEWORDS``
     - RO
     - 0
     - Codewords sent on the output
   * - 0x1C
     - ``UNCORRECTABLE_COUNT``
     - RO
     - 0
     - Codewords sent with ``uncorrectable`` set
   * - 0x20
     - ``CORRECTED_BITS``
     - RO
     - 0
     - Sum of the ``corrected`` fields sent
   * - 0x24
     - ``FRAMING_COUNT``
     - RO
     - 0
     - Codewords sent with ``framing_error`` set
   * - 0x28
     - ``OVERFLOW_COUNT``
     - RO
     - 0
     - Codewords sent with ``erasure_overflow`` set
   * - 0x2C
     - ``LAST_STATUS``
     - RO
     - 0
     - [15:0] status word of the last codeword sent
   * - 0x30
     - ``COUNTER_CLEAR``
     - WO
     - reads 0
     - Writing 1 to bit 0 clears the five counters and, from release 2.1, ``CORRECTED_MAX``
   * - 0x34
     - ``REFRESH_THRESHOLD``
     - RW
     - 0
     - [5:0] ``THRESHOLD``
   * - 0x38
     - ``CORRECTED_MAX``
     - RO
     - 0
     - [5:0] largest ``corrected`` field sent since the last register reset or ``COUNTER_CLEAR``
       (release 2.1)

Unused bits read 0. Unmapped addresses read 0 and ignore writes. Every response is OKAY. The byte strobes apply
to the writable registers, and only byte 0 holds writable bits. The counters wrap at 2^32. ``STATUS`` counts a
codeword from its slot claim, a few cycles after its first beat, to the slot's release (section Input stream).
The exact cycles of both are free.

Bit 3 and ``REFRESH_THRESHOLD`` came with release 1.2, as an ECO, and are in the RTL from release 2.0. Firmware
uses them to refresh a page before its codewords become uncorrectable: with ``THRESHOLD`` at 20, say, a codeword
sent with ``corrected`` = 20 sets bit 3 and one with 19 does not. Writing 0 turns the feature off. Uncorrectable and framing-error codewords report
``corrected`` = 0, so they never set bit 3, and since no codeword corrects more than 32 bits (e + f <= 32 when
2e + f <= 48 and f <= 16), a threshold above 32 never sets it either. An erasure-overflow codeword that was
corrected sets bit 3 like any other, together with bit 2. Bits 31:6 of ``REFRESH_THRESHOLD`` read 0 and ignore
writes. Release 1.1 reads 0 at 0x34 and ignores writes there, so firmware finds the feature by writing 0x3F,
reading it back and then writing the threshold it wants.

``CORRECTED_MAX`` comes with release 2.1, as a metal-only ECO on release 2.0's routed layout. Bits 5:0 hold the
largest ``corrected`` field of the codewords sent since the last register reset or ``COUNTER_CLEAR``, and bits
31:6 read 0. Writes to it are ignored. Firmware reads it to set ``REFRESH_THRESHOLD`` for each die from what that
die actually corrects. It is updated by the same event as the counters, at the same ``s_axil_aclk`` edge: a
codeword whose ``corrected`` field is larger than the value held replaces it, and one that is equal or smaller
leaves it. Uncorrectable and framing-error codewords report ``corrected`` = 0, so they leave it as it is. A
``COUNTER_CLEAR`` write returns it to 0 together with the counters. Release 2.0 reads 0 at 0x38 and ignores
writes there, as at any unmapped address. Firmware that reads 0 there after codewords with corrections have been
sent since the last clear or register reset knows that the register is absent.

Each codeword sent updates the counters, ``LAST_STATUS`` and ``IRQ_STATUS`` once, when its beat 255 is accepted
on the output. ``IRQ_STATUS`` bit 0 is set by a codeword with ``uncorrectable``, bit 1 by one with
``framing_error`` and bit 2 by one with ``erasure_overflow``. Bit 3 is set by a codeword whose ``uncorrectable``
and ``framing_error`` bits are both 0 and whose ``corrected`` field is at least ``THRESHOLD``, while ``THRESHOLD``
is not 0. ``irq`` is high while any bit of
``IRQ_STATUS & IRQ_ENABLE`` is set. If beat 255 is accepted at ``clk`` edge T, the counters, ``LAST_STATUS``,
``IRQ_STATUS`` and ``irq`` change at whichever of edges T + 4 and T + 5 is an ``s_axil_aclk`` edge. The event is
held for two core cycles on the core side, so exactly one register-clock edge samples it, and it is applied at the
next one.

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

The slave takes one write and one read at a time. The write address and write data can arrive in either order
or together. Each is accepted when it arrives (``s_axil_awready`` or ``s_axil_wready`` high) and held until the
other is there, and the write then takes effect and its response is raised. A channel's ready stays low while
its part of a write is held or while the write response waits for ``s_axil_bready``. ``s_axil_arready`` stays
low while a read response waits for ``s_axil_rready``. Address and data are first captured, and a write takes
effect at the next ``s_axil_aclk`` edge, the same edge at which ``s_axil_bvalid`` rises. A read samples the
registers at the edge after its address is accepted, the edge at which ``s_axil_rvalid`` rises, so the read data
shows the values from just before that edge.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A W1C write to ``IRQ_STATUS`` in the same ``s_axil_aclk`` cycle as an event that sets the bit (any of
       bits 0 to 3)
     - The event wins and the bit stays 1. Bits that the write clears and the event does not set are cleared
   * - A write to ``REFRESH_THRESHOLD`` taking effect at the edge at which a codeword's event is applied
     - The event is compared with the threshold held before that edge. The written value applies from the next
       event
   * - A write to ``IRQ_ENABLE`` taking effect at the edge at which an event sets a bit
     - ``irq`` at that edge follows the new ``IRQ_STATUS`` and the new ``IRQ_ENABLE``
   * - A read of a counter in the cycle it increments
     - The read returns the value before the increment
   * - A ``COUNTER_CLEAR`` write in the cycle of an event
     - The counter takes the event's increment from 0, so the event is counted
   * - A ``COUNTER_CLEAR`` write taking effect at the edge at which an event is applied
     - ``CORRECTED_MAX`` takes that event's ``corrected`` field, as the counters take its increment from 0
   * - A read of ``CORRECTED_MAX`` in the cycle of an update
     - The read returns the value before the update
   * - An event whose ``corrected`` field equals ``CORRECTED_MAX``
     - ``CORRECTED_MAX`` keeps its value
   * - Write address before write data, write data before write address, or both together
     - Exactly one write, in the cycle the later part is accepted
   * - A read and a write of one register taking effect in the same cycle
     - The read returns the old value
   * - A write to ``CTRL.ERASURE_EN`` while a codeword lands
     - The codeword keeps the value it sampled at its first beat
   * - Landing writing the erasure list while the erasure locator reads it
     - The locator's read goes first, and landing writes in a later cycle (it may hold ``s_axis_tready`` low
       meanwhile). The two always address different codeword slots, so the order does not change any result.

Clocks and resets
-----------------

``s_axil_aclk`` must be ``clk`` divided by two, with its rising edges aligned with every other rising edge of
``clk`` at the block's pins. The two clocks are synchronous, and every path between them is timed. The block is
signed off with up to 20 ps of skew between the ``clk`` and ``s_axil_aclk`` pins, added to the setup and hold
uncertainty of the paths between the two clocks. The controller must deliver the two clocks within 20 ps of
each other at the pins, in both directions, because these paths are internal and its own timing of the block's
model cannot see them.

A core reset (``rst_n`` low for at least one ``clk`` cycle) drops every codeword in flight, including one that is
partly sent on the output, and frees every slot. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the first
``clk`` edge that samples ``rst_n`` low until the first edge that samples it high. An input beat taken at the
first of these edges is dropped with its codeword, and an output beat taken there is sent. A codeword whose
beat 255 is accepted is counted whatever ``rst_n`` does afterwards, also when that beat is taken at the edge that
first samples ``rst_n`` low. The registers, counters and ``irq`` keep their values. A beat offered in the first
cycle after the reset is accepted at the end of that cycle, as the first beat of a new codeword.

At power-up both resets must be asserted, and ``s_axil_aresetn`` must stay low until ``rst_n`` has been sampled
low at four ``clk`` edges. The core-clock flops that carry a codeword's event to the registers have no core
reset, and they hold 0 only from the fourth of those edges.

A register reset (``s_axil_aresetn`` low for at least one ``s_axil_aclk`` cycle) returns every register to its
reset value. ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid`` and
``irq`` are low from the first ``s_axil_aclk`` edge that samples ``s_axil_aresetn`` low until the first edge that
samples it high, and a transfer accepted at the first of these edges is dropped. The readies rise at the first
edge at which ``s_axil_aresetn`` is sampled high, so a transfer offered in the first cycle after the reset is
accepted in that cycle. Codewords in flight continue undisturbed, but the codewords sent while the reset is
asserted are not counted and set no ``IRQ_STATUS`` bit. A codeword counts exactly when ``s_axil_aresetn`` is
sampled high both at the ``s_axil_aclk`` edge that takes its event in (the second or third ``clk`` edge after its
last output beat is taken) and at the next one, which applies it. A codeword whose last beat goes one
``s_axil_aclk`` cycle before the release therefore still counts. Codewords landing while ``CTRL`` is at its reset
value are decoded with ``ERASURE_EN`` = 1. ``REFRESH_THRESHOLD`` returns to 0, so no codeword sets bit 3 until
firmware writes it again, and ``CORRECTED_MAX`` returns to 0, so the codewords sent while the reset is asserted
do not reach it either. A core reset leaves ``REFRESH_THRESHOLD``, ``CORRECTED_MAX``, ``IRQ_STATUS``,
``IRQ_ENABLE`` and ``irq`` as they are.

Test
----

``scan_en`` and ``test_mode`` must be 0 in functional operation. In scan shift both are 1 and both clocks run
at 100 MHz. ``scan_en`` keeps the SRAM macros disabled, so their contents survive scan shift. Chain i runs
from ``scan_in[i]`` to ``scan_out[i]`` and holds flip-flops of one clock only.

With ``test_mode`` at 1 and ``scan_en`` at 0 the logic runs as in functional operation, but no SRAM is read, so
a codeword decoded then reads nothing from its slot. Whether a codeword is stored is decided by ``test_mode`` at
the ``clk`` edge that accepts its first beat (beat 0), and a change of ``test_mode`` in the middle of a codeword
has no effect on it. A codeword whose first beat is taken with ``test_mode`` at 1 is not stored: none of its slot
words or erasure-list entries is written, and its slot keeps the data words and the erasure list of the codeword
that held it before. If ``test_mode`` is 0 while its slot is read, which is never before its last beat has
landed, the codeword is decoded from those earlier contents. Slots are used in the order 0 to 7 and round again,
from slot 0 after every core reset. The codeword's own beats give its erasure count and its framing and overflow
status, and the erased positions are the first f entries of the kept list.
