Luoyang-BCHD specification
==========================

Luoyang-BCHD is the BCH decoder of one NAND channel in our four-channel SSD controller, which places four copies
of it. It takes 8,528-bit codewords on a 32-bit AXI4-Stream input, together with an erasure flag for every bit
from the channel's read sequencer. It corrects any pattern of e errors and f erasures with 2e + f <= 48 and
f <= 16, and it sends the 8,192 data bits on a 32-bit AXI4-Stream output with a status word on the last beat.
The block sustains one codeword every 1,066 cycles of its 850 MHz core clock. An AXI4-Lite slave on a clock of
half that rate holds the control, interrupt and counter registers.

The block is built on ASAP7 from about 48,000 standard cells and nine SRAM macros, and it is implemented flat as
one level named ``bchd``. At this size a flat layout run takes minutes, and it keeps timing, IR drop and scan in
one place. The parallel syndrome, inversionless Berlekamp-Massey and Chien structures follow "Design and
implementation of codec based on BCH error correction algorithm" (Application of Electronic Technique, 2022),
sections 2 and 3. The erasure handling is our own.

Everything seen at the ports and in the registers is given in the Luoyang-BCHD interface document. This document
describes how the block works inside and what it is built from.

The code
--------

The code is a narrow-sense binary BCH code over GF(2^14). The field polynomial is the primitive
p(x) = x^14 + x^10 + x^6 + x + 1 (0x4443), and alpha is the root x. A field element is a 14-bit vector whose
bit b is the coefficient of alpha^b. The generator g(x) is the least common multiple of the minimal polynomials
of alpha^1, alpha^3, ..., alpha^47. These are 24 distinct polynomials of degree 14, so g(x) has degree 336 and
t = 24. The code is shortened from 16,383 bits to n = 8,528 bits, with k = 8,192 data bits and 336 parity bits,
and it is systematic.

Stream bit s (0 to 8,527) is the coefficient of x^(8527 - s). We call i = 8527 - s its position and
X = alpha^i its locator, so the first data bit is the highest power and the last parity bit is position 0. The
data bits are stream bits 0 to 8,191, and a codeword is c(x) = m(x) x^336 + (m(x) x^336 mod g(x)). The
Luoyang-BCHD interface, section Input stream, maps stream bits to beats and flags.

All 48 syndromes S_j = r(alpha^j), j = 1 to 48, are computed directly from the received word r(x). The
identity S_2j = S_j^2 is not used.

Data flow
---------

A codeword passes through five stages, each working on a different codeword. Codewords keep their order, and
the eight slots are used in ring order 0, 1, ..., 7, 0 and so on. The cycle counts below are for LANES = 8,
where G = ceil(8,528 / LANES) = 1,066 groups make a codeword.

.. list-table::
   :header-rows: 1
   :widths: 18 24 38 20

   * - Stage
     - Module
     - Work
     - Cycles per codeword
   * - Landing
     - ``bchd_ingest``
     - Writes the slot, counts the flags, writes the first 16 erasure positions, checks framing
     - 267 (one beat a cycle)
   * - Syndrome
     - ``bchd_syndrome``, ``bchd_erasure_locator``
     - Reads the slot back into S_1 to S_48, LANES bits a cycle, and builds Gamma(x) alongside
     - G = 1,066
   * - Key equation
     - ``bchd_key_equation``
     - Modified syndromes, Berlekamp-Massey, evaluator, Forney values, checks
     - 744, fixed
   * - Chien search
     - ``bchd_chien``
     - Tests LANES positions a cycle, makes the flip mask, counts roots
     - G = 1,066
   * - Correction and output
     - ``bchd_correct``
     - Reads the slot at the search's pace, flips bits, sends 256 beats
     - paced by the search

**Landing.** Beats pass an input register and a four-beat FIFO, which lets ``s_axis_tready`` come from a flop
that is set a cycle ahead. A packing stage turns the 32-bit beats into 34-bit slot words (17 beats make 16
words, since 17 x 32 = 16 x 34 = 544) and counts the erasure flags. Beats whose flags can be among the first 16
of the codeword go to a small queue, from which the stream index of each flagged bit is written to the erasure
list, two to a word. Landing reports a slot as landed only after its last data word and its last list word are
written. It runs four times as fast as decoding (267 against 1,066 cycles), so a 4 KiB page of four codewords
lands in about the time one codeword is decoded.

**Syndrome.** The syndrome bank reads the slot back one word at a time into a small bit buffer and takes LANES
bits a cycle. With lane 0 the highest power of the group, every register steps as
S_j <- S_j alpha^(j LANES) + sum over lanes l of r_l alpha^(j (LANES - 1 - l)), all by constant matrices. The
reader moves on to the next landed slot before the current codeword ends, so codewords follow each other with
no idle cycle. When a codeword starts, the erasure locator reads its erasure list, turns each stream index s
into X = alpha^(8527 - s) and X^-1 = alpha^(s - 8527) in a three-stage pipeline, and multiplies (1 + X x) into
Gamma(x) with 16 multipliers, one erasure a cycle. Its table keeps X^-1 and s of erasure e in entry e for the
key equation and the Chien search. Every start clears the table, so that entries f to 15 hold zero. It finishes
within f + 7 cycles, far inside the 1,066 cycles of the syndromes. The final syndromes and the locator's result wait together at the front until the key
equation loads them.

**Key equation.** The key-equation unit runs the algorithm of the next section on a fixed schedule of 744
cycles (section Key-equation schedule) and leaves its result in a hand-off register.

**Chien search.** The Chien stage loads Psi from the hand-off register, already scaled to the first group, and
every cycle multiplies coefficient k by alpha^(k LANES). Lane l adds Psi_0 and coefficient k times
alpha^(k l) for k = 1 to 32, so lane l of group g tests Psi(alpha^-i) at the position of virtual bit
LANES g + l. The lane results are registered, and the next stage turns them into the flip mask, the root count
and, after the last group, the status word.

**Correction and output.** The correction stage gathers mask bits into 34-bit words. It reads a slot word in
the cycle that its last mask bit arrives, so the read data meets a complete mask word and is corrected straight
off the macro. The corrected words feed a two-word window from which 32-bit beats are cut, and the beats leave
through an output register and a one-entry skid buffer, so every ``m_axis_*`` output comes from a flop. Words 0
to 240 hold the data bits (word 240 also holds parity bits 8,192 and 8,193), and the slot is freed once word 240
has been read. The parity words are never read, and their mask bits only count roots. Beat 255 waits for the
status, which is known after the last group.

A codeword with a framing error passes through every stage like any other, which keeps the ring order. Its
search flips nothing, and the correction stage sends zeros for it.

From its last input beat to its last output beat, a codeword takes the landing pipeline, G syndrome cycles,
D = 745 cycles from the load to the search start, G search cycles and the output pipeline. That is
2 x 1,066 + 745 = 2,877 cycles plus a few cycles of pipeline (about 3.4 us) when the block is otherwise idle. The
workload run measures 2,890 cycles.

Decoding algorithm
------------------

The reference model and the RTL compute exactly the following.

1. f is the number of erasure flags among the codeword's 8,528 valid bits when ``CTRL.ERASURE_EN`` is 1 and
   that number is at most 16. With more than 16 flags, f = 0 and the codeword is marked ``erasure_overflow``
   (decoded errors-only). With ``CTRL.ERASURE_EN`` at 0, f = 0, there is no overflow, and the flags are ignored.
   The first f flags in stream order are the erasures.
2. The erasure locator is Gamma(x) = product over the erasures of (1 + X_e x), of degree f with Gamma_0 = 1.
3. S(x) = S_1 + S_2 x + ... + S_48 x^47, and the modified syndromes are T(x) = S(x) Gamma(x) mod x^48.
4. Berlekamp-Massey runs without inversion, initialized with the erasures and reformulated so that the
   discrepancy is read off a polynomial instead of being summed:

   ::

      Lambda = Gamma, B = Gamma, Delta = T, Theta = T, L = f, gamma = 1
      for r = f .. 47:
          delta  = Delta[r]
          Lambda' = gamma * Lambda + delta * x * B          (mod x^33)
          Delta'  = gamma * Delta  + delta * x * Theta      (mod x^48)
          if delta != 0 and 2L <= r + f:
              B = Lambda, Theta = Delta, L = r + 1 + f - L, gamma = delta
          else:
              B = x * B (mod x^33), Theta = x * Theta (mod x^48)
          Lambda = Lambda', Delta = Delta'
      Psi = Lambda

   Psi is the errata locator, with at most 33 coefficients. deg(Psi) is the index of its highest nonzero
   coefficient (0 to 32).
5. The length check fails when L > floor((48 + f) / 2) or L != deg(Psi).
6. The evaluator is Omega(x) = S(x) Psi(x) mod x^48. It is formed from S, never from T, because Psi already
   contains Gamma and T Psi would count the erasures twice.
7. For each erasure e, with y = X_e^-1, the unit forms Omega(y) and Psi'(y) = sum over odd k of
   Psi_k y^(k-1). If Psi'(y) = 0, the Forney check fails. Otherwise the erasure's value is 0 when
   Omega(y) = 0 (a zero erasure, the erased bit was right) and 1 when Omega(y) = Psi'(y). Any other value fails
   the Forney check.
8. The Chien search tests every position i = 0 to 8,527 and finds a root where Psi(alpha^-i) = 0. The root count
   covers the 8,528 real positions only. The root check fails when the root count differs from deg(Psi).
9. A codeword is uncorrectable when any check fails or it has a framing error. With a failed length or Forney
   check, or a framing error, no bit is flipped. Otherwise every root flips its bit, except a root at a zero
   erasure. The root check is known only at the end, so its codeword's flips are already applied, and the
   status marks it uncorrectable.
10. The corrected count is the number of flipped bits over all 8,528 positions, parity included, and it is
    reported as 0 for an uncorrectable codeword. The Luoyang-BCHD interface, section Output stream, gives the
    status fields and the order of the causes.

The hardware keeps only what a correctable codeword can need, and the checks catch everything else:

* Lambda and B are kept mod x^33. A correctable codeword has 2e + f <= 48 and f <= 16, so its locator has
  degree e + f <= 24 + f / 2 <= 32.
* Delta and Theta are kept mod x^48, because the loop never reads a discrepancy above Delta[47].
* L is kept at full width, 7 bits, because it can reach 48 (r = 47). The truncated Lambda cannot show
  a degree above 32, so the length check must compare L itself. For example, a codeword plus g(x) / m47(x),
  where m47 is the minimal polynomial of alpha^47, has S_1 to S_46 and S_48 zero and S_47 nonzero. L jumps to
  47 at r = 46, and the only new term of Lambda is delta x^47 B, which the truncation drops. Psi is then a
  nonzero constant of degree 0 with no roots, so the root check passes, and only L = 47 > 24 marks the codeword
  uncorrectable.
* Forney's formula gives an erasure's value as Omega(y) / Psi'(y). In a binary code that value must be 0 or 1,
  and a value in {0, 1} means that Omega(y) is 0 or equals Psi'(y). Two comparisons therefore replace the
  division, and any other pair of values marks the codeword uncorrectable.

Rate and back-pressure
----------------------

With input always offered and output always ready, the syndrome stage takes one group every cycle with no
bubble between codewords, and the key equation loads in the cycle after a codeword's last group. The Chien
search starts exactly D = 745 cycles after that load and also runs one group every cycle with no bubble. The
last beats of successive codewords are then exactly G cycles apart, 1,066 at LANES = 8. That is 8 codeword bits
a cycle, 6.8 Gb/s or 0.85 GB/s at 850 MHz (0.82 GB/s of data), which matches an 800 MT/s channel.

