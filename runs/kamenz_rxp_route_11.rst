==========================================
kamenz_rxp routing 11
==========================================

1. Run
======

The top's flow stages by hand (``make -f $FLOW_HOME/Makefile
DESIGN_CONFIG=flow/kamenz_rxp/config.mk ... floorplan``, then ``place``,
``cts`` and ``grt``; synthesis on 8 threads, the rest on 6;
``BUFFER_ASIDE=0`` on the command line) with the flow of commit 07e2766,
on a new machine with an empty build folder. Both partitions were read by
views written from their clock-tree databases, one corner a session
(``make do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=...``):

- ``flit_engine``: its clock-tree database of flit_engine_route_7 (commit
  0e82038), since its routed views did not exist yet.
- ``rx_buffer``: its clock-tree database of rx_buffer_route_14 (0e82038,
  248.4 um wide).

Every figure has placement or global-route parasitics and the partitions'
views from before their routes, and is an estimate.

2. Results
==========

========================================  ========================================
Step                                      Result
========================================  ========================================
Synthesis                                 30 s (partitions as black boxes)
Floorplan and placement                   1.5 and 4.5 minutes
Partition clock pins (SS)                 engines 7.8, 4.4, -17.4, -18.1 ps
                                          before the top's mean; receive buffer
                                          link registers 84.8 ps before it with
                                          no root delay (7 chain buffers),
                                          fabric 42.9 ps before it with 22 root
                                          delay buffers
Setup repair after the tree (SS)          -525.3 ps, 2,156 endpoints, all under
                                          the configuration bound
Hold repair after the tree                9,490 hold cells; -125.8 ps left at
                                          ``lane_data_q[548]/SI``
Global route                              0 overflow after 16 extra iterations
                                          (overflow 2,940, 1,467 and 489 at the
                                          5th, 10th and 15th), 2,021,950 um
Repair after the global route             1,522 buffers on 1,090 nets for slew;
                                          setup repair to -703.7 ps; 68 hold
                                          cells
Global-route report (SS/FF)               setup -721.5 ps (2,150 endpoints, TNS
                                          -1,182.0 ns), hold -49.9 ps (90
                                          endpoints), 6 slew violations
========================================  ========================================

The exceptions check of sign-off, tried again by ``--early`` on this
run's placement, counts the same two lines of the configuration bound as
matching no path (``kamenz_rxp:exceptions:paths``).

3. Diagnosis
============

Configuration bound. The worst path after the tree runs from the receive
buffer's fabric_clk pin through ``cfg_width[0]`` to
``g_gather[0].u_gather/beat_last`` (SS, placement parasitics):

.. code-block:: text

   0.0    0.0 ^ u_rx_buffer/fabric_clk (rx_buffer)
   758.9  758.9 ^ u_rx_buffer/cfg_width[0] (rx_buffer)
   ...
   1516.6   data arrival time
   1000.0   max_delay,  -8.7 library setup time
   -525.3   slack (VIOLATED)

Inside the receive buffer the same output takes 150.0 ps from its
register's clock pin (its own clock-tree database, clock latency left
out by the bound). The view's arc holds the rest, the receive buffer's
fabric-tree insertion to that register, which the bound's
``-ignore_clock_latency`` cannot remove from an arc. The top's own part,
757.7 ps from the pin to the register across the strip, is over the
600 ps share that specification section 15 gives it. The bound stays as
written; the two parts are listed under ``kamenz_rxp:slack:*``.

Scan input on the reset trunk. The chain ran from the link reset
synchronizer's stage2 to ``lane_data_q[548]/SI``, a load of the trunk's
first net, which the hook keeps whole through hold repair; the repair
could not delay that pin and left it at -125.8 ps. Fixed in aa77ee2:
such a scan input gets a buffer of its own before hold repair (on this
run's tree database the pin went from -26.4 to +46.8 ps at SS).

Receive buffer's pin. With no root delay its link registers still came
84.8 ps before the top's mean, since the hook delays only the rest of the
tree. Fixed in b28dfd3: its pin gets delay buffers, as each engine's does.

4. Not done
===========

Detailed route, views and sign-off. The tree and global route were run
again with the two fixes in kamenz_rxp_route_12.
