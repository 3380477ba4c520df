==========================================
rx_buffer routing 13
==========================================

1. Run
======

``make grt-rx_buffer FLOW_CORES=8`` in a worktree of commit 13e5a59 (the
outline widened in fddf685, the west-strip rows cut in 13e5a59), after a
first attempt at fddf685 that stopped in legalization. The run was stopped
during the global route's extra iterations, and the placement was then
studied in copies of its floorplan, outside the flow, to find the cause.
The figures before routing have placement parasitics and are estimates.

2. Outline
==========

rx_buffer_route_12 left 73,415 violations after three iterations of
detailed routing, 90% of them on M2 to M4 in the band between the macro
rows. Its cells took 53 to 95% of the rows in 20 um squares after the
global route's repairs (66% of the free core over the level; counted with
an own script on its databases), where the engine, which routes clean,
ends at 55%. The outline grew from 192.24 to 248.4 um (130 times the top's
0.432 um engine grid), and the top's east margin gave up the width (92.66
to 36.50 um, specification section 14.1). At the floorplan the level's area reads 46%.

The first placement stopped on DPL-0033: the kit's taps, set every 25 um
along a row, now stood inside the west strip's placement blockage, which
had grown from 19.77 to 75.93 um. The floorplan hook now cuts those rows
at the blockage's west edge (``flow/rx_buffer/post_pdn.tcl``):

.. code-block:: text

   [INFO FLW-0839] west strip rows: 112 rows cut at x 4.320 um, 225 taps and
   end caps under the blockage removed, one tap at each new row end

3. Placement and tree with the placer's routability mode
========================================================

==================================  ==================  =====================
Figure                              rx_buffer_route_12  rx_buffer_route_13
                                    (192.24 um)         (248.4 um)
==================================  ==================  =====================
Setup after placement repair, SS    -0.3 ps             -179.5 ps (2,742
(route_11 for route_12)                                 endpoints)
Setup after the tree's repair, SS   -13.3 ps (route_6)  -154.4 ps (2,582)
Hold cells after the tree           70 (route_6)        340
Design area after placement         18,680 um2          18,890 um2
Cell rows taken in the band, 20 um  53 to 95% (grt)     41 to 59% (tree)
squares
Skew and mean insertion, SS         --                  link 81.3 / 479.2 ps,
(``clock_skew.tcl``, tree)                              fabric 102.8 / 436.7 ps
==================================  ==================  =====================

The global route then kept its overflow: the router's congestion reports,
each capped at 20,000 tiles, sum to 61,648 tracks at the 10th extra
iteration and 57,765 at the 20th, against 62 and 0 for the same iterations
of rx_buffer_route_6. The run was stopped at the 21st.

4. Cause
========

A first pass of the global router (no extra iterations, the level's layer
adjustments, ``global_route -congestion_iterations 0 -allow_congestion``)
on the tree databases of both runs:

=====================  ==================  ==================
Figure                 rx_buffer_route_12  rx_buffer_route_13
=====================  ==================  ==================
Overflow, first pass   22,426              258,494
Global-route wire      1,097,005 um        2,089,419 um
Placed HPWL            824,236 um          1,627,418 um
 u_slot_classifier     34,735 um           140,706 um
 credit write banks    150,961 um          379,489 um
=====================  ==================  ==================

The HPWL is summed per net with an own script over every signal net of
each tree database. The placement had twice the wirelength. Global
placement was then run again from this run's floorplan in three copies
(3 threads each), one setting changed in each:

=================================  ===============================
Global placement                   HPWL at its end
=================================  ===============================
as in the flow (routability and    1,497k um (inflation up to 42%)
timing modes, density 0.60)
routability mode off               865k um
timing mode off                    993k um (cells inflated 42%)
density 0.70                       2,614k um
=================================  ===============================

The placer's routability mode inflated the cells on its own congestion
estimate, reverted to its snapshot with more inflation and spread the cells evenly over
the band, 13.8% of its tiles already marked overflowed at the start of the
mode. Without it (``GPL_ROUTABILITY_DRIVEN = 0``, committed in 0e82038),
the placement of the same floorplan met setup after its repair (+0.141 ps,
design area 18,366 um2, 50%), and the first pass of the global router on
that placement left:

=====================  ==================  ===========================
Figure                 rx_buffer_route_12  routability mode off,
                       placement           248.4 um
=====================  ==================  ===========================
Overflow, first pass   29,360              34,275
Global-route wire      1,087,504 um        1,263,896 um
=====================  ==================  ===========================

The totals compare, but the overflow lies elsewhere. Counted in 20 um
squares from the congestion reports, route_12's placement had most of it in
the band (y = 40 to 100 um, x = 40 to 140 um), where its detailed route
failed; the new placement leaves the band nearly free and has it in the
tiles at the band ends of the two macro rows (y = 20 to 40 and 120 to
140 um), the tiles that the extra iterations of rx_buffer_route_6 cleared.
The cells take 34 to 60% of the band's rows in 20 um squares at placement
(74% in the east strip beside the crossbar output lanes).

5. Not done
===========

No detailed route, final report, views or sign-off of this run. The flow
was started again from synthesis with the routability mode off
(rx_buffer_route_14).
