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

``make route-round-rx_buffer ROUND=1 ROUND_STEPS=40 ROUND_UNTIL=1798311900
FLOW_CORES=14`` (no step to start after 19:05 UTC on the run's day) on
the global route, started by a script as soon as the global-route stage
ended. Round 1 (``flow/rx_buffer/route_round.tcl`` since 838bf98) loads
the global route, runs the router's pin access and track assignment, then
the router's first iteration as one step (every net of every window along
its guides, mode 1, fixed shapes at the router's cost of 8) and repair
steps in the same session: each works only in windows that hold a
violation, shifts its windows by one to six gcells in turn, and every
seventh step doubles the maze search and the costs of violations and of
the marked places. The route stage's rip-up-all iterations 1 and 2 and
the reload between the stage and round 2 are left out.

The first step found 82,502 violations, the count of the route stage's
iteration 0 in rx_buffer_route_24, in 18 minutes against 41.6 there.
Loading, pin access (1.6 minutes) and track assignment (0.4 minutes) came
before the first step. Minutes are those of each step; the total counts
from the start of the first step.

============  ==============  ============  =========  =========
Step          Offset, costs   Violations    Minutes    Total
============  ==============  ============  =========  =========
First step    --              82,502        18.9       18
Repair 1      -1, x1          17,007        30.1       49
Repair 2      -2, x1          7,184         18.9       67
Repair 3      -3, x1          3,802         13.4       81
Repair 4      -4, x1          2,434         10.0       91
Repair 5      -5, x1          1,706         9.3        100
Repair 6      -6, x1          1,328         7.4        108
Repair 7      0, x1           1,095         6.7        114
Repair 8      -1, x2          980           15.5       130
Repair 9      -2, x2          846           16.0       146
Repair 10     -3, x2          695           15.5       161
Repair 11     -4, x2          651           16.1       177
Repair 12     -5, x2          601           15.1       193
Repair 13     -6, x2          547           16.6       209
============  ==============  ============  =========  =========

Offsets are in gcells; costs x2 double the maze search (16 passes) and the
costs of violations and marked places. The process held 28 to 33 GB
between steps, up to 38.6 GB in repair step 1. The first step is the
route stage's iteration 0 (the same count); the route stage then needed
its iterations 1 to 3, 98 + 42 minutes on rx_buffer_route_24's machine,
for 10,063 violations, and repair steps 1 to 3 reached 3,802 in 63 minutes
on this one. From repair step 7 on, each step removed 6 to 18% of what was
left, and the steps at doubled costs took 15 to 17 minutes each.

No step started after 19:05 UTC (ROUND_UNTIL), so the round ended after
repair step 13 with 547 violations and wrote ``5_2_route_round1.odb`` and
its report, 3 hours 32 minutes after it began. ``flow/scripts/drc_columns.py``
on that report:

==========================  ======
Kind                        Count
==========================  ======
End-of-line keep-out        165
Metal spacing               150
Short                       149
End-of-line spacing         38
Cut spacing table           38
Cut short                   5
Recheck                     2
==========================  ======

By layer: M2 180, M3 166, M4 118, M5 29, M6 11, V3 27, V4 9, V2 4, V5 3.
538 of the 547 lie in the logic band between the macro rows (y = 38 to
102 um), by 20 um columns of x:

================  ==========
Column (x, um)    Violations
================  ==========
80 to 100         100
100 to 120        141
120 to 140        30
140 to 160        248
160 to 180        19
elsewhere         9
================  ==========

As after the route stage of rx_buffer_route_24, the violations lie where the
classifier and the repack crossbar stand, now mostly at x = 140 to 160 and
100 to 120 um.

The routed picture of round 1's database (``flow/scripts/save_image.tcl``
with IMAGE_ROUTED=1 and IMAGE_STAGE=5_2_route_round1, in an own session,
supply nets hidden), in which the M6 wires over the macro rows and the band
cover most of the view, as in rx_buffer_route_24's:

.. image:: images/rx_buffer_route_26_round1.png

Round 2 (``make route-round-rx_buffer ROUND=2 ROUND_STEPS=14
ROUND_UNTIL=1798313880 FLOW_CORES=14`` at 1f01c22, on round 1's database
and report, no wire destroyed) found 783 violations in its incremental
step (13 minutes after loading and pin access) and stopped 1 minute into
its first repair step with DRT-1231 (a pin without access point) at
``u_slot_classifier/payload_flit[2]`` SE and
``u_repack_crossbar/slot_beat[653]`` D, as round 2 of rx_buffer_route_24
stopped at scan-enable pins. It wrote nothing; round 1's database stands.
Since then a round that stops with DRT-1231 writes its routes back,
destroys the wires of the nets at the pins that the log names and starts
again with an incremental step, at most twice (``route_round.tcl``); that
path has not yet met a DRT-1231 on this level.

4. Outcome
==========

- The route from synthesis to 547 violations took 1 hour 26 minutes to the
  global route and 3 hours 32 minutes of detailed routing on this machine.
  The database lies in the build folder only; round 2 starts from it
  (``make route-round-rx_buffer ROUND=2``).
- Round 1 was stopped by its time bound, not by its step count: its last
  three steps removed 6 to 9% of what was left each, so the steps'
  schedule, not their time alone, is in question for the rest.
- No ECO, final report, views or sign-off ran on this route. The flow's
  report after the global-route repairs already lists 1,561 slew violations,
  1,122 of them at scan-enable pins, such as the 151 scan-enable pins of the
  credit read side's ``xbar_slot_data`` registers at y = 2 to 12 um, which
  a BUFx24 at y = 78 um drives (1,033 ps at the pins with global-route
  parasitics, own session on ``5_1_grt.odb``). The ECO stage's repair on
  the routed extraction is to take them.
