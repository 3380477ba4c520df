==========================================
flit_engine routing 5
==========================================

1. Run
======

The engine was built again from synthesis with the scan restitch of
commit a36db7c, because the routed database of flit_engine_route_4 differs
from the RTL in 48 registers (section 5 of that record). The run used the
flow of commit 2e15430, 8 threads, in a worktree of that commit on a
machine that was running other flows. The clock-tree and global-route
results of a first attempt were kept by their stamps, and its detailed
route, stopped during iteration 0, was started again with ``make
route-flit_engine FLOW_CORES=8`` at commit 5a4e1ce, whose stage digests
are the same. The stage times are listed below.

===================  ==========  ==========
Stage                Time (min)  Peak (GB)
===================  ==========  ==========
Synthesis            4           0.8
Floorplan            2           0.8
Global placement     12          1.3
Clock tree           8           1.3
Global route         26          2.3
Detailed route       156         21.7
Fill and report      8           2.3
===================  ==========  ==========

2. Clock tree and global route
==============================

The restitch by clock leaf now keeps every functional driver, and it
removed no buffer:

.. code-block:: text

   [INFO FLW-0795] scan restitch: link_clk, 8736 flops of 16 chains on 704 clock leaves
   [INFO FLW-0796] scan restitch: 699 hops between leaves, 0 of them into a later leaf
   [INFO FLW-0797] scan restitch: removed 0 buffers left without a load
   [INFO RSZ-0032] Inserted 36 hold buffers.

Global routing had zero overflow, and its repair buffered 146 nets for
slew and added 5 hold cells:

.. code-block:: text

   Total          2021285       1116286           55.23%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 254 buffers in 146 nets.
   [INFO FLW-0009] Clock link_clk slack 40.264

3. Detailed route
=================

Detailed routing converged to zero violations in eight iterations. It ran
slower than in flit_engine_route_4, because the machine was loaded with
other flows. The counts are listed below.

=========  ==========  ==========
Iteration  Violations  Time (min)
=========  ==========  ==========
0          20,423      32
1          3,863       49
2          2,828       34
3          93          17
4          8           3
5          7           1
6          7           1
7          0           9
=========  ==========  ==========

4. Final report
===============

The flow's final report at SS with its own extraction compares with
flit_engine_route_4 as follows.

==========================  ===================  ===================
Check                       flit_engine_route_4  flit_engine_route_5
==========================  ===================  ===================
Setup WNS                   -41.1 ps             -21.6 ps
Setup TNS                   -187 ps              -78.3 ps
Hold WNS (FF)               +7.2 ps              +5.9 ps
Max slew violations         10, worst 343 ps     24, worst 448 ps
Max capacitance violations  0                    0
Router DRC                  0                    0
Design area                 8,537 um2 (55%)      8,533 um2 (55%)
==========================  ===================  ===================

The worst path runs from ``beat_data[890]`` to the check tree's
``byte_sum[2]``. The slew violations lie on the CRC blocks of the check
tree (worst 448.2 ps at ``u_check_tree/g_crc[5].u_block/_1498_/B``). Both
are left to the ECO stage on this database (flit_engine_eco_2).

5. Not checked
==============

This database was not taken through sign-off on its own, since the ECO
stage writes the final database that the views and sign-off read.
