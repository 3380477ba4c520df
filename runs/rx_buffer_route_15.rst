==========================================
rx_buffer routing 15
==========================================

1. Run
======

``make grt-rx_buffer FLOW_CORES=6`` in a clean worktree of commit
49d1ea4, started at the floorplan on the synthesis of rx_buffer_route_14
(same netlist; the stage stamps matched by content). The run tried the
placement blockage over the east strip beside the credit row, which
rx_buffer_route_14 called for: part of the credit read side stood in that
67.98 um strip, and the read data of the eastern banks ran east over the
credit row on M6. Figures before routing are estimates.

2. Floorplan
============

The first two attempts stopped in the floorplan hook with
``[ERROR ODB-0362] Attempt to destroy dont_touch instance``: the row cut
for the second strip read taps that the first strip's pass had already
destroyed (843f8af), and then taps destroyed by an earlier row of the same
pass (49d1ea4). The third passed:

.. code-block:: text

   [INFO FLW-0755] macro rows: placement blockage over the east strip,
     x 182.82 to 244.08, y 1.08 to 36.78
   [INFO FLW-0839] east strip rows: 133 rows cut at x 244.080 um, 267 taps
     and end caps under the blockage removed, one tap at each new row end

3. Result
=========

======================================  ==================  ==================
Figure                                  rx_buffer_route_14  rx_buffer_route_15
======================================  ==================  ==================
Global placement HPWL                   861k um             858k um
Setup endpoints before placement        1,359               5,602
repair (SS)
Setup after placement repair (SS)       +0.141 ps           -65.0 ps (423
                                                            endpoints)
Design area after placement             18,366 um2          18,584 um2
======================================  ==================  ==================

The tree stage then stopped in legalization:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 17 instances:
   [INFO DPL-0035]  wire23609
   ...
   [INFO DPL-0035]  u_credit_read_side/xbar_slot_data\[135\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

The crossbar output registers stand beside their pins on the east edge.
With the strip blocked they and their wire buffers had only the 3.24 um
port column and the band's rows to go to. The worst setup endpoint after
placement repair was ``u_repack_crossbar/bank_arrival[13]``; the paths
behind the 65 ps were not traced further.

4. Decision
===========

The blockage was taken out again (4746556); the flow is back at that of
rx_buffer_route_14. Keeping the crossbar output registers near their pins
while the read data stay off the credit row would need the strip open for
those registers only, which was not tried.
