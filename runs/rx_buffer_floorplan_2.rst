==========================================
rx_buffer floorplan 2
==========================================

1. Run
======

Commit ffd4d86 with the grid scripts of 2342626, outline 192.24 x
152.55 um. The grid check after pdngen stopped the run twice.

2. Unplaced cells
=================

The first stop listed a thousand unconnected instances at one point near
the core's origin:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_credit_read_side/_2660__17/VDD at location (1.161um, 1.350um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Cells are not placed at the floorplan, and they all sit at the origin,
which lies in the keep-out of the first credit macro, where no rail runs.
The engine passed the same check only because its origin row has a rail.
The check at the floorplan now judges the grid's shapes alone
(``check_power_grid -floorplanning``), and the placed check judges every
cell.

3. Rails in the pin channels
============================

The second stop, with the shapes alone, found the VDD rails of one pin
channel unconnected:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (82.620um, 1.341um) - (85.590um, 1.359um), layer: M1.

Each pin channel between two facing macros is 5 um, which leaves 3 um of
rows between the 1 um keep-outs. With M5 straps every 5.4 um for each
supply, some channels get a VSS strap and no VDD strap, and their rails
float. The receive buffer's M5 pitch is halved to 2.7 um, which puts both
supplies into every channel and doubles the straps over the register
files. A trial with separate M5 and M6 straps inside each macro's own grid
left islands that met the core grid nowhere, so the macros take their
supply from the core straps that pass over them on M5.

============================  =====================  =====================
Grid                          VDD shapes floating    VSS shapes floating
============================  =====================  =====================
M5 every 5.4 um               242                    0
M5 every 2.7 um               0                      0
============================  =====================  =====================
