==========================================
Partition power grids 1
==========================================

1. Method
=========

The static IR drop of both partitions was estimated with OpenROAD's
analyze_power_grid by ``flow/scripts/ir_estimate.tcl``, at SS (0.63 V,
LVT and RVT libraries), on copies of existing databases. No flow stage
beyond the floorplan and no sign-off run was made.

Each rail is fed where the top's M7 straps cross the partition's M6 straps
of the same net. The M7 columns are read from the [power] sources of the
level's sign-off configuration and crossed with the M6 straps of the
database, which gives the configuration's own 238 engine points per rail on
the engine's grid as built. A grid variant is built on a copy of the
database after its routed wires, supply shapes and supply pins are removed,
with pdngen and a variant of the grid script. A track of M5 or M6 counts as
lost when a minimum-width wire on it would break the spacing to a strap
over any part of its length.

The power of the engine comes from the sign-off run of flit_engine_eco_3:
the routed SPEF of that database and sign-off's activity list of the
workload, which the timer turns into 27.4 mW, as sign-off's power check
does. The receive buffer has no workload activity yet, so its cells run at
the timer's default activity with placement parasitics, and each register
file counts at the specification's 2 mW. The register files' Liberty is
not read, because analyze_power_grid adds a power set for an instance to
the timer's own figure. With the Liberty read, the timer gave the 32
macros 181 mW of their own, and the window macros read 16.2 mV (VDD) and
17.0 mV (VSS). Each register file is an abstract whose current enters at
its centre and spreads over its M4 supply pins, so every receive buffer
figure below is an estimate.

``flow/scripts/ir_path.py`` splits the drop at a cell by layer and via,
from the branch currents and resistors that the estimate writes.

2. Calibration
==============

On the database of flit_engine_eco_3 with the grid as built, the estimate
gives the same worst cells as sign-off and a band profile within 0.01 mV:

.. code-block:: text

   VDD worst   3.498 mV at clkbuf_2_1__f_input_clk (47.1420, 3.5100)
   VSS worst   3.478 mV at u_output_stage/out_beat\[945\]$_DFF_P_ (10.1790, 91.8000)

The worst drop per 10 um band of height, read from sign-off's voltage lists
and from the estimate, is compared in the table below.

=========  ===========  ===========  ===========  ===========
Band (um)  Sign-off     Estimate     Sign-off     Estimate
           VDD (mV)     VDD (mV)     VSS (mV)     VSS (mV)
=========  ===========  ===========  ===========  ===========
0-10       3.49         3.50         3.13         3.14
10-40      1.40-1.47    1.40-1.47    1.55-1.72    1.55-1.73
40-50      2.54         2.54         2.36         2.36
50-80      1.41-2.17    1.41-2.16    1.55-1.94    1.54-1.94
80-90      2.70         2.71         2.58         2.58
90-93      2.86         2.86         3.48         3.48
=========  ===========  ===========  ===========  ===========

The shared grid script rebuilt on the copy gave exactly the same
figures (3.498 and 3.478 mV), so the rebuilt variants compare with the
database as built. The timer's default activity on the same database gave
49.1 mV (VDD) and 51.0 mV (VSS) at an XOR of u_crc_residual, so figures
at the default activity say nothing about the cells' drop.

3. Flit engine
==============

3.1 Cause
---------

The trace from the worst VDD cell, a BUFx12 of the input clock 3.5 um
above the south core edge, splits its drop as follows:

.. code-block:: text

   M2       1.327 mV      rail, 3 um to the nearest VDD strap at x = 50.17 um
   M5       0.525 mV
   M3-M4    0.338 mV      via stack M2 to M5, 39 uA
   M4-M5    0.232 mV
   M2-M3    0.225 mV
   M5-M6    0.101 mV
   M1-M2    0.034 mV

About 0.7 mV more lies on the M6 strap at y = 1.98 um and the feed. The
south edge holds the input ports' buffers and the input clock's tree, and
their current in the rails and via stacks between the 5.4 um M5 pairs
makes the peak. The worst VSS cell, a flop of out_beat 0.3 um below the
north core edge, drops 1.45 mV in its rail and via stack and 1.37 mV on
the M5 strap down to the last VSS M6 strap at y = 87.99 um, because the
rows above the last M6 pair (3.9 um) hang on M5 alone.

3.2 Variants
------------

Each variant below changes one setting of the shared grid script. The
drops are estimates on the cells of flit_engine_eco_3, and the share is
3.15 mV (0.5% of 0.63 V), so a 10% margin asks for 2.835 mV at most. The
engine has 3,578 M5 and 1,455 M6 tracks.

