==========================================
rx_buffer routing 14
==========================================

1. Run
======

``make grt-rx_buffer FLOW_CORES=8`` in a clean worktree of commit 0e82038
(outline 248.4 um wide since fddf685, the placer's routability mode off
since 0e82038), from synthesis, on a new machine with an empty build
folder. The figures before routing have placement parasitics and are
estimates; every figure rests on the register files' abstract views.

2. Placement and tree
=====================

======================================  ==================  ==================
Figure                                  rx_buffer_route_13  rx_buffer_route_14
                                        (routability mode)  (mode off)
======================================  ==================  ==================
Global placement HPWL                   1,497k um           861k um
Setup after placement repair, SS        -179.5 ps           +0.141 ps
Design area after placement             18,890 um2          18,366 um2 (50%)
Setup after the tree's repair, SS       -154.4 ps           -4.8 ps (10
                                                            endpoints, -17.3 ps
                                                            in all)
Hold cells after the tree (DR-11)       340                 297 (hold met at
                                                            the 8 ps margin)
Design area after the tree              --                  18,721 um2 (51%)
link_clk skew / mean insertion, SS      81.3 / 479.2 ps     97.4 / 428.7 ps
link_clk skew / mean insertion, FF      --                  84.3 / 279.1 ps
fabric_clk skew / mean insertion, SS    102.8 / 436.7 ps    135.2 / 466.2 ps
fabric_clk skew / mean insertion, FF    --                  121.4 / 323.6 ps
======================================  ==================  ==================

Skew and insertion come from ``flow/scripts/clock_skew.tcl`` on the
tree's database (8,010 link and 2,774 fabric registers). The top's tree
hook was set to the new insertion (07e2766).

Cell area in 20 um squares of the tree's database (own script, cell area
over the square's area, rows and macros alike): 50 to 69% in the band
between the macro rows from x = 20 to 240 um, 0 to 38% west of x = 40 um
below the west strip, 16 to 26% in the easternmost column.

3. Global route
===============

The router's congestion reports (every tenth extra iteration, each tile's
overflow summed by an own script):

==========================  ==================  ==================  ==================
Extra iteration             rx_buffer_route_6   rx_buffer_route_13  rx_buffer_route_14
                            (192.24 um)
==========================  ==================  ==================  ==================
10                          62                  61,648              2,410
20                          0                   57,765              2,588
30                          --                  --                  1,506
40                          --                  --                  1,343
50                          --                  --                  1,271
==========================  ==================  ==================  ==================

After the 60th iteration the router took the non-default rule off the
clock nets (``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for
net: fabric_clk``) and began a second round of extra iterations: 2,033,
2,304 and 1,638 at its 10th, 20th and 30th. The run was stopped at the
34th iteration of that round, about three and a half hours into the stage,
since it was not converging.

The overflow is horizontal congestion, in a column from x = 110 to 180 um
that runs through the whole height. Counted by region at the 40th
iteration: 509 tracks over and below the window row (y above 100 um),
440 in the band and 293 over the credit row. Over the east half of the
credit row (x = 135 to 179 um, where the macros leave M6 as the only
horizontal layer) most of the nets are the credit banks' read data
(``bank_read_data``). The banks stand along the south edge from x = 2 to
179 um, the credit read side that collects their read data centres at
x = 178 um (cell centroid on the tree's database, own script), and the
1,024 crossbar data pins lie on the east edge, so the read data of most
banks cross the column eastward; part of the read side stood in the east
strip beside the credit row (x = 180 to 247 um, y = 0 to 40 um). Under and
over the middle of the window row the nets are the classifier's, the
merged beat's and the window macros' read data.

4. Experiments from this run's floorplan
========================================

- Placement density 0.52 in place of 0.60, in a copy of the floorplan
  outside the flow (4 threads): the cells spread into the west end of the
  band (30 to 42% there, 47 to 62% in the middle), setup after the tree
  -20.9 ps with 1,038 hold cells, and the global route's overflow at the
  10th extra iteration was 4,270, against 2,410 here, most of it over the
  credit row at x = 140 to 160 um. Stopped there.
- A placement blockage over the east strip beside the credit row, as over
  the west strip beside the window row (commits 282752e, 843f8af and
  49d1ea4), run as rx_buffer_route_15: see its record.

5. Not done
===========

No detailed route, views or sign-off at this width. The receive buffer's
sign-off figures in ``signoff/pending`` remain those of rx_buffer_route_12
at 192.24 um.
