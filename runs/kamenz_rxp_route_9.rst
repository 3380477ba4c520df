==========================================
kamenz_rxp routing 9
==========================================

1. Run
======

The top's flow stages by hand (``make -f $FLOW_HOME/Makefile
DESIGN_CONFIG=flow/kamenz_rxp/config.mk ... floorplan``, then ``place``,
``cts``, ``grt``, ``route`` and ``finish``, 4 threads to the global route
and 8 after), with the flow of commit f2e523a, in a worktree with the
top's synthesis of kamenz_rxp_route_8 (same RTL and top flow files). The
partitions were read by their views:

- ``flit_engine``: the routed views of flit_engine_route_6 after its ECO
  (LEF and one Liberty file a corner, each corner in a session of its
  own), and its GDS.
- ``rx_buffer``: the views of its clock-tree database (rx_buffer_route_11)
  for floorplan, placement, tree, global and detailed route, since the
  level was not routed when the top started; for the final report, the
  GDS merge and sign-off, the routed views and GDS of rx_buffer_route_12.
  The routed LEF differs from the tree's only in its obstruction boxes,
  which reach 0.03 um from the bottom and top edges instead of 0.96 um.

The top's detailed route was bounded at one iteration
(``flow/kamenz_rxp/detail_route.mk``, ``DETAILED_ROUTE_END_ITERATION = 0``
from commit 0ca0b71), with no antenna repair after it, as the receive
buffer's; the top started routing once the receive buffer's detailed route
had ended, since the two routers together need more than the machine's
47 GB.

2. Results
==========

========================================  ========================================
Step                                      Result
========================================  ========================================
Placement (SS, ideal clocks)              67 s global placement at density 0.30
Clock tree                                5,938 hold buffers, 726 slew buffers;
                                          engines' registers -29.1 to +2.7 ps from
                                          the top's mean; reset tree kept whole
                                          (34 nets)
Global route                              0 overflow, 8.5 minutes, 2,081,402 um
Repair after the route                    1,569 buffers on 1,113 nets for 1,175
                                          slew violations (1,226 s); 7 setup
                                          endpoints, 19 hold buffers (892 s)
Global-route report (SS/FF)               setup +2.45 ps, hold +7.51 ps, 18 slew
                                          violations
Detailed route, one iteration             21,075 violations, 19.5 minutes,
                                          24.9 GB, 1,965,759 um
Final report, flow's extraction           setup -893.17 ps, TNS -993,823 ps,
                                          2,209 setup and 896 hold violations
                                          (worst hold -22.3 ps), 57 slew
                                          violations (report written after the
                                          net renaming of section 3)
Design area                               101,415 um2 (51%)
========================================  ========================================

The global route of kamenz_rxp_route_8 had read -105.4 ps in the merge
chain before any repair; with the flow's repair after the route (left out
in kamenz_rxp_route_8) the global route met setup and hold. The top's
detailed route took 19.5 minutes for its first iteration, against 60
minutes in kamenz_rxp_route_6 on the older floorplan.

The final report's misses are not those of the global route. Its worst
path (-893.17 ps) is the configuration bound: from the receive buffer's
fabric clock through its ``cfg_width[0]`` pin (499.85 ps to the pin in
the routed view) across the whole strip to the merge chain's owner
register in engine 3's slice, 1,871 ps against the 1,000 ps bound. The
flow's repairs set the receive buffer's arcs aside (``buffer_aside.tcl``),
so no repair saw this path; the tree view of the receive buffer that the
repairs ran with was not kept, so its clock-to-output at this pin was not
compared with the routed view's. The other misses listed
first are the receive buffer's crossbar outputs (-21.2 ps), its AHB-Lite
inputs (-191.6 ps) and the status events into it (-350.3 ps), and the
link-side credit counts out of it (-197.4 ps): the partition pins that
``kamenz_rxp_pin_budgets`` lists, now with the receive buffer's routed
views.

The router's table after its one iteration:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    391      0    343      0    238      0     38      0
   EOL                  0    759      0    206      0    145      0     74      0     22      0      2
   Metal Spacing        0    525      0    500      0    352      0    545      0   1077      0      3
   Recheck             23   2179      0   1453      0    645      0    204      0    104      0      0
   Short                0   2290    101   1857     54    595     66    230     47    204      1      7
   eolKeepOut           0   3684      0    745      0    825      0    300      0    235      0      6

3. Sign-off
===========

Before sign-off, the top's routed database was found unreadable to it:
a delay buffer of the clock-tree hook and its output net shared one name
(37 pairs), and sign-off's netlist reader stopped:

