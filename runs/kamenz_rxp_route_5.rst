==========================================
kamenz_rxp routing 5
==========================================

1. Run
======

The top's flow of commit 2156721, from the tree of kamenz_rxp_route_4
(``4_cts.odb``, built with the engine views of flit_engine_eco_1 and the
receive buffer's placed view), in a worktree of that commit on a machine
that was running other flows. The ORFS steps ``do-5_1_grt`` and
``do-5_2_route`` were called by hand with the arguments of
``flow/flow.mk``, 4 threads, ENGINE_VIEWS set to that folder and
SKIP_INCREMENTAL_REPAIR=1, because the top's stage stamps count the
partitions' views, which have changed since its floorplan. New in the
global-route hook: the rename of nets that keep a moved scan_out port's
name, and buffers at scan ports without one. Neither found anything to do
at the top.

2. Global route
===============

The router reached zero overflow in 18 minutes, after the 7 minutes of
pin access:

.. code-block:: text

   Total         16140087       3458643           21.43%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:18:12

Timing on the router's parasitics, with the receive buffer set aside for
the repairs and timed again for the report, from the flow's report:

============================  ==========================================
Figure                        Global route, no repair
============================  ==========================================
Setup WNS, SS                 -393.5 ps
Setup TNS, SS                 -140,579.1 ps
Hold WNS, FF                  -85.5 ps, u_engine0 to tx_rx_credit[10]
fabric_clk minimum period     146.1 ps
link_clk minimum period       1,393.5 ps
Design area                   100,584 um2 (51%), partitions included
============================  ==========================================

The worst setup path is the return merge chain. It starts at the owner
bit of engine 2's stage of slice 15, runs through the AO21 gate of each
of the stages of engines 2, 1 and 0, with seven wire buffers between
them, and ends at ``merge_beat[1008]``:

.. code-block:: text

   1115.63  u_return_merge/g_chain[2].g_slice[15].u_stage/engine_owner$_SDFF_PN0_/CLK
   1784.60  u_return_merge/g_chain[2].g_slice[15].u_stage/_25_/Y (AO21x2_ASAP7_75t_L)
   2125.63  u_return_merge/g_chain[1].g_slice[15].u_stage/_25_/Y (AO21x2_ASAP7_75t_L)
   2401.95  u_return_merge/g_chain[0].g_slice[15].u_stage/_25_/Y (AO21x2_ASAP7_75t_L)
   2403.25  u_return_merge/merge_beat[1008]$_DFF_P_/D
   2009.72  data required time
   -393.54  slack (VIOLATED)

The data path takes 1,288 ps for the length of two engines and a third
engine's stage, against a 1,000 ps cycle. No repair of the top's own cells
can close this: the chain needs another register stage, which is the RTL
question that the freeze waits for. The placed estimate of the same chain
stands in ``signoff/pending`` as the engine 3 outputs' miss of the
partition-pin budgets (-238.3 ps on kamenz_rxp_place_5).

3. Detailed route
=================

Detailed routing started at 23:43 on 4 threads and was paused for 48
minutes while the engine's ECO routed, since the two would not have fit
into the machine's memory together. After it resumed, the kernel's
out-of-memory killer ended it at 50% of the first iteration (9,723
violations, 19.9 GB), when a clean-clone CI run and the engine's sign-off
run were started beside it. Nothing of it was kept.

.. code-block:: text

       Completing 50% with 9723 violations.
       elapsed time = 01:20:05, memory = 19924.36 (MB).
   Out of memory: Killed process 8061 (openroad.bin) total-vm:21199972kB, anon-rss:20652428kB

4. Next
=======

Detailed routing was started again from the same global route on 8
threads, limited to three iterations (DETAILED_ROUTE_END_ITERATION=3), so
that the top reaches a routed database and a GDS in the time available,
with whatever violations remain (run kamenz_rxp_route_6).
