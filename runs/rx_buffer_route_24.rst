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

3. Detailed route
=================

Not started. A first round (iterations 0 to 3) takes about three hours on
this machine and would not have ended within the working window; its
iterations 0 and 1 would only repeat rx_buffer_route_23's 82,502 and
36,502 violations on this global route. The window was used for
rx_buffer_route_25 instead.
