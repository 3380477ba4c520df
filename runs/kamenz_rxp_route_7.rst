==========================================
kamenz_rxp routing 7
==========================================

1. Run
======

The top from synthesis with the RTL of commit 6ebc567 (flow files of
c3c9712), in a worktree of that commit on a machine that was running other
flows. The ORFS stages were called by hand with the arguments of
``flow/flow.mk`` on 4 threads, ENGINE_VIEWS naming the views of
flit_engine_eco_3 and SKIP_INCREMENTAL_REPAIR=1, as in kamenz_rxp_route_5.
The receive buffer is read by its placed view. Synthesis to the written
global route took 57 minutes. The repairs that the flow skips were then
run on the written global route in a session of their own: repair_design
with a 20 ps slew margin and repair_timing with 20 ps of setup and 8 ps of
hold margin, on the router's parasitics, with the receive buffer set aside.
Their database was kept outside the flow's results and not routed again,
so its figures are estimates for the next run (section 3).

2. Change
=========

The global route of kamenz_rxp_route_5 left -393.5 ps in the return merge
chain (1,288 ps of data path from engine 2's owner copy through the stages
of engines 2, 1 and 0 to ``merge_beat[1008]``). Commit 6ebc567 registers
the chain once between engines 2 and 1 (``merge_hold``, one kept module
per 65-bit slice, on a gated clock). Engines 1 and 0 take their turn one
cycle after the owner's cycle, so that each merged beat still comes from
one engine. The bench passed 16 of 16 with unchanged figures (x16 2.00
cycles per flit and 28.89 cycles of latency, x8 3.99, x4 8.05), and the
four-state reset simulation passed.

3. Results
==========

The router reached zero overflow after 17 extra iterations in 21 minutes,
after 6 minutes of pin access:

.. code-block:: text

   Total         16133671       3446272           21.36%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:21:15

Timing on the router's parasitics, with the receive buffer set aside (its
placed view has no clock tree), from the flow's report and from the
repairs run afterwards on a copy of the database:

============================  ==================  ==================  ==================
Figure                        kamenz_rxp_route_5  route_7, no repair  route_7, repaired
============================  ==================  ==================  ==================
Setup WNS, SS                 -393.5 ps           -233.3 ps           -68.7 ps
Setup TNS, SS                 -140,579.1 ps       -1,503.1 ps         -159.1 ps
Hold WNS, FF                  -85.5 ps            -64.0 ps            +8.0 ps
Merge chain, worst            -393.5 ps           -2.7 ps             -10.2 ps
============================  ==================  ==================  ==================

The merge chain no longer limits the top. Its worst path, from an owner
copy to ``merge_beat``, has -2.7 ps before repair. The worst paths are now
the link reset's fanout from ``u_link_reset_sync/stage2`` in the middle of
the die to the west end: link 3's output registers (-233.3 ps at
``tx_rx_credit_valid[3]``, 1,194 ps of data path with a 127 ps hold
buffer on it) and engine 3's ``link_rst_n`` pin (-168.4 ps). Repair on the
router's parasitics (1,551 buffers for 1,176 slew violations, then 13
buffers and 71 resized cells for setup, then 905 hold buffers) leaves
eight endpoints: engine 3's reset pin at -68.7 ps, the port
``tx_credit_valid[3]`` at -35.8 ps, two of link 3's output registers at
-17.6 and -14.2 ps and four owner copies of engines 3 and 2 at -10.2 to
-1.9 ps (their owner's next value comes from the east end). The
synchronizer's second stage is clocked at 1,137 ps, 75 ps after link 3's
output registers and 436 ps after engine 3's clock pin, because the north
band's tree waits for the engines' insertion delay:

.. code-block:: text

   1137.3  u_link_reset_sync/stage2$_DFF_P_/CLK
   1252.4  u_link_reset_sync/_4_/Y (NAND2x2_ASAP7_75t_L)
   1705.4  wire2690/Y (BUFx16f_ASAP7_75t_L)
   1755.7  u_engine3/link_rst_n (flit_engine)
   1686.9  data required time
    -68.7  slack (VIOLATED)

A registered copy of the synchronized reset for each engine's column was
tried in the RTL and withdrawn. It adds a cycle to reset entry and exit,
and the testbench's link_reset and registers runs failed against the
reference model (NAKs and credit returns in the cycle after reset), since
the specification's reset timing (section 12.2) does not allow for it.

The hold register's clock gate (an ICGx1) was placed beside the owner
logic in the east, up to 237 um from the registers it clocks, and drove
the gated tree's root at 528 ps of slew against 320 ps. Commit 99479b3
moves the gate and its enable register to the centre of the hold modules
in the placement hook.

4. Not done
===========

The run stopped at global route. The top must be placed again with the
receive buffer's routed views and the hold-gate placement of 99479b3, so
its detailed route waits for them. For the link reset's fanout to the
west end, commit 4223d4b clocks the synchronizer from an earlier net of its
tree in the clock-tree hook. Tried on this run's tree database, it clocks
both stages at 1,050.5 ps instead of 1,162.5 ps (SS, placement
parasitics) and takes engine 3's reset pin from -116.8 ps to +30.8 ps
ahead of the tree's repairs, with hold paths from the reset to nearby
owner copies at -94.6 ps (FF) for the hold repair. It has not run in the
flow yet.
