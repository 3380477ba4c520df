==========================================
rx_buffer routing 8
==========================================

1. Run
======

``make grt-rx_buffer FLOW_CORES=4`` with the flow of commit 8433882, in a
worktree of that commit, on a machine that was running other flows. The
stage stamps kept the tree of rx_buffer_route_6, so the run started at
global routing, now with the flow's repair passes after it (left out in
rx_buffer_route_7).

2. Result
=========

The global route matched that of rx_buffer_route_7. repair_design then
took 5 minutes (not the hour that rx_buffer_route_6 seemed to need) and
inserted 436 buffers:

.. code-block:: text

   [INFO RSZ-0034] Found 250 slew violations.
   [INFO RSZ-0039] Resized 22 instances.
   [INFO RSZ-0038] Inserted 436 buffers in 250 nets.
   Took 315 seconds: repair_design -verbose

The legalization after it failed:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Total Placement Failures:         25
   [INFO DPL-0035]  wire20956
   ...                               (25 wire buffers, wire20652 to wire21016)
   [ERROR DPL-0036] Detailed placement failed.

Diagnosis: the flow's script calls detailed_placement without arguments
after its repairs, so the level's DETAIL_PLACEMENT_ARGS (a reach of 500 by
300 um, set after the same failure in rx_buffer_place_8) did not apply.
The 25 are long-wire buffers, and the placer found no free site for them
within the default reach of 100 rows (27 um); in rx_buffer_place_8 the
same failure came from buffers put over the macro rows. Their locations
were not read in this run.

3. Fix
======

From commit c51a916 the level's global-route hook wraps detailed_placement
for the stage. A first start of that run showed that the flow erases
DETAIL_PLACEMENT_ARGS ahead of the stage, so that its legalization still
had the default reach (DPL-0005 below); it was stopped, and from commit
618486b the hook gives the reach itself. That run is rx_buffer_route_9.

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.     (c51a916)
   [INFO DPL-0005] Max displacement: +/- 9259 sites horizontally, +/- 1111 rows vertically.   (618486b)
