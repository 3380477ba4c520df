==========================================
rx_buffer routing 5
==========================================

1. Run
======

The clock tree was built again at commit 5a4e1ce, whose scan restitch no
longer hands a buffer's functional loads to a chain's new last flop
(a36db7c), from a clean working tree. Global routing then ran with new
layer adjustments, in a working tree that held exactly the content of
commit 7d203c7. Both ran at 4 threads, from the placed database of
rx_buffer_place_10. Global routing was stopped at its
31st extra iteration because the overflow had stopped falling, so there is
no global-routed database, no repair at global route and no detailed route.

2. Clock tree
=============

The stage restarted at the tree because the restitch script had changed.
The macro taps, the restitch and the repairs came out as in
rx_buffer_route_4, with one delay cell more:

.. code-block:: text

   [INFO FLW-0773] macro clocks: slow, macros clocked -17.4 to 62.1 ps before the registers' mean
   [INFO FLW-0796] scan restitch: 1047 hops between leaves, 0 of them into a later leaf
   [INFO FLW-0797] scan restitch: removed 322 buffers left without a load
       final |       3 |     352 |       19 |      8 |    43 |    +0.0% |  -19.324 |   -43134.2 |     -148.0 |     25 | u_repack_crossbar/bank_arrival\[20\]$_SDFF_PN0_/D
   [INFO RSZ-0032] Inserted 1881 hold buffers.

The design area is 18,786 um2 (66%) with 79,460 instances. In a separate
session with the flow's clock wire model and placement parasitics, setup at
SS and hold at FF read exactly as in rx_buffer_route_4:

================  ==========  ==========
Clock             WNS (ps)    TNS (ps)
================  ==========  ==========
link_clk setup    -21.1       -192.3
fabric_clk setup  +0.7        0
link_clk hold     +7.6        0
fabric_clk hold   +8.1        0
================  ==========  ==========

The functional connections of the tree's database were compared with those
of the placed database in a separate session. Every one of the 149,062
functional cell inputs (scan and clock pins aside) is driven, through
buffers and delay cells, by the same cell output as after placement, apart
from 84 inputs on swapped commutative pins and 55 on gate clones made by
timing repair. This is a comparison of connections, not an equivalence
check.

3. Diagnosis
============

Global routing was repeated on the database of rx_buffer_route_4 in
separate sessions, without the pin access step, with some of its nets
removed or its supply shapes changed. The findings were these.

- The router counts about half of M5's tracks in a tile over a macro. A
  tile is 0.57 um wide and holds 11.9 M5 tracks. Over a register file its
  vertical capacity was 5 at the adjustment of 0.10 and 6 at 0, against
  21 to 22 in the band (M3 and M5) and 18 to 22 in the pin channels. The
  register files block only M1 to M4, so the detailed router has all of M5
  there. On the window pair that was read in full, the tile that holds the
  west pin edge (the R0 macro) counted as over the macro, with 5, and the
  one that holds the east pin edge (the MY macro) as outside it, with 14.
- The M5 straps are not the cause of the low count. Without them the tiles
  over a macro kept 5, and only the tiles of a strap pair rose from 0 or 1
  to 2.
- The macros are reached only planar on M4 (6,478 planar access points,
  none by via), so every net ends in the channel.
- The nets of one window pair alone routed without overflow in 3 extra
  iterations, and the 4,382 nets of all 32 macros alone in 14. The
  overflow therefore comes from the rest of the design crowding the same
  tiles, not from the pairs alone.
- Placement is sparse beside the window row (18% to 36% of the area in the
  10 um below it) and moderate beside the credit row (25% to 60%), so the
  density at the row ends is not the cause either.

In route_4, 979 of the 1,161 tracks of overflow were vertical and lay in
the first 3.4 um over the rows' band ends, 475 of them in the channels and
502 over the macros, where the capacity read 4 to 5.

4. Fix
======

M5 is no longer derated in global routing, which still leaves the detailed
router about half of M5 over the macros. On route_4's database, M5 at 0 and
M3 at 0.20 left 891, 318 and 262 tracks after 5, 10 and 15 iterations,
against 1,105 after 10 with the old values. The rest lay in the channels,
which hold no cells, so M3 was set to 0.15. The router's resources then
read:

.. code-block:: text

   M3         Vertical       929162        754444          18.80%
   M5         Vertical       800086        800086          0.00%

5. Global route
===============

Each extra iteration took 1.5 to 3.3 minutes after the 17 minutes of pin
access. The overflow, summed from the router's reports, fell to a fifth of
route_4's and then stopped falling:

=============================  ======  ======  ======  ======  ======
Overflow (tracks)              route_4         route_5
-----------------------------  --------------  ----------------------
Extra iteration                10      20      10      20      30
=============================  ======  ======  ======  ======  ======
Window row, vertical           580     707     78      62      90
Credit row, vertical           340     270     95      39      34
Band, horizontal               80      79      27      17      13
Other                          105     105     45      17      18
Total                          1,105   1,161   245     135     155
=============================  ======  ======  ======  ======  ======

The rest is again vertical, mostly in the first tile row over the rows'
band ends (67 tracks over the window row), now spread over the channels
and the macros alike, and more of it in the east half of both rows
(x = 100 to 160 um), where the credit read data leave for the crossbar.
The picture marks each overflowed tile at iteration 30 (orange vertical,
violet horizontal) over the macros (grey).

.. image:: images/rx_buffer_route_5_congestion.png

6. Next
=======

The adjustments took the overflow from 1,161 to between 135 and 155, but
not to zero. The capacity that the router misses lies over the macros,
where no adjustment can raise it above its halved count. Two further
sessions on this run's tree database, without pin access and at the new
adjustments, tried the M5 straps. In one the strap pieces over the data-pin
end of every macro (the 14 um next to the band for a window macro, 19 um
for a credit macro) were removed, and in the other they were kept. After
15 extra iterations the overflow read as follows.

=============================  ============  ==============
Overflow (tracks)              Straps kept   Straps removed
=============================  ============  ==============
Window row, vertical           36            11
Credit row, vertical           36            35
Band, horizontal               4             5
Other                          13            7
Total, summed from the report  89            58
Total, the router's own count  108           67
=============================  ============  ==============

These sessions route the clock nets like any other net and skip pin
access, so their figures compare with each other and not with section 5.

Stopping the straps short of the window macros' pin ends would therefore
remove most of the window row's share. That is a floorplan change, which
restarts the flow before placement, and the register files would then meet
the straps only over the rest of their M4 supply pins, so its effect on IR
drop must be checked. The credit row keeps its share either way, and a third session with the
straps removed and M3 at 0.10 left 63 (32 over the credit row), so M3 in
the channels does not hold it either. It sits
at x = 115 to 150 um, on the two pairs nearest the crossbar, where the
credit read data (bank_read_data) and the buffers on the macro pins crowd
the channel mouths and the tiles over the macros' band ends, and it needs a
placement change there, or wider pin channels at the cost of the strips at
the rows' ends.

7. Not done
===========

There is no global-routed database, so no repair or timing with
global-route parasitics, no antenna check, no detailed route, DRC count,
views, skew on a routed database or sign-off run. The tree's skew was not
measured again, since its arrivals match rx_buffer_route_4's. The
diagnosis sessions ran without the pin access step and, except the last
two, on route_4's database. The flush of the restitched chains was not
run.
