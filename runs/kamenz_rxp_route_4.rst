==========================================
kamenz_rxp routing 4
==========================================

1. Run
======

The top's flow of commit 35ebdd8, 3 threads, from the placed database of
kamenz_rxp_place_5 (ba942bb) through the clock tree only, in a worktree of
that commit on a machine that was running other flows. The ORFS steps
``do-4_1_cts`` and ``do-4_cts`` were called with the arguments of
``flow/flow.mk`` and ENGINE_VIEWS set. The partition views are those of
kamenz_rxp_route_1. Global routing was not run, because it would not have
ended in the time left, so this run is judged after the tree with
placement parasitics only.

2. Fix
======

Routing 3 left the band trees about 700 ps behind the engines' pins and
the clock gates on the root net. Each band's clock gates now go behind the
band's buffer with its registers, and the tree builder splits each band
into a tree of gates and a tree of registers and balances them, as it did
for the one tree of routing 1:

.. code-block:: text

   [INFO FLW-0810] clock tree: link_clk south band, 1072 registers and gates behind link_clk_south_root
   [INFO FLW-0810] clock tree: link_clk north band, 388 registers and gates behind link_clk_north_root
   [INFO CTS-0011]  Clock net "link_clk_north" for macros has 1 sinks.
   [INFO CTS-0011]  Clock net "link_clk_north_regs" for registers has 387 sinks.
   [INFO CTS-0011]  Clock net "link_clk_south" for macros has 16 sinks.
   [INFO CTS-0011]  Clock net "link_clk_south_regs" for registers has 1056 sinks.

After the tree each engine pin gets delay buffers, in rounds, until the
pin's arrival plus the middle of the views' clock-tree path (268.7 ps at
SS) meets the mean of the top's registers. With the gates inside the bands
three engines needed none:

.. code-block:: text

   [INFO FLW-0811] engine clocks: u_engine0, 0 buffers ahead of its pin, registers 3.0 ps before the top's mean
   [INFO FLW-0811] engine clocks: u_engine1, 0 buffers ahead of its pin, registers -68.9 ps before the top's mean
   [INFO FLW-0811] engine clocks: u_engine2, 0 buffers ahead of its pin, registers -53.4 ps before the top's mean
   [INFO FLW-0811] engine clocks: u_engine3, 4 buffers ahead of its pin, registers -11.1 ps before the top's mean
   [INFO FLW-0803] receive buffer clocks: link_clk, 7 buffers to the pin, 0 at the root, last buffer at 356.4 ps at SS, registers -158.0 ps after the top's mean

Engines 1 and 2 are clocked up to 69 ps after the mean, which only buffers
at the top's side could mend. The receive buffer's link registers now come
158 ps before the mean, and the hook lengthens its chain only when they
come late, so that case is open.

3. Repair after the tree
========================

The restitch ran as before, and setup repair after the tree ended with a
single failing endpoint, the enable of the merge stage's clock gate.
Hold repair needed far more delay cells than before, mostly at the lane
registers behind the PHY inputs:

.. code-block:: text

   [INFO FLW-0796] scan restitch: 489 hops between leaves, 0 of them into a later leaf
   [INFO RSZ-0038] Inserted 3663 buffers in 1685 nets.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -155.598 |   -32911.9 |    -8128.5 |    312 | u_engine3/link_rst_n
       final |       0 |     938 |        4 |      0 |    15 |    +0.0% |  -99.974 |   -32411.8 |     -100.0 |      1 | u_return_merge/u_merge_gate/u_icg/ENA
   [INFO RSZ-0046] Found 4469 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -174.822 | -142627.047 | lane_data_q[565]$_DFF_P_/D
       final |      17 |    6923 |            0 |    +0.7% |   8.017 |   0.000 | u_engine3/in_beat[227]
   [INFO RSZ-0032] Inserted 6923 hold buffers.

``make skew-kamenz_rxp`` (with ``-o cts-kamenz_rxp`` and ENGINE_VIEWS)
measured the tree at the top's registers, with placement parasitics:

============  ======  =========  =========  ==========  =========  =========
Clock         Corner  Registers  Min (ps)   Mean (ps)   Max (ps)   Skew (ps)
============  ======  =========  =========  ==========  =========  =========
link_clk      SS      6,579      963.5      1,042.8     1,247.7    284.3
link_clk      FF      6,579      600.3      680.3       911.1      310.8
fabric_clk    SS      2          604.4      604.4       604.4      0.0
fabric_clk    FF      2          366.9      366.9       366.9      0.0
============  ======  =========  =========  ==========  =========  =========

4. Figures
==========

The table compares the trees of routings 1, 3 and 4 after the repair that
follows them, at SS for setup and FF for hold, with placement parasitics
and the receive buffer set aside.

==============================  ============  ============  ============
Figure                          Routing 1     Routing 3     Routing 4
==============================  ============  ============  ============
Commit                          0b11047       759c870       35ebdd8
Setup WNS (ps)                  -83.9         -182.2        -100.0
Failing setup endpoints         321           944           1
Hold WNS, FF (ps)               +8.1          +8.0          +8.0
Hold buffers                    2,268         3,359         6,923
Link skew, SS (ps)              553.4         370.1         284.3
Link mean insertion, SS (ps)    823.4         892.3         1,042.8
==============================  ============  ============  ============

The picture shows the tree's database (4_cts.odb of this run): the
engines 3 to 0 and the receive buffer between the bands, with the top's
cells, clock buffers and hold buffers in the bands.

.. image:: images/kamenz_rxp_route_4_tree.png

5. Open
=======

A global route of this tree (``do-5_1_grt`` with SKIP_INCREMENTAL_REPAIR=1)
was started after the record above and stopped before it ended, at the
time limit of this work, so whether the tree's wires hold up with routed
layers is not known. The clock gate of the merge stage is
clocked ahead of the registers that drive its enable, the insertion delay
is now about 1 ns at SS, and hold repair doubled. The receive buffer's
link registers come 158 ps early, and the engines 1 and 2 up to 69 ps
late. Detailed routing, the GDS, the scan flush on a routed netlist and a
full sign-off run of the top have not been done.
