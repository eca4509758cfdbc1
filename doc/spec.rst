.. -----------------------------------------------------------------
.. spec.rst : scppm_dec specification
.. -----------------------------------------------------------------

==========================================
scppm_dec SCPPM Decoder Specification
==========================================

1. Design
=========

scppm_dec decodes the serially concatenated PPM (SCPPM) code of the
optical relay receiver. It is one flat hard block on IHP SG13G2. The
block takes symbol-aligned slot counts from the photon-counting front
end, runs up to ten turbo iterations between an inner and an outer
soft-in soft-out (SISO) decoder, checks a CRC after every iteration and
streams the decoded bits out. A 32-bit AHB-Lite subordinate on the
fabric clock holds the settings, counters and interrupt.

The core clock ``core_clk`` runs at 130 MHz (7.692 ns) at the slow
corner. The fabric clock ``ahb_hclk`` runs at 50 MHz and is asynchronous
to the core clock.

The decoder is built from ``NUM_ENGINES`` SISO engines that work on equal
shares of the codeword in lock step. The product uses four engines. Two
engines are supported as a half-rate variant (section 13). Three engines
cannot share four LLR banks evenly and are not supported.

2. Code
=======

The code is fixed. The encoder below defines every bit that the decoder
sees.

.. table:: Code parameters

   ============================ ==============================================
   Item                         Value
   ============================ ==============================================
   Information bits             2,486 (``u[0]`` to ``u[2485]``)
   CRC field                    32 bits, ``u[2486]`` to ``u[2517]``
   Tail bits                    2 zero bits, ``u[2518]`` and ``u[2519]``
   Outer code                   rate 1/2, 4 states, generators 5 and 7 octal
   Outer coded bits             5,040 (``v[0]`` to ``v[5039]``)
   Interleaver                  QPP, ``pi(x) = (11 x + 210 x^2) mod 5040``
   Accumulator                  ``c(n) = c(n-1) xor b(n)``, ``c(-1) = 0``
   PPM                          32-ary, 5 bits a symbol, 8 guard slots
   Symbols a codeword           1,008
   ============================ ==============================================

2.1 CRC
-------

The CRC generator is x^32 + x^23 + x^21 + x^11 + x^2 + 1 (0x00A00805
without the x^32 term). The register R is preset to all ones and is not
inverted at the end. Each bit d is shifted in as
``f = R[31] xor d``, ``R = (R << 1) xor (f ? 0x00A00805 : 0)``. After the
2,486 information bits, the CRC field is ``u[2486 + i] = R[31 - i]``.
A codeword passes its check when R is zero after ``u[0]`` to ``u[2517]``.

2.2 Outer encoder
-----------------

The outer state at step k is ``s = 2 u[k-1] + u[k-2]``, with
``u[-1] = u[-2] = 0``. Step k emits two coded bits.

.. code-block:: text

   v[2k]     = u[k] xor u[k-2]              generator 5
   v[2k + 1] = u[k] xor u[k-1] xor u[k-2]   generator 7
   next s    = 2 u[k] + u[k-1]

The two tail bits return the encoder to state 0 after step 2,519.

2.3 Interleaver, accumulator and PPM
------------------------------------

Outer coded bit x becomes inner bit ``b[pi(x)] = v[x]``. The accumulator
output ``c(n)`` runs across symbol boundaries. Symbol m carries
``c0 .. c4 = c(5m) .. c(5m + 4)`` in slot
``j = 16 c0 + 8 c1 + 4 c2 + 2 c3 + c4``. The guard slots carry no light
and are removed by the front end, so the block sees 32 counts a symbol.

3. Interfaces
=============

The ports are given in the table below. Every port is specified with an
sg13g2_buf_4 driver and a 10 fF load.

.. table:: Ports

   ===================== ===== ========= ===========================================
   Port                  Dir   Clock     Description
   ===================== ===== ========= ===========================================
   core_clk              in              core clock, 130 MHz
   core_rst_n            in              asynchronous core reset, active low
   slot_valid            in    core_clk  slot beat valid
   slot_ready            out   core_clk  slot beat accepted when high with valid
   slot_data[95:0]       in    core_clk  count of slot j in bits 3j+2 to 3j
   slot_last             in    core_clk  last beat (beat 1,008) of a codeword
   dec_valid             out   core_clk  decoded word valid
   dec_ready             in    core_clk  decoded word accepted when high with valid
   dec_data[31:0]        out   core_clk  decoded word
   dec_last              out   core_clk  status word, the last word of a codeword
   ahb_hclk              in              fabric clock, 50 MHz
   ahb_hresetn           in    ahb_hclk  fabric reset, active low, released synchronously
   ahb_hsel              in    ahb_hclk  AHB-Lite select
   ahb_haddr[11:0]       in    ahb_hclk  byte address
   ahb_htrans[1:0]       in    ahb_hclk  transfer type
   ahb_hwrite            in    ahb_hclk  write
   ahb_hsize[2:0]        in    ahb_hclk  transfer size
   ahb_hwdata[31:0]      in    ahb_hclk  write data
   ahb_hready            in    ahb_hclk  bus ready
   ahb_hrdata[31:0]      out   ahb_hclk  read data
   ahb_hreadyout         out   ahb_hclk  always 1, no wait states
   ahb_hresp             out   ahb_hclk  always 0 (OKAY)
   ahb_irq               out   ahb_hclk  interrupt, active high level
   scan_en               in              scan shift enable
   scan_mode             in              test mode
   scan_in[15:0]         in    core_clk  scan chain inputs (shift mode)
   scan_out[15:0]        out   core_clk  scan chain outputs (shift mode)
   ===================== ===== ========= ===========================================

The behaviour at the ports and registers, with every case in which two
requests meet, is given in the interface description (doc/interface.rst).
This document gives the algorithm, the schedule and the structure.

4. Clocks, resets and modes
===========================

4.1 Modes
---------

The three modes and their clocks are given in the table below.

.. table:: Modes

   ========= =================== ================== ======== =========
   Mode      core_clk            ahb_hclk           scan_en  scan_mode
   ========= =================== ================== ======== =========
   func      7.692 ns            20 ns              0        0
   shift     40 ns               40 ns              1        1
   capture   7.692 ns            20 ns              0        1
   ========= =================== ================== ======== =========

