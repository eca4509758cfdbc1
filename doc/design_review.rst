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
the plan added cases R10 to R14. Each finding below gives the failing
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
   ===== ========================================= ======== ============================================== ================================
