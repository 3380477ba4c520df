==========================================
rx_buffer routing 22
==========================================

1. Run
======

``make grt-rx_buffer FLOW_CORES=4`` in a worktree of commit 031f536 on
the build folder of rx_buffer_route_21, from synthesis, since the level's
config.mk changed; its first try stopped in the global-route stage, and
the stage was run again from the clock-tree database in a worktree of
0912587. The RTL is that of 8619e22. From detailed placement through the
clock tree, each cell whose centre lies in the column of the logic band
where rx_buffer_route_19's detailed route kept most of its violations (x
= 98 to 127 um, y = 38 to 102 um) has two free sites on its right
(``flow/rx_buffer/column_padding.tcl``); the global router's tracks are
those of rx_buffer_route_19. Every figure rests on the register files'
abstract views and is an estimate.

2. Results to the clock tree
============================

Read in an own session on the clock-tree database before the first try's
global route, the column held 7,404 cells (7,139 at detailed placement),
and 7,232 of them had both free sites on their right; the others stand
before another cell or a tap cell added or kept by the tree's stage.

======================================  ==================  ==================
Figure                                  rx_buffer_route_21  rx_buffer_route_22
======================================  ==================  ==================
Setup after placement repair, SS        +0.094 ps           +0.094 ps
Setup after detailed placement, SS      --                  -5.17 ps (TNS
                                                            -52.7 ps)
Detailed placement                      --                  0.3 um mean and
                                                            34.2 um largest
                                                            displacement,
                                                            900,325 um HPWL
Setup after the tree's repair, SS       -18.8 ps (44        -30.3 ps (64
                                        endpoints)          endpoints)
Hold cells after the tree (DR-11)       1,142               1,164 (994
                                                            endpoints)
======================================  ==================  ==================

3. Global route
===============

The first try's first global route ended without overflow after about 22
extra iterations (1,253,417 um, 15.1 minutes; 21 tracks over after the
10th extra iteration and 3 after the 20th, against 4,701 and 4,459 in
rx_buffer_route_21). The stage then stopped on its placement check,
before the level's repairs:

::

  [WARNING DPL-0011] Padding check failed (171).
  [ERROR DPL-0033] detailed placement checks failed.

The global-route hook had padded every cell of the column again, the
tree's clock and hold cells among them, which the tree's stage had
legalized unpadded beside their neighbours. Since 0912587 the stage keeps
each cell's free sites up to two (``flow/rx_buffer/column_gaps.tcl``),
which the placement check passes on the same database; a first form of
that script left 3 cells over, which stood before tap cells that it had
not counted as neighbours.

The second try (0912587) passed the check, and both global routes ended
without overflow (1,262,188 um after the repairs):

::

  [INFO FLW-0893] column gaps: 7255 cells in the column 98.0 38.0 127.0 102.0 keep their free sites, 7232 of them all 2
  worst slack max -160.6
  worst slack min -30.9
  tns max -10333.8

The stage took 55 minutes at a peak of 3.5 GB. Read in an own session on
``5_1_grt.odb`` with global-route parasitics (-134.5 ps there), the worst
setup paths are the merge-beat input ``merge_beat[798]`` to its register,
the merge register's ``bypass_second`` to the crossbar's ``slot_beat``
registers (-115.1 ps) and the classifier's ``slot_link[15]`` to the
crossbar's ``bank_arrival`` and ``bank_select`` registers (-83 to -97
ps), the last two across the padded column; the credit read side's
queue pointers and the configuration registers follow at -15 to -54 ps.

4. Detailed route
=================

``make route-rx_buffer FLOW_CORES=12``, started after the global route,
at up to 34 GB:

============  ==================  ==================
Iteration     rx_buffer_route_19  rx_buffer_route_22
============  ==================  ==================
0             81,585              82,502
1             37,427              36,502
============  ==================  ==================

5. Open
=======

- The detailed route did not end: the machine was replaced while it ran,
  after the iterations above, and its build folder was lost with it. The
  level was built again from the same flow inputs in rx_buffer_route_23.
- Setup at the global route is worse than in rx_buffer_route_19 (-160.6
  against -80.2 ps, TNS -10.3 against -12.5 ns), and the ECO stage's
  useful-skew step has yet to run on a routed database of the level.
