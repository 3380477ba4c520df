==========================================
rx_buffer routing 4
==========================================

1. Run
======

Commit 6761e68, from the placed database of rx_buffer_route_1 through the
clock tree and into global routing, 4 threads, in the working tree. Each
macro clock pin has a buffer of its own, tapped by arrival. Global routing
was stopped at its 20th extra iteration because the overflow no longer
fell, so there is no global-routed database, no repair at global route and
no detailed route.

2. Clock tree
=============

The hook tapped the 64 macro buffers from 9 tree nets. With the flow's
clock wire model the macros were clocked as follows against the registers'
mean:

.. code-block:: text

   [INFO FLW-0772] macro clocks: 64 macro clock pins on buffers of their own, tapped from 9 tree nets
   [INFO FLW-0773] macro clocks: slow, macros clocked -17.4 to 62.1 ps before the registers' mean
   [INFO FLW-0773] macro clocks: fast, macros clocked -31.7 to 31.9 ps before the registers' mean

Repair after the tree then ended at -19.3 ps of setup on the repack
crossbar and met hold with 1,880 delay cells:

.. code-block:: text

       final |       3 |     322 |       19 |      8 |    43 |    +0.0% |  -19.324 |   -43134.2 |     -148.0 |     25 | u_repack_crossbar/bank_arrival\[20\]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 1652 endpoints with hold violations.
       final |       0 |    1880 |            0 |    +1.0% |   8.009 |   0.000 | g_bank[4].u_credit_write_bank/pending_data[115]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1880 hold buffers.

The delay cells on the window macros' write data (merge register) fell
from 811 to 19. The credit write banks keep 596 (893 before) and the slot
classifier 632 (450 before), so the hold on the credit macros and on the
classifier's gated tree is the next to read. The skew script on the tree's
database (placement parasitics, platform clock wire estimate) gave the
figures below.

============  ======  ==========  ==========  ==========  ==========
Clock         Corner  Min (ps)    Mean (ps)   Max (ps)    Skew (ps)
============  ======  ==========  ==========  ==========  ==========
link_clk      slow    343.1       386.7       460.2       117.1
link_clk      fast    207.8       245.1       313.9       106.1
fabric_clk    slow    368.2       395.2       485.7       117.5
fabric_clk    fast    244.2       267.0       345.2       101.0
============  ======  ==========  ==========  ==========  ==========

The link clock's skew rose from 89.5 ps (rx_buffer_route_3) to 117.1 ps at
SS. The 64 taps hang on 9 nets high in the tree, whose added wire to the
band edge loads those nets, and this was not measured further.

3. Timing after the tree
========================

The repair logs of the two trees compare as follows. Design area is read
on each tree's database.

==========================  ===================  ===================
Figure                      rx_buffer_route_3    rx_buffer_route_4
==========================  ===================  ===================
Setup WNS after repair      -12.6 ps             -19.3 ps
Setup TNS after repair      -27.6 ps             -148.0 ps
Hold after repair           +8.0 ps              +8.0 ps
Delay cells for hold        2,725                1,880
Design area                 18,863 um2 (66%)     18,786 um2 (66%)
==========================  ===================  ===================

On the tree's database of this run, in a separate session with the flow's
clock wire model and placement parasitics, setup at SS and hold at FF read
as follows.

================  ==========  ==========
Clock             WNS (ps)    TNS (ps)
================  ==========  ==========
link_clk setup    -21.1       -192.3
fabric_clk setup  +0.7        0
link_clk hold     +7.6        0
fabric_clk hold   +8.1        0
================  ==========  ==========

Setup misses on 33 link-clock endpoints of the repack crossbar (19 bank
arrivals, 11 bank selects and 3 slot beat registers), the deep paths that
rx_buffer_place_10 repaired before legalization.

4. Global route
===============

The router reports overflow every ten extra iterations. Each iteration took
2.5 to 3.3 minutes. The totals, summed from its congestion reports, did not
fall:

=============================  ============  ============
Overflow (tracks)              Iteration 10  Iteration 20
=============================  ============  ============
Window row, vertical           580           707
Credit row, vertical           340           270
Band, horizontal               83            80
Other                          102           104
Total                          1,105         1,161
=============================  ============  ============

Every vertical overflow lies over the band end of a macro row, within
3.4 um of the macros' edge (y = 122.0 to 125.4 um over the window row and
31.4 to 35.3 um over the credit row), where the read and write data pins
are. Only M5 runs vertically over a macro, so the nets of a pair that climb
to their pins there share its tracks with the pin channel's M3. The nets
named most often are the window read data, the window write data and their
buffers, the credit read data and the credit write data. The picture below
marks each overflowed tile (orange vertical, violet horizontal) over the
macros (grey). It is drawn from the router's report at iteration 20, not
from a finished route.

.. image:: images/rx_buffer_route_4_congestion.png

The placement with the tree is shown below.

.. image:: images/rx_buffer_route_4_placed.png

5. Next
=======

The overflow is a matter of vertical tracks over the rows' data-pin ends,
which the layer adjustments (M5 and M6 at 0.10) do not free. The causes to
check next are the M5 supply straps over those ends and how many of a
pair's nets reach their pins over the macro rather than in the channel.
The repack crossbar's setup and the link clock's skew with the macro taps
come after that.

6. Not done
===========

The stage did not reach a global-routed database, so there is no overflow
after the router's own iterations, no repair or timing with global-route
parasitics, no antenna check and no detailed route, DRC count or early
sign-off run on it. The flush of the restitched chains was not run.
