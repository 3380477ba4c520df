==========================================
flit_engine ECO 1
==========================================

1. Stage
========

The ECO stage repairs the routed engine on its extracted parasitics, so
that the misses that only extraction shows (flit_engine_route_3) are
closed without another detailed route of the whole block. It runs after
the route stage with ``make eco-flit_engine`` and consists of three
openroad sessions and the flow's own final steps:

1. ``eco_timing.tcl`` extracts ``5_route.odb`` with the platform's RCX
   rules and reports setup, hold, slew, capacitance and fanout at both
   corners, with the SPEF read once for each corner.
2. ``eco.tcl`` reads the same database and SPEF, repairs slew and
   capacitance, then setup, then hold with the flow's hold margin of
   8 ps, legalizes only new and resized cells, destroys the wires of every
   net that touches them and routes those nets again.
3. The result is copied to ``6_1_fill.odb`` and the flow's final report
   and GDS write ``6_final.odb``, ``.v``, ``.def``, ``.spef`` and ``.gds``
   from it, which the views and sign-off read.
4. ``eco_timing.tcl`` reports ``6_final.odb`` in the same way.

``5_route.odb`` is never written, so a changed ECO script starts again
from the routed database. The stage counts as built while its stamp
matches and ``6_1_fill.odb`` is still the ECO's database.

The repair margins are smaller than those of the flow, because only the
wires of new and moved cells are estimated (from placement) and every
other net keeps its extracted parasitics. The values in the table apply.

============================  ===========================================
Repair                        Setting
============================  ===========================================
Slew and capacitance          10% under the limits (320 ps slew)
Setup                         15 ps, by sizing, pin swaps and cloning
Hold                          ``HOLD_SLACK_MARGIN`` (8 ps), with HB cells
============================  ===========================================

2. Trials
=========

The scripts were first run end to end on a small routed example outside
the project. Two traps were found there and are avoided by the scripts.
Extraction in the repair session left the detailed router with pins
outside their nets' guides:

.. code-block:: text

   Error: _009_ 2 pin not visited #guides = 9
   [ERROR DRT-0206] checkConnectivity error.

The SPEF is therefore written by a session of its own. Setup repair with
buffering stopped on its first buffer, because its moves take their trees
from global routes, which a routed database holds only as wires:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_496_/CON' and net '_075_' at grid (2565, 5985): found route to 1 pins, expected 2

Setup is therefore repaired without buffering. With both changes the
example routed to zero violations. The detailed router keeps the wires of
untouched nets, and its first iteration on an unchanged routed database
found only the violations already there.

The repair and legalization steps were then run on a copy of the engine's
global-routed database of flit_engine_route_4 (placement parasitics in
place of the SPEF, detailed routing left out). All 51,113 other cells were
locked, hold repair placed 21 cells, and 127 nets were marked for
rerouting. ``eco_timing.tcl`` stopped on the same database as intended:

.. code-block:: text

   [ERROR FLW-0811] eco timing: 5_1_grt.odb is not routed

3. Run
======

The run took the routed database of flit_engine_route_4 (commit 1aa3c44,
route stamp current in its own build) into this stage's build and ran
``make eco-flit_engine FLOW_CORES=8`` with the flow of commit 0e26034, in
the working tree, on a shared machine. The stamps of synthesis to routing
matched, so make started at the ECO stage. The route stage's final report
and GDS were remade first, because the stamp check dates every result
again but not the flow's logs.

The extracted timing of the routed database agrees with route_4's own
final report at SS (-41.1 ps, -187.4 ps, 12 endpoints, 10 slew
violations). Hold is read here with the SPEF loaded for each corner.

.. code-block:: text

   [INFO FLW-0812] eco before slow setup WNS    -41.1 ps  TNS     -187.4 ps     12 endpoints
   [INFO FLW-0812] eco before slow hold  WNS      4.4 ps  TNS        0.0 ps      0 endpoints
   [INFO FLW-0813] eco before slow max slew   10  max capacitance    0  max fanout    0
   [INFO FLW-0812] eco before fast setup WNS    141.4 ps  TNS        0.0 ps      0 endpoints
   [INFO FLW-0812] eco before fast hold  WNS      7.2 ps  TNS        0.0 ps      0 endpoints
   [INFO FLW-0813] eco before fast max slew    0  max capacitance    0  max fanout    0

The worst setup path runs from ``beat_last$_SDFF_PN0_`` to
``u_check_tree/crc_marginals[210]``, and eight of the ten slew violations
are on the check tree's CRC and syndrome nets (worst 343.2 ps on
``u_check_tree/g_crc[3].u_block/_1438_/A``). The other two are scan hops
into ``u_beat_hold`` (322.7 ps and 320.7 ps at SI).

The repair added 58 buffers on 57 nets within 10% of the slew limit,
resized 18 cells (11 of them by threshold voltage) and swapped pins on 3
for setup, and added 3 hold cells:

