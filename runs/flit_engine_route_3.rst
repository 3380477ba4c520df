==========================================
flit_engine routing 3
==========================================

1. Run
======

The run continued flit_engine_route_2 from its global-routed database
(flow of commit efe0e72, stage stamps current) with
``make route-flit_engine FLOW_CORES=8``: detailed routing, fill, the final
report and GDS. It then wrote the routed views (``make views-flit_engine``,
one corner per run) and started the full sign-off run, which did not finish
because the machine was replaced. Its databases and reports were lost with
the machine, so the figures below are those read from its logs and final
report while it ran, and no picture of the routed block exists.

2. Detailed route
=================

Detailed routing converged in five iterations, 1 h 50 min in all on 8
threads, at a peak of 21.4 GB. The violation count per iteration is
listed below.

=========  ==========
Iteration  Violations
=========  ==========
0          20,609
1          3,746
2          2,747
3          106
4          0
=========  ==========

3. Final report
===============

The flow's final report at SS with the flow's own extraction gave the
figures below. 117,448 instances were placed, 8,740 of them sequential.

==============================  =======================================
Check                           Result
==============================  =======================================
Setup WNS                       -78.8 ps
Setup TNS                       -2,129 ps, 98 endpoints
Hold                            0 violations
Max slew (320 ps)               323 violations, worst 423 ps
Max capacitance                 0 violations
Max fanout                      0 violations
Router DRC                      0
==============================  =======================================

The worst setup path runs from ``beat_last$_SDFF_PN0_`` to
``u_check_tree/crc_marginals[62]``. Its placement buffers drive 145 to
167 ps slews, its wires add 42 to 52 ps each, and the launch flop hangs on
the register tree 341 ps after the clock root (through delaybuf_4 to 7)
against 317 ps at the capturing clock gate of the check tree. The slew
violations sit on the CRC and syndrome nets of the check tree and on scan
hops out of beat_hold, whose SDFH QN pins drive the long wires that the
restitch by clock leaf left between neighbours in a chain.

Global routing of route_2 had met setup by 0.5 ps and every slew limit
with its own parasitics. The routed wires came out longer, so each repair
had been aimed with no room for that growth.

4. Fix
======

From commit 1aa3c44 every repair of the engine from placement on keeps 20%
of the slew limit (``SLEW_MARGIN``) and 40 ps of setup (``SETUP_SLACK_MARGIN``)
in hand, and the remaining violations of the routed database are repaired
by the ECO stage on that database. Run flit_engine_route_4 rebuilds the
engine from synthesis with these settings.