.. code-block:: text

   ERROR: Cannot add cell `\fabric_clk_root_delay_1' because a signal with
   the same name was already created

The hook now names each such net ``BUFFER_out`` (158c8ee). On this
database the 37 nets were renamed the same way in ``6_1_fill.odb`` by a
one-off OpenROAD script, and the final report and GDS were written again
from it (``do-6_report do-gds``); nothing else changed.

``signoff run signoff/kamenz_rxp.toml`` (configuration of f2e523a) ran
twice, once beside the receive buffer's sign-off at ``-j 4`` and once
alone at ``-j 6``, and the kernel stopped sign-off's own process for
memory both times, at 46.8 and 47.2 GB of its own, after these checks:

.. code-block:: text

   PASS size, placement, design, grid, parasitics, corners, equiv, rtl,
        bench (16 of 16), power, coverage, constrained, sdc, gatesim (24 of 24)
   FAIL structure, crossings, electrical, slack, macros, clocks, ir
   OPEN exceptions (the tool row kamenz_rxp:exceptions:paths)
   N/A  frozen, rebuilt, lock, antenna

======================  ==================================================
Check                   Miss
======================  ==================================================
structure               24 unread inputs (the valid and flit start of the
                        lanes other than 0, 4, 8 and 12)
crossings               no [[crossing]] entry in the configuration
slack                   setup -893.2 ps (SS, the configuration bound),
                        hold -58.7 ps, output hold -22.3 ps at 130
                        crossbar outputs
electrical              57 slew pins at SS (worst 464.9 ps)
clocks                  clock slew 284.4 ps at TT at 1,454 of 7,625 pins
                        (merge_clk), link-clock port skew 112.0 ps
macros                  the receive buffer's routed LEF differs from the
                        clock-tree LEF that the top was built with
ir                      24.0% on VDD (151 mV), 8.5% on VSS (53.4 mV), worst
                        at merge_clk buffers at the north edge
======================  ==================================================

Structure and crossings were configuration gaps: 8bf7745 lists the
crossings from specification sections 11, 12 and 12.3 and the unread lane
flags from section 3, and ``--only structure,crossings`` on the same
database then passes both. The checks that had not run when the process
was stopped (lvs, drc, routing, mutants and the records) were started one
by one with ``--only``. ``--only lvs`` ran 27 minutes, then sign-off's
own process grew from 8 GB to 46.6 GB within half a minute and the kernel
stopped it: the top's LVS trace needs more than this machine has (the
tool row ``kamenz_rxp:lvs``). ``--only routing`` ended OPEN after 18
minutes (3 of 42 items passed): 3,336 shorts, VDD among the shorted nets,
none of 54,024 signal nets open, and the rule misses per layer (M2 shorts
2,254, M3 1,825, M4 596). ``--only drc,mutants`` passed mutants (2 of 2
items, survivors 28, 95, 102 and 109 as before); its DRC deck cuts the
top's GDS into 400 windows and had checked 54 of them 14 minutes in, when
this record was written, so the top has no DRC result.

Own scripts on the routed levels (``build/flow/*/results/.../6_final``):

- ``make targets TARGETS_STAGE=6_final``: every target passes
  (utilization 50.57% and 51.25% at the floorplan, SLVT 0.00%, widest
  channel 5.40 um, outline 5.0000:1).
- ``make reset-x``: RESET_X PASS, control outputs known over 413 link and
  454 fabric cycles after reset (RTL).
- Skew and insertion by ``flow/scripts/clock_skew.tcl`` on the routed
  databases, extracted parasitics:

  ============  ======  =========  ========  ========  ========
  Level         Clock   Registers  Mean, SS  Skew, SS  Skew, FF
  ============  ======  =========  ========  ========  ========
  kamenz_rxp    link    7,623      915.1     377.9     201.6
  rx_buffer     link    8,010      378.9     102.7     76.1
  rx_buffer     fabric  2,774      325.6     232.6     196.4
  ============  ======  =========  ========  ========  ========

  (ps; the top's own registers, and the receive buffer's alone.)
- Flat timing: see flat_timing_route_1.
- ``make scan-shift-kamenz_rxp SCAN_STAGE=6_final``: SCAN_SHIFT PASS, 92
  chains of 2 to 694 flops, 53,353 scan flops, each pattern seen for 128
  or more cycles, on the netlists written from the three routed
  databases.


4. Next
=======

- Build the top again on the partitions' routed views (the LEF of the
  tree view differs), with the receive buffer's arcs in the repairs, so
  that the configuration fields, the status events and the merge beats
  are repaired across the strip; place the configuration fields'
  registers by their loads (specification section 11).
- Route the top in detail to convergence: its first iteration takes 20
  minutes, so a bounded run of more iterations fits beside nothing else
  on this machine.
- Trace the IR drop of 24.0% at the merge clock's buffers on the north
  edge and the clock slew of the gated merge clock.
- The top's LVS needs a machine with more memory than 47 GB, or an own
  trace of the top's wiring between the partitions.
