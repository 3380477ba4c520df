==========================================
kamenz_rxp routing 12
==========================================

1. Run
======

The top's ``cts`` and ``grt`` stages by hand on the floorplan and
placement of kamenz_rxp_route_11 (6 threads, ``BUFFER_ASIDE=0``), with the
same partition views, first with the flow of b28dfd3 and then of ba84ae4.
It took the two fixes that kamenz_rxp_route_11 called for: a buffer of its
own for a scan input on the reset trunk (aa77ee2) and delay buffers ahead
of the receive buffer's clock pins (b28dfd3). Figures are estimates
(partition views from their clock-tree databases).

2. Tree
=======

.. code-block:: text

   [INFO FLW-0843] receive buffer clocks: link_clk, 3 delay buffers ahead of
     its pin, registers -21.3 ps before the top's mean
   [INFO FLW-0843] receive buffer clocks: fabric_clk, 1 delay buffers ahead
     of its pin, registers -6.9 ps before the top's mean
   [INFO FLW-0841] reset synchronizer: 1 scan inputs on the reset tree given
     a buffer of their own

The receive buffer's registers, 84.8 ps (link) and 42.9 ps (fabric)
before the top's mean in kamenz_rxp_route_11, now come 21.3 and 6.9 ps
after it. With the flow of b28dfd3 the hold repair after the tree stopped:

.. code-block:: text

   [INFO RSZ-0032] Inserted 9819 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The stock bound is 20% of the instances. The top gives thousands of
partition inputs their 50 ps of hold and its own inputs, whose minimum
input delay is 0, the tree's latency (specification section 15), so the
bound was raised to 40% (ba84ae4) and the tree stage run again: 10,181
hold cells, setup -525.3 ps after its repair (2,143 endpoints, the
configuration bound), hold -55.4 ps left at ``u_rx_buffer/ahb_hsel``.

3. Global route
===============

======================================  ====================  ====================
Figure                                  kamenz_rxp_route_11   kamenz_rxp_route_12
======================================  ====================  ====================
Extra iterations to 0 overflow          16                    16
Wire                                    2,021,950 um          2,021,686 um
Slew buffers after the route            1,522 on 1,090 nets   1,514 on 1,076 nets
Hold cells after the route              68                    83
Setup, SS (report after repair)         -721.5 ps, 2,150      -780.8 ps, 2,140
                                        endpoints             endpoints
TNS                                     -1,182.0 ns           -1,137.3 ns
Hold, FF                                -49.9 ps, 90          -56.7 ps, 43
                                        endpoints             endpoints
Slew violations                         6                     6
======================================  ====================  ====================

The scan input on the trunk is gone from the hold misses. The worst hold
path is now ``ahb_hsel`` into the receive buffer: at FF it misses by
63.9 ps on the tree's database while the same path has only 65.7 ps of
setup slack at SS, so delay cells for hold would break setup and the
repair leaves it. Its launch is referred to the fabric reset
synchronizer's clock pin, which sits behind the 22 root delay buffers of
the fabric tree, while the receive buffer's capture now lies later by its
pin delay. Next in the list is ``lane_data_q[301]`` to
``g_gather[0].u_gather/g_quarter[2].quarter_q[165]`` (-34.5 ps). The worst setup path is the configuration
bound, as in kamenz_rxp_route_11.

4. Not done
===========

Detailed route, views and sign-off; the receive buffer is not routed at
its new width.
