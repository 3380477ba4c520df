==========================================
kamenz_rxp routing 1
==========================================

1. Run
======

The top's flow of commit 0b11047, 3 threads, from the placed database of
kamenz_rxp_place_5 (ba942bb) through the clock tree and into global
routing, in a worktree of that commit on a machine that was running other
flows. The ORFS stages ``cts`` and ``grt`` were called with the arguments
of ``flow/flow.mk`` and ENGINE_VIEWS set, because ``make cts-kamenz_rxp``
would have written the partitions' placed abstracts again and redone the
top's floorplan and placement. Global routing was stopped in its timing
repair (section 4).

The engine is read by routed views written in this build from the
database of flit_engine_eco_1 (the routed database of flit_engine_route_4
after its ECO, 0e26034). That database differs from the RTL in 48
registers (flit_engine:equiv:registers), but its pins, outline and timing
stand for the engine. The ECO stage was not run again. The views recipe's
commands (``write_views.tcl`` with CORNERS=slow, fast and typical, one
session each) were run on a copy of its 6_final.odb and SPEF, and its GDS
was streamed again from the ECO's 6_final.def, because the GDS in the ECO's
folder predates the ECO. The receive buffer is read by its placed abstract
of rx_buffer_place_10 (e11313f), which has no clock tree.

The two views give the tree builder these clock-pin insertion delays at SS:

========================  ==========  ==========
View and pin              Min (ps)    Max (ps)
========================  ==========  ==========
flit_engine link_clk      232.8       304.6
rx_buffer link_clk        6,962.8     14,004.0
rx_buffer fabric_clk      3,443.9     4,269.6
========================  ==========  ==========

2. Clock tree
=============

The tree builder pads a register tree to the insertion delay of the
macros beside it, so the receive buffer's figures would have delayed every
top register by nanoseconds. Its two clock pins are held out of the tree
(``flow/kamenz_rxp/clock_tree.tcl``) and driven after it from the clock
ports by buffer chains (``flow/kamenz_rxp/post_cts.tcl``). Until the
buffer is routed, its inside delay is taken from its own tree in run
rx_buffer_route_4 (387 ps link, 395 ps fabric, SS, placement parasitics),
so every figure that rests on it is an estimate.

The engines stay with the tree builder. It built a macro tree of the four
engine pins and the 17 clock gates, and a register tree of 1,443 sinks
padded to it:

.. code-block:: text

   [INFO CTS-0011]  Clock net "link_clk" for macros has 21 sinks.
   [INFO CTS-0011]  Clock net "link_clk_regs" for registers has 1443 sinks.
   [INFO CTS-0102]  Path depth 4 - 5
   [INFO CTS-0102]  Path depth 9 - 10

The first hook tapped the receive buffer's pins from the built tree, from
the tree net nearest each pin whose arrival came closest to the target.
The early nets of the tree are up to 600 um from the link pin, and the
fabric tree holds three flops beside its port, so the receive buffer's
registers came 159 ps (link) and 406 ps (fabric) after the top's mean even
from the earliest tap. The hook of commit 0b11047 drives each pin from its
port through one BUFx12 every 80 um and moves the rest of the tree later
by buffers at its root until the two meet:

.. code-block:: text

   [INFO FLW-0803] receive buffer clocks: link_clk, 7 buffers to the pin, 5 at the root, last buffer at 351.4 ps at SS, registers 18.9 ps after the top's mean
   [INFO FLW-0803] receive buffer clocks: fabric_clk, 2 buffers to the pin, 18 at the root, last buffer at 87.1 ps at SS, registers 2.4 ps after the top's mean

3. Scan and repair after the tree
=================================

The top's own eleven link chains and its fabric chain were stitched again
by clock leaf, and the eighty chains through the partitions were left as
stitched. The fabric chain holds the fabric reset synchronizer, whose
first stage does not end it.

.. code-block:: text

   [INFO FLW-0795] scan restitch: link_clk, 6579 flops of 11 chains on 535 clock leaves
   [INFO FLW-0795] scan restitch: fabric_clk, 2 flops of 1 chains on 2 clock leaves
   [INFO FLW-0796] scan restitch: 535 hops between leaves, 0 of them into a later leaf
   [INFO FLW-0797] scan restitch: removed 57 buffers left without a load

