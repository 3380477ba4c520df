==========================================
kamenz_rxp placement 5
==========================================

1. Run
======

The top's flow of commit ba942bb, 4 threads, through detailed placement. The
placement ran from the working tree just before that commit, with the same
flow files, constraints and RTL. The partitions' placed databases are those
that the engine and receive-buffer runs placed with the flow of commit
1aa3c44, copied without their later stages. Their stage stamps matched this
tree, and the top's make wrote their placed abstracts again, one corner a
session. The run places the merge chain of commits b34db17 and fb4cecd and
the partition output buffers, owner-copy moves and scan-port constraints of
commit 0c5b548.

The placed top was routed globally by ``flow/kamenz_rxp/global_route.tcl``
with 30 congestion iterations on 3 threads, in the session that also saved
the placement and congestion pictures (IMAGE_CONGESTION set). The top's own
timing was read by ``flow/kamenz_rxp/own_timing.tcl`` of commit 91023c6 on
1 thread, in the flow's mode and in the func and shift modes (setup at SS
and hold at FF, ideal clocks, placement parasitics).

An earlier placement of the same floorplan without the setup repair of
section 2 (5a below) was placed and timed. Its global route was stopped
after a few minutes, once its timing had been read.

2. Cause and fix
================

Placement 5a missed the link clock at 64 endpoints. Sixty-two are merged-beat
registers fed from engine 3's owner copies of slices 9 to 12, and two are
transmit-layer outputs (tx_credit_valid[3] at -23.8 ps and
tx_credit_count[45] at -1.8 ps):

.. code-block:: text

   summary slow  link_clk   worst     -92.2  total    -2406.0  failing 64

The chain carries each bit of engine 3's beat past the stages of engines 2,
1 and 0 to the merged beat register beside the receive buffer, about 600 um
in one cycle. The resizer at placement mends only slew and capacitance, and
both ends of the chain stayed under the 320 ps slew limit without
repeaters. The AND2 of engine 3's stage drove the 177 um to engine 2's
stage alone, and the last AO21 drove 19.1 fF into the register:

.. code-block:: text

     2   17.6  177.1  128.2  128.2 v u_return_merge/g_chain[3].g_slice[11].u_stage/engine_owner$_SDFF_PN0_/QN
     1   28.9  228.8  107.4  335.2 ^ u_return_merge/g_chain[3].g_slice[11].u_stage/_75_/Y (AND2x2_ASAP7_75t_R)
                307.7   72.5  407.8 ^ u_return_merge/g_chain[2].g_slice[11].u_stage/_75_/B (AO21x2_ASAP7_75t_R)
     1   19.1  299.6  149.1  963.1 ^ u_return_merge/g_chain[0].g_slice[11].u_stage/_75_/Y (AO21x1_ASAP7_75t_R)
                312.2   34.8  997.9 ^ u_return_merge/merge_beat[706]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                              -92.2   slack (VIOLATED)

The flow repairs setup only after the clock tree, so nothing mended these
paths before the placed target was judged. The placement hook is now also
sourced after the resizer (POST_RESIZE_TCL), where it repairs setup on the
top's own paths. The partitions' placed views carry their clock nets
without a tree, and the detailed-placement report of 5a shows paths through
their pins up to 6,675 ps short. The repair therefore sets the five
instances' arcs and checks aside (set_disable_timing and set_false_path -to
them) and restores both afterwards. In a trial session on database 5a this
left exactly the 64 endpoints of the own-timing script. The repair log:

.. code-block:: text

   [INFO RSZ-0094] Found 65 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -96.779 |    -8671.7 |    -2649.2 |     65 | u_return_merge/merge_beat\[706\]$_DFF_P_/D
       final |       0 |      19 |        6 |      0 |     0 |    +0.0% |    0.774 |    -8400.0 |        0.0 |      0 | u_return_merge/merge_beat\[718\]$_DFF_P_/D
   [INFO RSZ-0040] Inserted 6 buffers.
   [INFO RSZ-0051] Resized 19 instances: 7 up, 0 up match, 0 down, 12 VT
   Took 14 seconds: repair_timing -repair_tns 100 -setup -verbose

Legalization then took 0.9 ps of it, and one endpoint is left at -0.1 ps.
The AND2 of engine 3's stage still drives its wire alone (29.1 fF at a
230 ps slew), so the chain keeps some room for the tree stage's repair.

3. Placement
============

Global placement finished at iteration 352. The resizer inserted 5,931
buffers in 2,470 nets and resized 1,968 cells, where run kamenz_rxp_place_4
needed 14,174 buffers in 5,522 nets. Detailed placement moved cells 0.3 um
on average and 71.2 um at most. The top's own cells take 5,426 um2 (31,043
cells), 5.2% of the core beside the partitions, against 6,852 um2 and 6.5%
in run kamenz_rxp_place_4. The hook's own lines:

