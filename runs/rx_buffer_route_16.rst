==========================================
rx_buffer routing 16
==========================================

1. Run
======

``make grt-rx_buffer FLOW_CORES=6`` in a worktree of commit fb311cb with
``flow/rx_buffer/macros.tcl`` as committed in 380af5d (the only change),
from the floorplan on (synthesis unchanged, its stage stamp current). The
figures before routing have placement parasitics and are estimates; every
figure rests on the register files' abstract views.

2. Diagnosis from rx_buffer_route_14
====================================

On the tree's database of rx_buffer_route_14 an own count of the nets whose
pin box spans a vertical cut line (a lower bound on the horizontal tracks
the cut needs) gave 3,800 to 3,920 nets at x = 120 to 150 um, against
1,400 to 1,600 near the west and east edges, while the vertical cuts needed
at most 3,100 over the full width. Of the 3,848 nets across x = 140 um,
1,361 were the credit banks' own nets, and each bank's cells stood with
their centroid at x = 102 to 154 um (bank 0, whose macros stand at x = 2 to
24 um, at x = 107 um): the banks sat under the repack crossbar, which
deals each of them the whole 1,024-bit beat, and their write data and read
data ran to their macros and on to the east edge. The credit row stood
flush with the west end, so the 1,024 read-data wires ran 150 um on
average to the crossbar pins on the east edge.

The change: the credit row stands 12 um short of the east end (the
crossbar output lanes and the rows' halo stay beside the pins), from x =
57.0 um, which leaves a strip of 55.9 um at the west end below the window
row's blocked strip. The banks then stand below the crossbar, and the read
data reach the east edge over 57 um less.

3. Results
==========

======================================  ==================  ==================
Figure                                  rx_buffer_route_14  rx_buffer_route_16
======================================  ==================  ==================
Global placement HPWL                   861k um             793k um
Setup after placement repair, SS        +0.141 ps           +0.153 ps
Setup after legalization, SS            --                  -15.1 ps
Design area after placement             18,366 um2 (50%)    18,229 um2 (49%)
Setup after the tree's repair, SS       -4.8 ps (10         -39.6 ps (81
                                        endpoints)          endpoints, -44.7 ns
                                                            in all; worst
                                                            u_repack_crossbar/
                                                            bank_arrival[3])
Hold cells after the tree (DR-11)       297                 90 (hold met at the
                                                            8 ps margin)
Design area after the tree              18,721 um2 (51%)    18,585 um2 (50%)
======================================  ==================  ==================

The router's congestion reports (every tenth extra iteration, each tile's
overflow summed by an own script):

==========================  ==================  ==================
Extra iteration             rx_buffer_route_14  rx_buffer_route_16
==========================  ==================  ==================
10                          2,410               383
20                          2,588               422
30                          1,506               144
40                          1,343               10
50                          1,271               2
==========================  ==================  ==================

As in rx_buffer_route_14, after the 60th iteration the router took the
non-default rule off a clock net (``[WARNING GRT-0273] Disabled NDR (to
reduce congestion) for net: clknet_0_u_repack_crossbar\/g_held\[1\].held_clk``)
and began a second round of extra iterations: 231, 52, 23, 90 and 7 tracks
at its 10th to 50th. After that round's 60th iteration it took the rule off
a second clock net (``clknet_0_g_bank\[6\].u_credit_write_bank\/spare_clk``)
and began a third round, which rose again to 324 and 359 tracks at its
10th and 20th iterations. The run was stopped at the 29th iteration of that
round, about three hours into the stage, since it was not converging. At the 10th iteration of the first round the
remaining overflow lay over the window row's middle (x = 100 to 140 um),
horizontal on M6, where the window macros' read data and the merged beat's
write data run to the classifier and the window macros, and along the
band's top.

4. Not done
===========

The global route has not ended with zero overflow, so the stage's repair
and second route, the detailed route, views and sign-off were not reached
at this floorplan. The overflow that stays sits over the window row's
west middle (x = 100 to 140 um), on M6, the only horizontal layer over the
macros, where the window macros' read data and the merged beat's write
data cross to the classifier; that is the next place to look. Setup after
the tree (-39.6 ps at 81 endpoints, the repack crossbar's bank arrivals)
is worse than in rx_buffer_route_14 (-4.8 ps), since the crossbar now
drives banks that stand farther east.

.. image:: images/rx_buffer_route_16_tree.png

The tree's database (``flow/scripts/save_image.tcl`` with ``IMAGE_STAGE=4_cts``):
window row along the north edge from x = 77 um, credit row along the south
edge from x = 57 um, the west strip beside the window row blocked.
