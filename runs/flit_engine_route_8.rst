==========================================
flit_engine routing 8
==========================================

1. Run
======

``make grt-flit_engine FLOW_CORES=6`` and then ``make route-flit_engine
FLOW_CORES=6`` in a clean worktree of commit 4408d0b on a new machine
with an empty build folder, from synthesis. The engine's flow files are
those of flit_engine_route_7; the level was built again because the
machine's build folder was gone. The detailed route ran beside the
receive buffer's global route (rx_buffer_route_19), on the remaining
cores.

2. Results
==========

======================================  ====================  ====================
Figure                                  flit_engine_route_6   flit_engine_route_8
======================================  ====================  ====================
Setup after the tree's repair, SS       --                    -14.0 ps at
                                                              ``scan_out[14]``,
                                                              32 hold cells
Global route                            0 overflow, setup     0 overflow, setup
                                        +41.2 ps              +41.22 ps
Detailed route                          0 violations (72.9    0 violations (73.3
                                        minutes, 32.8 GB)     minutes, 32.8 GB)
Routed setup, SS, flow's extraction     -18.7 ps              -18.70 ps (TNS
                                                              -107.5 ps)
Design area                             --                    8,462 um2 (55%)
======================================  ====================  ====================

The detailed route's counts after each iteration were 20,742, 4,173,
3,019, 94, 19, 14, 14 and 0, on 6 threads. The final report of the route
stage reads the same worst setup path as flit_engine_route_6. The
rebuild repeats flit_engine_route_6 and flit_engine_route_7 up to the
routed database.

3. Open
=======

The ECO stage (two rounds), the routed views and the sign-off of this
rebuild were not run in this pass: the receive buffer's detailed route
(34.5 GB) and the engine's ECO routes (22 to 25 GB) do not fit the machine
together. The engine's signed-off figures stay those of
flit_engine_eco_4 (1d3dc28), whose flow inputs this rebuild shares.
