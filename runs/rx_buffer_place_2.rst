==========================================
rx_buffer placement 2
==========================================

1. Run
======

Commit 583fe15, outline 192.24 x 152.55 um, through detailed placement,
with 3 threads in a working tree whose synthesis, floorplan and placement
were all rebuilt. The RTL is that of 6b21022. Design area 17,661 um2 with
the macros (62% by the placer), 0.528 of the free core by the floorplan
check. Global placement again ended its routability passes with about 20%
of the tiles overflowed (17,752 tiles, total 2,675). The placed checks
passed in all three modes, the floorplan check passed with 12 link-clock
chains of 648 to 649 flops and 4 fabric-clock chains of 667 to 668, and the
early sign-off run on this database passed its placement, exceptions,
constrained and sdc checks.

2. Causes and fixes
===================

Run rx_buffer_place_1 was led by the synchronous resets. Both pins fanned
out to every flop of their domain after a 600 ps or 470 ps input budget. Each
reset is now registered once inside the partition. The port registers keep
the pin's reset, and the registers seen at the ports are held in reset until
the registered one ends (specification, section 12.2). A first form, with
only the input registers on the pin's reset, failed two bench runs. After a
link reset, tx_credit released credits for slots drained before it
(``link 0 class 1 freed 8 credits with 0 slots drained``). After a one-cycle
fabric reset the crossbar saw slots that its model no longer expected, and a
counter read in the first cycle after that reset waited one cycle on the
handshake instead of ending at once. Both runs pass with the division of
section 12.2.

The crossing group of rx_buffer_place_1 was the static WIDTH field, whose
register at the east edge fanned out to the addresses of all 16 window
macros. The replay window, the credit release and the classifier, repack
crossbar and bank rows now each take it, and the queue split, from a
link-clock register of their own (specification, section 11).

Finding AR-1 is answered in the floorplan. The pin channels narrow to
3.0 um, the window row stands against the east end of the core and the
credit row against the west end, and each row leaves a strip of 17.3 um at
its other end. Rows stop 1.5 um beside a macro, because the first floorplan
of this commit with 1.0 um left rows 0.9 um long in every channel, and the
grid check stopped on their rails:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (141.804um, 1.611um) - (142.722um, 1.629um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The link-side pins now spread over 55 um of the west edge, so about 525 of
the 1,166 nets enter below the window row (specification, section 14.5).

3. Timing
=========

Placed timing has ideal clocks and placement parasitics, with setup at SS
and hold at FF. The crossing bound is 1,000 ps in rx_buffer_place_1 and
909 ps here, after finding AR-3.

================  ===================  ===================
Group             rx_buffer_place_1    rx_buffer_place_2
================  ===================  ===================
link_clk WNS      -133.0 ps            +28.6 ps
link_clk TNS      -121,466 ps          0
fabric_clk WNS    -184.9 ps            -289.5 ps
fabric_clk TNS    -50,267 ps           -12,242 ps
crossings WNS     -79.2 ps             -95.7 ps
hold FF, link     -13.4 ps             -3.0 ps
hold FF, fabric   +14.5 ps             +11.4 ps
================  ===================  ===================

The link clock meets setup. Its worst path runs from the repack crossbar's
bank select into a credit macro:

.. code-block:: text

   Startpoint: u_repack_crossbar/bank_arrival[1]$_SDFF_PN0_
   Endpoint: g_bank[0].u_credit_write_bank/u_credit_ram/u_macro_low
                                 28.6   slack (MET)

The fabric clock is led by a loop that the resets hid. A bank queue's
available flag feeds the read allocator, whose grant came back into the
next value of every available flag through six more gates. The flags are
SDFHx1 outputs driving about 15 fF:

.. code-block:: text

   Startpoint: u_credit_read_side/g_queue[4].u_pointer/available$_SDFF_PP0_
   Endpoint: u_credit_read_side/g_queue[3].u_pointer/available$_SDFF_PP0_
     2   15.6  157.1  122.0  122.0 v .../g_queue[4].u_pointer/available$_SDFF_PP0_/QN
     8   20.6   42.4   44.4  777.6 v u_credit_read_side/place13431/Y (BUFx6f_ASAP7_75t_R)
                                -289.5   slack (VIOLATED)

The same flags reach the allocator's head registers at -163.0 ps and the
bank row registers at -145.0 ps. Nine crossbar data outputs miss their
409 ps by up to 121.3 ps, where the output register sits far from its
pin. The crossing group is now the cfg_width output, whose register block
sits at the east edge while the pin is on the west edge, with 309 ps
between them:

.. code-block:: text

   Startpoint: u_rx_control/u_ahb_registers/cfg_width[1]$_DFFE_PP_
   Endpoint: cfg_width[1] (output port clocked by link_clk)
                                -95.7   slack (VIOLATED)

Commit c78c11e registers each queue's availability for both outcomes of a
grant and lets the registered grant choose, so that the grant reaches only
registers, and sends the cfg outputs through registers of their own. Run
rx_buffer_place_3 places it.

4. Not done
===========

The bench passes 11 of its 12 runs on this RTL. +test=x4_phases requires
each link to see at least four FEC-uncorrectable flits from five injected
double errors, and the bench's own reference judged two of link 1's as
miscorrected CRC errors (3 uncorrectable, 7 CRC errors). The receive
buffer's counters read exactly what the reference expected. At 06d0281 the
same run passes, with link 0 at exactly four (one double error
miscorrected), and its trace holds 382 link-1 arrivals against 379 here,
so the draws follow the cycle timing of the design. The bound is not
assured by the stimulus, and the run stays listed as a miss.
One slew violation remains after placement (335.9 ps against 320 ps at a
buffer in front of window macro 15). The flow's picture target routed this
database globally for about an hour and was stopped after 19 of its 50
extra iterations, so the congestion map is that of rx_buffer_place_3.