=======================================  ========  ========  ============  ============
Grid                                     VDD (mV)  VSS (mV)  M5 tracks     M6 tracks
                                                             lost          lost
=======================================  ========  ========  ============  ============
As built (M5 5.4 um, M6 5.4 um)          3.498     3.478     304 (8.5%)    225 (15.5%)
M6 pitch 5.26 um, 18 pairs to the north  3.489     3.110     304           238 (16.4%)
One more M6 pair at the north edge       3.498     3.139     304           238 (16.4%)
M5 straps 0.216 um wide (chosen)         2.655     2.402     432 (12.1%)   225
M5 straps 0.216 um, half a pitch east    2.334     2.524     434 (12.1%)   225
M5 pitch 4.5 um                          2.663     2.719     371 (10.4%)   225
M5 pitch 4.5 um, half a pitch east       3.034     2.949     380 (10.6%)   225
M5 pitch 4.05 um                         2.514     2.593     415 (11.6%)   225
M5 pitch 4.05 um, half a pitch east      2.717     2.852     420 (11.7%)   225
M5 pitch 3.6 um                          2.505     2.366     476 (13.3%)   225
M5 pitch 3.6 um, half a pitch east       2.174     2.279     423 (11.8%)   225
M5 pitch 2.7 um                          1.907     1.843     614 (17.2%)   225
M5 pitch 2.7 um, half a pitch east       1.910     1.844     630 (17.6%)   225
=======================================  ========  ========  ============  ============

Moving the M6 straps mends the north edge only, and the south peak stays
at 3.49 mV, so the M6 pitch is not the cause there. A variant with the M6
pairs centred in the core was prepared and not run for that reason.

3.3 Choice
----------

The engine's grid gets M5 straps 0.216 um wide at the shared 5.4 um pitch
(``flow/flit_engine/pdn.tcl``). The peak depends on where the hot cells
stand between two straps, and the placement will change when the level is
built again. A variant therefore counts only if it keeps the 10% margin
with its straps moved by half a pitch as well. The M5 pitches of 4.5 and
4.05 um fail that (3.03 and 2.85 mV). The wide straps keep at least 15.7%
in both positions, and of the variants that pass they take the fewest
tracks, 128 more M5 tracks than the grid as built (3.6% of M5), against 172
for the pitch of 3.6 um. They add no via stack from M2 to M5, where the
pitch of 3.6 um adds about half again (7,943 and 8,112 against 5,408 a
rail), each blocking M3 and M4 beside a rail. The wider strap takes
twice the cuts in every via of the stack under it and halves the strap's
own resistance. At the worst VDD cell the stack falls from 0.80 to 0.34 mV
and the strap from 0.53 to 0.28 mV, and at the worst VSS cell the strap
falls from 1.37 to 0.78 mV. The rails keep their 1.3 and 0.6 mV. The M6
straps, which are the supply pins, stay where they were, so the top and
the engine's feed points are unchanged. The pitch of 3.6 um, with at least 20% margin, remains the
next step if the routed engine reads more than the estimate.

The profile of the chosen grid, against the grid as built, is given below.

=========  ===========  ===========  ===========  ===========
Band (um)  As built     Wide M5      As built     Wide M5
           VDD (mV)     VDD (mV)     VSS (mV)     VSS (mV)
=========  ===========  ===========  ===========  ===========
0-10       3.50         2.65         3.14         2.37
40-50      2.54         2.02         2.36         1.93
80-90      2.71         2.06         2.58         1.87
90-93      2.86         1.99         3.48         2.40
=========  ===========  ===========  ===========  ===========

The pictures give the drop on the M1 rails of VDD before and after the
change, each on its own scale.

.. image:: images/partition_grid_1_engine_before.png

.. image:: images/partition_grid_1_engine_after.png

4. Receive buffer
=================

4.1 Cause
---------

The estimate ran on the clock-tree database in the receive buffer's build,
whose stage stamps equal the inputs of commit caf683d, with the M5 gaps
over the window macros' data pins of 98737a0 as built. The worst window
macro (g_macro[9], VDD) traces as follows:

.. code-block:: text

   M4       1.319 mV      supply pins, 3.5 um from the macro's centre to the back strap pair
   M4-M5    0.439 mV
   M5       0.428 mV
   M5-M6    0.160 mV

