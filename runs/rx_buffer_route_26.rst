==========================================
rx_buffer routing 26
==========================================

1. Run
======

``make grt-rx_buffer FLOW_CORES=8`` in a clean worktree of commit 590d4fc
on a new machine with an empty build folder, from synthesis, then ``make
route-round-rx_buffer ROUND=1 FLOW_CORES=14`` on its global route, in a
worktree of 838bf98, with nothing else of size beside it. The flow inputs
up to the global route are those of rx_buffer_route_24 (a951bf6); the
commits between changed the route stage's settings, the rounds' script and
documents. The RTL is that of 8619e22. Every figure rests on the register
files' abstract views and is an estimate.

2. Results to the global route
==============================

The run repeats rx_buffer_route_24 figure for figure, at 8 threads in
place of 4:

======================================  ==================  ==================
Figure                                  rx_buffer_route_24  rx_buffer_route_26
======================================  ==================  ==================
Column cells padded at detailed         7,139               7,139
placement
Setup after the tree's repair, SS       -30.3 ps (64        -30.3 ps (64
                                        endpoints)          endpoints)
Hold cells after the tree               1,164 (994          1,164 (994
                                        endpoints)          endpoints)
First global route                      0 overflow,         0 overflow,
                                        1,253,417 um        1,253,417 um
Second global route                     0 overflow,         0 overflow after 22
                                        1,262,188 um        extra iterations,
                                                            1,262,188 um
Setup / hold after the repairs          -160.6 / -30.9 ps   -160.6 / -30.9 ps
TNS after the repairs                   -10,333.8 ps        -10,333.8 ps
======================================  ==================  ==================

Synthesis to the end of the global-route stage took 1 hour 26 minutes on
this machine (the stage itself 57.8 minutes, 33 of them the level's repairs
and second route, at a peak of 3.5 GB), against 3 hours for
rx_buffer_route_24 at 4 threads beside other runs.

The flow's report after the repairs names the scan-enable pins of the
credit read side's ``xbar_slot_data`` registers as the worst slew, 1,150 ps
against the 320 ps limit, as in rx_buffer_route_24.

3. Detailed route, round 1
==========================

ROUND1
