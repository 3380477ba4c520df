==========================================
flit_engine routing 2
==========================================

1. Run
======

The run took the placed database of flit_engine_place_2 (commit ffd4d86,
whose stage stamps still matched the sources) through the clock tree,
global and detailed routing, fill and GDS, 6 threads, on a shared machine.
The clock tree ran with the flow of commit d669fb2 and global routing with
that of efe0e72. ``make cts-flit_engine``, ``grt-flit_engine`` and
``route-flit_engine`` were run one after the other, so that global routing
could be judged before detailed routing started.

The stage times are listed below.

===================================  ==========  ===========================
Stage                                Time (min)  Note
===================================  ==========  ===========================
Clock tree, restitch and repair      6
Global route, attempt 1              50          stopped, overflow stayed
Global route, attempt 2              26          pin access 11 min
Detailed route, attempt 1            26          killed by the kernel's
                                                 out-of-memory handler
Detailed route, attempt 2            see 4       pin access 10 min,
                                                 iteration 0 45 min
===================================  ==========  ===========================

2. Hold on the scan chains
==========================

In flit_engine_route_1 hold repair after the tree inserted 5,147 delay
cells, and every one of them drove the SI pin of a scan flop. A timing
report of that database at FF (placement parasitics) shows the cause on
one chain hop:

.. code-block:: text

   Startpoint: beat_data[1019]$_DFF_P_
   Endpoint: beat_data[1002]$_DFF_P_
     22   13.3   13.5   33.8  176.7 ^ clkbuf_leaf_12_input_clk/Y (BUFx12_ASAP7_75t_L)
                14.1    1.5  178.1 ^ beat_data[1019]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      2    1.2   13.7   29.1  207.2 v beat_data[1019]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      1    0.7   14.5   43.8  251.0 v hold17159/Y (HB4xp67_ASAP7_75t_R)
     19   19.8   17.6   40.7  206.1 ^ clkbuf_leaf_14_input_clk/Y (BUFx12_ASAP7_75t_L)
                19.0    2.8  208.9 ^ beat_data[1002]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                        8.0  216.9   clock uncertainty
                      -22.5  194.4   clock reconvergence pessimism
                        6.6  200.9   library hold time
                              50.2   slack (MET)

The two flops are neighbours in the chain but hang on different leaf
buffers, and the capturing leaf is 8.3 ps later once the common path is
credited. Without the delay cell, QN would reach SI at 207.2 ps against a
required time of 200.9 ps (8.3 ps of skew, 8 ps of uncertainty and 6.6 ps
of SI hold time), which is 1.7 ps short of the 8 ps margin, so the hop
took a 44 ps delay cell. Chains stitched by location run
north to south through strips in which the flops of eleven gated trees
mix, so almost every hop crosses leaves.

The post-tree hook now stitches the chains again before any repair. Each
chain is traced from its scan_in port, and the flops of all chains of a
clock domain are dealt again by tree and location, with the chains'
lengths and ports kept. Inside a chain, the flops of one leaf follow each
other, and the leaves go from the latest clock arrival at FF to the
earliest, so that no hop captures on a later leaf. The flops nearest the
scan pins start and end each chain.

.. code-block:: text

   [INFO FLW-0795] scan restitch: link_clk, 8736 flops of 16 chains on 700 clock leaves
   [INFO FLW-0796] scan restitch: 699 hops between leaves, 0 of them into a later leaf
   [INFO RSZ-0046] Found 35 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 35 hold buffers.

The cost is scan wire. The driver-to-SI distance summed over all chain
hops rose from 23.9 mm (chains as stitched at placement) to 59.0 mm, since
leaves in latency order lie apart. A trial on the tree's database that
dealt the chains by strips and ordered each strip by tree gave 49.3 mm but
130 hold cells, and was not taken. The table compares the two routes.

=================================  ===================  ===================
Figure                             flit_engine_route_1  flit_engine_route_2
=================================  ===================  ===================
Hold cells after the tree          5,147                35
Hold cells at global route         241                  7
Setup WNS after the tree (ps)      +2.8                 +4.4
Design area at global route (um2)  9,011 (58%)          8,491 (55%)
Nets routed globally               56,115               51,092
Global wirelength (um)             735,991              756,473
=================================  ===================  ===================

The flush of all 16 chains passed on the tree's database
(``make scan-shift-flit_engine SCAN_STAGE=4_cts``):

.. code-block:: text

   SCAN_SHIFT PASS: flit_engine, 16 chains of 546 to 546 flops, 8736 scan flops, each pattern seen for 128 or more cycles

3. Global route
===============

The first route had left M2 at 71% and M3 at 61% of their derated capacity
and M5 at 28%, and its detailed route failed mostly on M2 and M3. The
layer adjustments were therefore raised on M2 and M3, which hold every cell
pin, and lowered on M4 to M6. At 0.50 on M2 and 0.35 on M3, the router
left ten tiles with one track of overflow beside the CRC trees after 20
iterations, all horizontal, and still ten after 28. It was stopped there,
because the horizontal capacity had dropped below the stock setting. The
second attempt used 0.40, 0.30, 0.20, 0.10 and 0.10 on M2 to M6, which
keeps the horizontal total above the stock one, and reached zero overflow
after 9 iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              291781        212342           72.77%             0 /  0 /  0
   M3              507421        302384           59.59%             0 /  0 /  0
   M4              428250        288732           67.42%             0 /  0 /  0
   M5              457729        148327           32.40%             0 /  0 /  0
   M6              336044        169902           50.56%             0 /  0 /  0
   Total          2021225       1121687           55.50%             0 /  0 /  0