The remaining 1.97 mV of its 4.32 mV lies on the M6 straps between the
top's feed columns, 11.85 um apart, which carry the row's 32 mW. The lower
half of a window macro meets only the back pair because of the gaps, and
that half of the drop is the price of the routing channels that
rx_buffer_route_6 needed. The full grid without gaps reads 3.01 and
2.95 mV.

4.2 Variants
------------

Each variant keeps the M5 gaps. Drops are estimates at the register
files' pin node, against the 3.2 mV share. The level has 4,005 M5 and
2,384 M6 tracks. The M5 count is that of tracks under a strap over any
part of their length, so it does not change with the gaps.

========================================  ==========  ==========  ==========  ==========  ============
Grid                                      Window      Window      Credit      Credit      M6 tracks
                                          VDD (mV)    VSS (mV)    VDD (mV)    VSS (mV)    lost
========================================  ==========  ==========  ==========  ==========  ============
Every M5 strap, no gaps                   3.006       2.945       2.382       1.979       371 (15.6%)
As built, gaps                            4.318       4.516       2.382       1.979       371 (15.6%)
M6 straps 0.544 um wide                   3.563       3.730       1.640       1.369       595 (25.0%)
Extra M6 pairs over both macro rows       2.915       2.887       1.498       1.203       530 (22.2%)
Extra M6 pairs over the window row        2.915       2.887       2.382       1.979       451 (18.9%)
(chosen)
========================================  ==========  ==========  ==========  ==========  ============

4.3 Choice
----------

``flow/rx_buffer/pdn.tcl`` adds six M6 pairs over the window row, halfway
between the shared pairs, from the row's south edge to the core's north
edge. They take the M6 part of a window macro's drop from 1.97 to
0.68 mV, and the macro reads 2.92 mV (VDD) and 2.89 mV (VSS), within the
share by 9%. The credit macros are within it already, so their row keeps
the shared grid and the 79 M6 tracks that the extra pairs there would
take. The M5 gaps and the routing channels stay as they were. Wider M6
straps everywhere cost nearly three times the tracks and still miss the
share.

The extra straps are supply pins like the others. The top's grid meets
them with M7, so the receive buffer's feed points must be written again
from the top's floorplan (``make power-sources``): 16 columns and 34 M6
straps a rail, 544 points in place of 448.

The cells of the logic band read up to 8.92 mV (VDD) and 6.90 mV (VSS) at
the default activity, at a group of XNOR gates of u_credit_release at the
west edge (x below 14 um, y = 42 to 62 um), which draws 3.7 mW there at
that activity. The engine's 49 mV at the same activity shows that these
figures do not judge the cells, and they were not used to choose. The
picture gives the VSS drop on the M1 rails of the chosen grid. The macros
have no M1 rails and are dark.

.. image:: images/partition_grid_1_rx_buffer.png

5. Floorplans
=============

Both levels ran their floorplan stage in this worktree at 1 and 2
threads. Synthesis was not run again: its results were copied from the
builds of flit_engine_eco_3 and of the receive buffer, whose synthesis
stamps equal this commit's inputs. The engine ran
``make floorplan-flit_engine FLOW_CORES=1 PDN_TCL=flow/flit_engine/pdn.tcl``,
because its config.mk still names the shared script. It was built first
with the 3.6 um M5 pitch and then again with the chosen grid, which is the
one reported here. The receive buffer ran ``make floorplan-rx_buffer FLOW_CORES=2``. The flow's grid check
(``flow/scripts/check_grid.tcl``, the engine's POST_PDN_TCL and sourced by
the receive buffer's) found every supply pin on a net and both rails
connected on both levels:

.. code-block:: text

   [INFO FLW-0742] power grid: 16 window macros with M5 strap gaps over their data pins
   [INFO FLW-0744] power grid: 6 extra M6 pairs over the window row from y = 123.093
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The grids of both floorplans hold exactly the shapes that the estimates
above were made on (engine: 32 M5 straps 0.216 um wide, 17 M6 straps and
16,937 vias a rail; receive buffer: 34 M6 straps and 40,620
and 40,518 vias a rail).

6. Not done
===========

No level was placed, routed or signed off with the new grids, and the
figures above are estimates from analyze_power_grid, not sign-off's. The
engine's routing with the wider M5 straps, and the
receive buffer's global route with the extra M6 pairs over the window row,
were not tried. The receive buffer's feed points were not written again,
and the top was not rebuilt. The receive buffer's cells were not judged,
because no workload activity exists for them, and the window macros' figure
rests on the abstract model. The variant scripts were the shared grid
script with the one line named in each table changed, and they were not
kept.
