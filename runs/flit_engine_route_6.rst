==========================================
flit_engine routing 6
==========================================

1. Run
======

``make signoff-flit_engine FLOW_CORES=6`` with the flow of commit 831ad51,
in a worktree of that commit with an empty build folder, on a machine that
ran the receive buffer's and the top's flows beside it. The engine was
built from synthesis through placement, tree, global and detailed route,
the ECO stage, the views and ``signoff run``. It is the first build of the
engine with its own power grid (``flow/flit_engine/pdn.tcl``, M5 straps
0.216 um wide, named in its configuration by 38c355a), chosen by the IR
estimate of partition_grid_1.

2. Results
==========

============================  ========================  ========================
Figure                        route_5 and eco_3         route_6 (own grid)
============================  ========================  ========================
Placed setup WNS, SS          met                       met
Hold cells after the tree     36                        32
Global route overflow         0                         0
Global route setup WNS, SS    +40.3 ps                  +41.2 ps
Detailed route violations     0 (8 iterations)          0 (8 iterations)
Routed setup WNS, SS          -21.6 ps                  -18.7 ps (10 endpoints)
Routed hold WNS, FF           +5.9 ps                   +2.6 ps
Routed slew violations, SS    24                        13
Design area                   8,533 um2 (55%)           8,462 um2 (55%)
============================  ========================  ========================

Route_5 and eco_3 ran on the shared grid. The routed figures are those that ``eco_timing.tcl`` extracted from
``5_route`` ahead of the ECO. The detailed route took 72.9 minutes on 6
threads at a peak of 32.8 GB (against 22.9 GB for the ECO's route of
flit_engine_eco_3), with 20,742 violations after the first iteration,
4,173 after the second and none after the last. The global route took
9.0 minutes, 235 s of it pin access.
