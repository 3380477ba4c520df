==========================================
kamenz_rxp routing 6
==========================================

1. Run
======

Detailed routing of the global route of kamenz_rxp_route_5 started again,
with the top's flow of commit 2156721 (the worktree was moved to a15a9b4
during the run, which changes no file of the top's flow), by hand with the
ORFS step ``do-5_2_route``, 8 threads and DETAILED_ROUTE_END_ITERATION=3,
on a machine that was running the receive buffer's global route and the
engine's sign-off beside it. The limit on iterations was set so that the
top would reach a routed database, however many violations remained.

2. Result
=========

The first iteration took 60 minutes at a peak of 24.2 GB and left 18,936
violations, most of them on M2 and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18936.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    400      0    281      0    184      0     25      0
   EOL                  0    714      0    195      0    148      0     55      0     17      0      1
   Metal Spacing        0    439      0    502      0    370      0    468      0    918      0      9
   Recheck             23   1916      0   1327      0    609      0    177      0     73      0      1
   Short                0   1958     83   1672     59    499     41    160     29    137      0      1
   eolKeepOut           0   3555      0    656      0    854      0    237      0    140      0      3

The second iteration reached 10% in 7.5 minutes with 17,730 violations,
which put its end about 75 minutes out and the end of the third beyond
the time available. The run was stopped there; nothing of it was kept.
The locations of the violations were not read, since the router writes
its report only at the end.

3. Diagnosis and next step
==========================

The top is not routed. Its global route (kamenz_rxp_route_5) already
showed that the return merge chain misses setup by 393.5 ps in the top's
own cells, a miss that routing cannot mend. The top's next run therefore
waits for the RTL change that adds a register stage to the merge chain,
and starts again at synthesis. The detailed router's first pass on this
floorplan takes an hour on 8 threads and about 24 GB, which that run must
plan for.