Timing holds scan_mode at its value in every mode and scan_en at 0 in
func and capture. In shift, scan_en is timed from its port to every
scan flop and clock gate against its budget (section 4.2), with the
shift paths as well.

The clock uncertainty is 0.23 ns for setup and 0.05 ns for hold on
core_clk, and 0.6 ns for both on ahb_hclk, in every mode. In func and
capture the two clocks are asynchronous. In shift both clocks are pulsed
together by the tester and are timed as one 40 ns clock domain.

The crossings work at any ratio of the two clocks. Bounds given in
microseconds hold at the func mode's frequencies (130 MHz and 50 MHz)
and scale with the clock periods.

4.2 Port budgets
----------------

Port delays count from the mean clock arrival at the registers. The
budgets are given in the table below. In shift mode the functional ports
are not exercised, and only the scan ports are budgeted.

.. table:: Port budgets

   ===================== =============== ========== ============ ============
   Ports                 Modes           Clock      Input max    Output max
   ===================== =============== ========== ============ ============
   slot_*                func, capture   core_clk   3.5 ns       3.5 ns
   dec_*                 func, capture   core_clk   3.1 ns       3.1 ns
   ahb_* (ahb_hresetn)   func, capture   ahb_hclk   10.0 ns      10.0 ns
   scan_in, scan_out     shift           core_clk   10.0 ns      10.0 ns
   scan_en               shift           core_clk   10.0 ns
   ===================== =============== ========== ============ ============

The minimum input and output delays are 0 ns. core_rst_n is asserted
asynchronously and is released through the reset synchronizer, so it is
bounded as an asynchronous input. scan_mode is static in every mode.

4.3 Resets
----------

The core domain has a reset synchronizer with asynchronous assertion and
a two-stage synchronous release. In test mode (``scan_mode = 1``) the
synchronizer is bypassed and core_rst_n drives the registers directly.
The bypass is a kit multiplexer (sg13g2_mux2_1) of the synchronizer's
module, as are those of the two link reset synchronizers (section 4.4),
so that the netlist keeps it as a cell of its own: with scan_mode held
at 0 the raw reset reaches nothing but the synchronizer's two stages.

The fabric domain uses ahb_hresetn directly as its asynchronous reset,
because AHB-Lite releases it synchronously to ahb_hclk. Its release is
timed as a synchronous input with the AHB budget, so the register
interface takes a transfer in the first cycle after release.

A core reset alone clears the decoder, drops the codeword in reception
and the codeword in decoding, clears the core counters and holds
slot_ready and dec_valid low. After its release, slot_ready stays low
until the core has taken the configuration word from the fabric
(section 4.4), or until the core has seen that the fabric is itself in
reset, in which case the core starts with the register defaults. The
fabric registers keep their values and stay accessible during a core
reset.

A fabric reset alone returns the registers to their defaults, clears the
interrupt status and the fabric's copy of the counters, and holds
ahb_hreadyout at 1 with OKAY responses. The core keeps decoding with the
settings that it has already taken, and the defaults reach it through
the crossing.

No port accepts a transfer while the logic behind it is in reset.

4.4 Crossings
-------------

Two crossings join the domains. Each is a held word with a four-phase
request and acknowledge handshake. Request and acknowledge each pass
through a two-stage synchronizer. The receiver loads the held word only
when its synchronized request is high and its own acknowledge is low,
and the sender never changes the held word between raising the request
and seeing the acknowledge fall. The held word registers have no reset,
so a reset of the sending side never changes them while a transfer is in
flight.

.. table:: Crossings

   ============== ========= ========= =========================================
   Crossing       From      To        Held word
   ============== ========= ========= =========================================
   configuration  fabric    core      CTRL, SCALE, ITER_LIMIT, EARLY_STOP,
                                      start sequence, CHECK, CHECK_MACRO,
                                      fresh flag
   status         core      fabric    counters, last status, fresh flag,
                                      RECEIVING, memory test status,
                                      start sequence taken, first failure
   ============== ========= ========= =========================================

Both senders run the handshake continuously. The fabric loads its held
word from the registers at the start of every transfer, and the core
loads its held word from its counters and status at the start of every
transfer. A new register value therefore reaches the core within two
transfers (under 300 ns), and the counters reach the fabric likewise.

A reset of the receiver lowers its acknowledge, and a request that is
still high is then served again, so the core always receives a fresh
configuration word after a core reset alone. A reset of the sender
lowers its request, and the receiver completes the return phase. The
sender starts a transfer only from the second edge after its own reset
ends, because its acknowledge synchronizer is cleared by that reset and
would otherwise let the held word reload while the receiver may still be
loading it. Each reset is taken to last at least two fabric cycles.

A reset of the sender also clears the receiver's request synchronizer
and acknowledge, asserted at once and released through a two-stage
reset synchronizer in the receiver's domain (u_config_link_reset for a
fabric reset, u_status_link_reset for a core reset). A request that the
receiver caught before the sender's reset can therefore never be
answered after it, where the sender would take that answer for the one
of its first word and the receiver would never load that word. The
receiver's loaded word keeps its value.

The first word that a receiver loads after its own reset may have been
held since before that reset. The core therefore counts the
configuration as taken only at the second word after a core reset, and
the fabric lets the first two status words after a fabric reset only
load the reference copy of the counters.

Interrupt events are found by the fabric from the counters. When a
received status word holds a CODEWORDS, CRC_FAILS or FRAMING_ERRORS count
other than the previous word's, the matching interrupt status bit is set.
The first two status words after a fabric reset, and every word whose
fresh flag is set, only load the reference copy and set no bit. The core sets
the fresh flag in its first status word after a core reset. Neither reset
alone can therefore create an event.

Each side also synchronizes the other side's reset state through a
two-stage synchronizer (a flag that the other side's reset clears and
that is set one cycle after its release). The fabric shows it in STATUS,
and the core uses it for the start rule of section 4.3.

Synchronizers, clock gates and SRAMs are instantiated only through
wrapper modules (sync_cell, clock_gate, slot_sram, llr_sram).

5. Register map
===============

The register map, the STATUS bits and the interrupt rules are given in
the interface description (doc/interface.rst, section 4). SCALE,
ITER_LIMIT and EARLY_STOP are sampled in the core when the first beat of
a codeword is accepted and are kept with that codeword's slot buffer.
The counters are kept in the core and are seen by the fabric through
the status crossing.

