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

The third and fourth ECO rounds ran later on the same build folder, in a
worktree of 4d5573e (third round, ``eco3.tcl``) and of 862e8bc (fourth
round, the same script as ``eco_skew.tcl``, which reads the names of its
databases and its slack threshold from the make recipe and is otherwise
unchanged), each by the commands of the ECO recipe of flow.mk at 6
threads; the stage's stamp was recorded after the fourth round, so that
``make eco-flit_engine`` at 862e8bc counts the stage as built and rebuilds
all four rounds once an input changes.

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
ps and captured at 287.7 ps: the capture leaf, on the check tree's gated
clock ``stage_clk``, comes 49.9 ps before the launch, and the path carries
two repair buffers on long wires (145.3 and 142.8 ps). The second round's
setup repair had read +22.0 ps after resizing those buffers, on the
placement estimates of the resized nets, which the routed wires did not
keep. The same session read, for each failing register, at least 79.0 ps
of setup slack on the paths that it launches and at least 79.9 ps of hold
slack (FF) at its D input. Every leaf of ``stage_clk`` arrives within a
few ps of the others, and a leaf of the ungated tree would change the
logic, so no later leaf was at hand.

The third round (``eco3.tcl``, 4d5573e) therefore puts each failing
register's clock pin behind a chain of BUFx4 cells on its own leaf, one
chain per leaf net, placed at the centre of its registers, adding buffers
while the worst register of the leaf is less than 15 ps over its setup
and while the paths that those registers launch and the hold at their D
inputs keep more than 30 ps beyond that. It then splits the nets over the
slew limit, repairs as the second round does and routes the changed nets:

::

  [INFO FLW-0868] eco3: 25 registers on 15 leaf nets behind 28 skew buffers
  [INFO FLW-0873] eco3: 1 nets over the slew limit, 1 split
  [INFO RSZ-0046] Found 17 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -36.874 | -224.292 | u_check_tree/crc_marginals[229]$_DFF_P_/SI
  [INFO FLW-0874] eco3: 52 new or resized cells, 51621 locked
  [INFO FLW-0881] eco3: 0 violations after detailed routing
  [INFO FLW-0812] eco third  slow setup WNS     -2.9 ps  TNS       -2.9 ps      1 endpoints
  [INFO FLW-0812] eco third  fast hold  WNS      7.3 ps  TNS        0.0 ps      0 endpoints
  [INFO FLW-0813] eco third  slow max slew    0  max capacitance    0  max fanout    0

The later clock edges moved hold misses to the registers' scan inputs
(SI, up to -36.9 ps), which the bound of the skew did not read; the
round's hold repair mended them with 17 hold cells. Its detailed route
took 28.8 minutes (454, 90, 87, 1 and 0 violations) at a peak of 24.7 GB.
The one endpoint left, ``crc_marginals[168]``, had not failed before the
round: its path ends in 25.5 fF of wire behind a repair buffer, with 106.9
ps of slew at D and 37.8 ps of setup time.

The fourth round (``eco_skew.tcl``, 862e8bc) runs the same script on the
third round's database and its extraction, and takes every register
below +5 ps of setup:

::

  [INFO FLW-0867] eco4: clknet_leaf_40_u_check_tree\/stage_clk: 2 registers from -2.9 to 20.9 ps of setup, 105.0 ps left beyond the margins
  [INFO FLW-0868] eco4: 4 registers on 3 leaf nets behind 3 skew buffers
  [INFO FLW-0874] eco4: 10 new or resized cells, 51669 locked
  [INFO FLW-0881] eco4: 0 violations after detailed routing
  [INFO FLW-0812] eco fourth slow setup WNS      1.7 ps  TNS        0.0 ps      0 endpoints
  [INFO FLW-0812] eco fourth slow hold  WNS     20.8 ps  TNS        0.0 ps      0 endpoints
  [INFO FLW-0813] eco fourth slow max slew    0  max capacitance    0  max fanout    0
  [INFO FLW-0812] eco fourth fast hold  WNS      8.5 ps  TNS        0.0 ps      0 endpoints
  [INFO FLW-0813] eco fourth fast max slew    0  max capacitance    0  max fanout    0

Its hold repair added 3 cells at scan inputs (worst -0.2 ps), and its
detailed route took 28.4 minutes (153, 55, 49 and 0 violations) at a peak
of 23.6 GB. The lines of the other two leaves (one register each) read
"from -0.0" for slack between 0 and +5 ps: the message prints the miss,
not the slack.

4. Sign-off
===========

``make signoff-flit_engine FLOW_CORES=6 SIGNOFF_ARGS=--record`` in the
worktree of 862e8bc, after ``make views-flit_engine`` (one corner per
session), on the fourth round's database, beside the receive buffer's
global route (rx_buffer_route_22). It took 60 minutes:

::

  PASS  slack        30 of 30 items passed, 287 s
  PASS  electrical   13 of 13 items passed, 286 s
  PASS  clocks       10 of 10 items passed, 3596 s
  PASS  mutants      2 of 2 items passed, 3308 s
  SIGNOFF PASS flit_engine: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The lock was not found from that worktree; ``signoff run
signoff/flit_engine.toml --only lock`` in the repository's own checkout
passed it (2 of 2 items).

======================================  ====================
Figure                                  Sign-off
======================================  ====================
Setup, SS                               +1.7 ps
Output setup, SS                        +31.0 ps
Hold, SS                                +20.6 ps
Hold, FF                                +8.5 ps
Worst slew, SS                          304.8 ps (320 limit)
Clock slew, TT                          30.7 ps (60 limit)
Port skew, SS                           23.6 ps (50 limit)
Clock skew / mean insertion, SS         98.8 / 312.5 ps
IR drop, VDD / VSS                      0.422% / 0.401%
Power, SS                               30.6 mW
Cell area                               8,554.6 um2
Wire length                             659,761 um
RTL comparison                          1,105 of 1,105 outputs,
                                        8,666 of 8,747
                                        registers proved
Mutants                                 28 of 30, 20 of 20 in
                                        control
======================================  ====================

The routed layout after the fourth round (``make image-routed-flit_engine``,
supply nets hidden):

.. image:: images/flit_engine_route_9_routed.png

The scan flush of the routed netlist passes (``make scan-shift-flit_engine
SCAN_STAGE=6_final``: 16 chains of 545 to 546 flops, 8,730 scan flops).

5. Open
=======

- The engine's draw of mutants leaves two survivors in the sequence
  tracker that the testbench does not catch: 16 (``release_blocked`` stuck
  at 0) and 25 (bit 5 of the ``skip_taken`` update inverted, the entry
  taken by a flit that E passes without a store).
- The skew step reads the hold at the registers' D inputs only. The later
  edges gave their scan inputs hold misses of up to -36.9 ps, which each
  round's hold repair mended with hold cells (17 and 3).
- The first round's route still breaks up on repeated DRT-1231 restarts
  within one session; the second round routes the result clean.
- Setup after the global route (-11.3 ps) and routed (-100.2 ps) is worse
  than flit_engine_route_8 (+41.22 and -18.70 ps) at the same worst
  endpoints of the check tree; the tracker's population count is not on
  those paths.
