==========================================
rx_buffer routing 17
==========================================

1. Run
======

``make grt-rx_buffer FLOW_CORES=4`` in a worktree of commit 81e1ff6 with
``flow/rx_buffer/global_route.tcl`` as committed with this record, on the
clock-tree database of rx_buffer_route_16 (same synthesis, floorplan,
placement and tree; the stage stamps matched by content, so only the
global route ran). Every figure rests on the register files' abstract
views.

2. Change
=========

The global route of rx_buffer_route_16 kept its last tracks of overflow
over the window row's west half and in the band just below it, all of
them horizontal, where the window macros' read data and the merged beat's
write data run to the classifier and detour over the macros on M6, the
only horizontal layer there. M6 was derated by 10%, although it reaches no
cell or macro pin and carries only long straight wires, as M5 does, which
is not derated. The change sets M6's adjustment to 0.

3. Result
=========

==========================  ==================  ==================
Extra iteration             rx_buffer_route_16  rx_buffer_route_17
==========================  ==================  ==================
10                          383                 128
20                          422                 92
30                          144                 56
40                          10                  50
50                          2                   57
==========================  ==================  ==================

The horizontal overflow over the window row was gone by the 10th
iteration. What stayed was vertical, in the tiles that straddle the window
macros' south edge (y = 122.0 to 122.6 um) beside the pin channels of the
two pairs nearest the classifier, at x = 101 to 106 um and 123 to 127 um,
with 5 to 7 tracks of capacity each (M5 over the macro, M3 only in the
tile's lower part):

.. code-block:: text

   (y, x, direction, (capacity, usage, overflow))
   (121.98, 105.45, 'V', (6, 13, 7))
   (121.98, 106.02, 'V', (12, 18, 6))
   (121.98, 127.11, 'V', (6, 11, 5))
   (121.98, 127.11, 'H', (15, 22, 7))

These are the mouths where each pair's 290 read and write data nets climb
from the band to their pins in a 4 um channel. The credit channels showed
the same at 4 um (rx_buffer_route_5) and were widened to 5 um. The run was
stopped at the 54th extra iteration, 82 minutes into the stage, since the
overflow had stopped falling; the next run (rx_buffer_route_18) widens the
window channels to 5 um as well and keeps M6 at 0.
