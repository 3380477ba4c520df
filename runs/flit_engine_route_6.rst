==========================================
flit_engine routing 6
==========================================

1. Run
======

``make signoff-flit_engine FLOW_CORES=6`` with the flow of commit 831ad51,
in a worktree of that commit with an empty build folder, on a machine that
ran the receive buffer's and the top's flows beside it. The engine was
built from synthesis through placement, tree, global and detailed route,
the ECO stage, the views and ``signoff run``. It is the first build of the
engine with its own power grid (``flow/flit_engine/pdn.tcl``, M5 straps
0.216 um wide, named in its configuration by 38c355a), chosen by the IR
estimate of partition_grid_1.

2. Results
==========

============================  ========================  ========================
Figure                        route_5 and eco_3         route_6 (own grid)
============================  ========================  ========================
Placed setup WNS, SS          met                       met
Hold cells after the tree     36                        32
Global route overflow         0                         0
Global route setup WNS, SS    +40.3 ps                  +41.2 ps
Detailed route violations     0 (8 iterations)          0 (8 iterations)
Routed setup WNS, SS          -21.6 ps                  -18.7 ps (10 endpoints)
Routed hold WNS, FF           +5.9 ps                   +2.6 ps
Routed slew violations, SS    24                        13
Design area                   8,533 um2 (55%)           8,462 um2 (55%)
============================  ========================  ========================

Route_5 and eco_3 ran on the shared grid. The routed figures are those that ``eco_timing.tcl`` extracted from
``5_route`` ahead of the ECO. The detailed route took 72.9 minutes on 6
threads at a peak of 32.8 GB (against 22.9 GB for the ECO's route of
flit_engine_eco_3), with 20,742 violations after the first iteration,
4,173 after the second and none after the last. The global route took
9.0 minutes, 235 s of it pin access.

3. ECO
======

The ECO stage (``flow/flit_engine/eco.tcl``, unchanged since
flit_engine_eco_3) repaired the routed database on its extracted
parasitics: 57 buffers for 63 slew violations, then 3 buffers and 37
resized cells (26 by threshold voltage) for setup, and 31 hold buffers; it
buffered five scan_in and two scan_out ports and renamed two nets that
kept a moved scan_out port's name (133 new or resized cells, 224 touched
nets, wires of 124 destroyed). Its detailed route stopped twice with
DRT-1231 (a pin without access point: ``u_crc_residual/_1607_/A``, then
an SE pin in ``u_check_tree``), and each time the script destroyed the
wires of the nets named and routed again, as it allows up to three times.
The third route ran 64 iterations and ended with 441 router violations
(209 metal spacing, 111 shorts, 85 end-of-line keep-outs; 195 of the 441
against VDD or VSS, on M1 to M5, spread over the core); the ECO of
flit_engine_eco_3 on the shared grid ended with none. The stage took about 85
minutes.

``eco_timing.tcl`` before and after the stage:

============================  ==================  ==================
Check                         Before (5_route)    After (6_final)
============================  ==================  ==================
Setup WNS, SS                 -18.7 ps            -2.8 ps
Setup TNS, SS                 -107.5 ps           -6.2 ps
Setup endpoints missing, SS   10                  3
Hold WNS, SS                  +15.2 ps            +15.7 ps
Hold WNS, FF                  +2.6 ps             +8.6 ps
Max slew violations, SS/FF    13 / 0              9 / 8
============================  ==================  ==================

.. image:: images/flit_engine_route_6_routed.png

4. Sign-off
===========