.. code-block:: text

   [INFO FLW-0782] merge stages: 64 owner copies moved to the centre of their stages
   [INFO FLW-0780] partition outputs: 1202 pins drive a buffer beside them
   [INFO FLW-0778] row crossings: 6 nets cross the engine row between mouth buffers

The six crossings are the link reset, scan_en, test_mode and the three width
decodes. The eleven transmit-layer outputs that crossed in run
kamenz_rxp_place_4 do not cross here, and the reason was not traced.

4. Timing
=========

The table gives the top's own paths in each mode, read by the same script.
Setup is at SS and hold at FF, and the failing endpoints are in
parentheses.

===========  ==============  ===============  ==============  ===============
Mode         link_clk        fabric_clk       link_clk hold   fabric_clk hold
             setup (ps)      setup (ps)       (ps)            (ps)
===========  ==============  ===============  ==============  ===============
flow         -0.1 (1)        +767.4           +1.6            +16.4
func         -0.1 (1)        +767.4           +1.6            +16.4
shift        +449.9          +767.4           +1.6            +16.4
===========  ==============  ===============  ==============  ===============

Both clocks are within the placed targets (-50 ps on the link clock and
-45 ps on the fabric clock). The fabric clock's own paths are the fabric
reset's bound and its synchronizer. In the shift mode the worst link path is
the link reset's 1,000 ps bound. OpenSTA passes no clock edge through a
clock gate whose SE is held at 1, so the shift mode does not time the top's
gated registers or the ends of its own chains (scan_out[80] to [90]).

The top's share of the paths through the partition pins is held to the
partition budgets by the same script (section 15 of the specification).
These are estimates, because the views have no clock tree.

========================  ==========  =======  ===========================
Partition pins            Worst (ps)  Failing  Worst pin
========================  ==========  =======  ===========================
u_engine0, u_engine1      +165.4      0
u_engine2 inputs          -25.0       1        link_rst_n
u_engine2 outputs         -10.2       6        out_beat[635]
u_engine3 inputs          -139.0      1        link_rst_n
u_engine3 outputs         -238.3      994      out_beat[524]
u_rx_buffer inputs        -87.9       97       xbar_credit_count[7]
u_rx_buffer outputs       -45.4       1,096    ahb_hrdata[30]
========================  ==========  =======  ===========================

Engine 3's beat outputs take the same chain as the paths of section 2, which
the 600 ps left to the top cannot hold over 600 um. The receive buffer's
crossbar and AHB-Lite budgets leave the top 60 ps for the east margin, and
its wires there take about 100 ps. The link reset reaches engines 2 and 3
from its synchronizer in the east.

The scan wires between the west edge and the partitions' scan pins, read in
the shift mode, are listed in section 16 of the specification. The longest
are the receive buffer's link-clock inputs:

.. code-block:: text

   scan_in[66]    u_rx_buffer/scan_in[2]           wire   798.1  slack  1474.3  link_clk
   scan_in[76]    u_rx_buffer/scan_in[12]          wire   756.9  slack  4956.6  fabric_clk
   scan_out[66]   u_rx_buffer/scan_out[2]          wire   695.6  slack 22506.3  link_clk
   scan_out[0]    u_engine0/scan_out[0]            wire   570.0  slack 13029.7  link_clk

5. Global route
===============

The placed top routed globally with 30 congestion iterations in 8 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2927667        917924           31.35%             0 /  0 /  0
   M3             3753940        655954           17.47%             0 /  0 /  0
   M4             2910548       1015208           34.88%             0 /  0 /  0
   M5             2814704        198795            7.06%             0 /  0 /  0
   M6             1973004        451310           22.87%             0 /  0 /  0
   M7             1760812          2906            0.17%             0 /  0 /  0
   Total         16140675       3242097           20.09%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1946149 um
   no overflowed tile, total overflow 0

The table compares the two runs. Regions count the overflowed tiles of each
route's congestion report.

=========================  ===================  ===================
Figure                     Placement 4          Placement 5
=========================  ===================  ===================
Own link_clk setup (ps)    +41.5                -0.1
Own fabric_clk setup (ps)  +107.6               +767.4
Hold at FF, link /         +1.7 / +16.5         +1.6 / +16.4
fabric (ps)
Total overflow             15                   0
South band                 none                 none
North band                 15                   none
Over the engines           none                 none
Over the receive buffer    none                 none
Wirelength (um)            2,720,864            1,946,149
Route time                 150 minutes          8 minutes
Row crossings              17                   6
Own cell area (um2)        6,852                5,426
=========================  ===================  ===================

