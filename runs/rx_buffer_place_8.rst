==========================================
rx_buffer placement 8
==========================================

1. Run
======

Commit 320d93a with the floorplan and settings of fbfed1e, through
placement, 4 threads, in the working tree. Synthesis gave 66,268 cells, of
which 5,534 are buffers, and 10,878 flops, with 8,703 um2 of standard
cells. The pin channels are 4.0 um, the pairs' backs
0.5 um and the strips 19.8 um, and one tie cell of each module drives its
write masks.

Detailed placement failed on three wire buffers, as in rx_buffer_place_7:

.. code-block:: text

   [INFO DPL-0035]  wire18047
   [INFO DPL-0035]  wire18032
   [INFO DPL-0035]  wire18045
   [ERROR DPL-0036] Detailed placement failed.

The stage was run again from the resized database with the flow's own
makefile and DETAIL_PLACEMENT_ARGS = -max_displacement {500 300} on the
command line, which legalized all cells. The setting was then added to the
receive buffer's flow settings, so make place-rx_buffer holds it from the
next run, which restarts at synthesis (not yet run). The placed checks passed in
all three modes, and the early sign-off run on this database passed its
placement, exceptions, constrained and sdc checks. The floorplan check
found a utilization of 0.554, 12 link-clock chains of 667 to 668 flops and
4 fabric-clock chains of 693 to 694, and failed on one point:

.. code-block:: text

   FAIL: chain 1 ends on synchronizer stage u_rx_control/u_credit_release/u_read_count_sync/stage1\[5\]$_SDFF_PN0_

2. Timing
=========

Placed timing has ideal clocks and placement parasitics, with setup at SS
and hold at FF.

================  ===================  ===================
Group             rx_buffer_place_5    rx_buffer_place_8
================  ===================  ===================
link_clk WNS      -128.2 ps            -45.0 ps
link_clk TNS      -26,809 ps           -1,979 ps
fabric_clk WNS    -136.0 ps            -92.6 ps
fabric_clk TNS    -11,434 ps           -2,116 ps
hold FF, link     +1.7 ps              -4.3 ps
hold FF, fabric   +11.8 ps             +13.0 ps
================  ===================  ===================

The link clock is within the milestone's -50 ps. Its worst paths run from
the crossbar's WIDTH copy through the held-slot placement, the rank and the
bank decode into the bank arrivals:

.. code-block:: text

   Startpoint: link_width[1]$_DFF_P_
   Endpoint: u_repack_crossbar/bank_arrival[11]$_SDFF_PN0_
                                -45.0   slack (VIOLATED)

The fabric clock misses its -45 ps at the crossbar data outputs only. Their
registers stand half way between the credit macros and the east edge, and
an SDFHx1 drives the long wire to the pin:

.. code-block:: text

   Startpoint: u_credit_read_side/xbar_slot_data[201]$_DFF_P_
   Endpoint: xbar_slot_data[201] (output port clocked by fabric_clk)
     2   23.0  294.9  167.5  167.5 ^ .../xbar_slot_data[201]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                                -92.6   slack (VIOLATED)

Between registers the fabric clock's worst slack is -29.7 ps, from a queue
pointer's grant copy through the allocator (-136.0 ps at 74b3503).

3. Congestion
=============

A global route of the placed database with 5 extra iterations, as in
rx_buffer_place_3, still overflows, now by less than half:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              525303        335108           63.79%             3 /  0 / 956
   M3              685122        456643           66.65%             1 /  4 / 1172
   M4              547167        355682           65.00%             5 /  1 / 3167
   M5              578575        303363           52.43%             1 /  5 / 4259
   M6              477160        297640           62.38%             5 /  1 / 1647
   Total          2813327       1748436           62.15%            15 / 11 / 11201

======================  ===================  ===================
Overflow                rx_buffer_place_3    rx_buffer_place_8
======================  ===================  ===================
total, 5 iterations     23,443               11,201
credit row              13,075               6,805
window row              7,890                1,936
band                    2,468                2,460
======================  ===================  ===================

The region figures are sums over the overflowed cells of the congestion
report. Over the credit row the nets named are the credit read data on their
way east to the crossbar output registers (22,200 mentions) and the
buffered credit write data (10,680). The picture of the placed database is
runs/images/rx_buffer_place_8_placed.png.

4. Not done
===========

No clock tree, full global route or congestion picture was made on this
database, and the flow's picture target, which routes globally with the
router's full iterations, was not run. The fabric clock's output paths need
their registers beside the east edge, and the credit read data a path into
the band ahead of the credit row. Neither was tried.
