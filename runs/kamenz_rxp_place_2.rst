==========================================
kamenz_rxp placement 2
==========================================

1. Run
======

Commit 48ce760, outline 911.25 x 182.25 um, 6 threads, through detailed
placement. The top's synthesis, floorplan and placement steps were called
directly, so that the partitions' abstracts were not written again.

The partitions were placed again first from a clean export of commit
69a95c0, because their RTL had changed since their placement records, and
their slow, fast and typical abstracts were written from those placements
(engine 8,151 um2 at 53%, receive buffer 17,703 um2 at 62%).

Global placement ran without its timing and routability passes and
finished at iteration 361 with an overflow of 0.0996 in 174 s. A first try
at commit da078ad stopped in detailed placement:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (218).
    PHY_EDGE_ROW_453_1_Right_349

The blockage of the channel between engine 0 and the receive buffer ran
up to the receive buffer's top, beside the north band, whose 218 rows end
at the receive buffer's row keep-out (711.18 um) with their end caps inside
the blockage. That blockage now ends at the engine row's top like the
other three.

2. Placement
============

The top's own cells, port buffers and the resizer's 10,912 buffers
(inserted in 4,355 nets for 5,142 slew violations) take 6,060 um2, 9.0% of
the 67,514 um2 of core beside the partitions. Detailed placement moved
cells 0.7 um on average and 46.9 um at most. The table gives the cells by
region, with the rows' area in each.

===============================  ==========  ===========  ===========  =======
Region                           Rows (um2)  Cells        Area (um2)   Density
===============================  ==========  ===========  ===========  =======
south band                       25,560      17,219       3,250        0.127
north band, west of the buffer   41,671      14,089       2,718        0.065
east margin                      288         1,214        89           0.307
west margin                      637         44           4            0.007
===============================  ==========  ===========  ===========  =======

The east margin holds the port buffers of the crossbar and AHB-Lite ports
in 1.89 um of rows beside the receive buffer, the densest rows of the top.
Both bands stay far below the target density of 0.5, and the cells of the
north band keep to its lower half except for one diagonal line over
engine 1.

The picture shows the placement density of the placed database, with the
partitions and the channel blockages at full density.

.. image:: images/kamenz_rxp_placed.png

3. Timing
=========

Placed timing has ideal clocks and placement parasitics, setup at SS and
hold at FF in the flow's constraints, for paths that start and end at the
top's own registers and ports. Paths into and out of the partitions are not
judged here: their abstracts were written from placed databases, whose
unbuffered clock nets give them 3.4 to 4.4 ns (engine) and up to 14.3 ns
(receive buffer link clock) of clock-tree delay, so those paths read up to
9.1 ns of setup and 7.1 ns of hold violation until the partitions have
clock trees.

============  ==========  ==========  ==========  =============
Clock         WNS (ps)    TNS (ps)    Failing     Hold FF (ps)
============  ==========  ==========  ==========  =============
link_clk      -426.3      -2,155.6    14          +1.6
fabric_clk    -624.3      -624.3      1           +23.4
============  ==========  ==========  ==========  =============

Six of the fifteen failing endpoints are scan outputs. The stitcher orders
each chain west to east, so the last chains end at the east end of the
south band, up to about 700 um from their scan_out ports on the west edge,
against a 600 ps budget (545 ps on the fabric chain):

.. code-block:: text

   Startpoint: lane_data_q[133]$_DFF_P_
   Endpoint: scan_out[86] (output port clocked by link_clk)
                24.4    0.2  796.3 v scan_out[86] (out)
                            -426.3   slack (VIOLATED)

Eight more start at test_mode, which the flow's constraints leave free and
which the functional and shift modes hold by case analysis, and one is the
transmit-layer output tx_credit_valid[3] (-198.5 ps).

4. Global route
===============

The placed top was routed globally in a separate OpenROAD session with the
flow's routing settings (M2 to M7, clock nets M4 to M7, layer adjustment
0.25), ``global_route -allow_congestion -congestion_iterations 1``. The
flow's picture step runs 50 congestion iterations, which at about a minute
each did not fit the time left, so these figures come from one pass of
rip-up and reroute and overstate the overflow that the router can remove.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2009208       1117248           55.61%            18 /  2 / 222684
   M3             2392161        625396           26.14%             1 / 13 / 40480
   M4             1982479       1180856           59.56%            20 /  1 / 189126
   M5             1790527        274509           15.33%             1 /  8 / 10289
   M6             1351863        708877           52.44%            17 /  0 / 117088
   M7             1194292         33230            2.78%             1 /  6 / 1280
   Total         10720530       3940116           36.75%            58 / 30 / 580947
   [INFO GRT-0018] Total wirelength: 2361605 um

The table below counts, per layer and region, the routing tiles (0.57 um
square) whose usage exceeds their capacity in the route's congestion map.
The map reads every layer over a partition as full, so the receive
buffer's row counts only tiles above 100%.

=======  ===============  ===============  ===============  ===============
Layer    South band,      South band,      North band       Over the
         west of buffer   under buffer                      receive buffer
=======  ===============  ===============  ===============  ===============
M2       4,371            0                18,930           674
M3       33               0                375              0
M4       3,849            0                19,607           0
M5       7                0                235              0
M6       2,604            0                17,940           0
M7       3                0                123              0
Tiles    63,393           17,646           129,272          90,246
=======  ===============  ===============  ===============  ===============

By the route's congestion report, the north band holds 40,005 of
horizontal overflow in 3,375 tiles, the south band 2,794 in 1,105 tiles,
and the tiles over the engines 40,087 horizontal and 25,432 vertical,
which are nets that found no room in the bands and crossed the partitions
on blocked layers. The receive buffer carries 104 tiles of horizontal
overflow, and the south band under it none. The north band overflows along
the engines' north edges over the whole engine row, where the 1,024 output
pins of each engine enter the band, and over its whole height east of
engine 2, where the merged return beat runs to the receive buffer. The
south band overflows under engines 2 to 0, where the x16 gather runs east.

.. image:: images/kamenz_rxp_congestion.png

5. Findings
===========

The bands do not hold the top's wiring at the planned heights on this
route (DR-8): the north band, built 57% taller than the 38 um of its
track count, overflows more than the south band, so the demand there is
not the 1,040 nets of the merged beat alone. Raising the engine row as
AR-2 suggests would narrow the north band and is not supported by this
route. The south band under the receive buffer, which carries lanes 0 to 3
(DR-9), has no overflow. No routed figure was taken over the receive
buffer's own area (DR-11), which is the partition's own route.

6. Not done
===========

The placed checks (``check-placed``, ``check-floorplan``) and sign-off's
early run were not run on this database. The route was not repeated with
the flow's 50 congestion iterations, and its figures are from one
rip-up pass. A route with ten iterations took two to three minutes for
each and was stopped in its fifth without a result. Timing across the partitions' pins waits for their clock
trees.
