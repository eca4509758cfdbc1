.. -----------------------------------------------------------------
.. interface.rst : scppm_dec port and register behaviour
.. -----------------------------------------------------------------

======================================
scppm_dec Interface Description
======================================

1. Overview
===========

scppm_dec has three interfaces: the slot stream from the front end, the
decoded stream to the data handler, both on core_clk, and an AHB-Lite
subordinate on ahb_hclk. This document gives what is seen at the ports
and registers, fully enough to verify the block from it. The port list
and the code are in the specification (doc/spec.rst, sections 2 and 3).

Both streams use a valid and ready handshake. A transfer takes place on
a rising edge of core_clk at which valid and ready are both high. A
sender never withdraws valid, or changes its data, before the transfer.

2. Slot stream
==============

2.1 Beats and codewords
-----------------------

Each beat carries the 32 slot counts of one PPM symbol, slot j in bits
3j+2 to 3j of slot_data. A codeword is 1,008 beats, and slot_last is
high on its last beat. Beats are counted from the end of a core reset.

slot_ready is low in the following cases:

- while the core is in reset, and after the reset until the core has
  taken the configuration from the fabric (at most 1 us after the
  release while ahb_hclk runs, section 5.2);
- at beat 1 while both slot buffers are busy;
- at beat 1 while CTRL.RX_ENABLE is 0 in the core;
- at beat 1 while a memory test is pending, and throughout a memory
  test (section 4.4);
- for at most three cycles after each accepted beat, while the beat is
  written into the slot store.

The block therefore accepts at most one beat every four cycles. At the
link rate of 4 Msym/s a beat arrives every 32.5 cycles on average
(1,008 beats in 32,760 cycles), and slot_ready is high when it arrives
as long as the decoded stream is not held back (section 3.3).

2.2 Settings taken at beat 1
----------------------------

When beat 1 of a codeword is accepted, the core samples SCALE,
ITER_LIMIT and EARLY_STOP as it holds them at that cycle. The codeword
is decoded with these values, whatever is written later.

2.3 Framing errors
------------------

A framing error drops the partial codeword, increments FRAMING_ERRORS,
requests the FRAMING interrupt and sets bit 8 of the next status word
that is sent.

- slot_last on beat n, with n below 1,008: framing error. The beat with
  slot_last is the last beat dropped, and the next beat is beat 1 of a
  new codeword.
- slot_last low on beat 1,008: framing error. Beats are then dropped up
  to and including the next beat with slot_last, and the beat after it
  is beat 1.

A dropped codeword takes no sequence number.

3. Decoded stream
=================

3.1 Words
---------

Each codeword leaves as 78 data words and one status word, in the
order in which the codewords were received. Data words are sent most
significant bit first: information bit 32n+b is bit 31-b of data word n,
so word 77 holds information bits 2,464 to 2,485 in bits 31 to 10 and is
zero in bits 9 to 0. Release 1.0 sends information bit 32n+b in bit b
of data word n, with word 77 zero above bit 21. The status word has
dec_last high and holds the fields in the table below, in both
releases.

.. table:: Status word

   ======== ============================================================
   Bits     Content
   ======== ============================================================
   0        1 when the CRC check of the decisions sent passed
   3:1      0
   7:4      iterations run, 1 to 10
   8        1 when a framing error dropped data since the previous
            status word (or since the core reset). An error found
            between the offer of a codeword's first data word and that
            of its status word is reported in that status word or in
            the next one, never in both.
   15:9     0
   31:16    sequence number, 0 for the first codeword after a core reset
   ======== ============================================================

dec_data and dec_last are held while dec_valid is high and dec_ready is
low. While dec_valid is low, they keep the last word presented and its
dec_last, and both are 0 from a core reset until the first word. The
testbench checks this in every core_clk cycle of every run.

3.2 Decoding
------------

A codeword is decoded once its last beat is accepted and the previous
codeword's status word has been accepted. Every iteration takes the
same number of cycles. With early stop disabled, exactly
min(max(ITER_LIMIT, 1), 10) iterations run. With early stop enabled,
decoding stops after the first iteration whose decisions pass the CRC,
and the status word reports that iteration. The data words are the
decisions of the last iteration run, bit-exact with the reference model
(model/scppm_model.py).

With four engines an iteration takes at most 2,600 cycles, and the last
word of a codeword leaves at most 27,000 cycles after its last beat
while dec_ready stays high and the decoder was idle at that beat. With
two engines, at half the link rate, an iteration takes at most 5,200
cycles and the last word leaves at most 54,000 cycles after the last
beat under the same conditions.

3.3 Back-pressure
-----------------

