==========================================
rx_buffer routing 6
==========================================

1. Run
======

The floorplan of rx_buffer_route_5 was changed in three ways, and the flow
ran again from synthesis, because the level's config.mk changed. The run is
of commit 98737a0 at 4 threads, in a working tree that held exactly that
commit's flow inputs. Synthesis ran first on its own (make
synth-rx_buffer), and make grt-rx_buffer then went on from the floorplan.
The tree was built by 20:57 UTC, when global routing started. The global
route ended without overflow after 19 extra iterations. Its repair with
global-route parasitics was still running when this record was written, so
there is no global-routed database yet and no detailed route.

2. Changes
==========

The window row's share of route_5's overflow lay over the data-pin ends
of the window macros, where the router finds M5 as the only free vertical
layer and the M5 strap pairs took a third of it. On route_5's tree
database, cutting those strap pieces took the overflow after 15 extra
iterations from 108 to 67 tracks, nearly all of it from the window row. The
grid now has a hook of the level's own (flow/rx_buffer/pdn.tcl), which sets
an M5 obstruction over the lower 14.0 um of each window macro (its data
pins and 0.5 um) for pdngen and removes it after the grid is built. The
strip of 3.1 um at each macro's back is left out of the obstruction, so that
one strap pair keeps its vias onto the macro's lower supply pins. The
credit macros keep every strap, since cutting theirs did not move the credit
row's share.

The credit row kept about 35 tracks at x = 115 to 150 um with or without
the straps, in its channel mouths and over the macros' band ends. Its pin
channels are therefore 5.0 um wide instead of 4.0 um, which takes 8 um from
the east strip (19.82 to 11.82 um). Route_5's placed database also held
81 buffers and tie cells in the 1 um rows of the window channels and 136 in
the credit channels, so the rows now stop 2.5 um beside a macro and no row
stands in a channel. The stale POST_CTS_TCL line left config.mk, since
route.mk sets the hook.

.. code-block:: text

   [INFO FLW-0753] macro rows: fakeregfile_128x64 row 177.26 um long from x 2.08, strip 11.82 um
   [INFO ODB-0303] The initial 557 rows (1960640 sites) were cut with 32 shapes for a total of 557 rows (1156844 sites).
   [INFO FLW-0742] power grid: 16 window macros with M5 strap gaps over their data pins
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The flow's grid check (flow/scripts/check_grid.tcl, run after the grid)
passed. The static IR drop was estimated before the run with
analyze_power_grid on route_5's placed cells, at SS with 2 mW per macro and
sources on the M6 straps. The worst drop at a window macro rose from
5.96 mV with every strap to 9.15 mV (VDD) and 9.50 mV (VSS), against 11.51
and 12.88 mV with no strap over the data-pin ends. The credit macros stay
at 3.26 mV. All of these are estimates from the register files' abstract
model, and every one of them, the full grid's included, exceeds the
partition's 3.2 mV share (specification, section 14.6).

3. Placement
============

Placement repaired setup as in rx_buffer_place_10 and legalized without
failure. Placed timing, read with the flow's timing script at 1 thread
while the tree was being built, compares with place_10 as follows.

================  ==================  ==================
Group             rx_buffer_place_10  rx_buffer_route_6
================  ==================  ==================
link_clk WNS      +0.1 ps             -0.7 ps
link_clk TNS      0                   -1.5 ps
fabric_clk WNS    -4.4 ps             -1.3 ps
fabric_clk TNS    -8 ps               -1.3 ps
hold FF, link     -3.5 ps             -4.8 ps
hold FF, fabric   +15.1 ps            +11.6 ps
Design area       18,239 um2 (64%)    18,125 um2 (63%)
================  ==================  ==================

.. code-block:: text

   [INFO RSZ-0094] Found 268 endpoints with setup violations.
       final |       0 |      56 |       11 |      3 |    14 |    +0.0% |    0.261 |   -25725.0 |        0.0 |      0 | u_repack_crossbar/bank_select\[159\]$_SDFF_PN0_/D

4. Clock tree
=============

The tree took 16 minutes. The macro taps and the restitch behaved as in
rx_buffer_route_5, but the macros are clocked over a wider spread, and the
repair after the tree needed far fewer delay cells:

