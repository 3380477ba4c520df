==========================================
kamenz_rxp placement 4
==========================================

1. Run
======

The top's flow of commit a175517, 3 threads, through detailed placement,
with the partitions' placed abstracts written at that commit: the receive
buffer was synthesized and placed again with 4 threads, and the engine's
abstract was written from its existing placement. The receive buffer's
RTL, constraints and scripts are those of commit 74b3503, and its
placement repeats run rx_buffer_place_5 (worst setup -136.05 ps, total
-38,243 ps). Its pins and the constraints of findings AR-1 and AR-3 are
new to the top. The placed top was routed globally by
``flow/kamenz_rxp/global_route.tcl`` with the flow's routing settings and
30 congestion iterations on 4 threads. Commit 39327f5 changed only a
comment of the placement hook after this placement. The top's own
timing was read by ``flow/kamenz_rxp/own_timing.tcl`` (setup at SS and hold
at FF, ideal clocks, placement parasitics, paths between the top's own
registers and ports).

An earlier placement of the same floorplan (4a below), without the slew
limit of section 2.3, was placed and timed but not routed to the end.

2. Causes and fixes
===================

2.1 Nets across the engine row
------------------------------

The 163 overflowed tiles of run kamenz_rxp_place_3 lay on one repeater
stage of the link reset, which ran from a buffer beside engine 1's reset
pin straight north over the engine. The congestion report gives each of
those tiles no vertical capacity at all:

.. code-block:: text

   violation type: Vertical congestion
           srcs: net:net3478
           comment: capacity:0 usage:1 overflow:1
           bbox = (457.1400, 86.0700) - (457.7100, 86.6400) on Layer -

A probe net from the south band to the north band at x = 446.9 um over
engine 1, routed alone on database 4a, went 84 um east to the strip
between engine 1's obstruction and its edge and ran north there on M3.
The router therefore gives the tiles over an engine no track on M7 either.
Its resource table agrees: M7 has 2,610,601 tracks, in the proportion to
M3 (5,032,862) of their pitches less the 9% of the M7 straps, as if M7 were
blocked over the partitions like M3. A net that crosses the engine row has
to cross in the west margin or in a channel.

The placement hook now finds, after global placement and before the
resizer, every net with a driver or load in the north band and loads on
the other side of the engine row. Pins in the west margin and the channels
count on either side. Each such net crosses in the margin or channel
nearest its driver, between a buffer at each mouth, and the net between the
two buffers is kept from the resizer, so that it stays one straight run.
Seventeen nets cross so:

.. code-block:: text

   [INFO FLW-0777] row crossing 0: link_reset_n, 21 loads, at x = 534.276 um
   [INFO FLW-0777] row crossing 1: net1098, 1347 loads, at x = 3.078 um
   [INFO FLW-0777] row crossing 3: width_x16, 3 loads, at x = 534.276 um
   [INFO FLW-0777] row crossing 6: u_link_outputs/_023_, 1 loads, at x = 711.396 um
   [INFO FLW-0778] row crossings: 17 nets cross the engine row between mouth buffers

They are the link reset, scan_en (net1098) and test_mode (net1179) behind
their port buffers, the three width decodes and eleven transmit-layer
outputs.

2.2 Constant crossbar outputs
-----------------------------

The six crossbar outputs xbar_slot_link[0], [1], [2], [3], [5] and [7]
were unconstrained endpoints. They are constant by function: lane i
carries credit bank i, whose link is fixed by the width (0 at x16, i div 4
at x8, i div 2 at x4), so lanes 0 and 1 always carry link 0 and lanes 2
and 3 link 0 or 1. Synthesis of the receive buffer removes the registers
of those bits and drives the pins from one tie cell through buffers:

.. code-block:: text

   TIELOx1_ASAP7_75t_L _2657_ ( .L(_1296_) );
   BUFx2_ASAP7_75t_L _2661_ ( .A(_1296_), .Y(xbar_slot_link[0]) );

The view written from the placed partition has no arc into a pin driven
by a tie, so the top sees six outputs with no launch. The RTL and the
synthesis are right, and the view is right for every pin that switches.
The top's constraints now set the six view pins to 0 by case analysis,
only while the receive buffer is read by its view, with the reason above.
The flow's timer then reports no unconstrained endpoint in the func mode,
and sign-off's early run passes its constrained check.

2.3 Long nets into the partitions
---------------------------------

The partitions' views set no slew limit on their inputs, so the resizer
left the nets from the top's port buffers to the partitions' scan inputs
unrepeated. On database 4a the net of scan_in[75] reached the receive
buffer's pin at a slew of 4.8 ns:

.. code-block:: text

     1  152.2  146.0   94.1  697.9 ^ input1172/Y (BUFx8_ASAP7_75t_R)
              4796.9 1590.6 2288.5 ^ u_rx_buffer/scan_in[11] (rx_buffer)