While dec_ready is low the decoder waits with the current word and does
not start the next codeword. Two slot buffers hold received codewords,
so reception continues until both are busy. A buffer is freed when its
codeword's last inner half ends, which is one outer half (about 1,400
cycles) before that codeword's first output word. slot_ready can
therefore stay low at beat 1 for as long as dec_ready holds the output
back, plus the decoding time of one codeword (at most 27,000 cycles,
and 54,000 with two engines). No codeword is lost or changed by
back-pressure.

4. Register interface
=====================

4.1 Transfers
-------------

The subordinate answers every transfer with no wait state and an OKAY
response (ahb_hreadyout 1, ahb_hresp 0). A transfer is taken when
ahb_hsel, ahb_htrans[1] and ahb_hready are high at a rising edge of
ahb_hclk. Every access is treated as a 32-bit access at the word
address ahb_haddr[11:2]. A read returns the register's value in its
data phase, and a read right after a write to the same register returns
the value written, unless MBIST_CTRL ignored the write (section 4.4).
Outside a read's data phase ahb_hrdata shows the register at the word
address of the last transfer taken, read or write, and the ID register
after a fabric reset.

4.2 Register map
----------------

The registers are given in the table below. Reads of other addresses
return zero, and writes to them are ignored.

.. table:: Registers

   ======= =============== ====== ============ ==================================
   Offset  Name            Access Reset        Content
   ======= =============== ====== ============ ==================================
   0x000   ID              RO     0x5343_5050  block identification
   0x004   CTRL            RW     0x0000_0001  bit 0 RX_ENABLE
   0x008   SCALE           RW     0x0000_0010  bits 7:0 count scale, 4 fraction bits
   0x00C   ITER_LIMIT      RW     0x0000_000A  bits 3:0 iteration limit
   0x010   EARLY_STOP      RW     0x0000_0000  bit 0 early stop enable
   0x014   STATUS          RO     0x0000_0000  core state, see below
   0x018   INT_STATUS      W1C    0x0000_0000  bit 0 DECODED, bit 1 CRC_FAIL, bit 2 FRAMING
   0x01C   INT_ENABLE      RW     0x0000_0000  bits 2:0 as INT_STATUS
   0x020   CODEWORDS       RO     0x0000_0000  codewords sent
   0x024   CRC_FAILS       RO     0x0000_0000  codewords sent with a failed CRC
   0x028   FRAMING_ERRORS  RO     0x0000_0000  framing errors
   0x02C   MBIST_CTRL      RW     0x0000_0000  memory test start and check, section 4.4
   0x030   MBIST_STATUS    RO     0x0000_0000  memory test state and fail map
   0x034   MBIST_FAIL      RO     0x0000_0000  first failure of the memory test
   0x038   REVISION        RO     0x0002_0000  bits 23:16 major, 15:8 minor revision
   ======= =============== ====== ============ ==================================

REVISION reads 0x0002_0000 in release 2.0. Releases 1.0 and 1.1 have no
register at 0x038 and read zero there, so firmware finds the memory
test by a non-zero REVISION.

Unused bits of RW registers read as zero. ITER_LIMIT reads back the
value written, and the decoder reads 0 as 1 and values above 10 as 10.
When RX_ENABLE is 0 in the core, no codeword starts, and a codeword in
reception is completed.

STATUS bits are given in the table below. Bit 0 comes from the
synchronized core reset state. The other bits come from the last status
word received from the core and keep their values while the core is in
reset. A core reset clears bits 11:8 and 12, which read 0 once the
core's first status word after the release arrives.

.. table:: STATUS

   ======== ============================================================
   Bits     Content
   ======== ============================================================
   0        CORE_ALIVE, the core is out of reset
   1        CONFIG_TAKEN, the core has taken a configuration word
   2        DECODING, a codeword is being decoded or sent
   5        RECEIVING, beat 1 of a codeword has been accepted and its
            last beat has not, or beats are being dropped after a
            missing slot_last (section 2.3)
   4:3      busy flags of slot buffers 1 and 0. A codeword fills
            buffer 0 if it is free when beat 1 is accepted, and
            buffer 1 otherwise.
   11:8     iterations of the last codeword sent
   12       CRC result of the last codeword sent
   ======== ============================================================

The counters are 32 bits wide, wrap, and are cleared by a core reset.
CODEWORDS and CRC_FAILS count when a status word is accepted on the
decoded stream, and FRAMING_ERRORS counts each framing error. The
fabric sees them through the status crossing, within 1 us of the event
while both clocks run.

4.3 Interrupt
-------------

INT_STATUS bit 0 is set when CODEWORDS changes, bit 1 when CRC_FAILS
changes and bit 2 when FRAMING_ERRORS changes, as the fabric sees the
counters. A write of 1 clears a bit. ahb_irq is high while
INT_STATUS & INT_ENABLE is not zero.

4.4 Memory test
---------------

