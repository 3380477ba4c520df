==========================================
flit_engine routing 9
==========================================

1. Run
======

``make grt-flit_engine FLOW_CORES=6``, ``make route-flit_engine
FLOW_CORES=6`` and ``make eco-flit_engine FLOW_CORES=6`` in a clean
worktree of commit e453872 with an empty build folder, from synthesis.
The engine's RTL is that of 8619e22, whose sequence tracker counts free
window entries from the entry rule (specification section 8): every flit
that E passes without a store takes its entry until the release pointer
skips it, and the count is the number of stored, held or so taken
entries, a 32-bit population count in place of the registered counter.
The detailed route ran beside the receive buffer's global route
(rx_buffer_route_20).

2. Global route
===============

The first global route of the new netlist ended without overflow after 7
extra iterations, but the flow's incremental route of the 338 buffers that
repair_design then added stopped on GRT-0116, since that route runs no
congestion iterations of its own:

::

  global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The level now repairs on the first route's parasitics and routes again in
full with its own settings, as the receive buffer does (e453872,
``flow/flit_engine/global_route_repair.tcl``).

======================================  ====================  ====================
Figure                                  flit_engine_route_8   flit_engine_route_9
======================================  ====================  ====================
Global route                            0 overflow            0 overflow after 7
                                                              extra iterations,
                                                              second route 0
                                                              after 9
Repairs on the global route             --                    338 slew buffers, 16
                                                              hold cells, 29
                                                              cells resized
Setup / hold at the global route        +41.22 ps / --        -11.3 / +3.5 ps
                                                              (TNS -20.3 ps)
Detailed route                          0 violations (73.3    0 violations (83.0
                                        minutes, 32.8 GB)     minutes, 21.1 GB
                                                              peak)
Routed setup, SS, flow's extraction     -18.70 ps             -100.2 ps (39
                                                              endpoints, TNS
                                                              -1,307.3 ps)
Routed hold, SS / FF                    --                    +13.9 / +5.4 ps
Slew violations, SS / FF                13 / --               162 / 39
Design area                             8,462 um2 (55%)       8,567 um2 (56%)
======================================  ====================  ====================

The detailed route's counts after iterations 0 to 4 were 15,274, 3,418,
2,954, 154 and 9, and it ended with none. The worst routed paths end at
the check tree's ``crc_marginals`` registers, as in the earlier routes of
the level.