.. code-block:: text

   [INFO FLW-0773] macro clocks: slow, macros clocked -40.0 to 97.2 ps before the registers' mean
   [INFO FLW-0796] scan restitch: 1035 hops between leaves, 0 of them into a later leaf
   [INFO FLW-0797] scan restitch: removed 269 buffers left without a load
       final |       0 |     309 |       38 |      7 |    72 |    +0.0% |  -11.023 |   -42835.3 |      -69.6 |     19 | u_repack_crossbar/bank_arrival\[20\]$_SDFF_PN0_/D
   [INFO RSZ-0032] Inserted 70 hold buffers.

The design area is 18,680 um2 (65%). In a separate session with the flow's
clock wire model and placement parasitics, at 1 thread during the global
route's iterations, setup at SS and hold at FF read as follows.

================  ====================  ====================
Clock             rx_buffer_route_5     rx_buffer_route_6
================  ====================  ====================
link_clk setup    -21.1 ps, -192.3 ps   -13.3 ps, -136.2 ps
                  on 33 endpoints       on 32 endpoints
fabric_clk setup  +0.7 ps               -0.3 ps on 1 endpoint
link_clk hold     +7.6 ps               +5.1 ps
fabric_clk hold   +8.1 ps               +8.4 ps
Delay cells       1,881                 70
Design area       18,786 um2 (66%)      18,680 um2 (65%)
================  ====================  ====================

Every failing link-clock endpoint is again in the repack crossbar, and the
worst path is the one of route_5:

.. code-block:: text

   Startpoint: u_merge_register/bypass_second$_SDFF_PN0_
   Endpoint: u_repack_crossbar/bank_arrival[20]$_SDFF_PN0_
           -13.3   slack (VIOLATED)

The fabric-clock endpoint is an AHB-Lite write data input into the
register block (ahb_hwdata[13] to cfg_req_rows[2], -0.3 ps).

5. Global route
===============

Pin access took 20 minutes, and the extra iterations took about 1.4
minutes each, against 1.5 to 3.3 in route_5. The router's resources rose
by the strap pieces removed over the window macros and by the wider credit
channels:

.. code-block:: text

   M3         Vertical       937271        760947          18.81%
   M5         Vertical       808256        808256          0.00%

The overflow, summed from the router's congestion reports, compares with
route_5's as follows. The credit row's horizontal overflow lies in the
tiles over its band end (y = 34.8 to 36.5 um). Route_5's record counted
it as other, and its split is recomputed here from the same reports.

=============================  ======  ======  ======  ======
Overflow (tracks)              route_5         route_6
-----------------------------  --------------  --------------
Extra iteration                10      20      10      19
=============================  ======  ======  ======  ======
Window row, vertical           78      62      7       0
Credit row, vertical           95      39      16      0
Credit row, horizontal         43      15      28      0
Band, horizontal               29      19      11      0
Total                          245     135     62      0
=============================  ======  ======  ======  ======

At the 10th iteration the overflow was a quarter of route_5's. The window
row kept 7 tracks, all in the first tile row over the macros' band ends at
x = 100 to 160 um, so the strap gaps removed nearly all of its share. The
credit row kept 16 vertical and 28 horizontal tracks, in the tiles over its
band end at x = 75 to 150 um, where the credit read data turn east towards
the crossbar. All of it was gone by the 19th iteration, and the router's
final report reads:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M3              760947        460408           60.50%             0 /  0 /  0
   M5              808256        334131           41.34%             0 /  0 /  0
   Total          3234656       1781607           55.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1224248 um

The picture marks each overflowed tile at the 10th iteration
(orange vertical, violet horizontal) over the macros (grey).

.. image:: images/rx_buffer_route_6_congestion.png

6. Not done
===========

The global route's repair and antenna passes had not ended when this record
was written, so there is no global-routed database, no timing with
global-route parasitics and no antenna count. No
detailed route, DRC count, views, skew, IR drop on this run's cells or
sign-off run was made. The IR-drop figures of section 2 come from route_5's
placed cells with the strap gaps applied, from an abstract macro model and
from sources on the M6 straps rather than the feed points of the
specification (section 14.6.1). The floorplan check (make
check-floorplan-rx_buffer), the placed checks and the early sign-off run
were not run on this placement, and the flush of the restitched chains was
not run.
