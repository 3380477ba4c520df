==========================================
rx_buffer routing 9
==========================================

1. Run
======

``make grt-rx_buffer FLOW_CORES=4`` with the flow of commit 618486b, in a
worktree of that commit, on a machine that was running other flows (the
top's detailed route, the engine's sign-off and a clean-clone CI run). The
stage stamps kept the tree of rx_buffer_route_6, so the run started at
global routing, with the repair passes after it and the legalization
reach given by the stage's hook.

2. Result
=========

Pin access took 24 minutes (10 in rx_buffer_route_7 on a quieter
machine) and the global route 31 minutes, again with zero overflow.
repair_design inserted the same 436 buffers as in rx_buffer_route_8, and
the legalization after it now placed every cell:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 9259 sites horizontally, +/- 1111 rows vertically.
   Total Placement Failures:          0
   max displacement           36.2 u
   Took 9 seconds: detailed_placement
   global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt

The incremental global route of the nets that the repair and the
legalization changed then ran for 67 minutes (03:07 to 04:14) without ending, and the run
was stopped there at the time limit of this work, before repair_timing.
No database of this stage was written, so the tree of rx_buffer_route_6
remains the level's latest database.

3. Next
=======

The incremental route after repair_design is the stage's slowest step on
this level, and its end was not seen. The next run gives the stage the
time, on a machine without a detailed route beside it, or moves the
repair of the long nets ahead of global routing, where the tree's repair
already runs on placement estimates.