M2 carries 20% less demand than in the first route (212,342 against
266,199) and M3 10% less, while M4 to M6 take the rest. Repair at global
route resized 12 cells and added 7 hold cells:

.. code-block:: text

   [INFO RSZ-0094] Found 53 endpoints with setup violations.
          0* |  ... |  -76.565 |     -159.7 |    -1703.4 |     53 | u_crc_residual/crc_carried\[39\]$_DFFE_PP_/D
       final |  ... |    0.481 |        0.0 |        0.0 |      0 | u_crc_residual/crc_carried\[56\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO ANT-0002] Found 0 net violations.

With zero overflow, setup met by 0.5 ps and hold at its margin, the run
went on to detailed routing.

The picture below is the congestion map of the global-routed database,
routed again with the same layer adjustments by the picture target's
script with ``IMAGE_STAGE=5_1_grt``. Usage is high over the southern two thirds,
where the beat-hold slots and the CRC and syndrome trees sit, and the
west and east ends of the core are nearly empty.

.. image:: images/flit_engine_route_2_congestion.png

4. Detailed route
=================

The first attempt was killed by the kernel 26 minutes in, as the router
began its first iteration, while other jobs on the machine used most of
its 47 GB:

.. code-block:: text

   Command terminated by signal 9
   Elapsed time: 25:56.21[h:]min:sec. CPU time: user 4668.26 sys 37.02 (302%). Peak memory: 6063048KB.

The second attempt ran the flow's 64 iterations. Its first iteration took
45 minutes at a peak of 18.9 GB and left 20,609 violations, against 21,312
in flit_engine_route_1:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20609.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    282      0    148      0    132      0
   EOL                  0    819      0    232      0    230      0     17      0      2
   Metal Spacing       21    423      0   1133      0    540      0     49      0     47
   Recheck             28   3226      0   2368      0    700      0    172      0     28
   Short                0   1725     81    420      9    709     11     93     15    249
   eolKeepOut           0   4737      0    772      0   1095      0     84      0     12
   [INFO DRT-0267] cpu time = 04:01:45, elapsed time = 00:45:01, memory = 17367.50 (MB), peak = 18868.02 (MB)

The second iteration took 58 minutes and left 3,746 violations, against
4,114 after the same two iterations of flit_engine_route_1:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3746.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing        8     49      0    572      0     98      0      5      0      2
   Short                0    141      7     92      0    116      0      8      0      2
   eolKeepOut           0    942      0    217      0    293      0     18      0      3

The table compares the first two iterations of both routes.

=======================  ===================  ===================
Violations               flit_engine_route_1  flit_engine_route_2
=======================  ===================  ===================
Iteration 0, M2          12,503               10,930
Iteration 0, M3          5,385                4,925
Iteration 0, all layers  21,312               20,609
Iteration 1, all layers  4,114                3,746
=======================  ===================  ===================

Removing 5,300 hold cells and a fifth of the M2 demand of global routing
took only 13% off the M2 violations, most of them end-of-line keep-outs
and shorts where the router reaches cell pins. The hold cells were
therefore not the main cause. The congestion map points to the cell
density in the south of the engine: the placer packed the cells to its
density target of 0.60 there and left the ends of the core nearly empty,
so the M2 tracks over the XOR trees serve more pins than the router can
reach cleanly. Spreading the cells over the whole core (a placement
density near the 55% utilization, or padding on the trees' cells) is the
next change, and it restarts the flow at placement.

5. Checks on the global-routed database
=======================================

An early sign-off run on the global-routed database
(``signoff run signoff/flit_engine.toml --early`` on ``5_1_grt.odb``)
judged the constraints in both modes and the taps:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 15 s
   PASS  exceptions   3 of 3 items passed, 295 s
   PASS  constrained  19 of 19 items passed, 296 s
   PASS  sdc          20 of 20 items passed, 300 s
   figures: timed_endpoints=37206 exceptions=2 excepted_endpoints=0

The checks on the RTL and the synthesized netlist passed in two partial
runs. The lock check found no locked copy beside this working tree and
was not applicable.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 915 s
   PASS  mutants      2 of 2 items passed, 1214 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  design       14 of 14 items passed, 83 s

The mutant check passed with three survivors, in the header decode's
credit field, the tracker's release block and the tracker's entry-free
term, which need stronger tests.

The restitch was seen to fail on a bad input, a copy of the tree's
database with every scan_in port cut from its net:

.. code-block:: text

   [ERROR FLW-0794] scan restitch: no chain from a scan_in port was found

The skew script on the tree's database (placement parasitics) gave the
figures below.

======  ==============  ===============  ==============  ===========
Corner  Min (ps)        Mean (ps)        Max (ps)        Skew (ps)
======  ==============  ===============  ==============  ===========
slow    296.6           319.5            357.1           60.5
fast    174.5           193.3            226.9           52.4
======  ==============  ===============  ==============  ===========

6. Not done
===========

The detailed route had not ended when this record was written, so the
engine has no routed database, GDS, views or extracted timing from this
run. The views script, the whole sign-off run in both modes, the skew
script on extracted parasitics, the own targets on the routed database and
the flush of the chains on it have not been run, and no pending row was
added for them.