The memory test of the ten SRAMs (specification, section 16) is
started through MBIST_CTRL and read through MBIST_STATUS and
MBIST_FAIL. Its fields are given in the tables below.

.. table:: MBIST_CTRL

   ======== ====== ==============================================================
   Bits     Access Content
   ======== ====== ==============================================================
   0        W      START, write 1 to request a test; reads 0
   1        RW     CHECK, run the comparator check of one collar
   5:4      RO     SEQ, count of STARTs taken since the fabric reset, modulo 4
   12:8     RW     CHECK_MACRO, collar number for CHECK (0 to 13)
   ======== ====== ==============================================================

A write with START set sends CHECK and CHECK_MACRO as written in the
same transfer, with the configuration word, to the core. The core takes
the start in order after every earlier write of CTRL. From that write
until the core's answer has reached the registers, MBIST_CTRL ignores
writes, so a START written in that time is not taken and SEQ, CHECK and
CHECK_MACRO keep their values. The answer arrives within 1 us while
the core is out of reset, and later when the core is in reset.

.. table:: MBIST_STATUS

   ======== ==============================================================
   Bits     Content
   ======== ==============================================================
   0        RUNNING, a test runs
   1        DONE, the last test taken has ended
   2        FAIL, a collar failed in the last test
   3        REFUSED, the last start taken was refused
   4        PENDING, a start is held until the decoder drains
   9:8      TAKEN_SEQ, SEQ minus 1 (modulo 4) from a taken START until
            the core's answer to it arrives, and otherwise the start
            sequence of the last configuration word that the core has
            loaded (0 after a core reset until the core loads a word)
   29:16    fail map, bit 16 + n for collar n (S0 to S5, L0A to L3A,
            L0B to L3B)
   ======== ==============================================================

.. table:: MBIST_FAIL

   ======== ==============================================================
   Bits     Content
   ======== ==============================================================
   8:0      address of the first failing read
   14:12    element (0 to 6)
   15       background, 0 solid, 1 checkerboard
   16       pass, 0 port A, 1 port B
   27:24    collar number
   31       valid, a failure has been recorded
   ======== ==============================================================

A start that the core takes clears DONE, FAIL, REFUSED, the fail map
and MBIST_FAIL, and then sets REFUSED if the start's configuration
word has RX_ENABLE set or CHECK with CHECK_MACRO above 13, and PENDING
otherwise. PENDING changes to RUNNING in the cycle after the codeword
in reception, the codewords in decoding and the output have drained.
RUNNING lasts 24,683 core cycles (189.9 us at 130 MHz) for a whole test
and 524 cycles for a comparator check. At the end RUNNING falls and
DONE rises in the same status word, with FAIL, the fail map and
MBIST_FAIL final. The fabric sees each change within 1 us.

A start has been answered by the core when TAKEN_SEQ equals
MBIST_CTRL.SEQ, and TAKEN_SEQ never equals SEQ before that, whatever
resets came before. Firmware writes START, reads SEQ, and polls
MBIST_STATUS until TAKEN_SEQ equals it and DONE or REFUSED is set. If
TAKEN_SEQ equals SEQ with none of RUNNING, PENDING, DONE and REFUSED
set, the start was dropped by a core reset.

A whole test passes when DONE is set and FAIL is clear. The arrays then
hold zeros, both slot buffers are free, and the next codeword is decoded
exactly as after a core reset.

The comparator check (CHECK set) runs only the selected collar with its
expected data inverted. It passes when DONE and FAIL are set, the fail
map holds only the selected collar, and MBIST_FAIL reads ``0x8000_9000 | collar << 24 | pass << 16``, that is
element 1, the checkerboard background, the collar's pass (1 for L0B to
L3B) and address 0.

5. Resets
=========

5.1 Core reset alone
--------------------

core_rst_n low clears the decoder, the slot buffers, the codeword in
reception, the codeword in decoding and the counters. slot_ready and
dec_valid are low from the assertion. A codeword that was being sent is
cut without its status word. The registers keep their values and stay
accessible. STATUS.CORE_ALIVE reads 0 within 100 ns of the assertion.

After the release, the core takes a fresh configuration word from the
registers before slot_ready can rise, so the first codeword after the
reset is decoded with the register values, whatever the number of
writes made before. No interrupt is raised by the reset: the counters
read zero once the core's first status word arrives, and INT_STATUS
keeps its bits. An event counted within 1 us before a core reset may or
may not set its interrupt bit.

5.2 Fabric reset alone
----------------------

