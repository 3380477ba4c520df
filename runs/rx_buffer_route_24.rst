==========================================
rx_buffer routing 24
==========================================

1. Run
======

``make grt-rx_buffer FLOW_CORES=4`` in a clean worktree of commit a951bf6
on a new machine with an empty build folder, from synthesis. The flow
inputs up to the global route are those of rx_buffer_route_23 (45218b5);
the commits between changed the route stage's settings and documents. The
RTL is that of 8619e22. Every figure rests on the register files' abstract
views and is an estimate.

2. Results to the global route
==============================

The run repeats rx_buffer_route_23 figure for figure:

======================================  ==================  ==================
Figure                                  rx_buffer_route_23  rx_buffer_route_24
======================================  ==================  ==================
Setup after placement repair, SS        +0.094 ps           +0.094 ps
Column cells padded at detailed         7,139               7,139
placement
Setup after the tree's repair, SS       -30.3 ps (64        -30.3 ps (64
                                        endpoints)          endpoints)
Hold cells after the tree               1,164 (994          1,164 (994
                                        endpoints)          endpoints)
First global route                      0 overflow,         0 overflow after 22
                                        1,253,417 um        extra iterations,
                                                            1,253,417 um
Second global route                     0 overflow,         0 overflow,
                                        1,262,188 um        1,262,188 um
Setup / hold after the repairs          -160.6 / -30.9 ps   -160.6 / -30.9 ps
TNS after the repairs                   -10,333.8 ps        -10,333.8 ps
======================================  ==================  ==================

The global-route stage took 100.5 minutes (55 of them the level's repairs
and second route) at a peak of 3.5 GB; synthesis to the end of that stage
took 3 hours, beside the clean-clone CI run and the run of
rx_buffer_route_25.

Cell area over row area in 20 um columns of the logic band between the
macro rows (y = 38 to 102 um), read from ``3_place.odb`` by
``flow/scripts/band_density.tcl``:

================  =========  ======
Column (x, um)    Density    Cells
================  =========  ======
0 to 20           0.179      1,645
20 to 40          0.304      2,752
40 to 60          0.475      4,667
60 to 80          0.541      5,210
80 to 100         0.540      4,895
100 to 120        0.540      5,031
120 to 140        0.547      5,144
140 to 160        0.539      5,011
160 to 180        0.517      4,763
180 to 200        0.469      4,159
200 to 220        0.453      4,186
220 to 240        0.291      2,658
240 to 248        0.682      2,264
================  =========  ======

From x = 60 to 180 um the band stands at 0.52 to 0.55, against about 0.50
over the level; its west end and the strip at x = 220 to 240 um stay at
0.18 to 0.30, although the merged beat enters on the west edge. The strip
at the east edge, beside the pins of the crossbar's slot data and the
fabric side, holds 0.68.

3. Detailed route, first round
==============================

``make route-rx_buffer FLOW_CORES=14`` in a worktree of 4d8b3b5 on the
same machine, in a later working window, from this run's global-route
database, which the build folder had kept. The stage inputs from the
global route on are those of a951bf6 (``stage_stamps.py current`` passed
for every stage), and the route stage ends after iteration 3
(detail_route.mk). The worktree was moved to 90d8490, which changed only
the further rounds' script, while the router ran and before the stage's
stamp was recorded. Nothing else of size ran beside it.

============  ===================  ============  ==========
Iteration     Violations           Minutes       Peak (GB)
============  ===================  ============  ==========
0             82,502               41.6          31.7
1             36,502               53.7          36.1
2             33,585               44.1          36.1
3             10,063               42.2          36.1
============  ===================  ============  ==========

The router took 3 hours 1.8 minutes (39.5 hours of CPU time) with pin
access and track assignment; iterations 0 and 1 repeat
rx_buffer_route_22 and 23. The route holds 1,098,261 um of wire. Of the
10,063 violations left, 3,946 are on M2, 2,874 on M3, 1,939 on M4 and 508
on M5; 8,780 lie in the logic band between the macro rows (y = 38 to
102 um), and by 20 um columns of x:

