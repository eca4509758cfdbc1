.. -----------------------------------------------------------------
.. design_review.rst : findings of the plan's review
.. -----------------------------------------------------------------

==========================
scppm_dec Design Review
==========================

1. Scope
========

The architecture plan was reviewed against the requirements before any
design work, by working concrete cases through it. A second review of
the plan added cases R10 to R14, and the review of the memory test
plan of release 2.0 (specification, section 16) added R15 to R20. Each finding below gives the failing
case, its severity, the fix now in the specification, and the bench run
or model check that covers it. Bench runs are named by their plusargs
(tb/README.rst).

2. Findings
===========

The findings and their cover are given in the table below.

.. table:: Review findings

   ===== ========================================= ======== ============================================== ================================
   No.   Failing case                              Severity Fix                                            Covered by
   ===== ========================================= ======== ============================================== ================================
   R1    The slot-store row formula reached row    high     Row ``2(21w + p) + h``, rows 0 to 251 a        model slot-address assertion,
         461, so filling one buffer overwrote the           buffer, packer mapping stated (spec 11.1)      run ``test=workload``
         other.
   R2    A buffer could be refilled while its      high     Busy flag a buffer, slot_ready low at beat 1   runs ``test=backpressure``,
         codeword was still decoded (long output            with no free buffer, settings kept with the    ``test=registers``
         stall, or an iteration limit above 10).            buffer, limit read as 1 to 10 (spec 10.2)
   R3    The first AHB transfer after a fabric     high     ahb_hresetn used directly and timed as a       run ``test=fabric_reset``
         reset was acknowledged and dropped                 synchronous input (spec 4.3)
         behind a reset synchronizer.
   R4    A reset of one side broke the toggle      medium   Four-phase handshakes with held words that     runs ``test=core_reset``,
         crossings, losing a setting or creating            have no reset, events found from counters,     ``test=fabric_reset``
         a false interrupt.                                 fresh flag after a core reset (spec 4.4)
   R5    Starting values at the first iteration    medium   Starting-value table (spec 9.4), first inner   runs ``test=back_to_back``,
         and at codeword and engine edges were              half reads gated off                           ``test=workload``
         undefined.
   R6    The two-engine variant was only           medium   Two-engine mapping and figures stated          make two-engines (runs/sim-two-engines.rst)
         elaborated, and its figures were unknown.          (spec 13)
   R7    The outer window turnaround was missing   medium   Sliding outer window, reads on port A and      ``FIGURE iteration_cycles`` of
         from the cycle budget.                             writes on port B one window behind (spec 12.2) ``test=workload``
   R8    Both LLR lanes wrote one bank word in     low      All lane writes go through port B in separate  model calendar check, bank
         one cycle at the middle of each window.            cycles, port A and B meetings become one       wrapper assertion
                                                            write-through (spec 11.2, 12.1)
   R9    The standard-cell area was understated    medium   Core of 2,450 x 2,300 um, outline recomputed   floorplan check on the placed
         and the first outline came to 72%.                 from the first synthesis                       database (runs/)
   R10   A CRC pass on the last allowed iteration  high     The decision read-back of a codeword runs only run ``test=back_to_back``
         abandoned the next codeword's inner half           in its own next inner half, and the next
         and freed its buffer.                              codeword starts after the status word
                                                            (spec 10.1)
   R11   After a core reset alone, the first       high     slot_ready stays low after a core reset until  run ``test=core_reset``
         codeword was decoded with the reset                the core has taken a configuration word
         scale.                                             (spec 4.3)
   R12   Toggle crossings created false events     medium   Events are found from counter changes, the     runs ``test=core_reset``,
         when one side was reset.                           first word after either reset only loads the   ``test=fabric_reset``
                                                            reference (spec 4.4)
   R13   Raising the iteration limit during        high     ITER_LIMIT and EARLY_STOP sampled at beat 1    run ``test=limit_change``
         decoding reread a released slot buffer.            and kept with the buffer (spec 5, 10.2)
   R14   Recovery from an early slot_last          medium   An early slot_last is the restart point, only  run ``test=framing``
         dropped the next good codeword.                    a missing one discards through the next
                                                            (interface 2.3)
   R15   Firmware wrote RX_ENABLE 0 and then       medium   The start is a sequence field in the           run ``test=mbist`` (start after
         START. START crossed on its own toggle             configuration word, so it arrives in order     RX_ENABLE 0 in mid-codeword:
         before RX_ENABLE reached the core, so a            after CTRL. Refused only if its own word has   held, then run; start with
         start from idle was refused in beats 1 to          RX_ENABLE set, else held (PENDING) until the   RX_ENABLE 1: refused)
         1,007 of every codeword.                           decoder drains. STATUS.RECEIVING added
                                                            (spec 16.5, interface 4.4)
   R16   A core reset in mid-test reloaded the     medium   The first word after a core reset, and the     run ``test=mbist`` (each reset
         start toggle's reference from a cleared            fabric's first word after a fabric reset       alone in mid-test and in the
         synchronizer, so the reset itself started          (fresh flag, start field at its reset value),  first cycle after a start)
         an unrequested 160 us test.                        only load the reference (spec 16.5)
   R17   A resistive open on a macro's functional  medium   Mask element with alternating write masks in   unit bench ``make unit-mbist``
         address pin, or a write-mask bit stuck             both passes. The functional pins are           (stuck write-mask case), the
         enabled, passed both the march, which              exercised by a known-answer decode whose       known-answer cases ``kat*`` run
         uses the BIST pins with full masks, and            coverage is not measured. No test              by ``test=mbist``
         scan.                                              multiplexers (1,450 cells, a delay on every
                                                            SRAM input path) (spec 16.3, 16.7)
   R18   700 registers and 2,300 cells (67,450     high     Budget of 35,000 um2: one command stage a      floorplan check on release 2.0's
         um2) would place release 2.0 at about              macro for both ports of a bank, expected data  placed design, added cells and
         69.4%, over the floorplan check's bound            built in the collar from two bits, no data     area against the budget at the
         of 69%.                                            words sent (spec 16.7)                         first synthesis (runs/)
   R19   Each comparator check ran a whole test    medium   The check runs one collar for element 0 and    run ``test=mbist`` (fourteen
         of 20,480 cycles, making the bench half            the first read of element 1, 524 cycles        checks), the bench time in the
         as long again.                                     (spec 16.4)                                    sign-off report
   R20   An asynchronous core reset cleared        low      The enables clear asynchronously and BIST_EN   wrapper assertions on the
         BIST_EN during an access, and scan shift           at the next edge. BIST_EN and BIST_MEN are     BIST_EN rule in every bench run,
         toggled BIST_EN every cycle.                       forced low while scan_mode is 1 (spec 16.2)    unit bench, four-state reset
                                                                                                           simulation
   ===== ========================================= ======== ============================================== ================================