6. Formats and arithmetic
=========================

Every quantity below is bit-exact between the reference model
(model/scppm_model.py) and the RTL, including the order in which max*
operations are paired.

.. table:: Formats

   ======================= ==================================================
   Quantity                Format
   ======================= ==================================================
   Slot metric M           ``(count x SCALE) >> 4``, 0 to 111, unsigned 7 bits
   Exchanged LLR           7-bit two's complement, saturated to -63 .. +63
   Branch metric           10-bit signed, plain arithmetic
   State metric            10-bit modulo two's complement
   Stored metric           ``sat9(wrap10(m(s) - m(0)))``, 9-bit signed
   LLR sum                 11-bit signed, plain arithmetic
   ======================= ==================================================

A positive LLR favours a one. ``sat63(x)`` clamps x to -63 .. +63, and
``sat9(x)`` clamps x to -256 .. +255. ``wrap10(x)`` keeps the low ten
bits of x as a two's complement number.

6.1 Max-star
------------

The correction term of a max* operation is ``corr(d)`` for
``d = |a - b|``.

.. table:: Max-star correction

   ===== === === === === === === === === =====
   d     0   1   2   3   4   5   6   7   >= 8
   ===== === === === === === === === === =====
   corr  3   2   2   2   1   1   1   1   0
   ===== === === === === === === === === =====

In plain arithmetic ``maxs(a, b) = max(a, b) + corr(|a - b|)``. On state
metrics the operation is modulo: ``d = wrap10(a - b)``, the result is
``wrap10(a + corr(d))`` if d is not negative and
``wrap10(b + corr(-d))`` otherwise. Both are commutative. A balanced
tree ``T(x0, ..., x(2n-1))`` pairs neighbours at every level, so that
``T(x0, x1, x2, x3) = maxs(maxs(x0, x1), maxs(x2, x3))``.

The modulo comparison is correct while the two operands differ by less
than 512. Section 7.5 derives the bound.

6.2 Metric constants
--------------------

A uniform metric is zero in every state. A known state (state 0) has
metric 0 in state 0 and -128 in every other state.

7. Inner decoder
================

The inner decoder treats the accumulator and the PPM mapper as one
trellis. Its state is the last accumulator bit before a symbol, so it has
two states, and 32 branches leave each state, one for each slot j.

7.1 Branch metrics
------------------

For state s and slot j of symbol m, with ``c0 .. c4`` the bits of j
(c0 the most significant), the inner bits are
``b0 = s xor c0``, ``b1 = c0 xor c1``, ``b2 = c1 xor c2``,
``b3 = c2 xor c3``, ``b4 = c3 xor c4``. The branch ends in state c4,
the least significant bit of j. With ``La_i`` the a priori LLR of inner
bit ``5m + i``,

.. code-block:: text

   g(s, j) = M[j] + b0 La_0 + b1 La_1 + b2 La_2 + b3 La_3 + b4 La_4

The sum lies within -315 .. +426 and is exact in 10 bits.

7.2 Transition terms
--------------------

Slots arrive in four groups of eight, group q holding slots 8q to 8q+7,
one group a cycle. For each pair of states (s, t) the group term is
``P(s, t, q) = T(g(s, 8q+t), g(s, 8q+t+2), g(s, 8q+t+4), g(s, 8q+t+6))``.
The transition term is folded by the accumulate loop in group order,
``A = P(s, t, 0)``, then ``A = maxs(A, P(s, t, q))`` for q = 1, 2, 3, and
``G(s, t) = A``. All of this is plain arithmetic, and every value lies
within -315 .. +438.

7.3 Recursions
--------------

The forward recursion updates ``a`` and the backward recursion updates
``b`` once a symbol, in modulo arithmetic.

.. code-block:: text

   a'(t) = maxs(a(0) + G(0, t), a(1) + G(1, t))        forward, into symbol m+1
   b(s)  = maxs(b'(0) + G(s, 0), b'(1) + G(s, 1))      backward, into symbol m

Here ``a`` is the metric before symbol m and ``b'`` the metric after it.

7.4 LLR lanes
-------------

An LLR lane produces the five extrinsic values of symbol m from the
metric ``a`` before it, the metric ``b'`` after it and its branch
metrics. It uses the stored form of both metrics:
``A1 = sat9(wrap10(a(1) - a(0)))`` and
``B1 = sat9(wrap10(b'(1) - b'(0)))``, with ``A0 = B0 = 0``.

For group q the sixteen branch sums are numbered ``n = 8 s + k`` for
k = 0 .. 7 and slot ``j = 8q + k``:

.. code-block:: text

   L(n) = A_s + g(s, j) + B_(j mod 2)

For bit i and value v, the members of group q are the branches with
``b_i = v``, in rising n. The group term is the balanced tree of the
members (16, 8 or none), and the lane folds the group terms in group
order as in section 7.2, skipping groups with no member. This gives
``S1_i`` for v = 1 and ``S0_i`` for v = 0. The extrinsic value is

.. code-block:: text

   E_i = sat63(S1_i - S0_i - La_i)

Bit 0 has eight members a group (the branches of state ``s = q1 xor v``,
where q1 is the upper bit of q), bit 1 has sixteen or none
(``v = q1 xor q0``), and bits 2 to 4 have eight. A 16-member tree is
``maxs(T(first eight), T(last eight))``.

7.5 Bounds
----------

Changing s changes only b0, so ``|g(1, j) - g(0, j)| <= 63`` and
``|G(1, t) - G(0, t)| <= 63 + 12``. The slots j and j xor 1 differ only
in b4, so ``|g(s, j) - g(s, j xor 1)| <= 111 + 63`` and the two states'
metrics differ by at most 174 + 12 + 3 = 189. Operands that meet in the
forward or backward max* therefore differ by at most 189 + 75 = 264,
well below 512. In the outer trellis every state reaches every other in
two steps, so the metrics differ by at most 2 x 126 + 6 = 258, and
operands that meet differ by at most 258 + 126 = 384. The LLR sums and
``S1 - S0 - La`` stay within 11 bits by the same bounds. The model
asserts these bounds on every operation.

8. Outer decoder
================

8.1 Branch metrics and recursions
---------------------------------

