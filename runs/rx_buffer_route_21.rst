==========================================
rx_buffer routing 21
==========================================

1. Run
======

``make cts-rx_buffer FLOW_CORES=4`` and then ``make grt-rx_buffer
FLOW_CORES=4`` in a worktree of commit 3b2f9d8 (cap of rx_buffer_route_20
taken out again, c7d628e) and then of 10fafb6, on the build folder of
rx_buffer_route_20, whose synthesis and floorplan of the same inputs were
kept; the level started again at placement. The RTL is that of 8619e22.
10fafb6 offers the global router fewer tracks of M2 to M4 over the column
of the logic band where rx_buffer_route_19's detailed route kept most of
its violations (x = 98 to 127 um, y = 38 to 102 um): region adjustments
of 0.50, 0.40 and 0.35 in place of the level's 0.30, 0.15 and 0.20. Every
figure rests on the register files' abstract views and is an estimate.

2. Results
==========

======================================  ==================  ==================
Figure                                  rx_buffer_route_19  rx_buffer_route_21
======================================  ==================  ==================
Setup after placement repair, SS        -9.3 ps             +0.094 ps
Global placement HPWL                   --                  789,043 um
Setup after the tree's repair, SS       -35.9 ps (45        -18.8 ps (44
                                        endpoints)          endpoints)
Hold cells after the tree (DR-11)       129                 1,142 (1,027
                                                            endpoints, worst at
                                                            credit macro write
                                                            data)
First global route, overflow            0 after 14 extra    4,701 after 10 extra
                                        iterations          iterations, 4,459
                                                            after 20, stopped
======================================  ==================  ==================

The router's congestion report after the 10th extra iteration lists 3,093
tiles over capacity, nearly all of them in the adjusted column and beside
it (x = 100 to 140 um, y = 20 to 140 um; 909 tracks of overflow in the 20
um square at x = 100, y = 60 alone), with the repack crossbar's own nets,
``bank_select`` and ``slot_data`` among the sources. Most wires of the
column end in it, so the router cannot take them elsewhere, and it would
not have reached zero within its 60 iterations. The run was stopped in its
20th extra iteration.

3. Outcome
==========

- The region adjustment was taken out again (031f536). The next run keeps
  the global router's tracks and gives the cells of the column two free
  sites on their right from detailed placement on (rx_buffer_route_22).
- With the mended register block the tree needs 1,142 hold cells
  (rx_buffer_route_20: 1,043; rx_buffer_route_19, before 8619e22: 129),
  most at the credit macros' write-data inputs; this run did not trace the
  cause.