ahb_hresetn low returns the registers, INT_STATUS, INT_ENABLE and the
fabric's copy of the counters and STATUS to their reset values, and
drives ahb_hreadyout 1 with OKAY responses. A transfer in the first
cycle after ahb_hresetn rises is served. The core keeps decoding with
the settings already taken, and the default settings reach the core
through the crossing within 1 us of the release. An event counted while
the fabric is in reset, or within 1 us of its release, may or may not
set its interrupt bit, but the counters are always exact. Codewords whose beat 1
is accepted after that use the defaults. The counters reappear with the
core's values within 1 us, and no interrupt is raised by the reset.

While the fabric is in reset the core keeps its settings. If the core
leaves its own reset while the fabric is in reset, it starts with the
register defaults.

5.3 Resets and the memory test
------------------------------

A core reset in mid-test stops the test at once, and a core reset while
a test is pending drops it. Once the core's first status word after
the reset arrives, MBIST_STATUS shows neither RUNNING, PENDING nor DONE,
and MBIST_FAIL reads zero. No test starts after the release. The arrays
hold undefined data, which the decoder writes before it reads.

A START written while the core is in reset, or whose configuration word
is one of the first two that the core loads after its release, is
dropped. It stays open until the core answers it after the release, and
TAKEN_SEQ then equals SEQ with none of RUNNING, PENDING, DONE and
REFUSED set (section 4.4). A START written at least 1 us after the core
reset ends, while ahb_hclk runs, is not dropped.

A fabric reset alone leaves a running or pending test to finish. The
fabric's MBIST_CTRL returns to zero, and the first configuration word
after the release carries the reset value of the start sequence, so the
reset itself starts no test. MBIST_STATUS reads zero during the reset
and shows the core's state, and the result once the test has ended,
within 1 us of the release. A START written in the first cycle after
the release is taken, and the poll of section 4.4 ends on that start's
own outcome, because TAKEN_SEQ reads SEQ minus 1 until the core's
answer arrives.

6. Meeting requests
===================

The outcome of every case in which two requests meet on one register or
resource is given in the table below.

.. table:: Meeting requests

   ================================== ==================================================
   Case                               Outcome
   ================================== ==================================================
   SCALE, ITER_LIMIT or EARLY_STOP    The order is free. A write whose transfer ends at
   written near the acceptance of     least 1 us before beat 1 is accepted applies to
   beat 1                             that codeword, and a write that ends after beat 1
                                      applies to the next one. Between the two, either
                                      value may apply, never a mix of bits.
   Counter read while it increments   The read returns the value before or after the
                                      increment, never a mix of bits.
   INT_STATUS cleared in the cycle    The new event wins and the bit stays set.
   in which an event sets it
   Register written during a core     The register takes the value. The core takes it
   reset                              after the release, before it accepts beat 1.
   Register written during a fabric   Not possible: no transfer is taken in reset.
   reset
   slot_last on a wrong beat          Framing error, section 2.3.
   Beat offered while both buffers    slot_ready stays low at beat 1 until a buffer is
   are busy                           freed (section 3.3). No beat is lost.
   Output held back while the next    The next codeword waits in its buffer and is
   codeword is received               decoded after the status word is accepted.
   Early stop and the last allowed    The codeword stops at its own iteration. A CRC
   iteration                          pass can only end the codeword that passed.
   ITER_LIMIT changed while a         No effect on codewords whose beat 1 was already
   codeword is decoded                accepted.
   Core reset while a status word     The word is not sent and is not counted.
   is offered
   START while a codeword is          The test is held (PENDING). No new codeword is
   received, decoded or sent          accepted, and the test runs once reception,
                                      decoding and output have drained.
   START with RX_ENABLE set in the    Refused (REFUSED). No test runs.
   same configuration word
   RX_ENABLE written 0 and then       The START's word carries RX_ENABLE 0, so the start
   START                              is held, never refused.
   START while a test is pending or   Ignored. TAKEN_SEQ follows it, and the status that
   running                            follows is that of the first test.
   Any write of MBIST_CTRL before the Ignored (section 4.4). SEQ, CHECK and CHECK_MACRO
   core's answer to the last START    keep the values of that START, which is answered
   has arrived                        as any other.
   CTRL written after START, before   The write may travel in the START's configuration
   TAKEN_SEQ equals SEQ               word, so the start may be refused or held. The
                                      order is free.
   CTRL or any setting written        Taken by the core as usual. A codeword whose beat
   during a test                      1 is offered waits until the test ends and is
                                      then decoded with the settings of section 2.2.
   MBIST_STATUS read in the cycle     The read returns the word before the end
   in which a test ends               (RUNNING) or after it (DONE with the result),
                                      never a mix of bits.
   Comparator check (CHECK set)       Only the selected collar runs, and it must fail
                                      at address 0 (section 4.4).
   Core reset during a test or while  Section 5.3. The test stops or is dropped, and no
   one is pending                     test starts after the release.
   Fabric reset during a test or      Section 5.3. The test runs to its end.
   while one is pending
   ================================== ==================================================