The outer trellis has four states ``s = 2 u[k-1] + u[k-2]``. The branch
from state s with input u emits ``v0 = u xor (s mod 2)`` and
``v1 = u xor (s div 2) xor (s mod 2)`` and ends in state
``2u + (s div 2)``. With ``La0`` and ``La1`` the a priori values of coded
bits 2k and 2k+1,

.. code-block:: text

   g(s, u) = v0 La0 + v1 La1                                   -126 .. +126
   a'(2u + h) = maxs(a(2h) + g(2h, u), a(2h + 1) + g(2h + 1, u))   forward
   b(s)       = maxs(b'(s div 2) + g(s, 0), b'(2 + s div 2) + g(s, 1))   backward

in modulo arithmetic, with h = 0 or 1.

8.2 Extrinsic values and decisions
----------------------------------

The stored forms are ``A_s = sat9(wrap10(a(s) - a(0)))`` and
``B_s = sat9(wrap10(b'(s) - b'(0)))``. The eight branch sums of step k
are numbered ``n = 2 s + u``:

.. code-block:: text

   L(n) = A_s + g(s, u) + B_(2u + s div 2)

For coded bit v0 the members with v0 = 1 and with v0 = 0 each form a
balanced tree of four in rising n, giving ``S1`` and ``S0``, and
``E0 = sat63(S1 - S0 - La0)``. Coded bit v1 gives ``E1`` the same way.
For the decision, ``D = T(L(1), L(3), L(5), L(7)) - T(L(0), L(2), L(4), L(6))``
and ``u[k] = 1`` when D is above zero.

9. Windows and starting values
==============================

9.1 Shares
----------

With E engines, engine e owns the inner symbols ``e * 1008/E`` onward
(inner bits ``e * 5040/E`` onward) and the outer steps ``e * 2520/E``
onward. Its inner share is cut into windows of 42 symbols and its outer
share into windows of 18 steps.

.. table:: Shares

   ============================= ============= =============
   Item                          4 engines     2 engines
   ============================= ============= =============
   Inner symbols an engine       252           504
   Inner windows an engine       6             12
   Outer steps an engine         630           1,260
   Outer windows an engine       35            70
   ============================= ============= =============

9.2 Inner windows
-----------------

In each window the forward recursion runs up from the window's first
symbol and the backward recursion runs down from its last, and they cross
at the middle. In the first half (21 symbols each) both store their
metrics. In the second half each continues into the other's first half
and drives its own LLR lane, which takes the other recursion's stored
metric. The forward lane produces symbols 42w+21 to 42w+41 and the
backward lane symbols 42w+20 down to 42w.

Both lanes use the stored form of both metrics, so the result does not
depend on which lane produces a symbol.

9.3 Outer windows
-----------------

The forward recursion runs through the engine's share in order, one step
every two cycles, and keeps for each window its metrics and a priori
values in window registers. The backward recursion runs one window
behind, down through the window that the forward recursion has just
finished, and produces the extrinsic values and decisions of that window.

9.4 Starting values
-------------------

The starting values are given in the table below. They are the same in
the model and the RTL. "Previous iteration" means the value that the
named recursion produced in the previous iteration of the same
codeword. In the first iteration each such value is uniform.

.. table:: Starting values

   ================================ ===============================================
   Metric                           Value
   ================================ ===============================================
   Inner forward, symbol 0          known state (accumulator starts at 0)
   Inner forward, engine e start    engine e-1's forward metric at that symbol,
                                    previous iteration
   Inner forward, other windows     the forward recursion's own value (continuous)
   Inner backward, after symbol     uniform, every iteration
   1,007
   Inner backward, engine e end     engine e+1's backward metric at its first
                                    symbol, current iteration
   Inner backward, other windows    the backward metric at the window end,
                                    previous iteration (through the bank)
   Outer forward, step 0            known state
   Outer forward, engine e start    engine e-1's forward metric, previous iteration
   Outer backward, after step 2,519 known state (tail bits)
   Outer backward, engine e end     engine e+1's backward metric at its first step,
                                    current iteration
   Outer backward, other windows    the backward metric at the window end,
                                    previous iteration (through the bank)
   Inner a priori, first iteration  zero, bank reads gated off
   ================================ ===============================================

Metrics kept from one iteration to the next are kept in their stored form
(section 6). A stored metric is used as the starting metric with state 0
at zero, ``m(0) = 0`` and ``m(s) = stored(s)``. Metrics that pass between
engines in the current iteration are passed in the same stored form.

10. Iteration control and output
================================

10.1 Codeword sequence
----------------------

The decoder takes codewords from the slot buffers in the order in which
they were completed. A codeword is decoded in iterations of one inner
half followed by one outer half. The iteration limit of the codeword is
its sampled ITER_LIMIT (0 read as 1, above 10 read as 10).

After each outer half except the one that reaches the limit, the next
inner half starts. When the codeword's sampled EARLY_STOP is set, the
controller reads the 140 decision words back during its first four
windows, in bit order (bank 0 words 398 to 432, then
banks 1, 2 and 3, section 12.1) and checks the CRC over ``u[0]`` to
``u[2517]``. If the check
passes, the running inner half is abandoned at once and the output
phase starts. The inner half being abandoned always belongs to the
codeword that passed.

After the outer half that reaches the limit, the output phase starts
directly. In the output phase the decision words are read once more in
bit order, the CRC is computed again, and the decoded words are sent.
The next codeword starts its first inner half only after the status word
of the previous codeword has been accepted. The decision words are
therefore never overwritten before they are sent, whatever dec_ready
does.

10.2 Slot buffers
-----------------

Each of the two slot buffers has a busy flag. It is set when the
codeword's last beat is accepted and is cleared when the codeword's last
inner half ends or is abandoned. The iteration limit is sampled at the
first beat, so the last inner half is known when it starts. The packer
fills a buffer only when it is free, and slot_ready is low at beat 1
while no buffer is free.

10.3 Output stream
------------------

A codeword leaves as 78 data words and one status word. The output
stream packs the 18-bit decision words into a shift register with the
earliest bit lowest and takes each data word from its low 32 bits, the
mask of word 77 applied. The order of the data bits is made where that
word is selected for the output register (``push_data`` in
output_stream.sv). Release 1.1 reverses the 32 bits there, so
``u[32n + b]`` is bit 31-b of data word n, and word 77 holds
``u[2464]`` to ``u[2485]`` in bits 31 to 10 and is zero in bits 9 to 0.
Release 1.0 takes them in order, ``u[32n + b]`` in bit b and word 77
zero above bit 21. The status word has dec_last high and is the same in
both releases.

