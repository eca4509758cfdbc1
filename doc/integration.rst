.. -----------------------------------------------------------------
.. integration.rst : scppm_dec integration notes for the chip
.. -----------------------------------------------------------------

======================================
scppm_dec Integration Notes
======================================

1. Views
========

scppm_dec is one flat hard block on IHP SG13G2, placed in the chip as
a single macro. Its function, ports and clocks are given in the
specification (doc/spec.rst, sections 1 Design and 3 Interfaces), and
its behaviour at the ports in the interface description
(doc/interface.rst).

``make views`` builds the hand-off views into ``build/flow/views/``,
running the layout flow first where its results are missing or out of
date. The views are given in the table below, with the sizes of the
views built from the layout of run 014 (runs/014-signoff-layout.rst).

.. table:: Hand-off views

   ========================== ============================================== ==========
   File                       Content                                        Size
   ========================== ============================================== ==========
   scppm_dec.gds              layout with the cells and SRAMs merged         247 MB
   scppm_dec.lef              abstract with outline, pins and obstructions   119 kB
   scppm_dec.v                routed netlist, without fill or supply ports   43 MB
   scppm_dec.spef             parasitics extracted with the kit's rules,     194 MB
                              nominal capacitance
   scppm_dec_func.sdc         constraints of the functional mode             125 kB
   scppm_dec_capture.sdc      constraints of scan capture                    125 kB
   scppm_dec_shift.sdc        constraints of scan shift                      123 kB
   scppm_dec_slow.lib         timing model, 1.08 V and 125 C                 797 kB
   scppm_dec_typ.lib          timing model, 1.20 V and 25 C                  803 kB
   scppm_dec_fast.lib         timing model, 1.32 V and -40 C (SRAMs -55 C)   798 kB
   ========================== ============================================== ==========

From the routed layout of run 010, ``make -j 8 views`` took 55 s, the
route report and its extraction included. The SPEF comes from
OpenROAD's extraction, which sign-off uses, since run 014. The build ends with a check that
reads the abstract and each timing model back and compares them with
the routed database. The abstract must have the die size and every
port, and each model every signal port. The result is written to
``build/flow/views_work/check.txt``.

Sign-off times the slow corner with the extracted capacitance scaled
by 1.12 and the fast corner with it scaled by 0.88. The flow's route
report writes a copy of the SPEF for each of these corners with the
scale in its ``*C_UNIT`` line, and the slow and fast views are made
from those copies. Flat timing of the chip with the block's SPEF should
apply the same scales.

The constraint files are the mode constraints of the block resolved on
the routed design at the slow corner. Port delays refer to the register
clock pin nearest to the mean clock arrival (``-reference_pin``), as the
port budgets of section 4.2 (Port budgets) of the specification count
from that arrival. They therefore serve flat timing of the chip with the
block's netlist and SPEF.

Each timing model is written in the functional mode, in a session that
has only its own corner's libraries loaded, from the functional
constraints without their ``set_driving_cell``. The arcs start at the
ports, so the chip's own drivers and loads apply. The arcs carry no
on-chip variation derate, so the chip's timing applies its own. The
model writer leaves out path exceptions with ``-through`` or ``-to``,
which in the functional mode are the delay bounds and hold exceptions
between the two clocks and the bound on scan_out, so the models can be
tighter than the block's own timing.

2. Outline and pins
===================

The die is 2,576.16 x 2,407.86 um with its origin at the lower left
corner, and the core spans (7.68, 7.56) to (2,568.48, 2,400.30) um. The
supply feed points of section 3 assume that the block is placed
unrotated. The abstract obstructs Metal1 to
TopMetal1 over the whole die, so the chip routes over the block on
TopMetal2 only.

Every signal pin is a 0.72 x 0.20 um shape on Metal3 at the die edge.
The pins are given in the table below, with the extent of their centres
along the edge.

.. table:: Pin edges

   ====== ======== ====== ===================== ===================================================
   Edge   Layer    Pins   Centres (y, um)       Ports
   ====== ======== ====== ===================== ===================================================
   west   Metal3   119    1,057.14 to 1,354.50  core_clk, core_rst_n, slot_*, scan_in, scan_en,
                                                scan_mode
   east   Metal3   140    1,030.68 to 1,380.96  ahb_*, dec_*, scan_out
   ====== ======== ====== ===================== ===================================================

3. Supply
=========

3.1 Supply pins
---------------

VDD and VSS are the block's only supplies. Each has 51 vertical
TopMetal1 straps, 4 um wide at a pitch of 50.4 um, which are its supply
pins. The VSS straps are centred at x = 20.28 + 50.4 n um and the VDD
straps at x = 45.48 + 50.4 n um (n = 0 to 50). They run from y = 7.34
to y = 2,400.52 um. The SRAMs are fed from these straps through Metal5
straps over their Metal4 supply pins (specification section 14.3, Pins
and power grid).

3.2 Chip grid
-------------

TopMetal2 belongs to the chip grid, which must land on every TopMetal1
strap of its net with a TopVia2 array at each crossing. The block's
IR drop was judged with the horizontal TopMetal2 grid given in the
table below, in the block's coordinates.

