==========================================
rx_buffer placement 3
==========================================

1. Run
======

Commit c78c11e with the floorplan of 583fe15, through detailed placement,
with 3 threads in the same working tree as rx_buffer_place_2. Synthesis
gave 62,169 cells, of which 4,744 are buffers, and 10,567 flops. Design
area 17,697 um2 with the macros (62% by the placer), 0.530 of the free core
by the floorplan check. Global placement ended its routability passes with
19.3% of the tiles overflowed (17,382 tiles, total 2,825). The placed checks
passed in all three modes, the floorplan check passed with 12 link-clock
chains of 648 to 649 flops and 4 fabric-clock chains of 675 to 676, and the
early sign-off run on this database passed its placement, exceptions,
constrained and sdc checks.

2. Fixes
========

Two causes found in rx_buffer_place_2 were removed. Each bank queue now
registers its availability for both outcomes of the current grant, and the
registered grant picks one, so the grant no longer runs back through the
Gray comparison into the next available flag. The function is unchanged
cycle for cycle. The cfg_* outputs leave through registers of their own
(specification, section 11), which the placer put beside the west edge.

3. Timing
=========

Placed timing has ideal clocks and placement parasitics, with setup at SS
and hold at FF.

================  ===================  ===================
Group             rx_buffer_place_2    rx_buffer_place_3
================  ===================  ===================
link_clk WNS      +28.6 ps             +41.1 ps
link_clk TNS      0                    0
fabric_clk WNS    -289.5 ps            -115.4 ps
fabric_clk TNS    -12,242 ps           -10,249 ps
crossings WNS     -95.7 ps             +65.7 ps
xbar outputs      -121.3 ps            +19.6 ps
hold FF, link     -3.0 ps              -6.4 ps
hold FF, fabric   +11.4 ps             +15.2 ps
================  ===================  ===================

Every failing path of the fabric clock now starts at one register, the
read side's registered grant. It fed the 24 queue pointers, the crossbar
credit counters, the macro read enables and the class tags, and its SDFHx1
output drove 20 fF of wire:

.. code-block:: text

   Startpoint: u_credit_read_side/grant_sent[3]$_SDFF_PN0_
   Endpoint: u_credit_read_side/u_crossbar_credits/limit_count[0][3]$_SDFF_PN0_
     2   20.2  259.4  156.3  156.3 ^ u_credit_read_side/grant_sent[3]$_SDFF_PN0_/QN
     4   12.0  127.1  107.0  263.2 v u_credit_read_side/_1300_/Y (INVx2_ASAP7_75t_R)
                                -115.4   slack (VIOLATED)

Timed from every other register, the fabric clock's worst slack is
+19.6 ps, at a crossbar data output. Commit 9ea8a7c lets each queue pointer
and the crossbar credit counters register the grant for themselves, so each
copy drives only its own logic. Run rx_buffer_place_4 places it.

4. Congestion
=============

The flow's picture target was stopped on rx_buffer_place_2 after 19 of its
50 extra global-route iterations (about an hour), without a result. The
pictures in runs/images (rx_buffer_placed.png, rx_buffer_congestion.png)
come from a global route of this database limited to 5 extra iterations
(9 minutes), so they show where the overflow lies, not what a full route
would leave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              531685        345272           64.94%             3 /  1 / 1093
   M3              691338        466633           67.50%             0 /  6 / 3307
   M4              550125        364613           66.28%             4 /  1 / 4195
   M5              581448        316258           54.39%             0 /  6 / 12605
   M6              477160        313503           65.70%             3 /  1 / 2243
   Total          2831756       1806279           63.79%            10 / 15 / 23443

Summed by region from the congestion report, the overflow lies over the
macro rows and in the band, and hardly in the strips of finding AR-1.

===============================================  ==========  =========
Region                                           Overflow    Gcells
===============================================  ==========  =========
credit row                                       13,075      7,450
window row                                       7,890       3,610
band between the rows                            2,468       1,822
west strip beside the window row                 9           8
west edge below the window row                   0           0
east strip beside the credit row                 1           1
===============================================  ==========  =========

The nets named over the credit row are the banks' read data, their write
data and the slot history that feeds every bank's write choice. The
link-side pins therefore leave the window row's side as section 14.5 of the
specification derives, but the block as a whole does not yet route. The
bank write choice among 24 slot sources, which the size item of the open
items names, is the likely cause, and no run has tested that.
