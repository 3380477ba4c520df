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
Detailed route, attempt 1            68          stopped in iteration 1
Detailed route, attempt 2            95          iterations 0 and 1
Fill, final report and GDS           10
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

4. Detailed route
=================

The first detailed route ran with the flow's 64 iterations. Its first
iteration took 49 minutes and left 21,312 violations, 12,503 of them on
M2 and 5,385 on M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21312.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    259      0     89      0     60      0
   EOL                  0      0    985      0    318      0    191      0      9      0      0
   Metal Spacing       26      0    529      0   1249      0    358      0     21      0     28
   Recheck             21      0   3022      0   2202      0    619      0     91      0     12
   Short                0      1   2489     98    587     15    470      8     37      7    105
   eolKeepOut           0      0   5478      0   1029      0    854      0     45      0      0

The second iteration ran at the same pace, so the route would not have
ended in time for the views and sign-off of this pass. It was stopped
68 minutes in and started again with ``DETAILED_ROUTE_END_ITERATION=1``
on the make command line, which the router takes as its last iteration
index, so it ran iterations 0 and 1 and stopped with 4,114 violations.
That setting is not in the flow's files, and the route stage's stamp does
not record it, so the routed database of this run must be removed before
the route is run again in full.

The second iteration cut the violations to 4,114, still mostly end-of-line
keep-outs and shorts on M2 to M4:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4114.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     78      0     55      0      5      0
   EOL                  0    224      0    102      0     64      0      3      0      0
   Metal Spacing       18     86      0    667      0     81      0      3      0      0
   Recheck             11    293      0    206      0     31      0      6      0      1
   Short                0    180      7    137      2    115      0      2      0      0
   eolKeepOut           0   1071      0    351      0    294      0     21      0      0
   [INFO ANT-0001] Found 0 pin violations.

The routed picture below shows the router's markers spread over the
whole engine, densest in its middle.

.. image:: images/flit_engine_routed.png

5. Final timing
===============

The flow's final report extracts the routed database once and reads the
parasitics into both corners. The table compares it with global route.

=====================  ============  ============  ==============
Stage                  WNS SS (ps)   TNS SS (ps)   Hold FF (ps)
=====================  ============  ============  ==============
Global route repaired  +0.6          0             +8.0
Routed, extracted      -43.5         -758.7        +3.8
=====================  ============  ============  ==============

The worst setup path runs from ``beat_last`` to
``u_check_tree/crc_marginals[82]``. With 4,114 router violations left,
the wires of this database are not final, so these figures show the
direction only. The final report's own static IR analysis gave a 5.07%
worst drop, from the flow's default sources and activity, which the
sign-off's drop check replaces.

The design area was 8,938 um2 (58% of the core) in 11,016 repair
buffers, 8,740 registers, 30,899 other logic cells and 1,462 clock cells.

6. Sign-off and views
=====================

The whole sign-off run was not started, because the routed database was
ready only after the time set for the last long run of this pass. A run
of the checks that need no layout passed on the RTL and the synthesized
netlist (the lock check had no locked copy to compare in that working tree
and was not applicable):

.. code-block:: text

   PASS  size         2 of 2 items passed, 21 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  bench        15 of 15 items passed, 550 s

The routed database, its GDS and its parasitics no longer exist. The flow
file had been edited after the route (the thread count of sign-off runs),
and the flow file was then an input of synthesis in the stage stamps (only
its settings are since commit f9bfa52). The next
``make views-flit_engine`` therefore found the synthesis stage changed and
removed the results of every stage, as the stamps are meant to do:

.. code-block:: text

   python3 flow/scripts/stage_stamps.py check flit_engine
   flow: flit_engine starts at synth

The views were not written, so the views script and its constraint file
have not been run. The figures above come from the logs and reports of
the run, which remain.

7. Not done
===========

The engine has to be taken from synthesis to the route again, with the
route run in full, and then ``make signoff-flit_engine`` in full, in both
modes. Coverage, mutants, gate simulation, equivalence, the layout and
deck checks and all timing checks of the sign-off have not been run on a
routed engine, so no pending row was added for them.
