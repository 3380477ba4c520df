==========================================
rx_buffer routing 10
==========================================

1. Run
======

``make grt-rx_buffer FLOW_CORES=6`` with the flow of commit 6630739, in a
worktree of that commit, beside the top's global route and a clean-clone
CI run. The stage stamps kept the tree of the earlier runs, so the run
started at global routing.

Commit 6630739 changes the stage after rx_buffer_route_9, whose
incremental global route after repair_design ran 67 minutes without
ending: the stage's hook sets ``SKIP_INCREMENTAL_REPAIR = 1`` and
``POST_GLOBAL_ROUTE_TCL = flow/rx_buffer/global_route_repair.tcl``. That
script repairs slew and capacitance and then setup and hold on the
parasitics of the first global route, legalizes the changed cells and
routes every net globally a second time, in place of the incremental
route.

2. Result
=========

- Pin access 818 s; first global route 1,836 s with zero overflow.
- repair_design: 436 buffers on 250 nets, 320 s.
- repair_timing, 2,739 s: 4,431 setup endpoints at the start; at the end
  -28.6 ps worst setup at 107 endpoints, in the crossbar's repack of
  ``bank_arrival[20]``, with 29 buffers inserted and 683 cells resized;
  one hold buffer. The scan-enable paths into the flops' SE pins read
  -193.4 ps setup and -151.9 ps hold in the flow, which leaves
  ``scan_en`` free; sign-off's modes hold it by case analysis, so these
  paths are an artifact of the flow's constraints and are not judged
  here.
- Legalization after the repair placed every cell (largest move 36.2 um).
- The second, full global route ended after 1 hour 0 minutes 22 seconds:
  80,010 nets, 1,264,127 um of wire.

The machine this run ran on was replaced after that point, and its build
folder with it: the overflow and timing of the second global route, the
database 5_1_grt.odb and the stage stamp were not read before they were
lost. The run is recorded for the stage's timings and the repair's
figures, which decided the next run.

3. Next
=======

The next run (rx_buffer_route_11) rebuilds the level from synthesis with
the grid of commit 1e9eca1 (six extra M6 strap pairs over the window row,
run partition_grid_1) and the same global-route stage, on 8 threads.