The constraints were read again against the built tree and repaired at both
corners, with the receive buffer's arcs set aside (``buffer_aside.tcl``):

.. code-block:: text

   [INFO RSZ-0038] Inserted 3546 buffers in 1663 nets.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -304.448 |   -31145.7 |   -54174.7 |    810 | u_engine3/link_rst_n
       final |       0 |    3946 |       94 |     10 |    65 |    +0.1% |  -83.881 |   -28353.2 |    -7484.3 |    321 | u_engine3/link_rst_n
   [INFO RSZ-0046] Found 1892 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -230.175 | -81880.188 | u_link_outputs/release_seq[6]$_DFF_P_/D
       final |      38 |    2268 |            0 |    +0.3% |   8.050 |   0.000 | lane_data_q[759]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 2268 hold buffers.

Setup after the tree is short at the paths that the partition-pin
budgets of kamenz_rxp_place_5 already missed: the link reset from its
synchronizer in the east to engine 3 in the west, and engine 3's beat on
the merge chain to the merged beat register. The stage took 27.5 minutes
(peak 1.8 GB), of which the repair took 15.

4. Global route
===============

Global routing reached zero overflow after 15 extra iterations, with the
platform's layer adjustments:

.. code-block:: text

   Total         16140093       3431051           21.26%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2066101 um
   [INFO GRT-0303] Global routing runtime = 00:24:00

Pin access took 9 minutes and the route 24. The flow's repair on the
global-route parasitics then took 30 minutes for slew alone (1,118
violations within the 20% margin, 1,334 buffers in 1,031 nets). Setup
repair started far below the figure after the tree, and did not move its
worst path in 1,090 iterations (10 minutes):

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -618.701 |   -46404.6 |  -248779.5 |   1160 | u_return_merge/g_chain\[3\].g_slice\[8\].u_stage/engine_owner$_SDFF_PN0_/D
        1090* |       3 |     229 |       63 |      2 |    10 |    +0.0% | -539.056 |   -45732.3 |  -237799.6 |   1160 | u_return_merge/merge_beat\[1008\]$_DFF_P_/D

The run was stopped there, because the repair was not converging and
would not have ended before the detailed route had to start. The stage
wrote no database. Engine 3's owner copies take owner_next from the owner
register beside the receive buffer, and the merged beat register takes
engine 3's beat, both over about 600 um in one cycle. The paths were not
read with the global-route parasitics in this run. Routing 2 routes
globally again without the repair and reads them: most of the loss is in
the clock tree's own wires (section 3 of kamenz_rxp_route_2).

5. Clock skew
=============

The skew script of ``make skew-kamenz_rxp`` was run on a copy of this
run's 4_cts.odb (kept aside before routing 3 wrote its own), with
placement parasitics, at the top's own registers. These are estimates
before routing.

============  ======  =========  =========  ==========  =========  =========
Clock         Corner  Registers  Min (ps)   Mean (ps)   Max (ps)   Skew (ps)
============  ======  =========  =========  ==========  =========  =========
link_clk      SS      6,579      725.6      823.4       1,279.1    553.4
link_clk      FF      6,579      453.5      527.8       960.4      506.9
fabric_clk    SS      2          537.0      537.0       537.0      0.0
fabric_clk    FF      2          326.2      326.2       326.2      0.0
============  ======  =========  =========  ==========  =========  =========

6. Figures
==========

The table compares the placed top with this run after the tree. Setup is
at SS and hold at FF, with placement parasitics, and the receive buffer's
paths are left out (its view has no tree).

=========================  ===================  ===================
Figure                     kamenz_rxp_place_5   Routing 1, tree
=========================  ===================  ===================
Setup WNS (ps)             -0.1 (own paths)     -83.9
Failing setup endpoints    1 (own paths)        321
Hold WNS at FF (ps)        +1.6                 +8.1
Hold buffers               --                   2,268
Global route overflow      0                    0
Wirelength (um)            1,946,149            2,066,101
=========================  ===================  ===================

7. Not done
===========

The global-route timing, detailed routing and every
check on a routed top wait for routing 2. The receive buffer's clock pins
are balanced to an estimate of its inside delay, and its paths are left
out of every repair.
