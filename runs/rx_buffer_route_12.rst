==========================================
rx_buffer routing 12
==========================================

1. Run
======

``make route-rx_buffer FLOW_CORES=8`` with the flow of commit f2e523a, in a
worktree of that commit, then the views and ``signoff run --record`` with
the flow of commit c6dedfd. The stage stamps kept the global route of
rx_buffer_route_11 (same synthesis, floorplan, placement, tree and
global-route stage), so the run started at detailed routing, alone on the
machine until the top's global route had ended.

Commit f2e523a bounds the level's detailed route
(``flow/rx_buffer/detail_route.mk``, an input of the route stage only):
``DETAILED_ROUTE_END_ITERATION = 2`` and no antenna repair after the
route. The route of rx_buffer_route_11 did not converge, and the bound
lets the level reach a routed database, GDS, views and a sign-off run,
however dirty, as the first full pass asks. The router counts its
iterations from 0 and runs the one that the bound names, so the bound of 2
ran three iterations (the file's comment was corrected in 0ca0b71).

2. Detailed route
=================

============  ===========  ========  =========
Iteration     Violations   Minutes   Peak GB
============  ===========  ========  =========
0             121,022      30.4      27.2
1             76,177       46.3      30.6
2             73,415       39.1      30.7
============  ===========  ========  =========

The first two iterations repeat rx_buffer_route_11 exactly (same database,
8 threads). The stage took 7,247 s; wire 1,057,580 um. The router's table
after the last iteration:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Corner Spacing       0      2      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0   2625      0   1439      0    459      0
   EOL                  0   3123      0   2296      0   1599      0    649      0    136
   Metal Spacing       57   1729      0   6621      0   1715      0    643      0    157
   Recheck              4    233      0    178      0     24      0      0      0      0
   Short                0   5510    404   4850    120   3892    121   1247     77    219
   eolKeepOut           0  12843      0   7289      0   9235      0   3262      0    657

Reading: M2 to M4 with the vias V2 to V4 hold 65,848 of the 73,415
violations (90%), and M5, V5 and M6, the only layers over the macros,
7,506 (10%). The violations of the
report (43,489 markers with a box) counted in 20 um squares of the
192.24 x 152.55 um block:

.. code-block:: text

   y \ x   0    20    40    60    80   100   120   140   160   180
   140   112     0     0     0     0     0     0     0     0     0
   120   300     8     4     9    19     7     3     9     4     3
   100    42    77    63   104   108   172   245   277    96    44
    80   111    37   442   905  1368  2467  1435   510    96    23
    60    99   206  2370  3376  1603  3935  5312  1476   133   116
    40    82   496  2390  4322  1448  2284  2342  1445   108    46
    20     7    58   150    97    49    96   182    62    27    59

Diagnosis: the misses lie in the logic band between the two macro rows
(y 40 to 100 um, x 40 to 160 um), in the cell rows' own layers, and not
over the macro rows or in their pin channels, where global routing
overflowed in earlier runs. The band holds the classifier, the repack
crossbar and the credit write banks (the nets that the global route's
congestion reports name there), and the level's cell count is 12% over
the size check's bound (``rx_buffer:size``); the flow reports 66%
utilization. The router does not fit the band's local wiring on M2 to M4
at that density. What was not done: the band's own cell density was not
measured, and no run with a lower density target in the band, cell
padding or fewer cells was made.

3. Results after the route
==========================

From the flow's final report (``6_finish.rpt``, the flow's own extraction,
SS for setup and FF for hold):

.. code-block:: text

   tns max -126410.59
   wns max -385.39
   fabric_clk period_min = 1161.92 fmax = 860.65
   link_clk period_min = 1385.39 fmax = 721.82
   max slew violation count 2072
   max cap violation count 1
   setup violation count 2108
   hold violation count 181

The worst hold path reads -101.1 ps. Design area 18,911 um2 (66%). The
setup and slew misses follow those of the second global route
(-246.7 ps and 1,144 slew violations in rx_buffer_route_11), with the
shorts and detours of the unfinished route on top. The views were written
from this database, one corner a session, with the clock-only SDC of commit
c6dedfd (``constraints/rx_buffer.views.sdc``); the first attempt stopped
because the level had no views SDC.

.. image:: images/rx_buffer_route_12_routed.png

4. Sign-off
===========

``signoff run signoff/rx_buffer.toml -j 4 --record`` on the routed
database (the level's first full run), 49 minutes beside the top's flow:

.. code-block:: text

   SIGNOFF FAIL rx_buffer (not signed off): 16 passed; failed: rtl, structure,
   crossings, drc, lvs, slack, electrical; open: size, routing, ir

Passed: placement, design, grid, equiv, parasitics, corners, bench (16 of
16), macros, sdc, coverage, gatesim (24 of 24), mutants, power
(285.2 mW at SS with the workload's activity, an estimate: the register files count only what their Liberty states), clocks, constrained and
exceptions. ``--record`` wrote the level's 21 figures to
``runs/signoff.csv``.

============  ==========================================================
Check         Miss
============  ==========================================================
routing       14,203 shorts and the router's rule misses per layer
drc           13 rules of the kit's deck (M4 bends 975, M4 spacing 756
              and 1,281, M5 spacing 532, V4 352, V5 193, ...)
lvs           720 shorts, VDD to VSS among them
slack         setup -385.4 ps (SS), hold -104.0 ps (FF), output setup
              -48.9 ps at cfg_replay_threshold[4]
electrical    2,072 pins over the slew limit at SS (worst 1,293 ps), one
              over its capacitance limit
ir            1.72% on VDD, 1.71% on VSS (10.8 mV at window macros 6
              and 9), on a route with VDD and VSS shorted
size          60,673 cells against 54,000 (listed before)
structure     6 constant outputs and 45 unread inputs not listed
crossings     no [[crossing]] entry in the configuration (470 crossings)
rtl           13 outputs and 2,495 registers differ from the RTL
============  ==========================================================

Structure and crossings were configuration gaps, since the level had not
been signed off before: commits 63f21e7 and 55f797f list the crossings
with their schemes from specification sections 11 and 12.3 and the
constant and unread ports with their reasons. ``--only
structure,crossings`` on the same database then passes structure and
leaves one crossing miss: scan chain 12 ends on the write-count
synchronizer's first stage ``stage1[34]``, because the restitch after the
tree swapped one flop where several first stages stood together. The
restitch now moves the nearest flop that is not a first stage to the
chain's end (63f21e7), which takes effect when the level is built again
from its tree.

The rtl comparison's misses were not traced: equiv passes against the
synthesized netlist and the 24 gate-level runs pass on the final
netlist. Every miss stands in ``signoff/pending`` with its figure.

5. Next
=======

The detailed route cannot converge while the band between the macro rows
is this dense. The next run of the level measures the band's cell density
from the placement and lowers it: a density target or cell padding in the
band, or fewer cells there (the size check's miss), judged by the global
route's congestion over the band and the first detailed iteration's
count, before any further detailed route.
