==========================================
rx_buffer placement 9
==========================================

1. Run
======

Commit 8636e43, with the RTL of 320d93a, from the floorplan through
placement, 4 threads, in the working tree. Synthesis and its settings are
those of rx_buffer_place_8. The changes against that run are these:

- The 1,024 crossbar slot data registers and their output inverters are
  set in the rows of their pins, in four lanes of 1.944 um beside a
  1.62 um strip at the east edge, before global placement, and held FIRM
  until it ends.
- The credit row is turned upside down (R180 and MX), so that the macros'
  read and write data pins face the band.
- After the stitch, a chain that ends in a run of synchronizer first stages
  takes the last flop before the run to its end.
- Global routing takes its own layer adjustments (M2 0.30, M3 0.25,
  M4 0.20, M5 and M6 0.10) in place of the platform's 0.25 on every layer.

The placer reports a design area of 18,236 um2 (64% with the macros), and
detailed placement legalized every cell at the first attempt. The placed
checks passed in all three modes, and the floorplan check passed with a
utilization of 0.554, 12 link-clock chains of 667 to 668 flops and 4
fabric-clock chains of 693 to 694. No chain of this placement ended on a
synchronizer stage, so the end fix did nothing here. On the placement of
rx_buffer_place_8 it moved chain 1's end:

.. code-block:: text

   [INFO FLW-0765] scan chain ends: chain 1 now ends on u_rx_control/u_credit_release/u_read_count_sync/q\[5\]$_SDFF_PN0_
                   in place of u_rx_control/u_credit_release/u_read_count_sync/stage1\[5\]$_SDFF_PN0_

The floorplan check now holds each macro row to its own orientations. On
the database of rx_buffer_place_8 it fails on all 16 credit macros
(``g_bank\[0\].u_credit_write_bank/u_credit_ram/u_macro_high is MY, planned
R180``) and on chain 1's end.

2. Output registers
===================

In rx_buffer_place_8 the worst fabric paths were crossbar outputs whose
registers stood half way between the credit macros and the east edge. The
register's input side had over 449 ps of slack, because the macro's read
data drives it directly. A first attempt on that database moved each
register, its inverter and its port buffer beside the pin after global
placement and legalized them there. The outputs then met, but the moved
cells pushed the crossbar credit logic out of the east end of the band,
and its limit counters fell from +48.2 to -117.3 ps:

.. code-block:: text

   Startpoint: u_rx_control/u_ahb_registers/cfg_width[0]$_DFFE_PP_
   Endpoint: u_credit_read_side/u_crossbar_credits/limit_count[1][10]$_SDFF_PN0_
                             -117.3   slack (VIOLATED)

Held beside their pins during global placement, the registers leave the
placer to put the credit logic around them. The worst crossbar output is now
+231.7 ps, with the register 0.3 um from its inverter and port buffer:

.. code-block:: text

   Startpoint: u_credit_read_side/xbar_slot_data[1]$_DFF_P_
   Endpoint: xbar_slot_data[1] (output port clocked by fabric_clk)
     2    4.8   62.8   79.8   79.8 v u_credit_read_side/xbar_slot_data[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                             231.7   slack (MET)

The register inputs keep +453.0 ps or more.

3. Timing
=========

Placed timing has ideal clocks and placement parasitics, with setup at SS
and hold at FF. The two runs compare as follows.

================  ===================  ===================
Group             rx_buffer_place_8    rx_buffer_place_9
================  ===================  ===================
link_clk WNS      -45.0 ps             -85.0 ps
link_clk TNS      -1,979 ps            -4,975 ps
fabric_clk WNS    -92.6 ps             -5.1 ps
fabric_clk TNS    -2,116 ps            -15 ps
hold FF, link     -4.3 ps              -3.7 ps
hold FF, fabric   +13.0 ps             +15.1 ps
================  ===================  ===================

The fabric clock meets its -45 ps. Its worst path runs from a queue
pointer's available_if_read through the allocator into the crossbar credit
counters. The link clock misses its -50 ps. Every failing endpoint is a bank
select, bank arrival or queue bank counter of the repack crossbar, on the
chain of about 20 cells that runs from the WIDTH copy through the held-slot
placement and the rank into the bank decode. The cells on the worst path
carry at most 10.8 fF, so the path is deep rather than long, and it moved
by 40 ps with the placement alone:

.. code-block:: text

   Startpoint: link_width[1]$_DFF_P_
   Endpoint: u_repack_crossbar/bank_arrival[15]$_SDFF_PN0_
                               1026.5   data arrival time
                                -85.0   slack (VIOLATED)

The flow repairs no setup before the clock tree. Run rx_buffer_place_10
repairs it after the resizer.

4. Congestion
=============

Over the credit row the overflowed cells of rx_buffer_place_8 sat on M6
over the macros at every height of the row, and on M5 over its upper half.
The nets named there were the credit read data and the buffered write
data. A register file has its read data at the bottom of its pin edge
(0.05 to 9.1 um) and its write data above them (9.6 to 18.7 um), so in the
library's orientation the credit read data left the macros 25 to 34 um
below the band. They either climbed the whole row on M5 or ran east on M6
over it. The window row faces the band with that end already.

Each step was first judged on the database of rx_buffer_place_8 by a
global route with 5 extra iterations, and then on the new placement. The
region figures are sums over the overflowed cells of the congestion report,
with the credit row below y = 37 um and the window row above y = 121 um.

=====================================  ========  ===========  ==========  ======
Database and routing                   Total     Credit row   Window row  Band
=====================================  ========  ===========  ==========  ======
place_8, platform adjustments          11,201    6,805        1,936       2,460
place_8, own adjustments               2,908     2,074        654         180
place_8, outputs moved and legalized   2,748     1,904        609         235
same, credit macros turned in place    1,480     615          585         280
place_9, own adjustments               1,848     808          636         404
=====================================  ========  ===========  ==========  ======

The turned macros were not placed afresh in that scratch session, and the
bank logic above them stood where the old orientation had left it. On the
new placement the router reports, after 5 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              486570        289200           59.44%             3 /  0 / 153
   M3              685122        396770           57.91%             0 /  4 / 294
   M4              557456        348390           62.50%             3 /  0 / 253
   M5              667656        300640           45.03%             0 /  5 / 933
   M6              616454        353179           57.29%             3 /  1 / 215
   Total          3013258       1688179           56.03%             9 / 10 / 1848

The remaining overflow lies on M5 over the window row, where the beat runs
up to the write data pins, over the credit row between x = 80 and 160 um,
and on the band's horizontal layers around x = 100 um. The pictures
runs/images/rx_buffer_place_9_placed.png and
runs/images/rx_buffer_place_9_congestion.png come from that route of this
database, made in a session of its own with the flow's image views.

5. Not done
===========

No global route with the router's full iterations or early sign-off run
was made on this database, and the link clock's repack paths were not
repaired.