.. code-block:: text

   [INFO RSZ-0038] Inserted 58 buffers in 57 nets.
          0* |  ... |  -41.112 |      -41.1 |     -176.9 |     34 | u_check_tree/crc_marginals\[210\]$_DFF_P_/D
       final |  ... |   16.320 |        0.0 |        0.0 |      0 | u_check_tree/crc_marginals\[130\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 18 instances: 7 up, 0 up match, 0 down, 11 VT
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO FLW-0804] eco: 81 new or resized cells, 51095 locked
   [INFO FLW-0805] eco: 704 touched nets, wires of 639 destroyed

The slack of +16.3 ps is the repair's own estimate, with placement
parasitics on the changed nets. 704 nets were marked for rerouting,
because every net of a cell counts as touched once any of its pins
changed net, so each buffer's loads add their other nets too.

4. Detailed route
=================

The detailed router kept the wires of the other nets and routed the
touched ones in the whole-block iterations of the route stage, 8 threads.
Pin access took 7 min 44 s. The violation count and time of each
iteration are listed below, against those of the route stage of
flit_engine_route_4.

=========  ==============  ==============  ===================  ===================
Iteration  ECO             ECO (min)       route_4              route_4 (min)
=========  ==============  ==============  ===================  ===================
0          4,722           22.7            20,674               29.3
1          301             24.0            3,877                37.2
2          200             7.9             2,681                31.5
3          7               4.9             150                  15.3
4          1               0.8             1
5          1                               0
=========  ==============  ==============  ===================  ===================

The sixth iteration cleared the last violation, and the antenna check
found no net or pin violation. The detailed route took 1 h 3 min with pin
access, at a peak of 23.7 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:09:25, elapsed time = 01:03:10, memory = 21072.89 (MB), peak = 23729.55 (MB)
   [INFO FLW-0808] eco: 0 violations after detailed routing
   [INFO DPL-0001] Placed 65124 filler instances.

The first iteration ended with mostly shorts and end-of-line keep-outs on
M2 to M4, where the touched nets were routed again among the existing
wires of the check tree:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4722.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short                0    677     46    699      4    495      6     92      9     89
   eolKeepOut           0    435      0    321      0    335      0     45      0      9
   [INFO DRT-0267] cpu time = 02:46:46, elapsed time = 00:22:41, memory = 20641.29 (MB), peak = 22879.51 (MB)

Of the 704 touched nets, 639 still had their wires and were routed again
only because a cell on them had another pin moved to a buffer's net.
From commit 7a73034 such a cell touches only the old and new nets of the
moved pin, which took the routed example outside the project from 117 to
75 touched nets. That script has not yet run on the engine.

5. Not done
===========

The ECO session wrote ``6_eco.odb`` and then stopped with an error,
because ``eco.tcl`` had been changed in the working tree (commit 7a73034)
while the session was still reading it, and the interpreter read the new
file's extra lines past the old end:

.. code-block:: text

   Error: eco.tcl, 221 Ambiguous command name "s": save_animated_gif save_clocktree_image ...
   make: *** [flow/flow.mk:147: eco-flit_engine] Error 2

The commands of the old script had all run by then, with ``write_db`` the
last of them. The remaining steps of the target (copy to ``6_1_fill.odb``,
final report and GDS, then ``eco_timing.tcl`` on ``6_final.odb``) were
started by hand with the same commands and had not ended when this record
was written. The ECO stage's stamp was not recorded, because the script
in the tree is no longer the one that ran. Of these, the flow's final report on
the ECO's database ended before this record was written, with one SPEF
read at SS: setup WNS -34.4 ps and TNS -68.8 ps on 4 endpoints (against
-41.1 ps, -187.4 ps and 12 before), no slew, capacitance, fanout or hold
violation, and a design area of 8,537 um2 (55%). Setup was therefore not
closed, because the routed wires of the changed nets lost the repair's
estimated +16.3 ps. The GDS, the after-ECO timing at both corners, the
views and sign-off have not been read. The views, the sign-off run and the flush
of the scan chains on the ECO's database have not been run.

The figures before the ECO are those of ``eco_timing.tcl`` on the routed
database of flit_engine_route_4, in the flow's constraints (scan enable
free), with extracted parasitics.

=========================  ============  ============
Check                      SS            FF
=========================  ============  ============
Setup WNS                  -41.1 ps      +141.4 ps
Setup TNS                  -187.4 ps     0
Setup endpoints failing    12            0
Hold WNS                   +4.4 ps       +7.2 ps
Max slew violations        10            0
Max capacitance            0             0
Max fanout                 0             0
=========================  ============  ============

The stage's checks were seen to fail on a bad input only for the routed
database test (FLW-0811 on the global-routed database). The DRT-1231
retry has not been exercised, because no run has met that error.