.. table:: Status word

   ======== ============================================================
   Bits     Content
   ======== ============================================================
   0        CRC passed
   7:4      iterations run (outer halves completed), 1 to 10
   8        a framing error dropped data since the previous status word
   31:16    codeword sequence number, from 0 after a core reset, wrapping
   ======== ============================================================

The sequence number counts codewords that were completely received
(and are decoded), so a dropped partial codeword takes no number.

11. Memories
============

11.1 Slot store
---------------

Six single-port 512x64 macros (RM_IHPSG13_1P_512x64_c2_bm_bist, S0 to
S5) are read together as one 384-bit row. Buffer f uses rows 256f to
256f+251. The decoder reads on even cycles and the packer writes on odd
cycles, so one macro holds a buffer that is being filled and one that is
being decoded.

Row bits 96g+95 to 96g hold field g (g = 0 .. 3). Macros S0 to S2 carry
fields 0 and 1, and S3 to S5 fields 2 and 3, with field bits mapped in
order across the macros. Field g holds the inner symbols
``252g`` to ``252g + 251``. For local symbol ``l = 42w + i`` of field g,
with ``p = i`` and the low half for i below 21 and ``p = 41 - i`` and the
high half otherwise, the symbol occupies row ``2(21w + p) + h`` for
h = 0, 1. Row half h holds slots 16h to 16h+15. The low half is field
bits 47 to 0 and the high half field bits 95 to 48, with slot
``16h + k`` in bits ``3k + 2`` to ``3k`` of the half.

Each count is stored once, in rows 0 to 251 of a buffer. Every row holds
the forward symbol ``42w + p`` in its low half and the backward symbol
``42w + 41 - p`` in its high half.

11.2 LLR banks
--------------

Four two-port 512x32 macros (RM_IHPSG13_2P_512x32_c2_bm_bist, L0 to L3)
hold the exchanged LLRs in inner order. Inner bit y lies in bank
``y div 1260``, word ``(y mod 1260) div 4``, lane ``(y mod 1260) mod 4``,
in bits 8l+6 to 8l. Writes use bit masks. The address map of a bank is
given in the table below.

.. table:: LLR bank map

   ============ ===================================================
   Words        Content
   ============ ===================================================
   0 to 314     exchanged LLRs
   315 to 356   inner window metrics, two sets of 21 words
   357 to 362   inner backward metric at the end of windows 0 to 5
   363 to 397   outer backward metric at the end of windows 0 to 34
   398 to 432   decision words of windows 0 to 34, 18 bits each
   433 to 511   unused
   ============ ===================================================

Inner window metric word ``315 + 21 (w mod 2) + p`` holds the forward
stored metric before symbol ``42w + p`` in bits 8:0 and the backward
stored metric after symbol ``42w + 41 - p`` in bits 24:16. An inner
window-end word holds the backward stored metric in bits 8:0. An outer
window-end word holds the three backward stored metrics of states 1 to 3
in bits 8:0, 17:9 and 26:18. Decision word bit n is the decision of step
``18 W + n`` of the window. With four engines, words 362 and 397 are
not used, because the engine's last window ends at the next engine.

Bank b is the bank of engine b with four engines, and banks 2e and 2e+1
are those of engine e with two engines (section 13).

The two ports of a bank never meet on one word in a cycle. Where a read
on port A and a write on port B would meet, the bank access logic issues
one write-through on port B (the masked write with a read) and returns
its read data to the port A requester. The write-through returns the old
value of every lane that the mask leaves out, so the read sees the same
data it would have seen alone. Each bank wrapper asserts that its ports
never meet.

12. Schedule
============

12.1 Inner half
---------------

The inner half is a sequence of windows. Each window takes 43 symbol
times of four cycles: one start symbol time, 21 symbol times of the
first half and 21 of the second half. The phase within a symbol time is
``phi = 0 .. 3``. In the first half, step p (0 to 20) reads row
``(p, 0)`` at phi 0 and row ``(p, 1)`` at phi 2. In the second half,
step q reads the rows of pair ``p = 20 - q``. The read data of a row
serve two cycles, slots 16h to 16h+7 and then 16h+8 to 16h+15, for each
recursion. The forward recursion takes the low half in the first half
and the high half in the second. The inner half ends with a drain of at
most 40 cycles, in which the pipelines empty.

The port calendar of each LLR bank in the inner half is given in the
table below. An entry is used only when its requester has work.

.. table:: Inner port calendar

   =========== =============== ===================== =================== ===================
   Port        phi 0           phi 1                 phi 2               phi 3
   =========== =============== ===================== =================== ===================
   A, all      fwd a priori    fwd a priori          bwd a priori        bwd a priori
               word m0         word m0 + 1           word m0             word m0 + 1
   B, start    end metric read lane drain            lane drain          lane drain
   B, first    metric write    lane drain, then end  decision read-back  decision read-back
               pair p          metric write
   B, second   metric read     fwd lane write        bwd lane write      lane write, fwd first
               pair 20 - q
   =========== =============== ===================== =================== ===================

Here m0 is ``(5 l) div 4`` for the recursion's local symbol l, so the two
words always hold the symbol's five values. Each lane merges its values
into word writes with masks, so that a word shared by two consecutive
symbols of one lane is written once. A lane completes 5 words every 4
symbols, so the lanes need 2.5 writes a symbol time on average and get
at least three slots. Each lane has a write queue of four words, which
the model and the RTL assert is never exceeded. The word at the middle
of the window, shared by symbols 42w+20 and 42w+21, is written by both
lanes in two cycles with different masks, so the lanes never write in
the same cycle.

Outside the read-back window, the first half leaves 2 of 8 port cycles
of each symbol time unused. The decision read-back of bank b uses phi 2 and phi 3 of
the first half of window b, 42 slots for 35 words. The same slots serve
with two engines, because the engines run in lock step and the engine
that uses bank b in window b leaves these slots free as well.

12.2 Outer half
---------------