The key equation has a fixed latency because at LANES = 8 no stage has a spare cycle. With a latency that
followed the error pattern, a heavy codeword after light ones would push every later search back, and the delay
would never be recovered. With the fixed schedule the timing works out by itself. If codeword n loads at cycle
c, its search runs from c + 745 to c + 1,810. Codeword n + 1 loads at c + 1,066, and its result reaches the
hand-off register at c + 1,066 + 744 = c + 1,810, the cycle of search n's last group. The Chien stage takes it
there, and search n + 1 starts at c + 1,811, again D after its own load.

A stall only delays codewords, and never loses or reorders them. The rules are:

* D is the earliest start of a Chien search, counted from its key-equation load.
* A Chien search also waits until the previous search has passed its last group.
* The key equation keeps its result in the hand-off register until the Chien stage takes it. While the
  register is full, a newer result waits in the working registers and ``ke_ready`` stays low.
* The key equation loads new syndromes only when it is free.
* The syndrome stage holds its final syndromes, and the erasure locator its Gamma, until the key equation loads
  them, and the syndrome stage takes no further group until then.
* The Chien search stalls whenever the correction stage cannot take its mask, and the correction stage stalls
  when its output register and skid entry are both full.
* Landing claims a slot only when one is free.

When the output stops, the codewords stack up as follows: the search of codeword n stalls, the hand-off
register holds n + 1, the key equation's working registers hold n + 2, the syndrome front holds n + 3, and
codewords n + 4 to n + 7 land. All eight slots are then in use and ``s_axis_tready`` stays low until the output
moves again.

At the sustained rate a slot is held from its claim to the read of word 240, which is about
267 + 1,066 + 745 + 1,025 = 3,103 cycles, so about three slots are in use. The other five let a page of four
codewords land at the full input rate while the previous page decodes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 10 10

   * - Unit
     - Module
     - Function
     - Cells (plan)
     - Cells (synthesized)
   * - Landing
     - ``bchd_ingest``
     - Input stream, 32-to-34 packing, flag count, erasure positions, framing checks
     - part of 9,000
     - 3,199
   * - Slot buffer
     - ``bchd_slot_buffer``
     - Eight slot SRAMs, their port muxes, slot pointers and counts
     - part of 9,000
     - 377
   * - Syndrome bank
     - ``bchd_syndrome``
     - 34-to-LANES unpacking, 48 syndrome registers
     - 5,000
     - 5,756
   * - Erasure locator
     - ``bchd_erasure_locator``
     - Index-to-locator conversion, Gamma expansion with 16 GF(2^14) multipliers
     - 7,000
     - 8,693
   * - Key equation
     - ``bchd_key_equation``
     - Modified syndromes, erasure-initialized Berlekamp-Massey, evaluator, Forney values, checks
     - 10,000
     - 20,257
   * - Chien search
     - ``bchd_chien``
     - LANES lanes over 32 coefficients, root count, flip mask, status
     - 17,000
     - 14,499
   * - Correction and output
     - ``bchd_correct``
     - Slot read, XOR, 34-to-32 packing, output stream
     - part of 9,000
     - 1,588
   * - Registers
     - ``bchd_regs``
     - AXI4-Lite slave, control, status, counters, interrupt, event crossing
     - part of 9,000
     - 1,182
   * - Total
     - ``bchd``
     -
     - 48,000
     - 56,552

