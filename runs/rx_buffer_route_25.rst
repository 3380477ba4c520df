==========================================
rx_buffer routing 25
==========================================

1. Run
======

``make grt-rx_buffer FLOW_CORES=4`` in a clean worktree of commit 2bd478b
(reverted on main in 7dda833) on a new machine with an empty build folder,
from synthesis. The flow differs from rx_buffer_route_24 (a951bf6) by the
placer's target density alone, 0.50 in place of 0.60. In rx_buffer_route_23 and 24 the
logic filled the band between the macro rows from x = 40 um east at 0.52
to 0.55 of the row area and left the band's west end and the core's
south-west corner nearly empty, while the band's middle, where the
classifier and the repack crossbar stand, was the most congested part of
the global route (rx_buffer_route_23) and held most of the late detailed
violations (rx_buffer_route_19). The lower target spreads the logic over
that free area. The RTL is that of 8619e22. Every figure rests on the
register files' abstract views and is an estimate.

2. Placement and clock tree
===========================

Cell area over row area in 20 um columns of the logic band (y = 38 to 102
um), read from ``3_place.odb`` by ``flow/scripts/band_density.tcl``:

================  ==================  ==================
Column (x, um)    rx_buffer_route_24  rx_buffer_route_25
================  ==================  ==================
0 to 20           0.179               0.397
20 to 40          0.304               0.442
40 to 60          0.475               0.472
60 to 80          0.541               0.458
80 to 100         0.540               0.470
100 to 120        0.540               0.454
120 to 140        0.547               0.463
140 to 160        0.539               0.466
160 to 180        0.517               0.470
180 to 200        0.469               0.436
200 to 220        0.453               0.432
220 to 240        0.291               0.463
240 to 248        0.682               0.677
================  ==================  ==================

The band now stands at 0.43 to 0.47 over its whole length; the column of
the classifier and the crossbar (x = 100 to 120 um) holds 16% less cell
area than before, and its padding reaches 6,114 cells (7,139).

======================================  ==================  ==================
Figure                                  rx_buffer_route_24  rx_buffer_route_25
======================================  ==================  ==================
HPWL after detailed placement           885,044 um          937,108 um
Setup after placement repair, SS        +0.094 ps           -9.3 ps (5
                                                            endpoints, the
                                                            crossbar's
                                                            bank_arrival)
Setup after the tree's repair, SS       -30.3 ps (64        -35.2 ps (78
                                        endpoints)          endpoints)
Hold cells after the tree               1,164 (994          2,285 (1,638
                                        endpoints)          endpoints)
First global route                      0 overflow after    0 overflow after
                                        22 extra            38 extra
                                        iterations,         iterations,
                                        1,253,417 um        1,365,702 um
======================================  ==================  ==================

The placed database (``flow/scripts/save_image.tcl`` with IMAGE_STAGE=3_place,
in an own session):

.. image:: images/rx_buffer_route_25_placed.png

Against rx_buffer_route_23's picture of the tree's database, the logic now
reaches the band's west end and most of the core's south-west corner.

The first global route used 55.0% of M2's derated tracks (50.0% in
rx_buffer_route_24), 44.8% of M3's (40.5%), 54.5% of M4's (51.2%), 28.0%
of M5's (25.4%) and 48.5% of M6's (44.8%): the spread logic needs 9% more
wire.

3. Repairs on the global route
==============================

The level's repairs on the first route's parasitics (global_route_repair.tcl)
found 1,649 setup endpoints and, after the setup pass, 1,459 hold
endpoints at -163.1 ps, worst at the crossbar's ``slot_beat`` registers.
After 1,800 iterations of the hold pass the worst stood at -123.0 ps with
-24.1 ns of hold TNS and 2.1% more area; the pass and the second global
route were still running when this record was written, about four and a
half hours after synthesis began.

Read in an own session on the tree's database with placement parasitics at
the fast corner, ``slot_beat[900]`` captures on the register tree's leaf
at 312.3 ps while ``slot_data[900]`` of the classifier launches from the
classifier's gated slot clock at 228.3 ps; the worst hold there is -80.8
ps at the write-data pins of credit macros 4 and 5. Spreading the logic
lengthened the register tree against the classifier's gated branch.

4. Open
=======

- The global-route stage had not ended, so the repaired timing, the
  second route and the detailed route that judges the change are still to
  come. Its first iterations are to be judged against
  rx_buffer_route_23's 82,502 and 36,502 violations.
- The hold gap between the classifier's gated slot clock and the register
  tree at the crossbar grows with the spread; a balanced tree or useful
  skew at the ``slot_beat`` registers would be needed if 0.50 is kept.