The outer half is a sequence of window slots of 38 cycles. In slot W
the forward recursion reads the 36 a priori values of window W through
the crossbar, one a cycle on port A, and the backward recursion writes
the 36 extrinsic values of window W-1 on port B, in falling coded-bit
order. With four engines, all engines read local coded bit
``t = 36W + c`` in cycle c, and the QPP property puts the four inner
positions in four different banks, so the crossbar never has two
requests for one bank. The same holds for the writes. The backward
pipeline needs seven cycles from the last a priori read of a window to
its first extrinsic value, so port B follows the slot seven cycles late.
The writes of window W-1 run from cycle 7 of slot W to cycle 4 of slot
W+1, always in falling coded-bit order. The cycles that the data leave
free serve the engine's own bank: the write of the decision word of
window W-2 (port A, cycle 36), the read of the backward starting metric
for the next window (port A, cycle 37), and the write of the backward
window-end metric (port B, cycle 5). These cycles are counted at the
decoder. The LLR store registers every outer request once more before
the bank, so each outer access reaches the bank one cycle later. The half ends one slot after the
last window, with a drain of at most 40 cycles. With this timing a port
A read and a port B write never meet on one word in the outer half.

The forward metrics of a window wait in a window buffer of two register
sets, and window W uses set W mod 2. Step k of the forward recursion is
written at the edge that ends cycle 5 + 2k of slot W (step 17 at cycle
1 of slot W+1), and the backward recursion reads it in cycles 36 - 2k
and 37 - 2k of slot W+1. Each entry is therefore written at least one
cycle before its read, and is not written again until slot W+2.

12.3 Cycle budget
-----------------

The cycle budget of an iteration with four engines is given in the table
below.

.. table:: Iteration budget

   ============================ ============================ =========
   Part                         Derivation                   Cycles
   ============================ ============================ =========
   Inner half                   6 x 43 x 4, drain 40         1,072
   Outer half                   36 x 38, drain 40            1,408
   Controller turns             two, at most 10 each         20
   Iteration                                                 2,500
   Ten iterations                                            25,000
   Output phase                 140 reads, 79 words          about 160
   ============================ ============================ =========

The iteration stays below the limit of 2,600 cycles. Ten iterations and
the output take about 25,200 cycles, within the 27,000-cycle latency
limit and the 32,760-cycle codeword period at 4 Msym/s.

13. Two engines
===============

With two engines, engine e does the work of two four-engine shares in
turn: its inner windows 0 to 5 use field 2e and bank 2e, and windows 6
to 11 field 2e+1 and bank 2e+1. Outer windows 0 to 34 keep their
window-end metrics and decisions in bank 2e, and windows 35 to 69 in
bank 2e+1, at the same words. The slot store and the packer are the same
as with four engines. Inner window-end word 362 and outer window-end
word 397 of bank 2e are used, because the share's middle is an ordinary
window boundary. Each port of an engine has its own bank select, since
the lane writes and the end-metric write of window 5 reach bank 2e while
the reads of window 6 already use bank 2e+1. The outer crossbar serves local coded bit t of both
engines in one cycle, and the two inner positions fall in different
halves of the codeword and so in different banks.

.. table:: Two-engine figures

   =========================== =========================
   Figure                      Value
   =========================== =========================
   Inner half                  12 x 172 + 40 = 2,104
   Outer half                  71 x 38 + 40 = 2,738
   Iteration                   about 4,860
   Ten iterations and output   about 48,800
   Codeword period             65,520 (half rate)
   =========================== =========================

The iteration stays below the two-engine limit of 5,200 cycles, and ten
iterations and the output stay within the 54,000-cycle latency limit
and the 65,520-cycle codeword period at half rate.

14. Floorplan and clocking
==========================

14.1 Outline
------------

The core area is the standard cells with their scan flops plus the
macros, over the utilization of 66%. The first synthesis of the full
design gave 2,191,826 um2 of cells, and its 24,063 flops add 350,470 um2
as scan flops, so the cells take 2,542,296 um2. The ten macros take
6 x 150,100 + 4 x 150,650 = 1,503,215 um2.

.. code-block:: text

   core area   = (2,542,296 + 1,503,215) / 0.66      = 6,129,562 um2
   core width  = sqrt(6,129,562 x 1.07), 0.48 um grid = 2,560.80 um
   core height = area / width, 3.78 um row grid       = 2,392.74 um
   die         = core + 2 x (7.68, 7.56) um margin    = 2,576.16 x 2,407.86 um

The die is 6.203 mm2 with an aspect ratio of 1.07, within the
requirements' bounds of 7 mm2 and 1.3:1. The core margin is two rows,
enough for the pin shapes and their first vias. The outline is computed
in flow/config.mk from these figures and is fixed at RTL freeze: the
limits hold it as the goal die_area_um2 <= 6,203,100 um2, so a later
change of the die, the core margins or the macro arrangement is a new
outline and needs a reason of its own.

The block is one level of hierarchy in layout. Sign-off therefore times
it flat, and no timing script across a hierarchy is needed.

14.2 Macros and strips
----------------------

The macros are placed as the data flow runs, as the table below gives.
They are never rotated, because their pins and supply straps would
then cross the preferred routing directions.

.. table:: Macro placement

   =============== ================================== ==============
   Macros          Place                              Orientation
   =============== ================================== ==============
   S0, S1, S2      bottom row, on the core edge       MX, pins up
   S3, S4, S5      top row, on the core edge          R0, pins down
   L0, L1          centre band, under engines 0, 1    R0, pins down
   L2, L3          back to back with L0 and L1        MX, pins up
   =============== ================================== ==============

Engines 0 and 1 fill the strip between the bottom row and L0/L1, and
engines 2 and 3 the strip between L2/L3 and the top row. Each strip is
about 1,280 x 750 um. The centre band holds the packer at its west end,
the crossbar and controller in a 160 um column between the banks, and
the output, CRC and register interface at its east end. A slot macro
has about 200 signal pins on its 784 um edge, so its pin edge keeps a
20 um keep-out in which those wires turn and spread before they meet
cells, and the other edges keep 10 um.

A floorplan script places each engine's branch-metric, state-metric and
LLR registers in bit columns beside the SRAM pins that feed them, and
every such register must end within one row of its site after detailed
placement.

