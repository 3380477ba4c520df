==========================================
flit_engine routing 1
==========================================

1. Run
======

The run took the placed database of flit_engine_place_2 (commit ffd4d86,
whose stage stamps still matched the sources) through the clock tree,
timing repair, global and detailed routing, fill and GDS with the flow of
commit ca1212f, 6 threads, on a shared machine. ``make cts-flit_engine``,
``grt-flit_engine`` and ``route-flit_engine`` were run one after the other,
so that global routing could be judged before detailed routing started.

The stage times are listed below.

===================================  ==========  =======================
Stage                                Time (min)  Note
===================================  ==========  =======================
Clock tree and repair, attempt 1     8           stopped, RSZ-0060
Clock tree and repair, attempt 2     7
Global route and repair              25          pin access 10 min
===================================  ==========  =======================

2. Clock tree
=============

The engine has one clock, ``link_clk``, entering at the middle of the
south edge. Ten clock gates drive most of its registers, so the tree
builder made one tree for each gated net and one for the 848 registers
on the root, then balanced their latencies with 8 delay buffers:

.. code-block:: text

   [INFO FLW-0741] clock tree: link_clk drives 848 registers and 10 clock gates from link_clk
   [INFO CTS-0010]  Clock net "input_clk" has 1024 sinks.
   [INFO CTS-0010]  Clock net "u_beat_hold/slot_clk\[0\]" has 1024 sinks.
   [INFO CTS-0033] Balancing latency for clock link_clk
   [INFO CTS-0036]  inserted 8 delay buffers

The four spare flops of the two spare groups sit on the root net at
placement and were taken onto leaves of the register tree like any other
register. The check in the post-tree hook, which stops on a spare flop
left on the port net, did not fire, and no ODB-0370 was raised.

The first attempt repaired hold with a margin of 15 ps and buffers only,
because the platform's dont-use list (``*xp*``) bars the HB delay cells.
Most of the 6,022 failing endpoints were scan inputs, where a flop's
output reaches the next flop of its chain directly and neighbours sit on
different gated trees. The resizer stopped at its buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 6022 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 10366 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The second attempt lowered the margin to 8 ps, which still covers the 4 to
6 ps by which flat timing reads hold worse than the block alone, and freed
the HB delay cells for the hold repair after the tree only. The table
compares both attempts.

================================  ===============  ===============
Figure                            Attempt 1        Attempt 2
================================  ===============  ===============
Hold margin (ps)                  15               8
Hold cells                        BUFx2            HB4xp67
Failing endpoints at the start    6,022            4,988
Hold cells inserted               10,366, stopped  4,977
Worst hold slack after (ps)       +7.6             +8.0
Setup WNS after repair (ps)       +2.8             +2.8
================================  ===============  ===============

With placement parasitics, ``make skew-flit_engine`` gave the following
skew and insertion delay at the engine's 8,740 registers.

======  ==============  ===============  ==============  ===========
Corner  Min (ps)        Mean (ps)        Max (ps)        Skew (ps)
======  ==============  ===============  ==============  ===========
slow    298.3           320.7            351.2           52.9
fast    176.4           194.8            223.1           46.6
======  ==============  ===============  ==============  ===========

The skew script was seen to fail on two bad inputs, a copy of the tree's
database with the clock port disconnected and a routed stage without its
parasitics:

.. code-block:: text

   [ERROR FLW-0762] clock skew: link_clk has no clock net at link_clk
   [ERROR FLW-0761] clock skew: build/tests/skew_bad/results/asap7/flit_engine/base/6_final.spef is missing

3. Global route
===============

Global routing with up to 60 congestion iterations reached zero overflow
after 9, and its repair kept it there:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              374423        241999           64.63%             0 /  0 /  0
   M3              550236        312892           56.87%             0 /  0 /  0
   M4              423732        214386           50.59%             0 /  0 /  0
   M5              406215        116673           28.72%             0 /  0 /  0
   M6              260030         99116           38.12%             0 /  0 /  0
   Total          2014636        985066           48.90%             0 /  0 /  0

Global-route parasitics made setup 70 ps worse than the tree's estimate.
Repair met it again with 21 resized cells, and fixed hold with 241
buffers (the HB cells are barred again at this stage):

.. code-block:: text

   [INFO RSZ-0094] Found 166 endpoints with setup violations.
          0* |  ... |  -70.249 |     -157.1 |    -2870.0 |    166 | u_check_tree/crc_marginals\[59\]$_DFF_P_/D
       final |  ... |    0.646 |        0.0 |        0.0 |      0 | u_sequence_tracker/nop_taken\[16\]$_SDFF_PN0_/D
   [INFO RSZ-0032] Inserted 241 hold buffers.
   [INFO ANT-0002] Found 0 net violations.

With zero overflow, setup met by 0.6 ps and hold above its margin, the
run went on to detailed routing. Design area was 8,938 um2 (58%) against
8,151 um2 (53%) after placement, mostly the hold cells.
