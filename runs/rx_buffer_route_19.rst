==========================================
rx_buffer routing 19
==========================================

1. Run
======

``make grt-rx_buffer FLOW_CORES=4`` and then ``make route-rx_buffer
FLOW_CORES=12`` in a clean worktree of commit 4408d0b on a new machine
with an empty build folder, from synthesis. The flow inputs of the level
are those of rx_buffer_route_18 (1422865); the detailed route of that run
was stopped by the kernel for memory, and its restart from the same global
route was lost with the machine's build folder. Figures before routing
have placement or global-route parasitics and are estimates; every figure
rests on the register files' abstract views.

2. Results to the global route
==============================

The run repeats rx_buffer_route_18 figure for figure up to the global
route, at the same thread count:

======================================  ==================  ==================
Figure                                  rx_buffer_route_18  rx_buffer_route_19
======================================  ==================  ==================
Setup after placement repair, SS        -9.3 ps (12         -9.315 ps (12
                                        endpoints)          endpoints)
Setup after the tree's repair, SS       -35.9 ps (45        -35.859 ps (45
                                        endpoints)          endpoints)
Hold cells after the tree (DR-11)       129                 129
First global route, overflow            0 after 14 extra    0 after 14 extra
                                        iterations          iterations
Repairs on the global route             366 slew buffers,   366 slew buffers,
                                        2,078 hold cells    2,078 hold cells
Second global route                     0 overflow,         0 overflow,
                                        1,260,268 um        1,260,268 um
Setup / hold on its parasitics          -80.2 / -11.7 ps    -80.2 / -11.7 ps
======================================  ==================  ==================

The global-route stage took 61 minutes, 42 of them the level's repairs and
second route, at a peak of 3.6 GB.

Read again in an own session on the same database with placement
parasitics (worst setup -60.4 ps, TNS -1,881.5 ps), the failing endpoints
were of three kinds: the credit read side's ``bank_read_row`` and queue
``row_stored`` registers, launched from the QSPLIT row registers of the
AHB block (``cfg_req_rows``, clocked at 535 to 549 ps) and captured at 496
to 506 ps; the repack crossbar's ``bank_arrival`` and ``bank_select``
registers, launched from ``link_width[0]`` at 462 ps and captured at 448 to
454 ps; and the AHB read-data registers of bits 3, 5 to 8 and 10 to 15,
whose leaf arrives at 476 ps while the other read-data bits' leaf arrives
at 548 ps (mean fabric-clock arrival 489.5 ps over 2,774 registers). Each
of these registers has 25 to 540 ps of setup slack on the paths that it
launches. This led to the useful-skew step of the ECO stage (0579141).

3. Detailed route
=================

``make route-rx_buffer FLOW_CORES=12``, alone on the machine apart from
short own sessions of 3.6 GB and the top's synthesis check (0.3 GB). The
router's counts repeat rx_buffer_route_18 up to its 6th iteration and then
went on:

============  ===========  ========
Iteration     Violations   Minutes
============  ===========  ========
0             81,585       18.6
1             37,427       26.4
2             35,163       21.0
3             10,700       19.8
4             5,698        12.6
5             3,886        10.4
6             2,819        9.2
7             2,125        8.2
8             1,766        8.2
9             1,471        8.3
10            791          7.1
11            577          9.6
12            446          11.8
13            366          16.5
14            300          25.4
============  ===========  ========

The process held 26 to 34 GB. From the 11th iteration on, each iteration
took longer and cut the count by a fifth or less. The router's report after
the 10th iteration (791 violations: 306 end-of-line keep-outs, 191 shorts,
158 spacing, 67 end-of-line spacing, 39 cut spacing) places them on M2
(293), M3 (255) and M4 (131), and 494 of them between x = 100 and 125 um,
in the logic band between the macro rows at y = 40 to 100 um; the rest lie
from x = 75 to 175 um. That column of the band, below the middle of the
window row and above the middle of the credit row, is where the classifier
and the repack crossbar stand.

4. Open
=======

- The detailed route had not ended when this record was written (15th
  iteration, 300 violations after the 14th); no routed database of this
  width exists yet. The ECO stage with its useful-skew step (0579141), the
  route's own sign-off and the views wait for it.
- The column at x = 100 to 125 um needs fewer wires per area: a placement
  density bound or padding over it, judged by the first detailed
  iterations and by the global route's congestion there, before a further
  full route.
- The crossbar output registers are clocked before the mean arrival, which
  costs 1,024 hold cells at the outputs (as in rx_buffer_route_18).