The memory test's command-stage registers and fail flags of each
collar are placed by a floorplan script in the rows beyond their
macro's pin edge, at the columns of the pins that they drive or read,
and must also end within one row of their sites. The controller is
fenced in the centre column between the LLR banks. The reset
synchronizer and its test bypass are fenced beside core_rst_n, because
the collars' BIST_EN registers read the synchronized reset as data and
would otherwise draw them towards the centre, which lengthens the
capture mode's reset path from the pin (runs/021-mbist-layout.rst).

14.3 Pins and power grid
------------------------

The slot stream, core_clk, core_rst_n, scan_in, scan_en and scan_mode
are on the west edge at the packer's height, and the decoded stream,
AHB-Lite and scan_out on the east edge. Signals route on Metal2 to
TopMetal1. The grid has Metal1 rails, Metal5 straps over every SRAM's
Metal4 supply pins, and TopMetal1 straps of 4 um at a 50.4 um pitch that
are the block's supply pins. TopMetal2 belongs to the chip grid, whose
crossings with the TopMetal1 straps feed the block.

14.4 Clocks
-----------

An SRAM read takes about 6.5 ns from its clock at the slow corner, so
every SRAM output goes straight into a register at the pin, and the
fourteen SRAM clock pins are driven about 1 ns ahead of the registers'
mean clock arrival by a scripted step after the tree is built. The SRAM
inputs have over 4 ns to spare, which pays for the early clock. The core
tree serves about 24,000 registers and the fabric tree about 500 at the
east end. Clock gates sit on each engine's inner datapath, LLR lanes and
outer window registers, on the packer, the controller, the output queue
and the register file.

15. Test
========

All registers are scan registers on 16 chains with lengths that differ
by at most one. Clock gates take scan_en as their test enable. The SRAM
arrays, which scan does not reach, are tested by the memory test of
section 16 through the macros' BIST pins. A_DLY and B_DLY are tied to 1.
The scan ports are declared in the RTL, with scan_out driven low until
the chains are stitched.

16. Memory test
===============

Release 2.0 adds a memory built-in self-test (MBIST) of the ten SRAMs.
It is started and read through the registers of the interface
description (doc/interface.rst, section 4.4), so the pins, the pin order
and the outline are those of release 1.1. It runs on core_clk in the
func mode and needs no clock or mode of its own.

16.1 Structure
--------------

A collar (mem_collar) inside each SRAM wrapper drives the macro's BIST
pins and checks the words that the macro returns. One controller
(mem_test_ctrl) in the core domain runs the algorithm and drives a
command bus to all ten collars. The collars are numbered as the table
below gives, and the numbers are used in the fail map and in
MBIST_FAIL.

.. table:: Collars

   ======== ========== ================================ ==========
   Number   Name       Macro and port                   Width
   ======== ========== ================================ ==========
   0 to 5   S0 to S5   slot macro 0 to 5                64 bits
   6 to 9   L0A to L3A LLR bank 0 to 3, port A           32 bits
   10 to 13 L0B to L3B LLR bank 0 to 3, port B           32 bits
   ======== ========== ================================ ==========

The controller drives the command of each cycle from its own registers.
Each collar registers it in one stage at the macro's pins, which
absorbs the 1.9 to 2.3 mm of wire between the centre band and the
corner slot macros. The stage holds BIST_EN, the access enable, the
write enable, the address and three pattern bits: the data of the even
bits, the data of the odd bits and the mask flag. BIST_REN is the
access enable without the write enable. BIST_DIN and BIST_BM are built
from the pattern bits, so no data word is sent. An LLR bank has one
command stage for its two ports, with a port bit that steers the access
enable to port A or port B, because the two ports are never tested
together.

.. table:: Words built in the collar

   ============== ========================================================
   Pin            Bit i
   ============== ========================================================
   BIST_DIN       even data bit if i is even, odd data bit if i is odd
   BIST_BM        1 without the mask flag, else the inverse of BIST_DIN
   ============== ========================================================

A read returns its word in the wrapper's existing read register two
cycles after the command stage. The controller sends the expected even
and odd bits and a compare enable on a second bus, delayed in its own
registers to meet that word, and each collar compares its read register
with them. A mismatch sets the collar's sticky fail flag. An LLR bank
has a comparator and a fail flag for each port. Fail flags are cleared
when a test starts and by a core reset.

BIST_CLK is wired to the macro's functional clock net, so the macro's
internal clock selector never switches between two clocks. The
controller registers are behind one clock gate that is open only while
a start is taken or a test is pending or running, and each collar's
registers are behind one gate that is open only while a test runs.

16.2 The BIST_EN rule
---------------------

The macro's datasheet forbids an access in the cycle before and in the
cycle after BIST_EN changes, and BIST_EN has no timing arc in the
macro's timing model. The rule is met as follows:

- BIST_EN rises at the macro one cycle before the first test access,
  and falls one cycle after the last access of the test, at the end of
  an element gap (section 16.3);
- the functional enables are low from before BIST_EN rises until after
  it falls, because the test begins only after the decoder has drained
  and no new codeword is accepted until it ends;
- a core reset clears the access enables asynchronously and BIST_EN at
  the first clock edge in reset, one cycle later;
- while scan_mode is 1, BIST_EN and BIST_MEN are forced low, so scan
  shift and capture never switch the macro's input selector.

An assertion in each wrapper checks that no access, functional or test,
is made at the clock edge before or after one at which BIST_EN changes.
This is a design rule, not a timing exception.

16.3 Algorithm
--------------

The test is March C- over the 512 words of every macro, first with a
checkerboard and then with a solid background, followed by a mask
element. All ten macros run in parallel. The whole sequence runs twice:
on port A of the LLR banks and then on port B, while the slot macros
repeat it. In the table below, 0 is the background word and 1 its
inverse, up runs from address 0 to 511 and down from 511 to 0.

.. table:: Elements of one pass

   ======== ============ ============================================= =====
   Element  Order        Operations at each address                    Ops
   ======== ============ ============================================= =====
   0        up           w0                                            1
   1        up           r0, w1                                        2
   2        up           r1, w0                                        2
   3        down         r0, w1                                        2
   4        down         r1, w0                                        2
   5        up           r0                                            1
   6        up           wM, r0, wN, r0 (mask element, solid only)      4
   ======== ============ ============================================= =====

