==========================================
rx_buffer routing 20
==========================================

1. Run
======

``make grt-rx_buffer FLOW_CORES=4`` in a clean worktree of commit 9e1bc37
with an empty build folder, from synthesis. The RTL is that of 8619e22
(configuration fields kept through a fabric reset that finds the link
domain running). The flow differs from rx_buffer_route_19 by a partial
placement blockage over the column of the logic band where route_19's
detailed route kept most of its violations (x = 98 to 127 um, y = 38 to
102 um), which caps the cell density there at 80% of the placement
target during global placement (9f7b6e1). The legalizer took the partial
blockage for a full one and stopped on the 238 tap cells under it
(DPL-0004, DPL-0033), so the cap now ends with global placement (9e1bc37).
Every figure rests on the register files' abstract views and is an
estimate.

2. Results to the global route
==============================

The cap held during global placement. Cell area over row area in columns
of the band (y = 38 to 102 um), read from ``3_3_place_gp.odb``:

====================  =========
Column (x, um)        Density
====================  =========
40 to 70              0.500
70 to 98              0.534
98 to 127 (capped)    0.432
127 to 155            0.540
====================  =========

The figures of both runs are listed below.

======================================  ==================  ==================
Figure                                  rx_buffer_route_19  rx_buffer_route_20
======================================  ==================  ==================
Setup after the tree's repair, SS       -35.9 ps (45        -20.5 ps (66
                                        endpoints)          endpoints, 1,572
                                                            before the repair)
Hold cells after the tree (DR-11)       129                 1,043
First global route, overflow            0 after 14 extra    0 after 12 extra
                                        iterations          iterations
Repairs on the global route             366 slew buffers,   307 slew buffers,
                                        2,078 hold cells    117 hold cells,
                                                            1,153 cells resized
Second global route                     0 overflow,         0 overflow after 26
                                        1,260,268 um        extra iterations,
                                                            1,301,792 um
Setup / hold on its parasitics          -80.2 / -11.7 ps    -225.5 / -52.9 ps
Setup TNS on its parasitics             -12.5 ns            -55.9 ns
Design area after the global route      18,607 um2 (50%)    18,705 um2 (51%)
======================================  ==================  ==================

The global-route stage took 82 minutes (4,891 s), 61 of them the level's
repairs and second route, at a peak of 3.5 GB.

3. Diagnosis
============

Read in an own session on ``5_1_grt.odb`` with the second route's
parasitics, the worst setup path runs from the repack crossbar's
``bank_select[185]`` register to credit bank 7's macro write data:

::

  Fanout    Cap   Slew  Delay   Time   Description
       2   44.1  566.9  266.5  709.9 ^ u_repack_crossbar/bank_select[185]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
       3    2.2  137.0  197.7  907.6 v u_repack_crossbar/_07840_/Y (INVx1_ASAP7_75t_R)
                394.5  175.7 1553.5 v g_bank[7].u_credit_write_bank/u_credit_ram/u_macro_high/wdata_in[60]
                            -225.5   slack (VIOLATED)

The register drives 44 fF of wire from an SDFHx1 with no buffer: the cap
moved the crossbar's registers out of the column, away from the banks
that they feed, and the repairs on the first route's parasitics did not
buffer the longer nets that the second route gave them. The merge-beat
input buffers show the same (``merge_beat[564]``: 62.6 fF on the port
net, 399 ps of slew), and the slew report's worst pins lie on the credit
read side's queue pointers (up to 959.5 ps). The tree's 1,043 hold cells
(129 in route_19) stand at the credit macros' write data and the
crossbar's ``slot_beat`` registers, whose paths grew shorter where
the cap spread the logic.

4. Result and open
==================

- The cap costs 145 ps of setup and 41 ps of hold at the global route,
  against the 0 overflow that route_19 already had. Its effect on the
  detailed route, the reason for it, was not measured: the detailed route
  was not started, because the engine's ECO routes and sign-off took the
  machine's memory for the rest of the time.
- A further change over the column must keep the crossbar's registers
  beside the banks that they drive (for example padding only on the
  classifier's cells, or a cap that spares the crossbar's register
  rows), and the repairs need the second route's parasitics for the nets
  whose length the second route changed.
