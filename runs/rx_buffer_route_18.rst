==========================================
rx_buffer routing 18
==========================================

1. Run
======

``make grt-rx_buffer FLOW_CORES=4`` and then ``make route-rx_buffer
FLOW_CORES=12`` in a worktree of commit 81e1ff6 with
``flow/rx_buffer/global_route.tcl`` as committed in 2104e5d and
``flow/rx_buffer/macros.tcl`` as committed with this record, from the
floorplan on. The worktree's synthesis was run again (its stage stamp had
not been copied with the results) and gave the same netlist: the
placement of a first try from it, which changed nothing before the tree,
matched rx_buffer_route_16's byte for byte. Figures before routing have
placement or global-route parasitics and are estimates; every figure rests
on the register files' abstract views.

2. Change
=========

With M6 no longer derated (rx_buffer_route_17) the global route's last
overflow stood in the mouths of the two window pin channels nearest the
classifier, vertical over the macros' band edge, where each pair's 290
read and write data nets climb to their pins in a 4 um channel. The window
channels are now 5 um wide, as the credit channels have been since
rx_buffer_route_5; the row grows by 8 um and starts at x = 69.01 um, and
the blocked west strip beside it shrinks from 75.9 to 67.9 um:

.. code-block:: text

   [INFO FLW-0753] macro rows: fakeregfile_64x64 row 177.26 um long from x 69.01, strip 67.93 um
   [INFO FLW-0753] macro rows: fakeregfile_128x64 row 177.26 um long from x 57.01, strip 55.93 um

3. Results to the global route
==============================

======================================  ==================  ==================
Figure                                  rx_buffer_route_16  rx_buffer_route_18
======================================  ==================  ==================
Global placement HPWL                   793k um             790k um
Setup after placement repair, SS        +0.153 ps           -9.3 ps (12
                                                            endpoints)
Setup after legalization, SS            -15.1 ps            -7.7 ps
Setup after the tree's repair, SS       -39.6 ps (81        -35.9 ps (45
                                        endpoints)          endpoints)
Hold cells after the tree (DR-11)       90                  129
Design area after the tree              18,585 um2 (50%)    18,607 um2 (50%)
First global route, overflow            2 after 50 extra    0 after 14 extra
                                        iterations, not     iterations (10
                                        zero in three       after 10)
                                        rounds
======================================  ==================  ==================

The first global route ended without overflow (1,231,851 um of wire,
7.5 minutes for the route itself). The level's repairs on its parasitics
(``global_route_repair.tcl``) then took 44 minutes with the second route:

- slew and capacitance: 366 buffers on 199 nets, 13 cells resized;
- setup: from -82.3 ps (2,107 endpoints) to -79.5 ps (134 endpoints),
  worst at ``u_rx_control/u_ahb_registers/ahb_hrdata[6]``;
- hold at the 8 ps margin: 2,078 hold cells on 1,212 endpoints (worst
  -27.5 ps), most of them at the 1,024 crossbar slot data outputs, whose
  registers stand in the lanes beside their pins and are clocked before the
  fabric clock's mean arrival, from which the outputs' hold budget counts.

The second global route also ended without overflow after 14 extra
iterations (1,260,268 um, 9.3 minutes). On its parasitics: setup
-80.2 ps (TNS -12.5 ns), hold -11.7 ps, and 699 pins over the 320 ps slew
limit. The worst of these sit on one tie-low net,
``xbar_slot_link[0]``, whose TIELOx1 drives 112 cell inputs in the credit
read side's queue pointers from x = 132 um and six output ports on the
east edge (1,146.8 ps at the pointers): the level keeps one tie cell per
module (``SKIP_REPAIR_TIE_FANOUT``, for the macros' write masks), and the
repair leaves tie nets alone.

4. Detailed route
=================

Started on the second global route with 12 threads (``make
route-rx_buffer FLOW_CORES=12``), the first detailed route at this width:

============  ===========  ========  =========
Iteration     Violations   Minutes   Peak GB
============  ===========  ========  =========
0             81,585       19.7      30.9
1             37,427       25.9      34.5
2             35,163       22.9      34.5
3             10,700       21.1      34.5
4             5,698        12.2      34.5
5             3,886        10.1      34.5
6             2,819        9.2       34.5
============  ===========  ========  =========

Unlike the routes at 192.24 um (rx_buffer_route_12: 121,022, 76,177 and
73,415 after three iterations), the count fell by a quarter to a half in
every iteration from the third on. After the 6th iteration 2,819 were left
(369 shorts on M2, 213 on M3, 540 end-of-line keep-outs on M2, 289 on M4),
and the 7th iteration stood at 2,632 after 30% of its work.

The kernel then stopped the router for memory (``Out of memory: Killed
process 11841 (openroad.bin) total-vm:32546340kB``), at 22:17 by the
machine's own memory log: a continuous-integration run had been started
beside it on the same machine, and its two syntheses grew to 5.7 GB each
while the router held 27.5 to 30.8 GB, so that less than 1.2 GB was left.
No routed database was written. The route was started again from the
same global route with the same thread count, alone on the machine.

5. Open
=======

- The detailed route has not ended: its restart repeats the stopped run
  from the global route.
- Setup -80.2 ps and hold -11.7 ps after the global route are left for a
  repair on the routed database's extraction (``flow/rx_buffer/eco.tcl``,
  cde1161, not yet run). The worst paths, read in an own session on the
  second global route's database and parasitics (worst -93.8 ps there,
  against -80.2 ps in the flow's report, since that session's constraints
  took the budgets' mean arrival again from its own estimate): AHB write data to ``ahb_hrdata[6]`` (-80.5 ps),
  whose register is clocked 136.8 ps before the fabric clock's mean
  arrival from which the input budget counts; the repack crossbar's
  ``bank_arrival[20]`` (-80.2 ps, 20 cells deep, launched 70.9 ps after
  its capture); merge-beat inputs (-93.8 ps with an estimate of
  ``merge_beat[986]``'s long input wire, 439.3 ps of slew at the
  register).
- The tie net of ``xbar_slot_link[0]`` needs tie cells beside its loads;
  the ECO stage (cde1161) adds them, not yet run on a routed database.
- The crossbar output registers are clocked before the mean arrival, which
  costs 1,024 hold cells at the outputs; a later clock on their leaf would
  spare them, since their data inputs come from the macros' read data with
  room to spare.