.. table:: Assumed TopMetal2 chip grid

   ====== ============ ========= ========= =====================
   Net    Direction    Width     Pitch     First centre
   ====== ============ ========= ========= =====================
   VDD    horizontal   10.0 um   201.6 um  y = 50.4 um
   VSS    horizontal   10.0 um   201.6 um  y = 151.2 um
   ====== ============ ========= ========= =====================

The VDD and VSS straps thus alternate every 100.8 um. Each crossing
that lies fully inside the core is a feed point, on the centre line of
the TopMetal1 strap. There are 612 feed points for each net, 51 straps
by 12 rows, from y = 50.4 to 2,268.0 um for VDD and from y = 151.2 to
2,368.8 um for VSS.

``scripts/power_sources.py`` reads the straps from the final DEF and
writes the feed points into ``signoff/power_sources.toml``, which the
sign-off configuration includes. The grid's pitch, width and offsets
are constants at the top of the script. A chip grid that differs, or a
block placed with another offset or orientation, needs new constants
and a new run of ``make power-sources``.

3.3 IR drop
-----------

The static IR drop of the block was measured by sign-off's power and
IR checks alone (``--only power,ir``, 35 minutes) on the run 010
layout, fed at the 612 points of each net in
``signoff/power_sources.toml``. The power came from the
testbench's workload in the functional mode at the typical corner
(1.20 V, 25 C), 103.3 mW in all. The drop of each rail is given in the
table below.

.. table:: Static IR drop, run 010 layout

   ====== ============ ============ ============ ======================================
   Net    Drop (%)     Drop (mV)    Limit (%)    Worst point (um)
   ====== ============ ============ ============ ======================================
   VDD    0.047        0.56         3            clkbuf_leaf_0_core_clk (1,224.24,
                                                 1,205.31)
   VSS    0.128        1.54         3            clkbuf_1_0_0_core_clk (506.64,
                                                 1,134.39)
   ====== ============ ============ ============ ======================================

The whole sign-off of run 014's layout, fed at the same points, read
the same drops, 0.56 mV on VDD and 1.53 mV on VSS. These figures are
the block's own drop from the TopMetal2 crossings down. The drop of the chip grid up to those crossings comes on top,
and the chip's budget must allow for both.

4. Clocks
=========

core_clk runs at 130 MHz (7.692 ns) and ahb_hclk at 50 MHz (20 ns). The
two clocks are asynchronous, and every crossing between them is inside
the block (specification section 4.4, Crossings). In scan shift the
tester pulses both clocks together at 40 ns. core_clk enters on the west
edge at y = 1,105.02 um and ahb_hclk on the east edge at
y = 1,159.20 um.

The insertion delays from each clock port to its sinks are given in the
table below, read from the timing models built from the run 010 layout,
for a rising edge with a transition of 0.097 ns at the port.

.. table:: Clock insertion delay (ns)

   ======== ============== ============== ============== ==============
   Corner   core_clk min   core_clk max   ahb_hclk min   ahb_hclk max
   ======== ============== ============== ============== ==============
   slow     0.713          2.546          0.453          0.469
   typ      0.454          1.619          0.294          0.312
   fast     0.311          1.049          0.207          0.212
   ======== ============== ============== ============== ==============

The earliest core_clk sinks are the SRAM clock pins, which the block
drives about 1 ns ahead of its registers (specification section 14.4,
Clocks). The chip's clock tree must allow for the latest arrival when it
balances the block against its own registers.

5. Resets
=========

core_rst_n is asserted asynchronously and released through a two-stage
synchronizer inside the block (specification section 4.3, Resets). The
chip may therefore assert and release it at any time, and the release
takes effect after two core_clk edges. In test mode (scan_mode high)
the synchronizer is bypassed, and the tester holds core_rst_n high
through shift and capture.

ahb_hresetn is used directly as the asynchronous reset of the fabric
domain. The chip's reset controller must release it synchronously to
ahb_hclk, within the AHB input budget of section 4.2 (Port budgets) of
the specification. A transfer in the first cycle after the release is
served.

Each of the two resets must stay asserted for at least two ahb_hclk
cycles (specification section 4.4, Crossings).

6. Test
=======

The block has 16 scan chains, from scan_in[15:0] to scan_out[15:0]. The
modes are given in section 4.1 (Modes) of the specification. scan_mode
is static in every mode and selects the test paths, and scan_en selects
shift. In the run 010 layout the chains hold 1,508 or 1,509 registers
each, 24,141 in all, in the order written to
``build/flow/scan_chains.txt``. Chain 3 passes from ahb_hclk registers
to core_clk registers through a lockup latch (scan_lockup_3) before its
position 260, which is transparent while ahb_hclk is low.

In shift mode both clocks run at 40 ns, and scan_in, scan_out and
scan_en have input and output budgets of 10 ns against core_clk
(specification section 4.2, Port budgets). Capture runs at the
functional clocks with scan_en low and scan_mode high. The clock gates
take scan_en as their test enable.

7. SRAM test
============

The ten SRAMs have their BIST ports tied inactive inside the block, and
their A_DLY and B_DLY pins tied to 1 (specification section 15, Test).
The block has no memory test port, so the chip's memory BIST cannot
reach the SRAMs.
