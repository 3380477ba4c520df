==========================================
flit_engine ECO 3
==========================================

1. Changes to the stage
=======================

The sign-off run of flit_engine_eco_2 failed equivalence, structure, port
buffers and every run on the final netlist on one cause: the scan restitch
leaves a moved scan_out port's name on the old chain-end net, and the
written netlist joins that net to the port. The ECO script gained two steps
(commits e5e87d2 and e0b6daf):

* Every net that carries a port's name without the port is renamed
  ``<name>_chain``.
* Each scan_out port that is not driven by a buffer of its own gets a
  BUFx2 inside the core edge.

2. Run
======

``make eco-flit_engine FLOW_CORES=6`` ran on the routed database of
flit_engine_route_5 with the flow of commit a20c7f2 (the engine's flow as
of e0b6daf), in a worktree of that commit, on a machine that was running
other flows. A first start of the same stage was stopped in its detailed
route and is not counted. The new steps reported:

.. code-block:: text

   [INFO FLW-0809] eco: buffer on scan_in[0] at (57.609, 92.07)
   ...                                       (scan_in[10], [12], [15], [1])
   [INFO FLW-0811] eco: net scan_out[1] renamed scan_out[1]_chain, since port scan_out[1] lies on u_crc_residual/_0011_
   [INFO FLW-0811] eco: net scan_out[14] renamed scan_out[14]_chain, since port scan_out[14] lies on u_output_stage/_0032_
   [INFO FLW-0810] eco: buffer on scan_out[14] at (2.817, 92.07)
   [INFO FLW-0810] eco: buffer on scan_out[1] at (26.577, 92.07)
   [INFO FLW-0804] eco: 176 new or resized cells, 50983 locked
   [INFO FLW-0805] eco: 217 touched nets, wires of 139 destroyed
   [INFO FLW-0808] eco: 0 violations after detailed routing

The repair itself matched flit_engine_eco_2 (63 buffers for 66 slew
violations, 100 cells resized, 81 of them by threshold voltage, 2 hold
buffers). Detailed routing of the touched nets took 65.7 minutes on 6
threads at a peak of 22.9 GB.

3. Results
==========

``eco_timing.tcl`` extracted the database before and after the stage:

============================  ==================  ==================
Check                         Before (route_5)    After (eco_3)
============================  ==================  ==================
Setup WNS, SS                 -21.6 ps            +9.7 ps
Setup TNS, SS                 -78.2 ps            0
Hold WNS, SS                  +10.5 ps            +9.0 ps
Setup WNS, FF                 +152.5 ps           +153.1 ps
Hold WNS, FF                  +6.9 ps             +8.3 ps
Max slew violations, SS/FF    24 / 3              0 / 0
Capacitance, fanout           0                   0
Router violations             0                   0
Design area                   8,533 um2 (55%)     8,547 um2 (55%)
============================  ==================  ==================

``clock_skew.tcl`` on ``6_final`` with its extracted SPEF measured the tree
at the engine's 8,740 registers:

============  ======  =========  =========  =========  =========
Clock         Corner  Min (ps)   Mean (ps)  Max (ps)   Skew (ps)
============  ======  =========  =========  =========  =========
link_clk      SS      285.2      314.4      343.1      57.9
link_clk      FF      155.6      173.9      192.9      37.3
============  ======  =========  =========  =========  =========

``make scan-shift-flit_engine SCAN_STAGE=6_final`` flushed patterns
through every chain of the netlist written from this database, in 4.4
minutes of Icarus:

.. code-block:: text

   SCAN_SHIFT PASS: flit_engine, 16 chains of 546 to 546 flops, 8736 scan flops, each pattern seen for 128 or more cycles

.. image:: images/flit_engine_eco_3_routed.png

4. Sign-off
===========

``make views-flit_engine FLOW_CORES=6`` wrote the views, one corner per
session, and ``make signoff-flit_engine FLOW_CORES=8 SIGNOFF_ARGS=--record``
ran ``signoff run`` on this database in 46 minutes (the engine's figures in
runs/signoff.csv come from it). The worktree had no locked limits beside
it, so ``lock`` was not applicable in this run; CI compares them.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 593 s
   PASS  drc          3 of 3 items passed, 2188 s
   FAIL  equiv        5 of 7 items passed, 113 s
           fail pending/registers: nothing fails under the pending row flit_engine:equiv:registers: remove the row
           fail pending/outputs: nothing fails under the pending row flit_engine:equiv:outputs: remove the row
   FAIL  structure    6 of 7 items passed, 48 s
           fail pending/drivers: nothing fails under the pending row flit_engine:structure:drivers: remove the row
   FAIL  electrical   13 of 14 items passed, 587 s
           fail pending/port_buffers: nothing fails under the pending row flit_engine:electrical:port_buffers: remove the row
   FAIL  power        3 of 4 items passed, 1946 s
           fail pending/*: nothing fails under the pending row flit_engine:power: remove the row
   FAIL  gatesim      24 of 25 items passed, 2151 s
           fail pending/*: nothing fails under the pending row flit_engine:gatesim: remove the row
   FAIL  rtl          6 of 7 items passed, 2330 s
           fail pending/*: nothing fails under the pending row flit_engine:rtl: remove the row
   OPEN  ir           0 of 2 items passed, 2295 s
           fail drop/VDD: 0.55397 % (at most 0.5), 3.49 mV at clkbuf_2_1__f_input_clk (47.142, 3.51)
           fail drop/VSS: 0.55175 % (at most 0.5), 3.48 mV at u_output_stage/out_beat[945]$_DFF_P_ (10.179, 91.8)
   SIGNOFF FAIL flit_engine (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, power, electrical; open: ir

Every failure but one is a pending row under which nothing fails any
more: equivalence, structure, port buffers, power (27.4 mW), the 24
gate-level runs and the RTL comparison pass on this database. The seven
rows were removed from ``signoff/pending``. Setup +9.7 ps (SS) and hold
+8.3 ps (FF) are met at sign-off, as are DRC, LVS trace, routing, clocks,
crossings, bench (15 of 15), mutants and coverage.

The one measured miss is the static IR drop, 0.554% on VDD and 0.552% on
VSS against the partition's 0.5% share (section 14.6 of the
specification), now with the workload's activity. The worst points lie at
the core's south edge (a clock buffer at y = 3.5 um) and north edge (an
output-stage flop at y = 91.8 um). Sign-off's voltage lists of the second
run below, read per 10 um band of height, give a worst drop of 1.4 to
2.9 mV between y = 10 and 90 um, against 3.49 mV (VDD) in the south band
and 3.48 mV (VSS) in the north band. The engine's M6 strap pairs repeat
every 5.4 um over the whole height, the first 0.5 um inside the core, so
the grid has no gap at the edges; the peaks more likely follow the
current drawn there (the input clock's buffers in the south, the output
stage's flops in the north), which was not measured. No grid change has
been tried. It stands in ``signoff/pending`` as ``flit_engine:ir``.

``signoff run signoff/flit_engine.toml -j 4`` was then run again on the
same database and views with the trimmed pending list of commit a15a9b4
(without ``--record``, 83 minutes on a loaded machine, paused once for
memory):

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 4476 s
   PASS  mutants      2 of 2 items passed, 4996 s
   SIGNOFF OPEN flit_engine (not signed off): 25 passed; open: ir; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

Every check but the IR drop passes; the engine is not signed off until
that miss is mended.