================  ==========
Column (x, um)    Violations
================  ==========
60 to 80          120
80 to 100         1,417
100 to 120        3,203
120 to 140        1,543
140 to 160        2,688
160 to 180        990
elsewhere         102
================  ==========

The flow's final report on this route (fill, extraction at both corners;
shorts among the violations, so an estimate): setup -225.1 ps at SS (TNS
-52.3 ns), from the merge register's ``bypass_second`` to the crossbar's
``slot_beat[913]``; -92.6 ps at the output ``cfg_replay_threshold[2]``
and -80.9 ps from the link-reset synchronizer to the crossbar credits'
``sent[17]``; hold -33.0 ps at FF (TNS -0.41 ns), from the replay window's
``read_link[11]`` to the classifier's ``slot_link[11]``; 1,507 slew
violations.

The routed picture of that database (``6_final.odb``, supply nets hidden,
``flow/scripts/save_image.tcl`` with IMAGE_ROUTED=1), in which the M6
wires over the macro rows and the band cover most of the view:

.. image:: images/rx_buffer_route_24_routed.png

4. Further rounds
=================

``make route-round-rx_buffer ROUND=2 FLOW_CORES=14`` in the same worktree
on the route stage's database and violation report. Each try loaded the
database, ran pin access and track assignment again (about 6 minutes) and
then the round's first step.

Since 90d8490 a round drives the router step by step
(``flow/rx_buffer/route_round.tcl``): one incremental step, then repair
steps that work only in windows holding a violation. A plain
detailed_route on a routed database starts its schedule from iteration 0
again; on the platform's gcd, with the wires of 40 nets destroyed, its
iterations 0 to 3 took 51 s at one thread, the incremental step and one
repair step 29 s, and a rip-up-all step made 170 violations of 0. With no
wire destroyed the incremental step found the 4 violations left on gcd
and one repair step cleared them.

============  ====================================  ========================================
Try           Wires destroyed                       Outcome
============  ====================================  ========================================
1 (90d8490)   3,621 signal nets of the report       31,379 violations 30% through the
                                                    incremental step (10,063 before it);
                                                    stopped
2 (c68d744)   none                                  DRT-1231 (pin without access point) at
                                                    the crossbar's ``slot_beat[999]`` SE
                                                    pin, 60 to 70% through the incremental
                                                    step (6,888 violations found by then)
3 (cff4a53)   that pin's net (net19585, 42 pins)    DRT-1231 at a credit write bank's
                                                    ``pending_data[27]`` SE pin, 80 to 90%
                                                    through the incremental step (8,874
                                                    found)
4 (34dd3c5)   every net on a scan-enable pin (317   incremental step 23,358 violations (24
              nets, 10,805 pins;                    minutes), first repair step 6,791 (39
              ``route_rounds/round2.pins``)         minutes); ROUND_UNTIL then let no second
                                                    step start, and the round wrote its
                                                    database and report
============  ====================================  ========================================

At 98476b8 the pin file named the pin without the escapes that the
database keeps in its names, and the round stopped at once (FLW-0913).

5. Outcome
==========

- The level has a detailed route at its 248.4 um outline for the first
  time: 10,063 violations after the route stage's first round, almost all
  of them in the band's middle, where the classifier and the crossbar
  stand.
- Round 2 (step by step, every scan-enable net routed afresh after two
  stops at DRT-1231) ends at 6,791 violations after its incremental step
  and one repair step, 1 hour 3 minutes after pin access, at up to 35.5
  GB. Round 3 starts from its saved database (``make route-round-rx_buffer
  ROUND=3``).
- The ECO stage has not run on a routed database of the level; the
  flow's final report on the first round reads -225.1 ps setup and
  -33.0 ps hold, an estimate on a route with shorts.
- The build folder with these databases did not outlast the machine;
  rx_buffer_route_26 repeats the global route from synthesis and routes
  it in rounds from round 1.