``make signoff-flit_engine FLOW_CORES=6`` wrote the views, one corner per
session, and ran ``signoff run`` on the ECO's database in 26 minutes. The
worktree had no locked limits beside it, so ``lock`` was not applicable;
CI compares them.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1143 s
   PASS  routing      5 of 5 items passed, 1004 s
   FAIL  electrical   7 of 13 items passed, 257 s
           fail slew/func/SS: 9 pins over; worst u_check_tree/g_crc[2].u_block/_2321_/A 0.3841 ns (at most 0.32), ...
   FAIL  slack        29 of 30 items passed, 259 s
           fail setup/func/SS: -0.002843 ns (at least 0), beat_last$_SDFF_PN0_/QN to u_check_tree/crc_marginals[163]$_DFF_P_/D; 3 of 17482 endpoints miss, by 0.006218 ns in all
   FAIL  clocks       8 of 10 items passed, 1402 s
           fail slew/func/TT: 84.475 ps (at most 60), u_beat_hold/g_slot[0].slot_data[68]$_DFF_P_/CLK; 4 of 8740 pins over
   FAIL  ir           2 of 3 items passed, 1574 s
           pass drop/VDD: 0.34063 % (at most 0.5), 2.15 mV at _1808_ (127.656, 5.13)
           pass drop/VSS: 0.35206 % (at most 0.5), 2.22 mV at beat_data[284]$_DFF_P_ (123.471, 4.32)
           fail pending/*: nothing fails under the pending row flit_engine:ir: remove the row
   FAIL  record       20 of 22 items passed, 0 s
           fail power_mw: 29.107, recorded as 27.445 (within 0.549)
           fail wire_length_um: 5.9361e+05, recorded as 6.467e+05 (within 1.29e+04)
   SIGNOFF FAIL flit_engine (not signed off): 21 passed; failed: ir, slack, clocks, electrical, record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

The engine's own grid mends the static IR drop: 0.341% on VDD (2.15 mV)
and 0.352% on VSS (2.22 mV) against the partition's 0.5% share, where the
shared grid read 0.554% and 0.552% (flit_engine_eco_3). The estimate of
partition_grid_1 had given 2.66 and 2.40 mV. The row ``flit_engine:ir``
was removed from ``signoff/pending``. DRC, LVS, routing, equivalence,
structure, crossings, power (29.1 mW), the 24 gate-level runs, the RTL
comparison, bench (15 of 15), mutants and coverage pass.

The new misses are the ECO's: setup -2.8 ps at three endpoints, nine
pins over the slew limit and four clock pins over the clock-slew limit at
TT. They stand in ``signoff/pending`` as ``flit_engine:slack:setup/*``,
``flit_engine:electrical:slew/*`` and ``flit_engine:clocks:slew/*``. The two
record items compare with the figures recorded from flit_engine_eco_3 on
the shared grid; ``signoff run --record`` on this database renews them
(section 5).

``clock_skew.tcl`` on ``6_final`` with its extracted SPEF measured the tree
at the engine's 8,740 registers:

============  ======  =========  =========  =========  =========
Clock         Corner  Min (ps)   Mean (ps)  Max (ps)   Skew (ps)
============  ======  =========  =========  =========  =========
link_clk      SS      292.7      325.8      364.9      72.2
link_clk      FF      159.8      183.8      213.4      53.6
============  ======  =========  =========  =========  =========

``make scan-shift-flit_engine SCAN_STAGE=6_final`` flushed patterns
through every chain of the netlist written from this database:

.. code-block:: text

   SCAN_SHIFT PASS: flit_engine, 16 chains of 546 to 546 flops, 8736 scan flops, each pattern seen for 128 or more cycles

5. Sign-off with the record
===========================

A second ``signoff run signoff/flit_engine.toml --record`` on the same
database, with the narrower pending rows of commit c67f836, was stopped
once for memory beside the receive buffer's detailed route and then ran
alone on 8 threads in 24 minutes. It renewed the engine's figures in
``runs/signoff.csv`` (power 29.1 mW, wire length 593,610 um):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 134 s
   OPEN  slack        29 of 30 items passed, 135 s
   OPEN  clocks       8 of 10 items passed, 910 s
   PASS  routing      5 of 5 items passed, 973 s
   PASS  drc          3 of 3 items passed, 1052 s
   PASS  ir           2 of 2 items passed, 1360 s
   SIGNOFF OPEN flit_engine (not signed off): 22 passed; open: slack, clocks, electrical; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every miss is on the pending list; the engine is not signed off until the
ECO's setup, slew and clock-slew misses are mended.