The common modules are counted in the units that use them: ``bchd_gf_mul`` (a variable-by-variable GF(2^14)
multiplier), ``bchd_clock_gate`` (the kit's ICGx1 cell), the SRAM wrappers ``bchd_sram_256x34`` and
``bchd_sram_64x28``, and the package ``bchd_pkg`` with the code constants and field functions. Every SRAM and clock
gate sits behind a wrapper. The total also holds 1,001 cells at the top level and in the erasure-list wrapper,
mostly port buffers and the 64x28 port mux.

The synthesis at LANES = 8 in run 2 of the run table came to 56,552 cells, above the plan's 48,000 because
the key equation holds about 4,200 flops in its input bank, rings and hand-off register, twice the plan's estimate.
A wider Chien search only moves the count further from 48,000 (about 3,100 more cells in the search and 500 in the
syndrome bank at LANES = 10, from the unit runs), so LANES stays at 8.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 18 8 54

   * - Wrapper
     - Macro
     - Count
     - Holds
   * - ``bchd_sram_256x34``
     - ``fakeram7_256x34``
     - 8
     - One codeword a slot, in words 0 to 250 (``u_slot_buffer.g_slot[s].u_sram.u_macro``, s = 0 to 7)
   * - ``bchd_sram_64x28``
     - ``fakeram7_64x28``
     - 1
     - The erasure lists of all eight slots (``u_erasure_list.u_macro``)

A slot word holds 34 stream bits, and bit b of word w is stream bit 34w + b. A codeword needs
ceil(8,528 / 34) = 251 words, and the last one, word 250, holds 8,528 - 250 x 34 = 28 valid bits. Five of the
256 words stay unused. The stream side works in 32-bit beats instead: ceil(8,528 / 32) = 267 input beats, the
last with 8,528 - 266 x 32 = 16 bits, and 8,192 / 32 = 256 output beats.

The erasure list of slot s is words 8s to 8s + 7 of the 64x28. Word 8s + m holds entry 2m in bits 13:0 and entry
2m + 1 in bits 27:14. An entry is the stream index s (0 to 8,527, which fits in 14 bits) of an erasure, in stream
order. Sixteen entries at two a word make eight words a slot, and eight slots fill the 64 words exactly.

Both macros are single-port. A slot belongs to one stage at a time (landing writes it, then the syndrome bank and
later the correction stage read it), so no slot macro ever has two users in a cycle, and its port mux is a plain
select. The erasure list is written by landing and read by the erasure locator, always for different slots. When
both want it in one cycle, the locator's read goes first and landing holds its write, dropping
``s_axis_tready`` if it must.

The wrappers tie the macro's ``ce_in`` to ``enable & ~scan_en & (write | ~test_mode)``. The memories are off
through scan shift and keep their contents, and in test mode no read reaches them while every write that landing
makes does (section Modes and scan). From release 3.0 each wrapper also gates the macro's clock with its
``enable`` (and ``scan_en`` on the gate's test enable), so a macro is clocked only in the cycles in which it is
accessed. Read data appears the cycle after an enabled read and is used in that cycle only. The kit's 256x34
model ORs a write into the old data, and its 64x28 is an empty stub, so the simulations use our own models
(``sim/``). In them a write stores its data, every enabled access returns the old word, and the output holds
while the macro is disabled.

The macros' Liberty views are typical only, so timing through them carries a 10% derate at every corner, and
every figure that rests on them is an estimate. For example, the 256x34 gives read data 218 ps after the clock,
240 ps with the derate, which leaves about 1,176 - 240 - 35 = 901 ps for the slot mux, the XOR and the setup of
the correction register. The macro inputs need 50 ps of hold, which the hold buffers at the channel mouths
provide (section Floorplan).

Key-equation schedule
---------------------

The key-equation unit shares 16 GF(2^14) multipliers among its phases. During the iterations they work as eight
pairs on two rings of 80 entries. One ring holds the 47 Delta coefficients that are still needed and the 33
coefficients of Lambda, the other Theta and B in the same places. A ring turns by eight entries a cycle, so one
pass over it takes 10 cycles. In the Horner phases the 16 multipliers work on 16 syndromes at a time, so one
Horner step over the 48 syndromes takes 3 cycles. Every phase has a fixed length, read from the unit's state
machine:

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Phase
     - Work
     - Cycles
   * - Load
     - ``ke_load``, the input bank and Gamma are captured
     - 1
   * - Clear
     - One ring pass clearing the Delta half and the Lambda entries above Gamma_16
     - 10
   * - Modify
     - T = S Gamma mod x^48 by Horner over Gamma_16 to Gamma_0
     - 17 x 3 = 51
   * - Seed
     - One pass copying T to Theta and Gamma to B, taking the first discrepancy
     - 10
   * - Iterate
     - 48 passes for r = 0 to 47, of which the first f only shift Delta and Theta
     - 48 x 10 = 480
   * - Prepare
     - Psi_32 to the broadcast register
     - 1
   * - Evaluate
     - Omega = S Psi mod x^48 by Horner over Psi_32 to Psi_0, deg(Psi) found on the way
     - 33 x 3 = 99
   * - Derivative
     - Psi'(y) at all 16 erasure points by Horner over Psi_31 to Psi_1
     - 31
   * - Swap
     - The derivatives move aside, Omega starts out of the chain
     - 2
   * - Value
     - Omega(y) at all 16 erasure points by Horner over Omega_47 to Omega_0
     - 48
   * - Scale
     - One pass multiplying Psi_k by alpha^(-k (8527 + P)) for the first Chien group
     - 10
   * - Done
     - The checks and Psi go into the hand-off register
     - 1
   * - Total
     - ``handoff_valid`` rises this many cycles after the ``ke_load`` cycle
     - 744

The phases add up to 1 + 10 + 51 + 10 + 480 + 1 + 99 + 31 + 2 + 48 + 10 + 1 = 744, which is ``KE_CYCLES`` in
``bchd_pkg``. The Chien stage takes the hand-off in the cycle ``handoff_valid`` rises and searches its first
group in the next (``CHIEN_START_CYCLES`` = 1). So D = ``KE_CYCLES`` + ``CHIEN_START_CYCLES`` = 744 + 1 = 745
cycles, which is 321 cycles inside the 1,066 of a codeword. ``CONFIG`` reports this value.

The schedule does not depend on f or e. The first f passes of the iteration phase only shift Delta and Theta
down to T_f, and the Forney phases always work on 16 points, of which those beyond f are ignored. So every f from
0 to 16 takes the same 744 cycles, and the worst case is the schedule itself. The unit is free again 744 cycles
after a load, before the next load can come G cycles later, at any LANES (G is 853 at LANES = 10). D does not
change with LANES either, since only the scale constants do.

LANES
-----

LANES is the top's sizing parameter, 8 by default and 8 to 10 accepted. The syndrome bank and the Chien search
grow with it, and a codeword takes G = ceil(8,528 / LANES) cycles in each of them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - LANES
     - G (groups and cycles a codeword)
     - P (padding bits)
   * - 8
     - 1,066
     - 0
   * - 9
     - 948
     - 948 x 9 - 8,528 = 4
   * - 10
     - 853
     - 853 x 10 - 8,528 = 2

Group g holds virtual bits LANES g to LANES g + LANES - 1, where virtual bit v is stream bit v - P and the first
P virtual bits are zeros. The padding goes at the front of the codeword, never at the back. Leading zeros are
coefficients of powers above x^8527, so they leave r(x) and every syndrome unchanged, while a trailing zero would
multiply r(x) by x and shift every syndrome. For example, at LANES = 9 group 0 holds four zeros and stream bits
0 to 4, and group 947 ends with stream bit 8,527.

The Chien search still tests the padded lanes, at positions 8,528 to 8,527 + P, but leaves them out of the root
count and the mask. A root at a position that does not exist must fail the root check, or a failed decode would
look corrected.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - func
     - shift
   * - ``clk``
     - 1,176 ps (850 MHz)
     - 10,000 ps (100 MHz)
   * - ``s_axil_aclk``
     - 2,352 ps (425 MHz), ``clk`` divided by two
     - 10,000 ps (100 MHz)

The controller derives ``s_axil_aclk`` from ``clk`` by division, with the rising edges aligned at the block's
pins. The two clocks are therefore synchronous, there is no asynchronous crossing, and every path between them is
timed. The register clock's tree is built to the core tree's insertion delay. A path from one clock to the other
gets one core period for setup, because the closest pair of launch and capture edges is one core cycle apart, and
it is checked for hold at the aligned edges.

Only a few signals cross:

* ``codeword_done`` goes from the correction stage to the registers. It is a one-cycle core pulse, at most one
  every 256 cycles, because a codeword has 256 output beats. A core pulse can fall between two register-clock
  edges, so ``bchd_regs`` stretches it to two core cycles. Two consecutive core cycles always contain exactly one
  register edge, so each codeword is counted exactly once.
* ``codeword_status`` goes with it and is held stable until the next ``codeword_done``.
* ``slots_used`` is read as a level by the ``STATUS`` register.
* ``CTRL.ERASURE_EN`` goes from the registers to landing as a level. Landing registers it every core cycle and
  samples it at the first beat of each codeword.

The clock pins reach the block on separate branches of the controller's tree, so there is skew between them,
and a hold check at the aligned edges can fail by that much. We budget at most 20 ps of skew between the ``clk``
and ``s_axil_aclk`` pins at every corner. The functional and shift constraints add it to the setup and hold
uncertainty of the paths between the two clocks only (35 + 20 = 55 ps for setup, 8 + 20 = 28 ps for hold), and
the block is signed off with it. Paths inside one clock are not charged, because both ends see the same pin.
The block's timing model cannot show these internal paths to the controller, so the integration notes state
the 20 ps limit as a requirement on the controller, which must check it in its own timing.

Resets
------

Both resets are synchronous and active low, ``rst_n`` on ``clk`` and ``s_axil_aresetn`` on ``s_axil_aclk``, so
the clocks must run while a reset is asserted. Control flops have a reset, except the three core-clock flops that
carry a codeword's event to the register clock (``codeword_done`` and the two of the pulse stretcher in
``bchd_regs``). These go without, so that a core reset loses no event, and they hold 0 from the fourth ``clk``
edge after ``rst_n`` is first sampled low. Datapath flops that need none go without a reset too, to save area.
Each reset works alone, and no port accepts a transfer while the logic behind it is in reset. A core reset drops
every codeword in flight and frees every slot, while the registers keep their values. A register reset returns
the registers to their defaults and leaves the codewords in flight undisturbed, and events during it are not
counted. The Luoyang-BCHD interface, section Clocks and resets, gives what is seen at the ports.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` at 850 MHz, ``s_axil_aclk`` at 425 MHz
   * - shift
     - 1
     - 1
     - Both at 100 MHz

There are eight scan chains, and a chain holds flops of one clock only. Chain 7 holds the ``s_axil_aclk`` flops,
and chains 0 to 6 share the ``clk`` flops in about equal lengths. Synthesis maps the registers to the kit's DFFHQN
flops. After the floorplan each is swapped for its SDFH twin, and after a first placement the chains are stitched
by location. SDFHx1 has only a QN output, so every flop inverts the data that passes along its chain, and the scan
shift simulation expects that inversion. The RTL leaves ``scan_out`` at 0 and ``scan_in`` unread, because the
chains are stitched after synthesis.

The RTL gates the clocks of four wide banks that hold their value most of the time or during stalls: the key
equation's input bank and hand-off register and the Chien search's context and coefficient banks. From release
3.0 it also gates each SRAM's clock by the SRAM's access enable (section Release 3.0: power recovery). Every
gate is a ``bchd_clock_gate`` with ``scan_en`` on its test enable, so in shift every gated flop and every macro
gets its clock. ``scan_en`` also holds the SRAM enables low, so the macros stay off while the chains shift and
keep their contents.

With ``test_mode`` at 1 no SRAM is read, so a codeword decoded then reads no slot, but writes reach the macros
whatever ``test_mode`` is at the access. Landing registers ``test_mode`` with each beat, and the value taken with
a codeword's first beat (beat 0) decides whether the codeword is stored. With 1 there, none of its slot words or
erasure-list entries is written, however late landing writes them, and with 0 all are. A change of
``test_mode`` in the middle of a codeword therefore has no effect on it. The functional constraints hold only
``scan_en`` at 0 by case analysis and time ``test_mode`` with the 470 ps budget of its row in section Port
budgets, because the cycle of a change decides the outcome. The shift constraints hold both at 1.

Port budgets
------------

Each port's external delay is the specification's budget, counted from the mean clock arrival at the block's
registers, so the clock tree's insertion delay does not consume it. What is left inside the block is the period
less the external delay and the setup uncertainty of 35 ps. Hold is checked with zero external delay and 8 ps of
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 30

   * - Ports
     - Clock
     - External delay
     - Left inside the block
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tlast`` (in), ``s_axis_tready`` (out)
     - ``clk``
     - 470 ps
     - 1,176 - 470 - 35 = 671 ps
   * - ``m_axis_*`` (out), ``m_axis_tready`` (in)
     - ``clk``
     - 645 ps
     - 1,176 - 645 - 35 = 496 ps
   * - ``s_axil_*`` (``s_axil_aresetn`` included), ``irq``
     - ``s_axil_aclk``
     - 1,060 ps
     - 2,352 - 1,060 - 35 = 1,257 ps
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]`` in func
     - ``clk``
     - 40%, 470 ps
     - 1,176 - 470 - 35 = 671 ps
   * - ``scan_in[7]``, ``scan_out[7]`` in func
     - ``s_axil_aclk``
     - 40%, 941 ps
     - 2,352 - 941 - 35 = 1,376 ps
   * - Every port in shift
     - both
     - 30%, 3,000 ps
     - 10,000 - 3,000 - 35 = 6,965 ps

To fit these budgets, ``s_axis_tready`` and every ``m_axis_*`` output come straight from a flop, and
``m_axis_tready`` and the ``s_axis_*`` inputs feed only a shallow level of logic before a flop.
Every port is driven by BUFx4_ASAP7_75t_R and loaded with 10 fF. Setup is signed off at SS (0.63 V, 100 C) and
hold at SS and FF.

Floorplan
---------

The outline follows from the first synthesis. The utilization at the floorplan, cell area with scan plus macro
area over core area, is 56%, and the core is 1.5 times as wide as it is tall:

::

   core area   A = (cell area with scan + macro area) / 0.56
   core height h = sqrt(A / 1.5), rounded to whole rows of 0.27 um
   core width  w = 1.5 h, rounded to whole sites of 0.054 um

The macro area is 8 x 8.93 x 42.0 + 14.63 x 6.0 = 3,000.5 + 87.8 = 3,088 um2. Our estimate of 7,000 um2 of
cells gives A = 10,088 / 0.56 = 18,015 um2, so h = 110 um and w = 164 um. A margin of four rows (1.08 um)
around the core holds the pins. The synthesis of run 2 in the run table gave 7,541 um2 of cells with scan, so
A = (7,541 + 3,088) / 0.56 = 18,980 um2. The floorplan rounds this to a core of 168.91 x 112.59 um
(19,018 um2, 55.9% utilization) in a die of 171.07 x 114.75 um (19,630 um2).

.. code-block:: text

                       north: registers, irq, clocks, resets
        +------------------------------------------------------------+
        | erasure locator   |  syndrome bank   |   Chien search       |
   west | key equation      |  registers       |   (LANES lanes)      | east
    in  |                   |                  |                      | out
        | landing  [64x28]  | [ 8 x 256x34 slot bank, south edge ]    | correction,
        +------------------------------------------------------------+ output

The regions follow the data flow. The west column holds the landing unit by the input pins, the 64x28 erasure list,
and the erasure locator and key equation that read it (17,000 cells for those two, plus landing). The syndrome bank
and the registers take the middle, above the slot bank. The Chien search, the largest and most congested unit,
takes the east next to the correction stage, so that its 32 coefficients fan out to the lanes over a short
distance. Each region is sized from its unit's cell count, so that every region has about the same density. Outside
the bank with its channels (87.44 x 42 = 3,672 um2) and the 64x28 (88 um2), the estimate puts 7,000 um2 of cells on
18,015 - 3,672 - 88 = 14,255 um2, a density of about 49%. The Chien search, at 17,000 of the 48,000 cells,
therefore gets about 35% of that area, near 5,000 um2. Putting the locator and key equation in the middle as well
would pack it to about 77% while the west stood near 20%.

The slot bank is a row along the south core edge, centred under the syndrome bank and the correction stage that
read it. The 256x34 macro is 8.93 um wide and 42.0 um tall, with its pins on the west edge on M4. The eight macros
stand as four pairs, each a mirrored macro (MY, also written FN) and an unmirrored one (R0, N) whose pin edges
face a common channel of 4 um. The pairs stand back to back, so the bank is 4 x (2 x 8.93 + 4) = 87.44 um wide
and 42 um tall. Each macro is then lifted by up to one M4 pitch (48 nm, 24 nm in practice) onto the M4 track grid,
because its 24 nm pins are otherwise off-track and the router cannot reach them. Routing leaves each channel upward
over the macros on M5 to M7. The 64x28 (14.63 x 6.0 um) sits in
the south-west corner, mirrored so that its pins face east into the landing logic.

Every gap narrower than 14 um beside a macro, to another macro or to the core edge, gets a placement blockage,
because rows there get no tap cells and cells there would block the macro pins. The 4 um channels are such gaps.
The mouth of each channel, 6 um deep above the bank, has a soft blockage, which keeps logic out in global
placement but lets repair place the hold buffers that the SRAM inputs need.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - West
     - ``s_axis_*``, ``scan_in[7:0]``, ``scan_en``, ``test_mode`` (M4)
   * - East
     - ``m_axis_*``, ``scan_out[7:0]`` (M4)
   * - North
     - ``s_axil_*``, ``irq``, ``rst_n``, ``s_axil_aresetn`` (M5), with ``clk`` at the middle of the edge and
       ``s_axil_aclk`` within 8 um of it
   * - South
     - none (slot bank)

Signals use M1 to M7. Global routing may use all seven, but the detailed router draws no wire on M1, because
a short piece of M1 over a cell pin can break the kit's rule that a V0 cut be exactly as wide as its M1
(V0.M1.AUX.3, found by a further DRC draw on run 12). Holding global routing to M2 as well (run 13) crowded
the routes along the slot bank into detours of over 300 um, and 24 pins broke the slew limit. The power grid has M1 and M2 rails, M8 and M9 straps over the whole core, and via stacks
between them, with the block's supply pins on M9. The macros' M4 supply stripes run horizontally like M8, so only
the M9 straps cross them. The M9 pitch over the bank must stay below the macro width of 8.93 um, so that every
macro gets via stacks. We use straps 1.2 um wide, alternating VDD and VSS every 3.0 um, so each supply repeats at
a 6.0 um pitch. Any 8.93 um span then holds a whole strap of each supply, because 6.0 + 1.2 = 7.2 um < 8.93 um,
with about half a micron to spare at each macro edge.

The 1.1 um strip between the east pair of the slot bank and the die's south edge carries that pair's read
outputs toward the correction stage. In the first run of release 2.0 it held the detailed router at three knots
for over 30 passes, so global routing gets only half its room there (M2 to M7, up to 1.2 um above the macros'
lower edge), and those nets cross the macros on M6 and M7 instead. The same cut under the whole bank sent the
few nets from the landing unit to the correction stage round the east edge of the die. After detailed routing,
a last stage repairs slew, setup and hold on extracted parasitics and routes what it changed, because a net
that the router lays round a crowded corner can break the slew limit where no estimate before routing sees it.

Release 2.0: outline and pins of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is built again from the RTL, with the refresh threshold change of release 1.2 folded in (RTL freeze
below), and the controller top must take its abstract unchanged. The outline, pins and ports are therefore
release 1.2's, which are release 1.1's:

* The core is fixed at 417 rows by 3,128 sites (168.91 x 112.59 um) in a die of 171.07 x 114.75 um, the outline
  that the formula above gave release 1.1. The formula is no longer applied, because the new RTL and the spare
  cells change the area it starts from. The fold-in adds about 13 um2 of cells, so the utilization at the
  floorplan, without spares, stays at 56% within a point (the floorplan check gives the figure with and without
  the spare cells).
* The pins are placed from a list of release 1.2's pins (``flow/pins.tcl``: name, layer, centre and shape of
  each), which ``scripts/release_pins.py`` writes from release 1.2's layout. The pin placer is not run. It places
  pins by their connections, and the fold-in connects ``s_axil_wdata[5:3]``, which release 1.1's placer parked
  with the other unread pins at the north-west corner; a new placer run would move them and their neighbours.
* Sign-off holds this with a ``[frozen]`` table: the start is release 1.2's routed layout, which make builds from
  release 1.2's commit into ``build/`` and which is never committed, with ``keep = ["ports", "pins",
  "pin_order", "outline"]`` and no exceptions. Before the rebuild serves, make compares its DEF with the sha256
  of release 1.2's signed-off DEF, so that the start is the layout the controller holds and not merely a
  rebuild. The pin list is committed, written once from that same checked DEF, and building release 1.2 needs
  the repository's history.

Macros, keep-outs, unit regions, power grid, scan, clock trees, routing and the sign-off settings stay release
1.1's. A change to any of them needs a reason from a run, written in its record.

Spare cells
~~~~~~~~~~~

The controller's next full-layer base takes metal-only ECOs of this block, so release 2.0 carries spare cells
that such an ECO wires up without new cells. Such an ECO may change every layer from V0 upward and keeps the base
layers, so a spare's pins need no stubs.

*Contents.* A cluster holds what a metal-only fix of this design needs. The refresh threshold ECO of release 1.2
is the model: its cones held 11 flops and 191 gates: 80 inverters or buffers, 98 NAND, NOR, AOI and OAI gates of two
to five inputs (26 of them AOI22 or OAI22), two AO22 and 11 AND, OR and other compound gates, all of the R
flavour except eight. The GF(2^14) sums of the syndrome, key equation and Chien search are XOR trees, so a fix
there needs XOR2; an XNOR2 is an XOR2 and an inverter. ASAP7's library has no MUX2 cell: synthesis builds a mux
from AO22 or AOI22 with an inverter on the select, so the cluster's mux is an AO22x1 beside its inverters. The
clusters use the R flavour, which holds most of the logic that synthesis maps. Each cluster ties its gates and its
flop low through two tie cells, so that no tie drives more than 30 inputs, and carries a tie-high cell with its
output open, so that a NAND2 or an OAI21 can serve as an inverter or a NOR2 without spending a gate as a tie.

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 22 30 10 38

   * - Kind
     - Cell
     - Area um2
     - Use
   * - tie
     - two ``TIELOx1_ASAP7_75t_R``, one ``TIEHIx1_ASAP7_75t_R``
     - 0.1311
     - every input of the gates, the flop's D, SE and SI, a logic high for the ECO
   * - inverter
     - two ``INVx1_ASAP7_75t_R``, one ``INVx2_ASAP7_75t_R``
     - 0.1457
     - inversions, a mux's select, the flop's QN, a larger load
   * - nand2, nor2
     - ``NAND2xp5_ASAP7_75t_R``, ``NOR2xp33_ASAP7_75t_R``
     - 0.1166
     - AND and OR with the inverters
   * - aoi21, oai21
     - ``AOI21xp5_ASAP7_75t_R``, ``OAI21xp5_ASAP7_75t_R``
     - 0.1458
     - the AOI/OAI pair
   * - aoi22, oai22
     - ``AOI22xp5_ASAP7_75t_R``, ``OAI22xp5_ASAP7_75t_R``
     - 0.1750
     - the two-level gates that the refresh ECO used most
   * - xor2
     - ``XOR2xp5_ASAP7_75t_R``
     - 0.1312
     - GF(2^14) sums
   * - mux
     - ``AO22x1_ASAP7_75t_R``
     - 0.1312
     - a two-input mux, with an inverter on the select
   * - buffer
     - ``BUFx4_ASAP7_75t_R``
     - 0.1021
     - a long wire or a larger load
   * - flop
     - ``SDFHx1_ASAP7_75t_R``
     - 0.3645
     - a new register bit, with scan
   * - cluster
     - 16 cells
     - 1.4432
     -

Spares are named ``spare_<cluster>_<kind>``, with the tie nets ``spare_<cluster>_low`` and
``spare_<cluster>_flop_low``. Every check tells them apart by the prefix ``spare_``.

*Grid and keep-outs.* The core is cut into 14 by 9 tiles of 12.065 x 12.51 um, whole tiles from edge to edge,
and each tile gets one cluster at its centre. A tile that holds any cell of ``u_regs``, or 10 or more cells of the
controller, after the last global placement gets four clusters instead, at the centres of its quarters (about a
6 um pitch), because a fix in control and register logic is the likeliest and touches many small gates. A tile
holds about 440 cells, so 10 cells of the controller mean a piece of its logic and not one stray buffer. The
block has no unit called the controller: its pipeline control is the slot buffer's slot pointers, counts and
port muxes (``u_slot_buffer``), which decide which codeword each unit works on, so the controller means
``u_slot_buffer`` here.

The SRAMs keep a halo of 2 um in which no spare cell may stand. A cluster centre must stand 4 um clear of every
macro, which is the halo, half a two-row cluster (1.4 um) and some room for legalization. It must also lie
outside the slot bank with its channels widened by 4 um on each side, outside the 6 um mouths above the
channels, and outside every placement keep-out. A centre that breaks this moves north, away from the bank, one
row at a time for up to 6 um, and is dropped if no legal point is found. The cells of a cluster are laid side by
side at its centre in two rows. The detailed placer legalizes them with the rest, and they are then fixed, so that
later legalizations cannot pull a cluster apart.

*Count and area.* On release 1.2's placement this grid gives the table below. The spare area is measured
against the cell area of the routed layout without spares, 8,623 um2 on release 1.2, and must lie between 1% and
3% of it. The count of a run follows its own global placement, and the spare check gives it.

.. list-table:: Clusters on release 1.2's placement
   :header-rows: 1

   * - Tiles
     - Dense tiles
     - Centres
     - Moved north
     - Dropped
     - Clusters
     - Cells
     - Area
   * - 126
     - 18
     - 180
     - 14
     - 35
     - 145
     - 2,320
     - 209.3 um2, 2.43%

*Clocks.* A spare flop is a leaf of the clock tree from the start, so that a metal-only change never touches
the tree or moves a flop from one tree to the other. In a tile made dense by ``u_regs`` three of the four flops
are on ``s_axil_aclk``, where that unit's registers are, and the one of the south-east quarter is on ``clk``, for
the unit's few core-clock flops. ``u_regs`` wins over the controller in a tile where both reach the rule. The
single cluster of a tile beside a tile made dense by ``u_regs`` has its flop on ``s_axil_aclk`` too, because
repair and legalization still move register cells after the spares are made: in the first run two of them
ended 10.3 um from the nearest ``s_axil_aclk`` flop, in a tile that had no register cell at global placement.
Every other spare flop is on ``clk``, on its ungated root net, and the tree builder balances it with the registers
around it.

*Distances and capacity.* A point of a tile is at most 8.7 um from its centre, and 4.4 um in a dense tile. A
cluster spreads over about 3 um of row, and legalization moves its cells by a micron or two. On release 1.2's
placement the nearest cluster centre was at most 4.2 um from a cell of ``u_regs`` (6.0 um to an
``s_axil_aclk`` flop), 10.8 um from a cell of the controller (4.4 um for 90% of them) and 11.1 um from a cell of
the key equation (6.6 um for 90%). The bars, for the nearest spare of each kind (inverter, nand2, nor2, aoi21,
oai21, aoi22, oai22, xor2, mux, buffer, flop), are:

* every cell of ``u_regs`` within 8 um of each kind, within 10 um of an ``s_axil_aclk`` flop and within 16 um of
  a ``clk`` flop (the bar of the other units, since the unit holds only a few core-clock flops and the tiles
  beside it carry ``s_axil_aclk`` flops);
* every cell of the controller and of the key equation within 16 um of each kind, and 90% of them within 12 um;
* within 15 um of a cell of ``u_regs``, enough spares for a change the size of release 1.2's refresh ECO, with
  every gate of three or more inputs split into two-input gates and twice its flops: 22 ``s_axil_aclk`` flops,
  91 inverters and buffers (its 80, and one for each of its 11 AND and OR gates), 104 NAND2, NOR2, AOI21 and
  OAI21 (its 29 NAND2 and NOR2, 11 AOI21 and OAI21, and two for each of its 32 larger gates), 26 AOI22 and OAI22
  and two muxes. On release 1.2's placement 54 clusters stood there, 33 of their flops on ``s_axil_aclk``.

*Ties, outputs and dont_touch.* Outputs stay open. Spares are created after the last global placement. The chains
are stitched right after, from the flops without the spare prefix, so no spare joins a chain. The gates, the tie
cells and the tie nets are marked dont_touch, so that no repair resizes, buffers or removes them. The flops are
left free, because the tree builder stops on a dont_touch sink; nothing else connects to them, so no repair has a
reason to touch them. Power and IR drop are analysed on the layout with its spares.

*Scan.* A spare flop is in no chain, with SE and SI tied low. A metal-only change that uses one moves SE from the
tie net to the scan-enable net of a chain flop beside it and splices the flop into the chain of its clock (chain 7
for ``s_axil_aclk``, the chain of the nearest ``clk`` flop otherwise) between two consecutive flops, on the same
leaf of the tree where it can: the spare's SI from the earlier flop's QN, the later flop's SI from the spare's QN.
The chain list gets the flop in its place, with one more inversion, and the scan shift simulation runs on the new
list. The new hops are scan paths that the base never timed, so the ECO's sign-off must show their hold at FF in
shift.

*Checks.* The floorplan check reports the flops outside the chains, which must all carry the spare prefix, and
the utilization at the floorplan with and without spares. ``scripts/spares.py`` lists every spare from the
routed DEF (name, kind, cell, clock, location) and holds it to this plan: every spare that placement created is
there with its cell, its inputs on its own cluster's tie nets only, its outputs open and its flop's clock pin on
the planned clock's tree, no other cell carries the prefix, every spare cell stands within 5 um of its cluster's
centre and outside the SRAM halo, the spare area lies between 1% and 3% of the cell area, and the distance and
capacity bars hold. It fails on any miss, and the damages listed in ``tests/cases/`` show it failing. The equivalence
checks compare the RTL with netlists that hold the spares, whose flops have constant inputs and drive nothing;
the record of the first run gives how each check treats them.

Technology set-up
-----------------

The technology set-up is generated at build time from the installed kit's Liberty and LEF views
(``flow/technology/make_setup.py``) and only removes or tightens:

* The don't-use list is the kit's own marks plus ours: plain flops without a scan twin, falling-edge flops and
  scan flops, the flop with asynchronous set and reset, and latches. Each entry has its reason in the script.
* Only the LVT and RVT flavours are loaded, so SLVT stays at 0% of instances, inside the specification's limit of
  25%.
* The layer RC is computed from the kit's extraction rules, for a wire between the layers below and above it
  with a neighbour at minimum spacing on a quarter of its sides and one track free on the others.
* The routing tracks are the kit's, for M1 to M9.

The set-up does not start from the stock flow's platform settings. Those bar every scan flop and clock gate
(SDF* and ICG*), because the stock flow inserts neither. Inherited by a set-up that may only tighten, that list
would leave synthesis and scan insertion no scan flop and no clock gate. Scan uses the kit's SDFH flops and the
clock gates its ICG cells.

Two correlation targets hold the set-up to the sign-off tools. The estimated capacitance must be within 10% of
OpenRCX for 90% of the nets over 20 um, with every layer's mean within 5%. Among the 1,000 worst endpoints, none
that meets its stage margin at placement, clock tree or global route may fail at sign-off, and the median excess
must stay under 30 ps.

The layer values alone miss the first target by far, because a global route prices wire from gcell centres and
cannot know a wire's neighbours. So every stage estimates with the layout tool's forecast of OpenRCX from the
kit's own extraction rules, and keeps the layer values only where the tool has no forecast. The global route
also offers M6 and M7 a quarter less room than they have, because the detailed router lays about a fifth less
wire there than the global route assigns them. The record of runs 7 to 10 gives the attempts and what they
reached (about 82% of the nets within 10%, every layer mean within 3%).

The stage margins follow from the excess (stage slack less sign-off slack) of each stage's 1,000 worst setup
endpoints, measured with the estimates above. An endpoint that meets a margin m fails at sign-off only if its
excess is above m, and the repairs of the later stages raise the sign-off slack of the endpoints that an
earlier stage reported.

* Global route is the last stage that repairs. Its estimate read 6 to 43 ps pessimistic on every one of its
  1,000 worst endpoints in runs 8 and 9, so its margin only has to cover the difference between the layout
  tool's timer and sign-off's on the same parasitics, up to 14 ps on register endpoints: 20 ps.
* Placement does not repair setup, and its clocks are still ideal. Its margin is the excess that 90% of its
  endpoints stayed under in runs 8 and 9 (60 to 65 ps), rounded up to 70 ps.
* The clock-tree stage's margin sets how far the tree stage lifts the endpoints that placement reports. With
  30 ps, the median excess of placement was 9 to 16 ps (runs 8 and 9). With 20 ps it was 47 ps, over the
  target's 30 ps, because fewer of those endpoints were lifted (run 11). So it stays at 30 ps.

.. list-table:: Stage margins
   :header-rows: 1

   * - Stage
     - Estimate
     - Margin
   * - Placement (no setup repair)
     - placement, forecast
     - 70 ps
   * - Clock tree
     - placement, forecast, propagated clocks
     - 30 ps
   * - Global route
     - global route, forecast
     - 20 ps

The final layout is held to these margins in the stage-margin record.

Power and IR drop
-----------------

Static IR drop must be at most 2% of each rail. The analysis takes 1.5 mW for each 256x34 and 0.5 mW for the
64x28 (12.5 mW for the nine macros) and the cells' power from the workload run's activity. The block's share is
0.5% of each rail, and the controller's grid up to the block's M9 pins may drop the other 1.5%.

Release 3.0: power recovery
---------------------------

Release 3.0 is a new base layout on release 2.1's outline, pins and ports, so that the controller top takes it
unchanged, with the specification's goal of at most 36.0 mW on the workload run at TT (``power_mw`` as the
sign-off's power check computes it). Release 2.1 takes 52.37 mW (run 40). This plan was written before any RTL
edit of the release and corrected after its review, which is in the Luoyang-BCHD design review, section Release
3.0 power plan.

Where release 2.1's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are run 40's sign-off of release 2.1 at TT on the workload run, summed by
``scripts/power_breakdown.py`` (``make power-breakdown``) from the sign-off's own instance table, which it holds
to the sign-off's internal, switching and leakage totals. The sign-off adds the specification's fixed macro power
(1.5 mW for each 256x34 and 0.5 mW for the 64x28, 12.5 mW in all) on top of the Liberty power of the instances.
Everything that rests on the macros' typical-only views is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Category
     - mW
     - Of which
   * - Internal
     - 30.44
     - 20.60 in the nine macros, 7.14 in flops
   * - Switching
     - 8.27
     - 5.65 on logic and buffer outputs, 1.92 on clock-tree nets
   * - Leakage
     - 1.17
     - 1.16 in the nine macros (128.9 uW each); the cells leak 8 uW
   * - Fixed macro power of the specification
     - 12.50
     - not changed by any design choice
   * - Total
     - 52.37
     -
   * - Sequential (flops)
     - 7.81
     - 8,426 flops
   * - Combinational
     - 7.69
     - 3.09 in repair buffers, 2.65 in the Chien search's logic
   * - Clock (tree buffers and clock gates)
     - 2.59
     - 375 cells
   * - Macro (Liberty power plus the fixed 12.5)
     - 34.27
     - 21.77 from Liberty, of which 20.59 is the clock pins

By unit, with the flow's own cells apart and without the fixed 12.5 mW:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 14 32

   * - Unit
     - mW
     - Flops
     - Flops' mW
     - Share of cycles in which a flop changes (mean)
   * - Slot bank (eight macros and ports)
     - 19.44
     - 79
     - 0.08
     - 0.0001
   * - Key equation
     - 3.84
     - 4,217
     - 3.13
     - 0.044
   * - Chien search
     - 3.63
     - 928
     - 0.97
     - 0.093
   * - Repair buffers
     - 3.09
     - 0
     -
     -
   * - Clock trees and gates
     - 2.58
     - 0
     -
     -
   * - Erasure list (macro)
     - 2.42
     - 0
     -
     -
   * - Syndrome bank
     - 2.15
     - 768
     - 1.33
     - 0.213
   * - Landing (ingest)
     - 0.91
     - 866
     - 0.88
     - 0.0095
   * - Erasure locator
     - 0.84
     - 867
     - 0.84
     - 0.0005
   * - Correction
     - 0.36
     - 292
     - 0.33
     - 0.039
   * - Registers (``s_axil_aclk``)
     - 0.14
     - 270
     - 0.14
     - 0.0000
   * - Spare cells
     - 0.12
     - 139
     - 0.12
     - 0
   * - Other logic, hold buffers
     - 0.36
     - 0
     -
     -

Each macro pays 2.289 mW of internal power at its clock pin: its Liberty view charges 1.345 pJ on each rising
and each falling clock edge whether or not the macro is enabled, and 2 x 1.345 pJ x 850 MHz = 2.287 mW. The
workload run enables each slot macro in 8.00% of the cycles and the erasure list in 0.88% (the duty of
``ce_in`` in the sign-off's activity). A flop whose output never changes (617 of them, mostly constant
configuration and the spares) costs 0.74 uW, its clock pin and leakage, and that is what a clock gate saves in
each cycle in which it stays shut.

The power check takes every pin's activity from the workload's simulation of the netlist, clock pins included,
so a gated clock pin is charged at its gated rate. Run 40 shows it on the gates already in the design: the
Chien search's context gate passes 1.5 million edges a second against the clock's 1,700 million, and a flop
behind it (``psi_constant[0]``) takes 2.8 nW against 1.03 uW for an idle ungated flop of the same kind (a spare
flop).

The plan
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 36 14 44

   * - Item
     - Change
     - Estimate
     - Decision
   * - P1
     - One clock gate per SRAM, enabled by the macro's access enable
     - -19.10 mW
     - Done in release 3.0
   * - P2
     - Clock gates on registers whose enable is low most of the time
     - -1.2 mW
     - Not in release 3.0: figures and reason below
   * - P3
     - Clock trees
     - -0.12 mW
     - Only what P1 brings: the five memory clock buffers go
   * - P4
     - Leakage: Vt recovery of cells with slack to spare
     - under -0.008 mW
     - Not worth doing: the cells leak 8 uW
   * - P5
     - Fewer repair buffers
     - up to -3.1 mW
     - Not in release 3.0: it is a matter of the flow, not the RTL

With P1 alone the estimate is 52.37 - 19.10 + 0.05 (the nine gates) - 0.12 (the memory clock buffers) =
33.20 mW, 2.8 mW under the goal. The workload run's slot duty of 8.00% includes its fill and drain; at the
steady state's 743 words of 8,528 cycles (8.71%) the estimate is 0.13 mW higher. The layout is placed and routed
anew, so the cells' share can move by some tenths of a milliwatt either way.

P1, the SRAM clock gates. Each wrapper (``bchd_sram_256x34`` and ``bchd_sram_64x28``) instantiates one
``bchd_clock_gate``, the project's clock-gate wrapper around the kit's integrated clock gate, between its clock
input and the macro's ``clk``. Its enable is the wrapper's ``enable``, and ``ce_in`` is driven as section
Memories gives, so that the macro sees exactly the accesses it would see ungated and an open gate changes
nothing. ``test_mode`` stays off the gate, so its edge, which the interface allows in mid-traffic, reaches ``ce_in``
and landing but cannot shorten a clock pulse. Its test enable is ``scan_en``, as for the four
gates already in the design, so the wrappers gain a ``scan_en`` input. The gate's cell is chosen in the RTL: a
parameter of ``bchd_clock_gate`` selects the kit's ICGx8DC for the macro gates and leaves the ICGx1 for the
others, and the flow only moves it to the low-Vt flavour of the clock cells. A gated macro sees a clock edge
only in a cycle in which it is enabled. The saving of each 256x34 is 2.287 mW x (1 - 0.0800) = 2.104 mW, eight
of them 16.83 mW, and of the 64x28 2.287 mW x (1 - 0.0088) = 2.267 mW: 19.10 mW in all. The larger gates cost
about 5 uW each, 0.05 mW for nine.

* Enable timing at SS. The enables reach ``ce_in`` today with at least +186 ps of setup slack at SS (slot 0,
  from the correction stage's skid register). The gate's latch needs 87 to 100 ps of setup at SS for a rising
  enable against the macro's 55 ps (50 with the typical-only derate), and the gate is clocked one memory clock
  buffer earlier than the macro was, about 47 ps at SS, so the enable paths lose some 85 ps and keep about
  +100 ps. One enable path starts at ``rst_n``, through the syndrome bank's read enable. The sign-off times the
  gate's setup and hold from its Liberty arcs, with gated-clock checks on, and ``make macro-clocks`` reports
  the nine enable slacks at SS and FF on the sign-off's parasitics.
* The clock tree. The macros' clock pins are off the core net during tree building today and each macro, or
  pair of macros that face one channel, then gets a memory clock buffer fed from the net that feeds the nearest
  leaf buffer, so that the macros are clocked with the registers round them. In release 3.0 each gate takes that
  buffer's place: the placement step finds each macro's gate by query (the driver of the macro's ``clk`` pin)
  and puts it on the row straight above the pin, which is 0.6 um below the top of the macro's channel edge, in
  the channel's mouth, and fails if legalization leaves it more than 5 um from the pin. ICGx8DC gives about
  48 ps of slew at SS into 30 fF, under the tree's 55 ps aim and the sign-off's 60 ps at TT. Tree building
  leaves the gates' clock pins off the core net, and afterwards each gate's clock pin joins the net that feeds
  the nearest ungated leaf buffer, as the memory clock buffers did. The nine gates' clock pins (5.7 fF each,
  against 2.3 fF for the five buffers' inputs) load those nets after the tree is balanced, so the timing
  repair that follows sees them. No gated net gets a tree of its own, because each has one load.
* Hold and setup at the macros. Release 2.1's worst hold path is +12.4 ps at FF into slot SRAM 0's ``wd_in``.
  The memory clock buffer drove two macro pins, and a gate drives one, so the slot macros' clock arrives some
  9 ps earlier at SS and 6 ps earlier at FF (Liberty, at the kit's tables). Hold into them improves by as much,
  setup into their inputs loses as much, and the read path gains it. The flow's hold repair, with its 12 ps
  margin at CTS and after routing, still sees every macro input, and ``make macro-clocks`` records setup and
  hold into every macro at SS and FF and the insertion delay at each macro's clock pin against the registers
  that feed it.
* Read data on a stopped clock. The correction stage and the syndrome bank use read data in the cycle after an
  enabled read and only then. A shut gate gives the macro no edge, so its output holds, exactly as a disabled
  macro holds it on a running clock today; the behavioural models hold it either way.
* An access in the first cycle after reset. The gate's latch is transparent while the clock is low, so it
  follows the enable in every low phase, reset included, because the clocks run during reset. An access in the
  first cycle after reset finds the latch already holding its enable from the low phase before the edge. Before
  the first low phase after power-up the latch is unknown, and so are the enables, which come from registers
  that reset clears, so no access can be lost that was asked for.
* Scan shift and test mode. In shift ``scan_en`` opens every gate and holds ``ce_in`` low, so the macros are
  clocked with ``ce_in`` low and keep their contents. With ``test_mode`` at 1 and ``scan_en`` at 0 a gate opens
  on an access as in functional operation, and ``ce_in`` rises for writes only. The macros stay out of the
  chains. The sign-off's shift mode times the macros' pins as before.

P2, register gates. The estimate is 0.74 uW a flop for each cycle in which a gate would be shut. The erasure
locator's 867 flops change in 0.05% of cycles (about 0.63 mW for a gate that opens only while it computes),
landing's 866 in under 1% but load one beat in four (0.48 mW), and the register block's 270 run at half rate
(under 0.1 mW). The syndrome bank takes a group every cycle on the sustained workload, so a gate there would
shut only in the run's fill and drain (about 0.05 mW). That is about 1.2 mW in all. The key equation's 4,217
flops are busy in 744 of every 1,066 cycles, and its two wide idle banks already have gates. None of these is
done in release 3.0, because P1 alone meets the goal with 2.8 mW to spare, and each register gate adds a gated
branch of some hundreds of flops to the core tree, which the tree builder balances only coarsely, at the cost
of skew between registers. They stand as the next step, with these figures, if the goal tightens.

P3, clock trees. The trees take 2.58 mW, 1.92 of it switching on 375 clock nets, which is set by the 8,426 flop
clock pins and the wire to them. P1 takes the five memory clock buffers (0.12 mW) out of the tree and puts the
gates where they stood. A smaller tree would need fewer sinks, which is P2.

P4, leakage. Leakage is 1.17 mW, above 1 mW, but 1.16 mW of it is the nine macros' Liberty leakage, which no
cell choice changes. The cells leak 8 uW in all, so a Vt recovery stage could save less than 8 uW, 0.02% of the
block. It is not done, and the figure is given here instead.

P5, repair buffers. 12,703 buffers and inverters from timing repair take 3.09 mW, and 2,041 hold buffers
0.07 mW. Fewer of them needs less repair, which belongs to the flow and its margins rather than to this plan;
the layout of release 3.0 reports their power again.

What is checked. The locked bench runs on the RTL and the netlists, with the workload still at 1,066 cycles a
codeword. A unit bench of each gated wrapper checks read data held across idle cycles, back-to-back accesses on
one slot and on neighbouring slots, a read in the first cycle after reset and test mode, each against an
ungated reference model, and counts the clock edges at the macro against the cycles with its enable high, which
no functional check can see. A top-level bench may not look inside the design, so six hand-made mutants of the
slot wrapper's gate (enable or test enable tied, ``test_mode`` on the gate, the gate bypassed, ``ce_in`` without
``test_mode``) run against the unit bench in ``make gate-mutants``, and each must fail it. The drawn mutants, coverage,
the scan shift simulation, the four-state reset simulation and the equivalence of the final netlist with the
RTL run as before. The layout reports the gates' enable slack, setup and hold into every macro and the clock
insertion at the macro pins, and the power breakdown of the sign-off run lists the nine macro clock pins with
their edge rate.

Verification
------------

The reference model (``model/bchd_model.py``) computes the decoding algorithm above bit for bit, status included.
It checks itself against the true error pattern of every case it makes, including the g(x) / m47(x) pattern and a
root on a padded position, and it writes the vectors for the testbenches.

The unit testbenches in ``tests/unit/`` cover landing with the slot buffer, the syndrome bank, the key equation,
the Chien search with correction, and the registers, each from vectors of the model. The key-equation
testbench also places the Chien stage's take around the cycle in which the next result finds the hand-off
register full.

Random traffic never reaches the length check's second branch, deg(Psi) != L with L inside the limit, so the
model builds two codewords for it (f = 2 with L = 25 and deg(Psi) = 24, and f = 16 with L = 32 and
deg(Psi) = 31). It draws the odd syndromes, solves S_47 so that the top coefficient of Psi cancels in the last
iteration, and then solves over GF(2) for the pattern of parity bits that has those syndromes. The erasures sit
in data bits and are all right. No received word reaches this case without erasures, because for a binary word
the discrepancy at every even syndrome is zero; we checked this on 4,000 syndrome sets but have no proof.

The top-level testbench (``tb/bchd_tb.sv``) is self-checking and written from this specification and the
Luoyang-BCHD interface by someone other than the RTL's author. Its runs:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - workload
     - Sustained random traffic with input always offered and output always ready. Every interval between last
       beats is exactly G cycles, and the run prints ``FIGURE codeword_cycles`` (the mean), which must not
       exceed 1,066. It also gives the activity for power.
   * - review
     - The review's (e, f) cases, sustained
   * - sweep
     - f = 0 to 16, each with e at its largest, sustained
   * - uncorrectable
     - Patterns beyond the code's reach, the g(x) / m47(x) pattern among them, and two codewords whose errata
       locator ends with deg(Psi) below L while L stays within floor((48 + f) / 2)
   * - flags
     - Erasure flags up to and beyond 16, then the same kind of stream with ``CTRL.ERASURE_EN`` at 0
   * - framing
     - Early and missing ``s_axis_tlast``, and a one-beat frame, among good codewords
   * - backpressure
     - Output stopped until all eight slots are full and ``s_axis_tready`` is low, then random ready and gaps
   * - core_reset
     - ``rst_n`` in mid-traffic, and a beat offered in the first cycle after it
   * - register_reset
     - ``s_axil_aresetn`` in mid-traffic, and accesses offered in the first cycle after it
   * - registers
     - Register map, byte strobes, ``IRQ_STATUS`` and ``irq``, counters
   * - collisions
     - The requests that meet, as the Luoyang-BCHD interface lists them
   * - refresh
     - ``REFRESH_THRESHOLD`` and the ``REFRESH`` interrupt: reset value and read-back, threshold 0, every
       corrected count at and below the threshold, uncorrectable and framing-error codewords, erasure overflow,
       W1C, ``irq`` with and without enable, and the meeting cases of the interface
   * - corrected_max
     - Release 2.1's ``CORRECTED_MAX``: new maxima, equal and smaller values, uncorrectable and framing-error
       codewords, ignored writes and bits 31:6. It runs with the refresh test in one bench run, since the
       sign-off allows twelve

Two more benches were written the same way for release 3.0. ``tests/bchd_reset_edges_tb.sv``, an extra bench of
the sign-off's configuration that counts in its coverage and mutant checks, releases the register reset at
nine register-clock offsets around a codeword's event in both clock phases and checks the exact boundary, and
reads ``CORRECTED_MAX`` at the release edge of a core reset and in the first register cycle after it. The unit
bench ``tests/unit/bchd_sram_gate_tb.sv`` checks the gated SRAM wrappers (section Release 3.0: power recovery).

Sign-off runs the testbench on the RTL and the netlists, with coverage and mutants, the equivalence check,
clock-domain crossings, setup and hold in both modes at SS and FF with extracted parasitics and 5% OCV, port
budgets and skew at the port registers, slew, capacitance and fanout, placement, routing, antennas, the power
grid and static IR drop, DRC and LVS. Short scripts of our own cover the rest: a scan shift simulation through
every chain, a short four-state simulation in which no control output is unknown after reset, and each target
that the sign-off command does not measure (the codeword figure and the two correlations). CI runs the quick
sign-off checks, the testbench, coverage and mutants, the flow through placement with an equivalence check of
its netlist, a script that holds the placed design to this floorplan and scan plan (utilization, keep-outs, pin
sides, macro orientation, chains and routing layers) and the spare check on the placed design.

The sign-off limits use the level ``bchd``, the clocks ``clk`` and ``s_axil_aclk``, the modes ``func`` and
``shift``, and the port prefixes above.

RTL freeze
----------

The RTL is frozen at commit ``2add29b``, the fold-in of release 1.2's refresh threshold change below. The first
freeze was at commit ``e60dcd5``, after the first whole sign-off of the routed layout found nothing in the RTL to
change (runs 3 and 4 of the run table). From a freeze on, an RTL change needs a reason from a report, a review
or a failing test, written in its commit, and a change asked for as an ECO leaves the frozen RTL and scripts as
they are, with its own patch and sign-off configuration.

Release 2.0 folds the refresh threshold change of release 1.2 into the RTL, the testbench and the design file
(``design.json``), exactly as release 1.2's patches made it: ``REFRESH_THRESHOLD`` at 0x34 and bit 3 of
``IRQ_STATUS`` and ``IRQ_ENABLE``, with the register map and behaviour of release 1.2 unchanged. The reason is
the change request of release 1.2, now in the base. The reference model holds no register state and is
unchanged. The testbench keeps every refresh, register, collision and reset case of release 1.2 (the refresh run
of the table above). Coverage and mutants run on the new RTL under the sign-off configuration of ``bchd``, in CI
from the freeze on. When make builds release 1.2's layout from its commit, it also applies release 1.2's patches
to that commit's files and compares the result with the head's RTL, testbench and design file, file by file.
Release 1.2's patches, its ECO configuration and its edit script leave the head and stay at release 1.2's commit.
The general ECO round stays, for the next change.

Release 2.1 adds ``CORRECTED_MAX`` at 0x38 as a metal-only ECO on release 2.0's final layout, and leaves the
frozen RTL, testbench and layout scripts of release 2.0 as they are. The register holds the largest ``corrected``
field sent since the last register reset or ``COUNTER_CLEAR`` and is updated by the counters' event, as the
interface document gives it. Its RTL, testbench and design file changes are patches in ``eco/corrected_max/``,
which make applies to a copy. The change is built from spare cells by wiring alone, on the plan in the
CORRECTED_MAX metal-only ECO document, and ``signoff/bchd_corrected_max.toml`` signs it off against release
2.0's layout with every cell, place, fill and clock tree kept and layers V4 to M9 held. The testbench gains the
``corrected_max`` test and cases in ``collisions``, ``register_reset``, ``core_reset`` and ``registers``. Twenty
hand-made mutants of the new logic run in ``make signoff`` beside the refresh mutants. A twenty-first, ``>=`` in
place of ``>`` in the comparison, is left out because it is equivalent: on an equal value it writes back the value
already held.

Release 3.0 folds ``CORRECTED_MAX`` into the RTL and the design file exactly as release 2.1's patches made it,
together with the bench and vectors of release 2.1, which the specification's limits now lock. The reason is the
change request of release 2.1, now in the base. When make builds release 2.1's layout from its commit, it also
applies release 2.1's testbench patch to that commit's bench and compares the result, and that commit's vectors,
with the head's bench and vectors, file by file. The ECO's patches, gate list, assignment, sign-off configuration
and make rules leave the head and stay at release 2.1's commit; its twenty hand-made mutants run on the base RTL
(``make corrected-max-mutants``) beside the refresh mutants.

Release 3.0 froze the RTL again at commit ``f12d8d4``, which gates each SRAM's clock by its access enable
(section Release 3.0: power recovery), after run 44 in the run table: the locked bench passes on the RTL and the
netlists with 1,066 cycles a codeword, coverage is 100% of lines and branches, the drawn mutants meet their
bars, and the final netlist is equivalent to the RTL. The unit bench of the gated wrappers, the reset-edge
bench and the hand-made mutants of the gate came after it and changed no RTL.

Release 4.0 freezes the RTL for both levels at commit ``2a96d57``, which takes the top's default LANES from the
define ``BCHD_LANES`` (design review row D1). It is the only RTL change of the release: the derivative's first
placement needed no timing fix in the RTL, and its first routed layout met the power goal without the register
clock gates (section Release 4.0: the ten-lane derivative bchd_lanes10). ``bchd``'s synthesized netlist is
byte for byte release 3.0's, and its final netlist is proved equal to the changed RTL. At ten lanes the locked
bench passes on the RTL and the netlists with 853 cycles a codeword, coverage is 100% of lines and branches, and
the drawn mutants meet their bars (run 49). The derivative's outline joins its sign-off configuration at this
freeze as a goal of at most 20,281.4 um2 on ``die_area_um2``.

Release 4.0: the ten-lane derivative bchd_lanes10
-------------------------------------------------

The controller's faster part takes a channel of 1,000 MT/s, and for it we build the same block at LANES = 10 as a
second level, ``bchd_lanes10``. It decodes a codeword in G = ceil(8,528 / 10) = 853 cycles of the same 850 MHz
clock. That is 10 codeword bits a cycle, about 1.06 GB/s (1.02 GB/s of data), so the derivative stands 6% above
its channel as ``bchd`` stands 6% above 800 MT/s.

The sizing parameter alone sets the derivative. The top's default LANES comes from the define ``BCHD_LANES``,
which the derivative's design description (``design_lanes10.json``, beside ``design.json``) and its synthesis
settings set to 10. Without the define LANES stays 8, so ``bchd``'s netlist stays equal to the RTL and its
``CONFIG`` still reads 0x0002E908, while the derivative reads 0x0002E90A (LANES = 10 in bits 7:0 and D = 745 in
bits 18:8). We need the define because the testbench may not override a parameter. The RTL files, ports, clocks,
modes, port budgets, macros, reset behaviour and testbench are those of ``bchd``, and the bench reads LANES from
``CONFIG``. The derivative's limits use the level ``bchd_lanes10`` with ``bchd``'s clock, mode and port names, and
``FIGURE codeword_cycles`` must not exceed 853. ``bchd`` stays as released.

Size
~~~~

The first synthesis of the derivative ran the same synthesis script and settings as ``bchd``, at SS. Cell area
counts every flop as its scan twin, and the macros add 3,088.3 um2 at both levels.

.. table:: First synthesis by unit

   ======================  ==========  ==========  ==========  ==========  ==========  ==========
   Unit                    ``bchd``                            ``bchd_lanes10``
   ----------------------  ----------------------------------  ----------------------------------
   \                       Cells       Flops       um2         Cells       Flops       um2
   ======================  ==========  ==========  ==========  ==========  ==========  ==========
   ``u_ingest``                 3,150         866       505.6       3,170         866       506.4
   ``u_slot_buffer``              402          79        59.5         393          79        59.7
   ``u_erasure_list``              28           0         2.2          27           0         2.1
   ``u_syndrome``               5,690         768       781.3       6,118         772       820.5
   ``u_erasure_locator``        8,632         867     1,070.8       8,609         867     1,070.3
   ``u_key_equation``          20,187       4,217     2,924.3      20,300       4,217     2,931.8
   ``u_chien``                 14,545         928     1,764.7      17,152         962     2,062.7
   ``u_correct``                1,564         292       217.2       1,601         292       221.0
   ``u_regs``                   1,258         276       175.2       1,271         276       175.8
   Top level                      971           0        46.2         997           0        48.4
   Total                       56,427       8,293     7,547.0      59,638       8,331     7,898.7
   ======================  ==========  ==========  ==========  ==========  ==========  ==========

The Chien search grew by 2,607 cells (18%) and the syndrome bank by 428 (7.5%), against the estimates of about
3,100 and 500 in section Units. No other unit moved by more than 113 cells. The derivative has 3,211 cells (5.7%)
and 38 flops more than ``bchd``, 34 of the flops in the Chien search. The synthesis estimate met the 1,176 ps
clock with 12 ps to spare (``bchd`` 10 ps), on a latest path from ``u_chien/coefficient[21][6]`` to
``u_chien/sum_value[5][13]``.

The locked limits set ``cells`` to 107,000, twice the planned 53,500, which is the 48,000 of section Units with
the Chien search and syndrome bank scaled to ten lanes (17,000 x 1.25 and 5,000 x 1.25). Sign-off allows 1.5 times
the setting, 160,500 cells, and the synthesized count of 59,638 is 56% of the setting.

Outline
~~~~~~~

The outline comes from the same formula as ``bchd``'s in section Floorplan, which turns ``bchd``'s 7,547.0 um2 into
its 417 rows by 3,128 sites:

::

   A = (7,898.7 + 3,088.3) / 0.56 = 19,619.6 um2
   h = sqrt(19,619.6 / 1.5) = 114.37 um, rounded to 424 rows of 0.27 um = 114.48 um
   w = 1.5 x 114.48 = 171.72 um = 3,180 sites of 0.054 um
   core = 171.72 x 114.48 um = 19,658.5 um2, utilization 10,987.0 / 19,658.5 = 55.89%
   die  = (171.72 + 2 x 1.08) x (114.48 + 2 x 1.08) = 173.88 x 116.64 um = 20,281.4 um2

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Level
     - Core
     - Die
   * - ``bchd``
     - 168.912 x 112.59 um, 19,017.8 um2
     - 171.072 x 114.75 um, 19,630.5 um2
   * - ``bchd_lanes10``
     - 171.72 x 114.48 um, 19,658.5 um2
     - 173.88 x 116.64 um, 20,281.4 um2

The derivative is 3.4% larger in core area although its cells grow by 4.7%, because the macros do not grow. At
the derivative's RTL freeze this outline goes into its sign-off configuration as a goal of at most 20,281.4 um2
on ``die_area_um2``.

The floorplan keeps ``bchd``'s three columns and sizes them as for ``bchd``, from the units' cell area with scan
at the region density of 0.62. The east column spans the full core height. The west region first fills the strip
beside the slot bank (less the 64x28) and then reaches over the bank, above its 6 um mouths. With the areas of
the first synthesis this reproduces the edges that ``bchd``'s floorplan printed (84.6 and 144.7 um) and gives the
derivative's below, measured from the die's west edge.

.. list-table:: Unit columns
   :header-rows: 1
   :widths: 20 40 40

   * - Column
     - ``bchd``
     - ``bchd_lanes10``
   * - East (``u_chien``)
     - 1,764.7 / 0.62 / 112.59 = 25.28 um wide, from 144.7 um
     - 2,062.7 / 0.62 / 114.48 = 29.06 um wide, from 143.7 um
   * - West (``u_ingest``, ``u_erasure_locator``, ``u_key_equation``)
     - 7,259.2 um2 needed, 4,496.4 beside the bank, 2,762.8 over it on 64.59 um, to 84.6 um
     - 7,271.8 um2 needed, 4,734.1 beside the bank, 2,537.7 over it on 66.48 um, to 81.4 um
   * - Middle (``u_syndrome``, ``u_regs``)
     - 84.6 to 144.7 um
     - 81.4 to 143.7 um

The east column is 15% wider for the Chien search's 17% more area, since the core is also 1.7% taller. The west
column ends 3.2 um further west because the wider bank strip holds more of its area. The floorplan prints the
edges of the netlist it reads, which may differ from these by a site or two.

The slot bank is the same four mirrored pairs, 87.44 um wide, centred on the south core edge under the units that
read it, from 43.20 to 130.64 um (41.80 to 129.24 um in ``bchd``). The 64x28 stays in the south-west corner, and the
keep-outs and channel mouths are placed as for ``bchd``.

Pins and power grid
~~~~~~~~~~~~~~~~~~~

The pins stand on the same sides in the same order as ``bchd``'s, which are those of release 3.0's final layout:
77 on the west edge and 59 on the east on M4, and 103 on the north edge on M5. Each pin moves along its edge in
proportion to the edge's new length (173.88 / 171.072 on the north edge, 116.64 / 114.75 on the west and east
edges) and is snapped to the nearest track of its layer, at a pitch of 48 nm on both layers. Every edge grows,
so pins on neighbouring tracks stay on different tracks and in the same order. ``clk`` moves from 85.548 to
86.940 um, the middle of the new north edge. Scaled the same way, ``s_axil_aclk`` would stand 8.112 um from
``clk``, beyond the 8 um of section Floorplan, so it keeps its offset of 7.968 um and stands at 94.908 um, on a
track. No pin stands between the two.

The derivative's ``[frozen]`` table starts from release 3.0's final DEF and keeps only ``ports`` and
``pin_order``, because the controller routes to the faster part in the same order as to ``bchd``. It does not keep
the pins or the outline, because the derivative's larger outline cannot match ``bchd``'s (Luoyang-BCHD design
review, row D4).

The macros are unchanged, so the power grid keeps ``bchd``'s M9 straps of 1.2 um, VDD and VSS alternating every
3.0 um, with each supply at a 6.0 um pitch. Any 8.93 um span across a macro holds a whole strap of each supply,
because 6.0 + 1.2 = 7.2 um < 8.93 um. That holds for any phase of the straps, so the bank's new position does
not matter. Release 3.0 dropped 0.38% on VDD and 0.43% on VSS. The derivative's cell power is 3 to 15% higher on a
logic area 4% larger, so its drop should come to about 0.39 to 0.44% on VDD and 0.45 to 0.50% on VSS. The
block is held to its share of 0.5% a rail, and the controller's grid is given the other 1.5%, as beside ``bchd``
(section Power and IR drop).

The M9 straps keep ``bchd``'s offset from the core's west edge, so in R0 the supply pins lie at the same
distances from the origin (VSS at 2.58 + 6k um, VDD at 5.58 + 6k um, 29 VSS straps against 28). Mirrored
(MY) the phase follows the die width, and the pins lie at 3.30 + 6k um (VSS) and 0.30 + 6k um (VDD) from the
copy's origin, against 3.492 + 6k um for ``bchd``'s VDD. A top grid must therefore place its straps over a
mirrored copy of the derivative by these figures, not by ``bchd``'s.

Schedule at 853 cycles
~~~~~~~~~~~~~~~~~~~~~~

For every codeword it holds, a slot macro is written 251 times by landing and read 251 times by the syndrome bank
and 241 times by the correction stage (words 0 to 240, since the parity words are never read). That is 743
accesses. The eight slots are used in ring order, so each holds one codeword in eight, and in a sustained run
each slot macro is accessed in 743 of 8 x 853 = 6,824 cycles, 10.9% (743 / 8,528 = 8.7% in ``bchd``). A slot
still has one user at a time, and the erasure list is shared as before, with the locator's read first.
Landing takes 267 cycles and the output 256 beats, both well inside 853.

A slot is held for about 267 + 853 + 745 + 820 = 2,685 cycles, or 3.15 codewords, because the correction stage
reads word 240 in group 819 (stream bit 8,193 is virtual bit 8,195). Since 2,685 = 3 x 853 + 126, four slots are
in use for 126 cycles of every 853, and at least four of the others are free, which still lets a 4 KiB page of
four codewords land while the previous page decodes.

The key equation keeps its fixed schedule of 744 cycles, and D = 745 with the Chien search's start, 108 cycles
inside the 853 of a codeword (321 inside 1,066 for ``bchd``). Only the constants of the Scale phase change, to
alpha^(-8529 k). The hand-off again meets the search with no gap. If codeword n loads at cycle c, its search
runs from c + 745 to c + 1,597. Codeword n + 1 loads at c + 853, its result reaches the hand-off register at
c + 853 + 744 = c + 1,597, and its search starts at c + 1,598. On an otherwise idle block a codeword takes
2 x 853 + 745 = 2,451 cycles plus a few of pipeline from its last input beat to its last output beat, about
2.9 us.

Timing at ten lanes
~~~~~~~~~~~~~~~~~~~

The worst path of ``bchd`` at sign-off runs from the slot buffer's syndrome select through the 8:1 slot read
mux and the bit buffer's shifter into ``u_syndrome.buffer`` (+51.8 ps at SS in run 47). At ten lanes the shift
takes twelve values (0 to 9, and P = 2 more for word 0), so its select grows from 3 to 4 bits and the buffer
from 41 to 45 bits. Timed at SS with ideal clocks and no wires, the path from a slot macro's read data to the
buffer grows from 7 cells in 265 ps to 9 cells in 350 ps, so the derivative would land near
51.8 - 84.5 = -33 ps. The Chien search's sums keep 33 terms a lane at ten lanes, and their slack does not fall.

The derivative's first synthesis is therefore timed at placement at SS, with scan flops, clock gates, OCV and
uncertainty in, before any later stage. If the path misses there, the 34-bit read data is registered after
the slot mux in a generate for LANES above 8, and the reader fetches one cycle earlier with a buffer one group
larger. ``bchd`` then elaborates to the same netlist.

The first placement (run 49 in the run table) did not bear the estimate out. No ``u_syndrome.buffer`` endpoint
was among the 1,000 worst. The worst were three of the Chien search's lane sums, at -45.2 ps
(``u_chien.sum_value[5][6]``, TNS -114 ps), on paths from one coefficient bit through the placement repair's
buffer tree of its fan-out (about 70 loads in ten lanes, some 650 ps) into a lane's XOR tree (about 350 ps).
The repair after the clock tree left -25.8 ps, and the repair at global route +34.7 ps. The routed layout ends
at +47.8 ps at sign-off, against ``bchd``'s +51.8 ps, so no RTL change was made for timing.

Padded lanes
~~~~~~~~~~~~

At LANES = 10 the padding is P = 853 x 10 - 8,528 = 2. Group 0 holds two zeros and then stream bits 0 to 7, and
group 852 ends with stream bit 8,527. Virtual bit v is at position 8,529 - v, so lanes 0 and 1 of group 0 test
positions 8,529 and 8,528. They are left out of the root count and the mask, as section LANES requires. The
derivative is the first level in which these lanes are built, and the locked vectors put a root only on 8,528.
An RTL that counted lane 0 would pass every locked run, so the derivative gets cases of its own, each
received word being a good codeword plus the listed pattern, with no erasure flag set.

.. list-table:: Cases for the padded lanes
   :header-rows: 1
   :widths: 36 30 34

   * - Pattern added to a codeword
     - Errata locator
     - Expected status
   * - x^8529 mod g(x)
     - 1 + alpha^8529 x, its root on lane 0 of group 0
     - 0xD000: uncorrectable, cause 3, corrected 0, no bit flipped
   * - x^8529 mod g(x) and an error at stream bit 0
     - degree 2, one root counted (lane 2 of group 0)
     - 0xD000, bit 0 flipped back
   * - x^8528 mod g(x)
     - 1 + alpha^8528 x, its root on lane 1 of group 0
     - 0xD000, no bit flipped
   * - x^8528 mod g(x) and an error at stream bit 8,191
     - degree 2, one root counted
     - 0xD000, bit 8,191 flipped back

Neither 8,528 nor 8,529 is a real position, so the expected status is the same at every LANES, and a failed
root check keeps its flips, so the real error is undone in the data. The reference model's tests decode all
four, and show that a search with lane 0 or lane 1 of group 0 left unmasked at LANES = 10 would report two of
them corrected. The extra bench ``bchd_padded_lanes_tb`` streams the four among good codewords, first sustained
with every interval between last beats exactly 853 cycles and then with input gaps and output back-pressure,
and fails unless ``CONFIG`` reads LANES = 10. It is an extra bench of the derivative's sign-off configuration,
so it runs in CI and in the mutant check, and ``make padded-mutants`` runs it against two hand-made mutants of
the Chien search that unmask lane 0 or lane 1, both of which must fail it. LANES = 9, where positions 8,529 to
8,531 fall on lanes 2 to 0, is built by no level and has no case.

Power plan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the same goal of at most 36.0 mW on the workload run at TT (``power_mw`` as the sign-off's
power check computes it), because the controller's budget for a channel does not grow with the channel's rate.
We scale release 3.0's figures by unit (run 47, 33.45 mW) to ten lanes and 853 cycles:

* A unit that does a fixed amount of work per codeword (key equation, erasure locator, landing, correction,
  registers and the slot ports) does it 1,066 / 853 = 1.250 times as often. The flops' clock pins toggle every
  cycle whatever the rate, so the low figure scales only the unit's power less its flops' power (run 40's split,
  taken as clock pins since these flops change in under 5% of cycles), and the high figure scales all of it.
* The Chien search and the syndrome bank work in every cycle at both levels and grow by their cell ratios,
  17,152 / 14,545 = 1.179 and 6,118 / 5,690 = 1.075.
* The SRAMs' clocks are gated by their accesses, so their Liberty dynamic power follows the access rate. Their
  leakage (1.16 mW of their 2.67 mW) does not change, and neither does the 12.5 mW that the specification fixes
  for the macros.
* Clock trees, repair buffers and other logic follow the cell count, 59,638 / 56,427 = 1.057. The tree is set
  mostly by its 8,331 sinks (0.5% more), so this is the cautious choice. In the high figure the repair buffers
  and other logic also follow the rate, 1.057 x 1.250 = 1.321.

.. table:: Power on the workload at TT, mW (estimates resting on the SRAMs' typical-only views)

   ==========================  ======  ===================================  ======  ======
   Unit                        Run 47  Scaling                              Low     High
   ==========================  ======  ===================================  ======  ======
   Slot macros, dynamic          1.49  access rate, 1.250                     1.86    1.86
   Slot macros, leakage          1.03  none                                   1.03    1.03
   Slot ports and gates          0.11  rate, flops (0.08) apart in low        0.12    0.14
   Erasure list                  0.15  access rate on 0.02, leakage apart     0.16    0.16
   Key equation                  3.91  rate, flops (3.13) apart in low        4.11    4.89
   Chien search                  3.67  cells, 1.179                           4.33    4.33
   Repair buffers                3.27  cells, 1.057 (high 1.321)              3.46    4.32
   Clock trees                   2.55  cells, 1.057                           2.70    2.70
   Syndrome bank                 2.18  cells, 1.075                           2.34    2.34
   Landing                       0.91  rate, flops (0.88) apart in low        0.92    1.14
   Erasure locator               0.85  rate, flops (0.84) apart in low        0.85    1.06
   Correction                    0.36  rate, flops (0.33) apart in low        0.37    0.45
   Registers                     0.14  rate, flops (0.14) apart in low        0.14    0.17
   Spare cells                   0.13  none                                   0.13    0.13
   Other logic, hold buffers     0.21  cells, 1.057 (high 1.321)              0.22    0.28
   Fixed macro power            12.50  none                                  12.50   12.50
   Total                        33.46                                        35.2    37.5
   ==========================  ======  ===================================  ======  ======

The rows are rounded, and run 47's units add up to 33.46 mW against its measured 33.45. The derivative comes to
35.2 to 37.5 mW, 0.8 mW under the goal at the low end and 1.5 mW over it at the high end. It was first estimated
at 35.5 to 37.1 mW. Our low end is lower because the macros' leakage does not follow the access rate here, and
our high end is higher because the repair buffers and other logic do follow the rate. The repair buffers are
the least known term, since the breakdown does not split them by unit.

These items can close the gap, in the order that the figures give:

.. list-table::
   :header-rows: 1
   :widths: 6 30 14 50

   * - Item
     - Change
     - Estimate
     - Remarks
   * - P2
     - Clock gates on registers whose enable is low most of the time
     - -1.2 mW
     - Estimated for release 3.0. At ten lanes landing is busy in 267 of 853 cycles, so its share falls from
       0.48 to 0.44 mW, and the total stays near 1.2 mW. The gates are generated only for LANES above 8, so
       ``bchd``'s netlist stays release 3.0's and is proved equal, and the syndrome bank, whose buffer ends the
       worst path, is left out.
   * - P5
     - Fewer repair buffers
     - up to -3.3 mW
     - Repair buffers took 3.27 mW at release 3.0 (3.09 mW for 12,703 buffers and inverters at release 2.1).
       Ten lanes add repair work, so it is priced only from the repair-area breakdown of the derivative's
       first routed layout.

The derivative's first routed layout is measured by the sign-off's power check. If it gives at most 36.0 mW, no
power item is built and ``bchd`` stays as released. Up to about 37.2 mW, P2 is built for LANES above 8, with a
unit bench and hand-made mutants of the new gates as for the SRAM gates of release 3.0. Above that, P2 and the
part of P5 that the repair-area breakdown prices are built and measured together. A figure that still misses
stands in ``signoff/pending`` with its cause.

The derivative's first routed layout took 35.79 mW on the workload at TT in its first whole sign-off (run 49),
0.21 mW under the goal and near the low end of the estimate, so no power item is built and ``bchd`` stays as
released. The SRAMs' part of that figure (3.03 mW from their Liberty views and the 12.5 mW fixed for them)
rests on typical-only views and is an estimate. The floorplan printed the column edges derived above (west to
81.4 um, middle to 143.7 um).
