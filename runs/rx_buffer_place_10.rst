==========================================
rx_buffer placement 10
==========================================

1. Run
======

Commit e11313f, with the RTL of 320d93a, from synthesis through placement,
4 threads, in the working tree. Synthesis gave 66,268 cells, of which 5,534
are buffers, and 10,878 flops, as in rx_buffer_place_8. The floorplan and
placement are those of rx_buffer_place_9, and setup is now repaired after
the resizer and ahead of legalization:

.. code-block:: text

   [INFO RSZ-0094] Found 152 endpoints with setup violations.
       final |       0 |      85 |       17 |      3 |    17 |    +0.0% |    1.063 |   -25725.0 |        0.0 |      0 |
   Took 92 seconds: repair_timing -repair_tns 100 -setup -verbose

The repair resized 85 cells (61 of them by threshold voltage), inserted 17 buffers,
cloned 3 gates and swapped pins on 17. The placed database holds 69,493
standard cells besides 6,133 taps and endcaps, with 9,181 buffers and
9,820 um2 of cell area. The placer reports a design area of 18,239 um2
(64% with the macros).

2. Timing
=========

Placed timing has ideal clocks and placement parasitics, with setup at SS
and hold at FF. The three runs compare as follows.

================  ===================  ===================  ===================
Group             rx_buffer_place_8    rx_buffer_place_9    rx_buffer_place_10
================  ===================  ===================  ===================
link_clk WNS      -45.0 ps             -85.0 ps             +0.1 ps
link_clk TNS      -1,979 ps            -4,975 ps            0
fabric_clk WNS    -92.6 ps             -5.1 ps              -4.4 ps
fabric_clk TNS    -2,116 ps            -15 ps               -8 ps
hold FF, link     -4.3 ps              -3.7 ps              -3.5 ps
hold FF, fabric   +13.0 ps             +15.1 ps             +15.1 ps
================  ===================  ===================  ===================

Both clocks meet the milestone's placed targets of -50 ps (link) and
-45 ps (fabric). The repair ended at +1.1 ps, and legalization took the
fabric clock's worst path back to -4.4 ps. It runs from a queue pointer's
available_if_read through the allocator into the crossbar credit counters:

.. code-block:: text

   Startpoint: u_credit_read_side/g_queue[5].u_pointer/available_if_read$_SDFF_PP0_
   Endpoint: u_credit_read_side/u_crossbar_credits/sent[6]$_SDFF_PN0_
                              -4.4   slack (VIOLATED)

The worst crossbar output keeps +232.8 ps and the worst register input
behind it +453.6 ps. The hold figures are before the flow's hold repair,
which comes after the clock tree.

3. Checks
=========

The placed checks passed in all three modes. The floorplan check passed
with a utilization of 0.554, 12 link-clock chains of 667 to 668 flops and
4 fabric-clock chains of 693 to 694, none of them ending on a
synchronizer's first stage. The early sign-off run on this database gave
SIGNOFF PARTIAL with placement, exceptions, constrained and sdc passed; the
lock check had no shared lock to compare with in the working tree and was
not applicable.