The top's constraints now apply the library's 320 ps limit at every pin.
The resizer then repaired 5,522 nets instead of 4,414, with 14,174 buffers
instead of 11,216.

3. Placement
============

Global placement converged at iteration 348 in 146 s. Detailed placement
moved cells 0.5 um on average and 46.7 um at most. The top's own cells
take 6,852 um2, 6.5% of the core beside the partitions (6,134 um2 in
placement 4a), against 6,200 um2 in run kamenz_rxp_place_3.

4. Timing
=========

The table compares the top's own paths, read by the same script.

===================================  ==============  ==============  ==============  ========
Figure                               Placement 3     Placement 4a    Placement 4     Target
===================================  ==============  ==============  ==============  ========
link_clk setup WNS (ps)              -15.6           +40.6           +41.5           -50
link_clk failing endpoints           1               0               0
fabric_clk setup WNS (ps)            +107.7          +107.0          +107.6          -45
hold WNS at FF, link / fabric (ps)   +1.6 / +16.2    +1.6 / +16.5    +1.7 / +16.5
===================================  ==============  ==============  ==============  ========

The worst link path is still the output tx_credit_valid[3], whose register
stands near the receive buffer and whose port is above engine 3. Its wire
is now repeated by three buffers, and it meets the budget by 41.5 ps. The
placement changed in several ways at once, so the gain is not traced to
one of them.

The top's own paths leave out those into and out of the partitions. The
placed views carry the partitions' clock nets without a tree, which puts a
clock insertion of 0.8 ns (engine 0) to 7.2 ns (receive buffer) into their
arcs, so slack at their pins means nothing before the views are routed.

5. Scan wires
=============

The partitions' chains pass through the top from the west edge to the
partitions' scan pins. The top's wire on them was read from the own timing
session at SS, from the port to the partition's pin and back, and section 16
of the specification lists it per chain group. With the library's slew limit
of section 2.3 these wires are repeated. Before it, on database 4a, the
chains into engine 0 read 993 to 1,250 ps for the same distance.

The top's widest wires are those of the receive buffer's chains, whose scan
pins lie at the bottom of its west edge, 714 um from the ports:

.. code-block:: text

   scan_in[70]    u_rx_buffer/scan_in[6]           wire   845.1
   scan_in[76]    u_rx_buffer/scan_in[12]          wire   812.1
   scan_out[66]   u_rx_buffer/scan_out[2]          wire   728.7
   scan_out[0]    u_engine0/scan_out[0]            wire   587.6

With the partitions' shares of their placed views added, the receive
buffer's chains exceed their period even with no budget outside the top's
ports, so the present scan budgets (600 ps at both ends of the link-clock
chains, 545 ps at the top's ports against 470 ps at the receive buffer's
pins on the fabric clock) cannot be met with the ports on the west edge.

6. Global route
===============

The placed top routed globally with 30 congestion iterations in 150
minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2928210       1186029           40.50%             1 /  0 /  1
   M3             3753940        945802           25.19%             0 /  1 /  6
   M4             2910548       1236390           42.48%             0 /  0 /  0
   M5             2814704        456082           16.20%             0 /  1 /  3
   M6             1973004        538408           27.29%             0 /  0 /  0
   M7             1760812        103993            5.91%             0 /  1 /  5
   Total         16141218       4466704           27.67%             1 /  3 / 15
   [INFO GRT-0018] Total wirelength: 2720864 um

The table compares it with the 20-iteration route of run
kamenz_rxp_place_3. Regions count the overflowed tiles of each route's
congestion report, with the overflow in parentheses. The report gives no
layer for a tile, only its direction.

==================  ===================  ===================
Figure              Placement 3,         Placement 4,
                    20 iterations        30 iterations
==================  ===================  ===================
M2 / M3 overflow    0 / 163              1 / 6
M4 / M5 overflow    7 / 0                0 / 3
M6 / M7 overflow    8 / 0                0 / 5
Total overflow      178                  15
South band          none                 none
North band          none                 15 (15), 14 of
                                         them vertical
Over the engines    163 (163)            none
Wirelength (um)     2,607,194            2,720,864
==================  ===================  ===================

No net crosses an engine any more. The 15 tiles of overflow 1 lie in the
north band at x = 362 to 441 um and y = 136 to 142 um, just above engine
1's north edge, and their nets are the merge select's (selected_beat,
merge_beat and the repeaters between them). The merge select picks each
engine's output beat up at the engine's north edge and gathers it over the
north band, so the vertical escapes of engine 1's beat pins and the select's
gates share those tiles.

The region script stopped on its first run, because its pattern took the
whole report as one entry, and the route session ended there, before the
pictures were saved. The script was corrected and read the saved report
again:

.. code-block:: text

   region                     direction     tiles  overflow
   north band                 Horizontal        1         1
   north band                 Vertical         14        14
   entries 15

7. Checks
=========

The placed checks pass in the flow's mode and in both of the
specification's modes, where run kamenz_rxp_place_3 failed in the func mode
on the six crossbar outputs of section 2.2. The floorplan and scan check
passes, and fails on the merged-chain case of the flow's test cases:

.. code-block:: text

   check_placed: 3_place.odb with kamenz_rxp.sdc passes
   check_placed: 3_place.odb with kamenz_rxp.func.sdc passes
   check_placed: 3_place.odb with kamenz_rxp.shift.sdc passes
   scan: link_clk, 11 chains of 592 to 593 flops
   scan: fabric_clk, 1 chains of 2 to 2 flops
   check_floorplan: kamenz_rxp in 3_place.odb meets its floorplan and scan targets

   FAIL: chain from scan_in[89] ends on scan_out[90]
   check_floorplan: 4 failures in merged_chains.odb

The scan flush (``make scan-shift-kamenz_rxp``) of the placed top, with the
partitions' placed netlists, passes through every chain:

.. code-block:: text

   SCAN_SHIFT PASS: kamenz_rxp, 92 chains of 2 to 693 flops, 52524 scan flops,
   each pattern seen for 128 or more cycles

The own targets (``make -k targets``) on these databases are listed below.

========================  ====================================  ======
Target                    Figure                                Result
========================  ====================================  ======
Engine utilization        50.57% against at most 52%            pass
Receive buffer            54.16% against at most 52%            fail
utilization
SLVT share                0 of 305,119 cells                    pass
Channel width             5.40 um widest of 4, at most 12 um    pass
Aspect ratio              5.0000:1 against 5:1                  pass
========================  ====================================  ======

The receive buffer's utilization is that of its floorplan at commit 74b3503,
which this run does not change.

Sign-off's early run on the placed top (``signoff run
signoff/kamenz_rxp.toml --early`` on 3_place.odb) passes its placement, sdc
and constrained checks and fails one item of its exceptions check:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 93 s
   FAIL  exceptions   2 of 3 items passed, 351 s
         fail paths: 2 of 9 exceptions match no path in any mode: set_max_delay
         at constraints/kamenz_rxp.sdc:161, set_false_path at constraints/kamenz_rxp.sdc:162
   PASS  constrained  19 of 19 items passed, 352 s
   PASS  sdc          21 of 21 items passed, 360 s

The two exceptions are the configuration bound (section 12.3 of the
specification), from the fabric clock through the receive buffer's cfg_*
pins to the link clock. The flow's timer applies it on the database of
placement 4a in the func mode at SS. It finds 2,117 endpoints reached
through those pins, times the paths reported against the bound's 1,000 ps,
and reports no hold path through them.

.. code-block:: text

   Startpoint: u_rx_buffer (rising edge-triggered flip-flop clocked by fabric_clk)
   Endpoint: u_link_reset_sync/stage1$_DFF_P_
   Path Group: path delay
      0.0    0.0 ^ u_rx_buffer/fabric_clk (rx_buffer)
   -4085.4 -4085.4 ^ u_rx_buffer/cfg_link_enable (rx_buffer)
   1000.0 1000.0   max_delay

The early run's own trace of the func mode at SS lists 2,117 endpoints, on
this database and on that of placement 4a, as paths from the fabric clock to
the link clock that start at the cfg_* pins, yet counts none of them as
covered by the bound. With the bound written from the receive buffer's
fabric clock pin instead of through its cfg_* pins, which names the same
paths, an early run on database 4a counts 2,117 covered endpoints and
passes the check. The check therefore misses a
-through on the first pin after a hardened block's clock-to-output arc. The
constraint is kept as written, because the pin form would also bound any
later fabric-clock output of the receive buffer that reaches a link
register.

8. Not done
===========

Flat timing across the levels was not run, so the partitions' pins, the
configuration bound's paths and the scan budgets of section 5 are judged
only through the placed views, whose clock nets have no tree. The scan
ports were not moved, and the partitions' scan budgets were not changed,
because both belong to others or change the plan (the derivation is given
to the owners). The rails' IR drop with one stack in three was not
analysed. The placement picture below was saved afterwards from the same
3_place database by save_image.tcl without its global route. No congestion
picture was saved (section 6), and ``make image-kamenz_rxp`` was not run,
because it routes the database again for two to three hours.

.. image:: images/kamenz_rxp_place_4_placed.png The merge select was not kept
as a chain in synthesis: the only overflow left is where it gathers engine
1's beat, which such a chain would halve, but the RTL's AND-OR loop is
mapped into two-engine gates by the synthesis, and keeping one gate per
engine needs the select written as separate kept stages in the top's RTL.