The 15 tiles of placement 4 lay where the merge select gathered engine 1's
beat over the north band, and no tile overflows there now. The use of every
layer fell as well (M4 from 42.5% to 34.9%, M5 from 16.2% to 7.1%). The
placement changed in several ways at once, so neither gain is traced to one
of them. The path behind placement 4's fabric-clock figure was not traced.
The placement and the congestion map of this route are shown below.

.. image:: images/kamenz_rxp_place_5_placed.png

.. image:: images/kamenz_rxp_place_5_congestion.png

6. Checks
=========

``make check-kamenz_rxp FLOW_CORES=4`` wrote the partitions' abstracts
again, whose new dates made the flow repeat the top's floorplan and
placement. Every stage's database came out identical to this run's (the
same sha1 in the flow's logs, from 2_1_floorplan to 3_5_place_dp), so the
checks below and the figures above are of one database. The placed checks
pass in the flow's mode and in both of the specification's modes, and the
floorplan and scan check passes:

.. code-block:: text

   check_placed: 3_place.odb with kamenz_rxp.sdc passes
   check_placed: 3_place.odb with kamenz_rxp.func.sdc passes
   check_placed: 3_place.odb with kamenz_rxp.shift.sdc passes
   scan: 6586 scan enables traced
   scan: link_clk, 11 chains of 598 to 599 flops
   scan: fabric_clk, 1 chains of 2 to 2 flops
   check_floorplan: kamenz_rxp in 3_place.odb meets its floorplan and scan targets

The floorplan check now also holds every partition's scan_en pin to the
top's scan_en, because the func mode's cut at the scan ports rests on the
partitions' scan enables as much as on the top's own (commit 3f8eecf).
The case scan_port_reach moves engine 0's scan_en pin to test_mode for it.
The lines above are from the check with this rule, and the engine's and the
receive buffer's placed databases of this run pass it as well. The check
fails, as it must, on both of the flow's test cases made from this database:

.. code-block:: text

   fault: _1044_/A now on scan_in[0]
   fault: SE of g_gather\[0\].u_gather/beat_valid$_SDFF_PN0_ now on the output of g_gather\[0\].u_gather/beat_last$_SDFF_PN0_
   fault: scan_en of u_engine0 now on test_mode
   FAIL: scan_in[0] reaches _1044_/A
   FAIL: SE of g_gather\[0\].u_gather/beat_valid$_SDFF_PN0_ comes from g_gather\[0\].u_gather/beat_last$_SDFF_PN0_/QN through 0 inversions
   FAIL: scan_en of u_engine0 comes from test_mode through 0 inversions
   check_floorplan: 3 failures in scan_port_reach.odb

   FAIL: chain from scan_in[89] ends on scan_out[90]
   FAIL: chain 90 forks or breaks after scan_in
   FAIL: 10 chains on link_clk, planned 11
   FAIL: chains on link_clk are unbalanced: 599 598 598 598 598 598 598 598 598 1196
   check_floorplan: 4 failures in merged_chains.odb

The scan flush (``make scan-shift-kamenz_rxp SCAN_STAGE=3_place``) of the
placed top, with the partitions' placed netlists, passes through every
chain:

.. code-block:: text

   SCAN_SHIFT PASS: kamenz_rxp, 92 chains of 2 to 694 flops, 52309 scan flops,
   each pattern seen for 128 or more cycles

The own targets (``make -k targets``) on these databases all pass.

========================  ====================================  ======
Target                    Figure                                Result
========================  ====================================  ======
Engine utilization        50.57% against at most 52%            pass
Receive buffer            51.25% against at most 52%            pass
utilization
SLVT share                0 of 297,344 cells                    pass
Channel width             5.40 um widest of 4, at most 12 um    pass
Aspect ratio              5.0000:1 against 5:1                  pass
========================  ====================================  ======

Sign-off's early run on the placed top (signoff 1.6d, ``signoff run
signoff/kamenz_rxp.toml --early`` on 3_place.odb) fails only the
configuration bound of the exceptions check, which signoff/pending already
lists. The scan-port cuts of the func mode match paths there.

.. code-block:: text

   PASS  placement    2 of 2 items passed, 26 s
   FAIL  exceptions   2 of 3 items passed, 177 s
         fail paths: 2 of 11 exceptions match no path in any mode: set_max_delay
         at constraints/kamenz_rxp.sdc:182, set_false_path at constraints/kamenz_rxp.sdc:183
   PASS  constrained  19 of 19 items passed, 177 s
   PASS  sdc          21 of 21 items passed, 181 s

7. Not done
===========

``make image-kamenz_rxp`` was not run, because it would route the database
again with the router's own iteration count. The pictures come from the
global route session of section 5, with the same views. The flow's grt
stage was not run, because it follows the clock tree. Flat timing and the
IR drop were not run on this placement. The bench was not run, because no RTL changed. The partition
pin misses of section 4 stand, and no fix was tried for them.
