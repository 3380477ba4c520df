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

3. ECO rounds
=============

``make eco-flit_engine FLOW_CORES=6`` on the routed database. The first
round repaired on the route's extraction (120 buffers on 131 nets over the
slew limit, 49 cells resized, 6 hold cells, 183 cells new or resized in
all, 316 nets touched). Its detailed route stopped twice on DRT-1231 at
scan-enable pins of the output registers (``beat_data[834]`` and
``beat_data[448]``), and the third attempt, after the wires of those nets
were destroyed too, ended its 64 iterations with 3,650 violations (2,032
shorts, 1,001 end-of-line keep-outs), most on M2 to M4 and lined up on the
router's 4 um tile edges, on nets that the round had not touched:

::

  [INFO FLW-0808] eco: 3650 violations after detailed routing
  [INFO FLW-0812] eco after  slow setup WNS    -38.1 ps  TNS     -466.4 ps     34 endpoints
  [INFO FLW-0812] eco after  fast hold  WNS      8.7 ps  TNS        0.0 ps      0 endpoints
  [INFO FLW-0813] eco after  slow max slew   37  max capacitance    0  max fanout    0

The second round (``eco2.tcl``) moved 3 clock sinks to nearer leaves, split
the 13 nets still over the slew limit, and routed again the 1,999 signal
nets of the first round's violations with its own changes (2,034 nets).
Its detailed route went from 14,870 violations after the first iteration
to 543, 242, 14 and then 0 to 3 in its stubborn-tile iterations.

The second round ended its route with 0 violations after 11 stubborn-tile
iterations, and the flow's final report and GDS were written from it:

::

  [INFO FLW-0848] eco2: 0 violations after detailed routing
  [INFO FLW-0812] eco final  slow setup WNS    -35.7 ps  TNS     -323.6 ps     25 endpoints
  [INFO FLW-0812] eco final  slow hold  WNS     21.0 ps  TNS        0.0 ps      0 endpoints
  [INFO FLW-0813] eco final  slow max slew    2  max capacitance    0  max fanout    0
  [INFO FLW-0812] eco final  fast hold  WNS      8.3 ps  TNS        0.0 ps      0 endpoints

Read in an own session on ``6_final.odb`` with that extraction, all 25
failing endpoints are the check tree's ``crc_marginals`` registers of CRC
block 7 and others, launched from ``beat_last`` at a clock arrival of 337.6
ps and captured at 287.7 ps: the capture leaf comes 49.9 ps before the
launch, and the path carries two repair buffers on long wires (145.3 and
142.8 ps). Moving those registers' clock pins to a later leaf of the same
tree, as the receive buffer's ECO does for its early capture registers
(0579141), is the change to judge in a third round.

4. Open
=======

- ``signoff run signoff/flit_engine.toml -j 6`` on this database, in the
  worktree of e453872: slack fails (-35.7 ps, 25 of 17,470 endpoints) and
  electrical fails (2 pins at 327.7 ps against 320 ps, CRC block 0); drc,
  lvs, equiv, rtl, routing, ir and the other layout checks pass. Its bench,
  coverage, mutants and gatesim failures come from the fabric_reset run of
  e453872's older bench, which expected the defaults after a short fabric
  reset; the bench of e2be655 passes on the same RTL.
- Setup misses by 35.7 ps at 25 endpoints after both ECO rounds, so the
  database does not meet the engine's limits. The signed-off figures of the
  engine (flit_engine_eco_4, 1d3dc28) belong to the RTL before 8619e22.
- The first round's route breaks up on repeated DRT-1231 restarts within
  one session: the router's third start left violations along its tile
  edges on nets it was not asked to route. Running each retry in a session
  of its own, or destroying every wire and keeping the guides, are the
  changes to judge.
- Setup after the global route (-11.3 ps) and routed (-100.2 ps) is worse
  than flit_engine_route_8 (+41.22 and -18.70 ps) at the same worst
  endpoints of the check tree; the tracker's population count is not on
  those paths.
