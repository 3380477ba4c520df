==========================================
kamenz_rxp routing 3
==========================================

1. Run
======

The top's flow of commit 759c870, 3 threads, from the placed database of
kamenz_rxp_place_5 (ba942bb) through the clock tree and global routing, in
a worktree of that commit on a machine that was running other flows. The
ORFS steps were called by their ``do-`` targets (``do-4_1_cts``,
``do-4_cts``, ``do-5_1_grt``) with the arguments of ``flow/flow.mk``,
ENGINE_VIEWS set and SKIP_INCREMENTAL_REPAIR=1, so that the global route's
own report shows the tree's wires before any repair on them. The partition
views are those of kamenz_rxp_route_1 (the engine's routed views of
flit_engine_eco_1, the receive buffer's placed abstract).

2. Fix
======

Routing 2 found the register tree's fourth-level buffers at the south edge
of the engine row, each driving leaves in the north band. The tree hook
(``flow/kamenz_rxp/clock_tree.tcl``) now puts each band's ungated
link-clock registers behind a BUFx12 of their own at the port, before the
tree is built. The port lies in the channel between engines 1 and 2, which
carries the north band's root wire. The tree builder then builds a tree in
each band and balances the two at the root:

.. code-block:: text

   [INFO FLW-0810] clock tree: link_clk south band, 1056 registers behind link_clk_south_root
   [INFO FLW-0810] clock tree: link_clk north band, 387 registers behind link_clk_north_root
   [INFO CTS-0098] Clock net "link_clk_north"
   [INFO CTS-0101]  Average sink wire length 380.96 um
   [INFO CTS-0102]  Path depth 6 - 7
   [INFO CTS-0098] Clock net "link_clk_south"
   [INFO CTS-0101]  Average sink wire length 338.81 um
   [INFO CTS-0102]  Path depth 8 - 8

The receive buffer's root delay is now added in rounds sized by the last
round's delay per buffer, which took the hook from 10 minutes to under
one. The fabric clock overshot by one round:

.. code-block:: text

   [INFO FLW-0803] receive buffer clocks: link_clk, 7 buffers to the pin, 0 at the root, last buffer at 372.7 ps at SS, registers -12.7 ps after the top's mean
   [INFO FLW-0803] receive buffer clocks: fabric_clk, 2 buffers to the pin, 21 at the root, last buffer at 87.1 ps at SS, registers -64.2 ps after the top's mean

3. Repair after the tree
========================

The restitch and the repairs ran as in routing 1:

.. code-block:: text

   [INFO FLW-0795] scan restitch: link_clk, 6579 flops of 11 chains on 489 clock leaves
   [INFO FLW-0796] scan restitch: 489 hops between leaves, 0 of them into a later leaf
   [INFO FLW-0797] scan restitch: removed 57 buffers left without a load
   [INFO RSZ-0038] Inserted 3688 buffers in 1686 nets.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -275.619 |   -32318.3 |   -88029.1 |    947 | u_return_merge/merge_beat\[702\]$_DFF_P_/D
       final |       0 |    1712 |       21 |      1 |     2 |    +0.0% | -182.163 |   -31401.3 |   -58553.6 |    944 | u_return_merge/u_merge_gate/u_icg/ENA
   [INFO RSZ-0046] Found 2554 endpoints with hold violations.
       final |      15 |    3359 |            0 |    +0.3% |   8.005 |   0.000 | u_engine1/in_beat[974]
   [INFO RSZ-0032] Inserted 3359 hold buffers.

Setup after the tree is now worst at the enable of the merge stage's clock
gate, which sits on the root net and is clocked before the band trees'
registers that drive its enable. The band trees are deeper than the one
tree of routing 1, so that gate loses more of the period. Hold repair
needed 3,359 buffers against 2,268.

4. Global route
===============

Global routing reached zero overflow after a few extra iterations, in 6
minutes of pin access and 20 of routing, and the antenna check found no
violation:

.. code-block:: text

   Total         16140093       3463773           21.46%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2085592 um
   [INFO ANT-0002] Found 0 net violations.
   wns max -767.03
   tns max -434537.94
   max slew violation count 727
   setup violation count 1084
   hold violation count 449

No leaf buffer of the link tree is over the slew limit any more (53 in
routing 2), so the band trees mended the wires across the engine row.
The worst paths now come from the balance between the trees. The tree
builder balances the engines' pins by their views and the clock gates by
their own trees, but takes the two band buffers for plain sinks, and the
band trees beneath them add about 700 ps. The worst setup path launches
from a north-band register at 1,092 ps and captures at the merged beat
register behind the merge clock gate, which hangs on the root net, at
634 ps. The worst hold path at FF is the engines' side of the same fault:

.. code-block:: text

                174.43   56.50 1092.27 ^ u_return_merge/g_chain[2].g_slice[15].u_stage/engine_owner$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                               2394.63   data arrival time
                434.75  131.31 1369.44 ^ u_return_merge/u_merge_gate/u_icg/CLK (ICGx1_ASAP7_75t_R)
                 73.52   20.58 1634.69 ^ u_return_merge/merge_beat[989]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               -767.03   slack (VIOLATED)

                111.83   33.21  282.43 ^ u_engine3/link_clk (flit_engine)
     1    1.51    7.10  230.62  513.05 v u_engine3/tx_ack_seq[6] (flit_engine)
                 31.36    7.91  747.38 ^ u_link_outputs/tx_ack_seq[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               -192.74   slack (VIOLATED)

The next tree must put each band's clock gates behind the band's buffer
with its registers, so that the tree builder balances gated and ungated
trees inside each band as it did in routing 1, and must then bring the
engines' pins and the band trees together, either by root delay ahead of
the engines' pins after the tree, as the receive buffer already has, or
by giving the band buffers' latency to the tree builder. Neither has been
run.

5. Figures
==========

The table compares the three routes. Setup is at SS and hold at FF, with
the receive buffer set aside (its view has no tree). The global-route
figures are the flow's own report before any repair at that stage.

==============================  ================  ==============  ==============
Figure                          Routing 1         Routing 2       Routing 3
==============================  ================  ==============  ==============
Commit                          0b11047           0b11047         759c870
Setup WNS after tree (ps)       -83.9             as routing 1    -182.2
Hold WNS after tree, FF (ps)    +8.1              as routing 1    +8.0
Hold buffers                    2,268             as routing 1    3,359
Link skew after tree, SS (ps)   553.4             as routing 1    370.1
Link mean insertion, SS (ps)    823.4             as routing 1    892.3
Global route overflow           0                 0               0
Wirelength (um)                 2,066,101         2,066,101       2,085,592
Setup WNS, global route (ps)    -618.7 (repair)   -877.7          -767.0
Setup TNS, global route (ps)    -248,780          -264,463        -434,538
Hold WNS, global route (ps)     --                -182.1          -192.7
Failing hold endpoints          --                1,257           449
Slew violations                 1,118 (margin)    855             727
Leaf buffers over slew limit    --                53              0
==============================  ================  ==============  ==============

In routing 1 the global-route figures are those at the start of its
repair, with the slew count taken inside the 20% margin.

6. Clock skew
=============

``make skew-kamenz_rxp`` (run with ``-o cts-kamenz_rxp`` so that make did
not redo the earlier stages, and ENGINE_VIEWS set) measured the tree at
the top's own registers on 4_cts.odb, with placement parasitics. Clock
gates and the partitions are left out. These figures are estimates before
routing.

============  ======  =========  =========  ==========  =========  =========
Clock         Corner  Registers  Min (ps)   Mean (ps)   Max (ps)   Skew (ps)
============  ======  =========  =========  ==========  =========  =========
link_clk      SS      6,579      743.0      892.3       1,113.1    370.1
link_clk      FF      6,579      479.2      582.6       789.2      310.0
fabric_clk    SS      2          604.4      604.4       604.4      0.0
fabric_clk    FF      2          366.9      366.9       366.9      0.0
============  ======  =========  =========  ==========  =========  =========

The link clock's 370 ps of skew at SS is the spread between the band
trees and the gated trees of section 4. The fabric clock's two registers
are the fabric reset synchronizer, behind the 21 root buffers that wait
for the receive buffer's estimated tree.

7. Exceptions
=============

The configuration bound (``kamenz_rxp:exceptions:paths``) was tried
again. ``--only exceptions`` needs the routed database that the
configuration names, and ``--early`` takes no ``--only``, so the early
run was used on this run's 4_cts.odb (signoff 1.6d, ``signoff run
signoff/kamenz_rxp.toml --early 4_cts.odb -j 3 --out
build/signoff/early_route_3``), with the engine's routed views in place of
its placed ones. The result is the same as on the placed top:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 186 s
         fail paths: 2 of 11 exceptions match no path in any mode: set_max_delay at constraints/kamenz_rxp.sdc:182, set_false_path at constraints/kamenz_rxp.sdc:183
   PASS  constrained  19 of 19 items passed, 187 s
   PASS  sdc          21 of 21 items passed, 190 s
   PASS  placement    2 of 2 items passed, 28 s

8. Not done
===========

Detailed routing, fill, the final report, the GDS merge, the scan flush
on a routed netlist and a full sign-off run were not reached, so the top
has no routed database, no DRC count and no routed area yet. The
engine's GDS for the merge is streamed (section 1 of kamenz_rxp_route_1),
and the flow leaves the receive buffer an empty cell in the top's GDS
until the receive buffer has a GDS of its own (GDS_ALLOW_EMPTY in
``flow/kamenz_rxp/route.mk``), which the top's DRC and LVS will then count
against it. The receive buffer's clock balance rests on its estimated
inside delay, and its paths are left out of every repair.
