==========================================
rx_buffer routing 23
==========================================

1. Run
======

``make grt-rx_buffer FLOW_CORES=4`` and then ``make route-rx_buffer
FLOW_CORES=12`` in a clean worktree of commit 45218b5 on a new machine with
an empty build folder, from synthesis. The flow inputs of the level are
those of rx_buffer_route_22 (0912587), whose detailed route was lost with
the machine's build folder; the commits between changed only documents.
The RTL is that of 8619e22. Figures before routing have placement or
global-route parasitics, and every figure rests on the register files'
abstract views and is an estimate.

2. Results to the global route
==============================

The run repeats rx_buffer_route_22 figure for figure up to the global
route, at the same thread count:

======================================  ==================  ==================
Figure                                  rx_buffer_route_22  rx_buffer_route_23
======================================  ==================  ==================
Column cells padded at detailed         7,139               7,139
placement
First global route                      0 overflow,         0 overflow,
                                        1,253,417 um        1,253,417 um
Column cells keeping their free sites   7,255 (7,232 with   7,255 (7,232 with
at the global route                     both)               both)
Second global route                     0 overflow,         0 overflow,
                                        1,262,188 um        1,262,188 um
Setup / hold after the repairs          -160.6 / -30.9 ps   -160.6 / -30.9 ps
TNS after the repairs                   -10,333.8 ps        -10,333.8 ps
======================================  ==================  ==================

Synthesis to the end of the global-route stage took 2 hours 30 minutes,
the global-route stage 99.5 minutes of it (peak 3.6 GB), while the engine's
mutant check ran beside it.

The picture of the clock-tree database and the congestion map of a global
route of it, written in an own session (``flow/scripts/save_image.tcl``
with IMAGE_STAGE=4_cts; 0 overflow after some 25 extra iterations,
1,255,855 um) beside the detailed route:

.. image:: images/rx_buffer_route_23_placed.png

.. image:: images/rx_buffer_route_23_congestion.png

The logic fills the band between the two macro rows from x = 40 um
eastwards; the west end of the band and the south-west corner stay nearly
empty, and the band's middle, the classifier and crossbar column among it,
is the most congested. That session's route used 49.7% of M2's derated
tracks, 40.4% of M3's, 51.1% of M4's, 25.8% of M5's and 45.0% of M6's.

Read in an own session on ``5_1_grt.odb`` with placement parasitics, the
worst setup slack is -42.1 ps (TNS -4.77 ns, 309 endpoints). The 13
endpoints below -29 ps are the crossbar's ``bank_arrival`` and
``bank_select`` registers, launched from the merge register's
``bypass_second``; 220 of the 309 are scan-enable pins (-28.3 ps at worst),
since the flow's constraints leave scan_en free and time it over the whole
fabric period (constraints/rx_buffer.sdc), while sign-off's modes hold it by
case analysis. The -160.6 ps of the flow's report rests on the second
global route's parasitics, whose routes are longer than their placement
estimates.

3. Detailed route
=================

The first try, ``make route-rx_buffer FLOW_CORES=12`` in the same
worktree, ran the router to the flow's own end, as in rx_buffer_route_22,
with the picture's and a path-reading session beside it for part of
iteration 0. It repeated rx_buffer_route_22's count after iteration 0
(82,502) but took 43.4 minutes for it (8 hours 11 minutes of CPU time; 18.6
minutes in rx_buffer_route_19 on the machine of that run), and iteration 1
had reached 57,514 violations at 60% after 36.8 minutes, at up to 35.3 GB.
At that rate the route would not end within the machine's working window,
and a stopped router keeps nothing, so the try was stopped in iteration 1.

Since 491f7cf the route stage ends after iteration 3 and writes its
database, and further rounds (``make route-round-rx_buffer ROUND=N``,
``flow/rx_buffer/route_round.tcl``, 90097af) route again the nets of the
violations left, each on the saved database of the round before. The
second try, ``make route-rx_buffer FLOW_CORES=14`` in a worktree of
491f7cf, started from the same global route:

============  ==================  ====================  ====================
Iteration     rx_buffer_route_19  rx_buffer_route_23,   rx_buffer_route_23,
                                  first try, 12         second try, 14
                                  threads               threads
============  ==================  ====================  ====================
0             81,585 (18.6        82,502 (43.4          82,502 (36.6
              minutes)            minutes)              minutes)
1             37,427 (26.4        57,514 at 60% (36.8   36,502 (51.7
              minutes)            minutes), stopped     minutes, up to 36.8
                                                        GB)
============  ==================  ====================  ====================

The counts of the second try equal those of rx_buffer_route_22 (82,502 and
36,502, 12 threads) and its CPU time that of the first try; the thread
count changed the time alone.

The working window ended while the second try ran, and the next window
began on a new machine with an empty build folder. Whether iterations 2
and 3 ended, and the counts they left, was not read; nothing of the try
was kept.

4. Outcome
==========

- The route stage's first round left no figure beyond iteration 1. The
  level was built again to the global route in rx_buffer_route_24, which
  repeats this run's figures, and rx_buffer_route_25 tries a lower
  placement density.
- The further rounds have run only dry, on the global-route database: they
  read two signal nets from a two-marker report and stop on a report of
  supply nets only (FLW-0903).
- Setup at the global route is -160.6 ps (TNS -10.3 ns); the ECO stage's
  useful-skew step and repair have yet to run on a routed database of the
  level.