Elements 0 to 5 run with the checkerboard background and then again
with the solid one, and element 6 follows once, so a pass has 13
elements. The background word at address a has bit i equal to
``(i + a) mod 2`` for the checkerboard and 0 for the solid background.
In element 6, wM writes ones into the odd bits with only the even bits'
write mask enabled, and wN writes ones into the even bits with only the
odd bits' mask enabled. Both therefore change nothing, and the reads
after them expect zeros. A write mask bit that is stuck enabled, or
that follows its neighbour, lets a one into the word and fails the
read. A mask bit stuck disabled fails in elements 0 to 5, which write
with every mask bit enabled. Every array is left holding zeros.

Each operation takes one cycle. Every element is followed by a gap of
four cycles without an access, in which the last reads of the element
are compared, so that the element, background and pass that a failure
is reported with never change while a read is in flight.

.. table:: Cycle count of a test

   =========================================== =========================
   Part                                        Cycles
   =========================================== =========================
   BIST_EN raised, no access                   1
   elements 0 and 5, each background           4 x (512 + 4) = 2,064
   elements 1 to 4, each background            8 x (1,024 + 4) = 8,224
   element 6                                   2,048 + 4 = 2,052
   one pass                                    12,340
   two passes                                  24,680
   BIST_EN lowered, and one cycle after        2
   whole test                                  24,683
   =========================================== =========================

A test keeps the controller's running flag (test_running, shown as
MBIST_STATUS.RUNNING) high for 24,683 cycles, 189.9 us at 130 MHz.
BIST_EN is high at the macros for 24,681 of them, from the cycle after
the first to the cycle before the last. The reference model (model/mbist_model.py) gives the same
sequence of accesses, the count and the result of every case below.

A failure is reported as the collar, element, background, pass and
address of the first read that failed. Where several collars fail at
the same read, the lowest collar number is reported. The test runs to
its end after a failure, so the fail map shows every collar that failed
anywhere in the test.

16.4 Comparator check
---------------------

With MBIST_CTRL.CHECK set, only the collar selected by CHECK_MACRO runs,
in the pass of its port (pass A for S0 to S5 and L0A to L3A, pass B for
L0B to L3B), with its expected data inverted. It runs element 0 of the
checkerboard background and the first read of element 1, which must
fail at address 0, and the test then ends after that read's gap. It
takes 1 + 516 + 1 + 4 + 2 = 524 cycles. The check passes when
MBIST_STATUS shows DONE and FAIL with only the selected collar in the
fail map, and MBIST_FAIL gives that collar, element 1, the
checkerboard background, the collar's pass and address 0. A start with
CHECK set and CHECK_MACRO above 13 is refused.

16.5 Start and the decoder
--------------------------

A start is carried in the configuration word as a two-bit start
sequence field. The fabric increments the field at a write of
MBIST_CTRL.START and then holds the start open until the core's answer
has come back. The answer is the second status word that the fabric
loads after the core has acknowledged a configuration word sent after
the increment, because the first may have been formed before the core
loaded that word. While a start is open the fabric ignores every write
of MBIST_CTRL. Each step of the field therefore reaches the core in a
word of its own, with the CHECK and CHECK_MACRO written with it, and in
order after any earlier write of CTRL.

The core compares the field of each configuration word with the
previous word's, and a change is a start. The words that the core loads
after a core reset until it has taken its configuration (the first two,
section 4.4), and the first word that the fabric sends after a fabric
reset (marked by a fresh flag in the word, which carries the field's
reset value), only load the reference, so neither reset can start a
test. The second word after a core reset is included because its
transfer may have begun before the reset, with a start written before
or during it.

The core returns the field of the last word that it loaded as the taken
sequence in its status word, together with its answer to the start.
While a start is open the fabric shows TAKEN_SEQ as SEQ minus one
instead. A status word from before the start, from before a fabric
reset (which returns SEQ to 0 while the core keeps its taken sequence)
or from before a core reset (which returns the taken sequence to 0) can
therefore never show TAKEN_SEQ equal to SEQ for a start that the core
has not answered.

A start whose configuration word has RX_ENABLE set is refused. Any
other start is held (PENDING) while a codeword is received, decoded or
sent, and no new codeword is accepted while a test is pending or
running. The test begins in the cycle after reception, decoding and
output have all drained, slot_ready is low and no beat is still being
written into the slot store. The last condition matters after an early
slot_last, whose dropped beat is still written for up to four cycles
after reception has ended with no buffer busy. While it runs slot_ready and dec_valid stay
low. When it ends, both slot buffers are free and the next codeword is
decoded exactly as after a core reset, because every first read of a
codeword's data follows its write and the first inner half gates the
bank reads off. A start taken while a test is pending or running is
ignored.

16.6 Resets
-----------

A core reset stops a test or drops a pending one at once. The access
enables clear asynchronously and BIST_EN at the first edge in reset.
MBIST_STATUS then shows neither RUNNING, PENDING nor DONE, and the
arrays hold undefined data, which the decoder overwrites before it
reads. A fabric reset alone leaves a running or pending test to finish.
Its result is readable once the fabric has left reset and the core's
status words arrive again, within 1 us.

16.7 Area
---------

The outline stays frozen (section 14.1), with CELL_AREA_UM2 at its
freeze value, so the memory test must fit into the space that release
1.1 leaves. Release 1.1 places at 68.3% against the floorplan check's
bound of 69%, which leaves 0.7% of the 6.127 mm2 core, about
43,000 um2, for the test and its repair buffers. The budget for the
added cells with scan is 35,000 um2, about 0.6% of the core, derived in
the table below with scan flops of 63.5 um2 and logic cells of about
10 um2.

.. table:: Area budget of the memory test

   ================================================= ======== ==========
   Part                                              Flops    um2
   ================================================= ======== ==========
   ten command stages of 15 flops, port bits         154      9,800
   fourteen fail flags                               14       900
   controller (state, counters, compare delay,       60       3,800
   first failure, start reference)
   configuration and status crossing fields           90       5,700
   comparators, 640 bits as reductions               --       5,000
   pattern fanout, controller and register logic      --       7,000
   total                                             318      32,200
   ================================================= ======== ==========

Utilization at the floorplan, counted with the added cells, then comes
to about 66.5% and placed utilization to about 68.9%. Expected data are
built in the collars from two bits, never sent as words, and no test
multiplexer is put ahead of the functional pins (doc/design_review.rst,
row 12). The cells and area that synthesis gives are reported against
this budget in the run record of release 2.0's first synthesis.
