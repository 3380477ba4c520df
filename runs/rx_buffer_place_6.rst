==========================================
rx_buffer placement 6
==========================================

1. Run
======

RTL of commit d87e975, with a floorplan that was changed in the working
tree and never committed in this form, through detailed placement, 4
threads. Synthesis gave 66,120 cells, of which 5,459 are buffers, and
10,860 flops, with 8,696 um2 of standard cells. Against 74b3503 (run
rx_buffer_place_5) that is 924 cells and 47 um2 fewer.

The floorplan differed from that of rx_buffer_place_5 in two points. The
credit macros stood in reverse bank order, bank 0 at the east end, and a
placement blockage covered the west strip beside the window row. Detailed
placement then failed its own check, because the right endcaps of the 112
strip rows lay inside the blockage:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (112).
    PHY_EDGE_ROW_540_1_Right_673
   [ERROR DPL-0033] detailed placement checks failed.

Every other cell was legal, so the failed database was timed and routed
globally as it stood. No placed check, picture or early sign-off run was
made on it.

2. Timing
=========

Placed timing has ideal clocks and placement parasitics, with setup at SS
and hold at FF.

================  ===================  ===================
Group             rx_buffer_place_5    rx_buffer_place_6
================  ===================  ===================
link_clk WNS      -128.2 ps            -117.8 ps
link_clk TNS      -26,809 ps           -17,855 ps
fabric_clk WNS    -136.0 ps            -93.2 ps
fabric_clk TNS    -11,434 ps           -229 ps
hold FF, link     +1.7 ps              -3.9 ps
hold FF, fabric   +11.8 ps             +5.7 ps
================  ===================  ===================

The grant copy of each queue pointer took the allocation path from -136.0
to -26.4 ps. The fabric clock's worst path is now a crossbar data output,
because bank 6 stood at the west end while its lane leaves the east edge
80 um up. The output register stood half way, and its SDFHx1 drove the
long wire alone:

.. code-block:: text

   Startpoint: u_credit_read_side/xbar_slot_data[831]$_DFF_P_
   Endpoint: xbar_slot_data[831] (output port clocked by fabric_clk)
     2   22.8  293.1  166.8  166.8 ^ .../xbar_slot_data[831]$_DFF_P_/QN
                                -93.2   slack (VIOLATED)

On the link clock the RWD flags took the bypass cancel and the slot classes
off the worst path, but the count of the flags remained on it. Worst slack
by startpoint, into the bank selects, arrivals and bank counters:

==============================  ==========
Startpoint                      WNS (ps)
==============================  ==========
slot_rwd (RWD flags)            -117.8
u_merge_register/bypass_second  -30.6
held_wait                       -26.5
speculative                     -26.2
slot_link                       -17.4
slot_class                      +10.3
first_taken                     +23.4
first_owed                      +39.5
==============================  ==========

The classifier's own paths into the flags kept +132.5 ps, so part of the
count can move there.

3. Congestion
=============

A global route limited to 5 extra iterations stopped in its first one with
an internal error:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (18, 69) usage=65535 limit=2600

A route with no extra iterations was therefore compared with the same
route of the rx_buffer_place_3 database. It is the router's first pattern
route, so the totals are far above those after iterations, and only the
comparison counts.

======================  ===================  ===================
Region                  rx_buffer_place_3    rx_buffer_place_6
======================  ===================  ===================
credit row              24,732               20,245
window row              17,094               18,330
band                    7,727                11,772
total                   56,980               58,511
wirelength              1,133,459 um         1,127,259 um
======================  ===================  ===================

The region sums count the overflowed cells of the congestion report and do
not add up to the router's total. The banks' own slot registers did not
shorten the wiring, and the reverse bank order moved read data from the
credit row into the band. Named by their drivers, the nets over the macro
rows of rx_buffer_place_6 are listed below, where a mention is one
overflowed cell of the report that names a net of the kind.

======================  ==============================  ================
Region                  Nets                            Mentions
======================  ==============================  ================
credit row              credit read data                38,171
credit row              credit write data, buffered     26,718
credit row              write-mask tie nets             13,189
window row              write-mask tie nets             19,958
window row              window read data                6,737
window row              beat, buffered, into the        7,952
                        classifier and window macros
======================  ==============================  ================

Every write-mask pin has a TIEHI cell of its own (2,048 in all). The cells
stand in the band beside the macro rows' keep-outs, and each net enters a
pin channel, where it competes with the data for the few tracks that reach
the pins.

4. Decisions
============

The reverse bank order was dropped, for its output paths. The west-strip
blockage was kept and now stops short of the rows' endcaps. The write masks
move onto the write-enable nets, the pin channels widen from 3.0 to 4.0 um
at the cost of the pairs' back gaps, and the classifier registers partial
sums of the RWD flags. Run rx_buffer_place_7 places these.
