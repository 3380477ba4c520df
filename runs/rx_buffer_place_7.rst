==========================================
rx_buffer placement 7
==========================================

1. Run
======

Commit c8fb48e, with the floorplan of the working tree that followed
rx_buffer_place_6, through placement, 4 threads. Synthesis gave 66,244
cells, of which 5,534 are buffers, and 10,878 flops, with 8,702 um2 of
standard cells. The write masks of every macro were on its write-enable
net, the pin channels were 4.0 um wide and the pairs' backs 1.0 um apart,
which left strips of 16.3 um, and the west-strip blockage stopped short of
the rows' endcaps.

Detailed placement failed on three cells of the crossbar data outputs in
the east strip beside the credit row, which had lost 1 um of width:

.. code-block:: text

   [INFO DPL-0035]  u_credit_read_side/xbar_slot_data\[4\]$_DFF_P_
   [INFO DPL-0035]  wire18742
   [INFO DPL-0035]  wire18740
   [ERROR DPL-0036] Detailed placement failed.

The resized database was legalized again in a scratch session, with a
vertical displacement of 300 rows in place of the flow's 100, and timed and
routed globally there. No placed check, picture or early sign-off run was
made on it.

2. Timing
=========

================  ===================  ===================
Group             rx_buffer_place_6    rx_buffer_place_7
================  ===================  ===================
link_clk WNS      -117.8 ps            -413.0 ps
fabric_clk WNS    -93.2 ps             -127.2 ps
hold FF, link     -3.9 ps              -4.8 ps
hold FF, fabric   +5.7 ps              +13.1 ps
================  ===================  ===================

On the write-enable net the 65 pins of each window macro were buffered
into a chain, so the enable reached the last macro pin 413 ps late:

.. code-block:: text

   Startpoint: u_merge_register/store_beat$_SDFF_PN0_
   Endpoint: u_replay_window/g_macro[9].u_window_ram/u_macro
     9   41.1  134.2  124.1  466.7 ^ .../g_macro[9].u_window_ram/place17545/Y (BUFx5_ASAP7_75t_R)
     9   41.3  135.1  123.4  590.1 ^ .../g_macro[9].u_window_ram/place17544/Y (BUFx5_ASAP7_75t_R)
       (six more BUFx5, each driving eight mask pins and the next)
               101.0    5.2 1333.0 ^ .../g_macro[9].u_window_ram/u_macro/wen_in (fakeregfile_64x64)
                              -413.0   slack (VIOLATED)

The crossbar data outputs lost 34 ps against rx_buffer_place_6, because
the narrower east strip kept their registers away from the pins. Aside
from the chains, the link clock's worst paths into the bank selects and
arrivals were these, the partial sums having taken the RWD flags off the
worst path:

==============================  ==========
Startpoint                      WNS (ps)
==============================  ==========
link_width (WIDTH copy)         -82.3
rwd_threes (partial sums)       -76.3
speculative                     -56.9
held_wait                       -53.2
slot_rwd (RWD flags)            -0.9
==============================  ==========

Each of these runs through the same chain of about 20 cells: the owed
count comparison, the placement of held slots, the rank within the queue,
the addition of the queue's next bank and the decode into bank selects and
arrivals. The classifier's paths into the partial sums keep +103.1 ps. The
fabric clock's allocation path from the grant copy is at -28.0 ps.

3. Congestion
=============

A global route with 5 extra iterations ran to its end:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              526337        332671           63.20%             3 /  1 / 930
   M3              686176        454569           66.25%             1 /  5 / 772
   M4              547516        354218           64.70%             4 /  1 / 3015
   M5              579312        302907           52.29%             1 /  5 / 2922
   M6              477160        306739           64.28%             4 /  1 / 2055
   Total          2816501       1751104           62.17%            13 / 13 / 9694

======================  ===================  ===================
Overflow                rx_buffer_place_3    rx_buffer_place_7
======================  ===================  ===================
total, 5 iterations     23,443               9,694
credit row              13,075               5,633
window row              7,890                1,778
band                    2,468                2,283
======================  ===================  ===================

The region figures are sums over the overflowed cells of the congestion
report. Over the credit row the nets named are now chiefly the credit read
data on their way east to the crossbar output registers (22,040 mentions)
and the buffered write data (8,567).

4. Decisions
============

The write masks go back to tie cells, with one tie cell per module in
place of one per pin (SKIP_REPAIR_TIE_FANOUT), so that neither tie nets
nor a buffered enable crowd the channels. The pairs' backs close to 0.5 um,
which widens both strips to 19.8 um with the 4.0 um channels kept. Run
rx_buffer_place_8 places these. The crossbar's remaining link-clock paths
need the bank decode moved out of the crossbar's stage, which no run has
tried.
