==========================================
kamenz_rxp placement 1
==========================================

1. Run
======

The top's flow of commit 4f9c538, outline 911.25 x 182.25 um, with the
partitions' abstracts from their first placements (flit_engine_place_2 and
rx_buffer_place_1), 8 threads. Global placement was stopped after 4,180
iterations at an overflow of 0.138, which it had held for about 400
iterations while the density penalty grew by three orders of magnitude:

.. code-block:: text

   Iteration | Overflow |     HPWL (um) |  HPWL(%) |   Penalty | Group
        3740 |   0.1433 |  2.513088e+06 |   +0.27% |  1.47e-02 |
        3990 |   0.1399 |  2.678209e+06 |   +0.20% |  2.32e+02 |
        4160 |   0.1384 |  2.755019e+06 |   +0.15% |  1.67e+05 |

2. Cause
========

The top's own cells are 3,446 um2 after port buffering, 5.1% of the
67,514 um2 of core left beside the partitions, so the spread start already
had an overflow of only 0.648. The timing pass starts once the overflow
falls below its first threshold, so it ran at iteration 3, on cells still
heaped at the core centre. Every net looked long there, and the resizer added
41% of area in buffers:

.. code-block:: text

   [INFO GPL-0101]    Iter: 3, overflow: 0.617, keep resizer changes at: 1, HPWL: 1728782875
   [INFO RSZ-0037] Found 3925 long wires.
   [INFO RSZ-0038] Inserted 12521 buffers in 5359 nets.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 1420.996 um^2 (+41.11%)

The routability passes that followed found about 40% of the routing tiles
overflowed in each of nine passes, whatever the cell inflation, and ended
without reaching their target after about 3,400 iterations:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 219735 (43.11%)
   [INFO GPL-0042] Number of overflowed tiles: 201983 (39.62%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The partitions block M1 to M6 over 57% of the core, and a global route of
a plain placement of the same floorplan put more than half of its overflow
in tiles over the engines, where nets crossing the partitions have no capacity.
Inflating cells in the bands cannot move that demand. The second timing
pass then buffered the nets again at the reverted positions (23,400 cells
created and 21,838 removed) and lowered the target density from 0.521 to
0.456, and the overflow did not fall below 0.138 after it.

3. Fix
======

Global placement of the top runs without its timing and routability
passes (commit da078ad). Long wires are buffered by the resize step on the
placed positions, and the bands are judged by a global route of the placed
top. The floorplan was not changed. The same floorplan, placed again with
port buffers and neither pass, converged in 357 iterations to an overflow
of 0.0985 and left 80 um2 of port buffers in the 288 um2 of rows of the
east margin.

The table compares the two placements of the same floorplan.

================================  ============  ========  ====================
Global placement                  Iterations    Overflow  Timing buffers
================================  ============  ========  ====================
timing and routability passes     4,180 (stop)  0.138     12,521, then 23,400
neither pass                      357           0.0985    none
================================  ============  ========  ====================

The placement picture of the stalled run was not saved, because the run
was stopped before it wrote a database.
