==========================================
rx_buffer placement 4
==========================================

1. Run
======

Commit 9ea8a7c, through detailed placement, with 3 threads in the same
working tree as rx_buffer_place_3. Synthesis gave 62,673 cells, of which
4,957 are buffers, and 10,615 flops. Design area 17,748 um2 with the macros
(62% by the placer), 0.533 of the free core by the floorplan check. Global
placement ended its routability passes with 19.4% of the tiles overflowed
(17,435 tiles, total 2,802). The placed checks passed in all three modes,
the floorplan check passed with 12 link-clock chains of 648 to 649 flops and
4 fabric-clock chains of 687 to 688, and the early sign-off run on this
database passed its placement, exceptions, constrained and sdc checks.

2. Fix
======

Each queue pointer and the crossbar credit counters now register the grant
for themselves, so the one registered grant of rx_buffer_place_3 no longer
drives all of them. The function is unchanged cycle for cycle, and the bench
gives the same result as at c78c11e.

3. Timing
=========

Placed timing has ideal clocks and placement parasitics, with setup at SS
and hold at FF.

================  ===================  ===================
Group             rx_buffer_place_3    rx_buffer_place_4
================  ===================  ===================
link_clk WNS      +41.1 ps             -2.1 ps
link_clk TNS      0                    -2.1 ps
fabric_clk WNS    -115.4 ps            -78.4 ps
fabric_clk TNS    -10,249 ps           -2,452 ps
crossings WNS     +65.7 ps             +91.8 ps
hold FF, link     -6.4 ps              -0.3 ps
hold FF, fabric   +15.2 ps             +14.8 ps
================  ===================  ===================

The link clock is within the milestone's -50 ps, at one credit macro's
write port. The fabric clock misses its -45 ps by 33 ps. Its worst paths
now run from a queue pointer's own grant register through the available
flag into the allocator and on to a bank row register. The path holds 17
cells, but 400 ps of it is spent before the allocator, because an SDFHx1
output and an AOI21x1 drive 18.5 fF and 12.4 fF of wire:

.. code-block:: text

   Startpoint: u_credit_read_side/g_queue[8].u_pointer/read_sent$_SDFF_PN0_
   Endpoint: u_credit_read_side/bank_read_row[19]$_DFF_P_
     8   18.5  237.8  150.8  150.8 ^ .../g_queue[8].u_pointer/read_sent$_SDFF_PN0_/QN
     2   12.4  199.8  104.2  319.6 ^ .../g_queue[8].u_pointer/_306_/Y (AOI21x1_ASAP7_75t_R)
                                -78.4   slack (VIOLATED)

Placement here resizes only for slew and capacitance, so these drivers stay
at their smallest size until timing repair after the clock tree. No further
run was made, so whether upsizing them closes the fabric clock is not
shown.

4. Not done
===========

Five slew violations remain after placement, the worst 346.5 ps against
320 ps at a repack crossbar register. The bench still passes 11 of its 12
runs, with the x4_phases miss of rx_buffer_place_2. No global route was run
on this database.
