==========================================
kamenz_rxp placement 3
==========================================

1. Run
======

The top's flow of commit 27bc213, outline 999.0 x 199.8 um, 3 threads,
through detailed placement, with the partitions' placed abstracts of
placement 2. The top's synthesis, floorplan and placement steps were called
directly, so that the partitions' abstracts were not written again. Each
placed top was routed globally in a separate OpenROAD session with the flow's
routing settings (M2 to M7, layer adjustment 0.25) and
``global_route -allow_congestion -congestion_iterations 20`` (or 8), on 2 to
4 threads.
The top's own timing was read by ``flow/kamenz_rxp/own_timing.tcl`` (setup
at SS and hold at FF, ideal clocks, placement parasitics, paths between the
top's own registers and ports).

2. Cause
========

The global route of placement 2 with 20 congestion iterations was ended by
a termination signal in its 18th iteration, after 78 minutes, and gave no
figures. A route with 8 iterations ended at 6,501 overflow, 4,476 of it in
the bands (section 6). The cause was found from the congestion map, the
grid's shapes and the placed nets.

The map of placement 2 shows the bands striped at the M7 strap pitch
(10.8 um): tiles at the strap columns are overflowed through the whole band
height, and the tiles between them much less. The grid ties every M2 rail to
the M7 strap of its net with a via stack, and every stack has pads on M4
(0.514 x 0.024 um) and M6 (0.522 x 0.032 um) at its rail's height, each of
which takes two tracks. Counted at one strap column of placement 2, the bands
kept 14.0 M4 and 7.1 M6 tracks per um of height out of 20.8 and 15.6. With
M2 and the router's 25% derating, a band offered 32.6 tracks per um, not the
36.5 raw M4 and M6 tracks of the plan.

The demand was higher than planned too. Counting the nets whose pins in a
band lie on both sides of a north-south cut, every 20 um:

.. code-block:: text

   x  520.0  south   891  north  2274      (placement 2, engine 1 to engine 0)
   x  560.0  south  1218  north  2088

Synthesis maps the merge select to an AO22 and an AO221 per bit, each
taking two engines in an order that varies from bit to bit:

.. code-block:: text

   \selected_beat[5]   <- AO221 (engine 1, engine 0, AO22 (engine 3, engine 2))
   \selected_beat[700] <- AO221 (engine 3, engine 1, AO22 (engine 0, engine 2))

so about two nets per bit cross each engine boundary, where the plan counted
one. The north band thus needed 2,274 tracks against 1,954, and the south
band 1,218 against 951.

3. Fix
======

The fixes below are in commit 27bc213. Sections 14.1, 14.2 and 14.6 of the
specification give the derivation.

* Bands of 37.8 um (south) and 68.85 um (north), sized for about 80% use of
  the derated tracks. The 5:1 ratio then sets a die of 999.0 x 199.8 um, and
  the width beyond the partitions is a 92.66 um east margin. The receive
  buffer stands on the south band, 9.45 um below the north edge.
* Each rail keeps one via stack in three along its length, taken in turn
  from rail to rail (``flow/kamenz_rxp/post_pdn.tcl``), which removes 21,394
  of 32,440 stacks. A strap column now keeps 18.5 M4 and 12.8 M6 tracks per
  um, and the band offers 40.2. Both supplies stay connected:

  .. code-block:: text

     [INFO FLW-0781] band grid: 11046 rail stacks kept, 21394 removed
     [INFO PSM-0040] All shapes on net VDD are connected.
     [INFO PSM-0040] All shapes on net VSS are connected.

* A placement density of 0.30 instead of 0.50, because the merge select had
  packed into the rows along the engines' north edges.
* Port buffers moved beside their pins after global placement, because an
  output buffer left beside its register drove the whole wire to the pin
  unrepeated.
* The engines at multiples of 0.432 um (west margin 5.616 um), where the
  placer had moved them by 0.072 um onto the pin tracks and off the sites.

4. Placement
============

Global placement converged at iteration 349 in 171 s. The resizer inserted
11,232 buffers in 4,452 nets for 5,220 slew violations, and detailed
placement moved cells 0.5 um on average and 48.7 um at most. The top's own
cells take about 6,200 um2, 5.9% of the core beside the partitions. The
picture shows the cells of the placed top.

.. image:: images/kamenz_rxp_place_3_placed.png

5. Timing
=========

The table compares the top's own paths before and after, both read by the
same script, except the hold figures of placement 2, which are those of its
record. Placement 2 is read with its own constraints, in which scan_en and
test_mode were timed within one period, so its worst paths start at
scan_en. Without those, its worst paths are the figures of its record.

===================================  ==============  ==============  ===============
Figure                               Placement 2     Placement 3     Target
===================================  ==============  ==============  ===============
link_clk setup WNS (ps)              -2,946.9        -15.6           -50
link_clk setup, without scan_en      -426.3          -15.6
link_clk failing endpoints           5,283           1
fabric_clk setup WNS (ps)            -1,014.2        +107.7          -45
fabric_clk setup, without scan_en    -624.3          +107.7
hold WNS at FF, link / fabric (ps)   +1.6 / +23.4    +1.6 / +16.2
===================================  ==============  ==============  ===============

The fixes that moved these figures:

* Scan chains. The link-clock chains start and end at the west end of the
  bands beside their ports, and the fabric-clock chain and its ports are on
  the east edge beside the fabric reset synchronizer (specification,
  section 16). The six scan outputs that failed before, at -624.3 ps to
  -89.1 ps, meet setup (scan_out[91] at +107.7 ps).
* Test inputs. Both modes hold scan_en and test_mode constant, and the
  flow's constraints now check their setup over ten periods, the shift
  clock's period. Their paths met neither 1 ns nor 909 ps before.
* Port buffers at the pins. The output buffer of tx_credit_count[37] had
  stayed beside its register and drove 450 um of wire at a slew of 1.5 ns:

  .. code-block:: text

     1   82.9  195.1  118.4  234.9 ^ output1429/Y (BUFx4_ASAP7_75t_R)
              1527.8  502.6  737.5 ^ tx_credit_count[37] (out)
                                -167.5   slack (VIOLATED)

The one failing path left is tx_credit_valid[3] at -15.6 ps, within the
milestone target. Its register sits near the receive buffer's credit pins
at x = 550 um, and the wire runs 450 um to link 3's port above engine 3.

6. Global route
===============

The placed top routed globally with 20 congestion iterations in 60 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2928106       1120510           38.27%             0 /  0 /  0
   M3             3753940        873598           23.27%             0 /  1 / 163
   M4             2910548       1240699           42.63%             1 /  0 /  7
   M5             2814704        423949           15.06%             0 /  0 /  0
   M6             1973004        579497           29.37%             1 /  0 /  8
   M7             1760812         80379            4.56%             0 /  0 /  0
   Total         16141114       4318632           26.76%             2 /  1 / 178
   [INFO GRT-0018] Total wirelength: 2607194 um

The table compares it with routes of placement 2, of which only those with
one pass and with 8 iterations ended. Placement 3 was also routed with 8
iterations, so the two middle columns compare the floorplans alone. Regions
count the overflowed tiles of each route's congestion report, with the
overflow in parentheses.

==================  ==================  =================  =================  ==================
Figure              Placement 2,        Placement 2,       Placement 3,       Placement 3,
                    one pass            8 iterations       8 iterations       20 iterations
==================  ==================  =================  =================  ==================
M2 / M3 overflow    222,684 / 40,480    1,654 / 1,702      7 / 543            0 / 163
M4 / M5 overflow    189,126 / 10,289    1,564 / 589        35 / 570           7 / 0
M6 / M7 overflow    117,088 / 1,280     775 / 217          20 / 10            8 / 0
Total overflow      580,947             6,501              1,185              178
South band          1,105 (2,794)       1,915 (2,550)      none               none
North band          3,375 (40,005)      1,357 (1,926)      102 (143)          none
Over the engines    (65,519)            1,548 (1,718)      982 (989)          163 (163)
Wirelength (um)     2,361,605           2,752,909          2,638,762          2,607,194
==================  ==================  =================  =================  ==================

All 163 tiles of the report belong to one net (net3481), a repeater stage of
the link reset's fanout that runs from a buffer at the south band's top edge
over engine 1 at x = 446.9 um to its load in the north band. The router
assigned it to M3, which the engine blocks, rather than to M7. The report
places none of the 15 overflows on M4 and M6, which come from the
router's layer assignment, so they are not shown to lie outside the bands.
An earlier placement of the same floorplan, before the port buffers moved
and the engines were put on the site grid, routed to 337 (M3 164, M4 3,
M5 163, M6 6, M7 1), with two such reset nets over engines 1 and 0 and three
tiles in the north band.

The picture is the congestion map of a second twenty-iteration route of
the same database, which ended at the same 178 overflow. It shows each
tile's use, so the bands read orange where their use is high and not
overflowed. A one-pass route of this database ended at 503,462 overflow.

.. image:: images/kamenz_rxp_place_3_congestion.png

7. Checks
=========

The floorplan and scan check passes, and fails on the merged-chain case of
the flow's test cases:

.. code-block:: text

   scan: link_clk, 11 chains of 592 to 593 flops
   scan: fabric_clk, 1 chains of 2 to 2 flops
   check_floorplan: kamenz_rxp in 3_place.odb meets its floorplan and scan targets

   FAIL: chain from scan_in[89] ends on scan_out[90]
   FAIL: chain 90 forks or breaks after scan_in
   FAIL: 10 chains on link_clk, planned 11
   FAIL: chains on link_clk are unbalanced: 593 593 593 592 592 592 592 592 592 1184

The placed check passes in shift mode and fails in the flow's and the
functional mode on six unconstrained endpoints, the crossbar outputs
xbar_slot_link[0], [1], [2], [3], [5] and [7], which the receive buffer's
placed view drives from no register:

.. code-block:: text

   FAIL: constraints/kamenz_rxp.func.sdc: Warning: There are 6 unconstrained endpoints.

Sign-off's early run on this database fails two checks. The six crossbar
outputs above are unconstrained in both modes, and the two exceptions of the
configuration bound, which this commit does not change, are reported as
matching no path, although a session of the flow's own timer on the same
database applies that bound to the paths through u_rx_buffer/cfg_width[1]:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 88 s
         fail paths: 2 of 8 exceptions match no path in any mode: set_max_delay
         at constraints/kamenz_rxp.sdc:143, set_false_path at constraints/kamenz_rxp.sdc:144
   FAIL  constrained  17 of 19 items passed, 88 s
   PASS  sdc          21 of 21 items passed, 93 s

8. Not done
===========

The twenty-iteration route of placement 2 gave no figures (section 2). The
15 overflows on M4 and M6 were not located, and the reset net over engine 1
was not moved to M7. The rails' IR drop with one stack in three was not
analysed, and the grid was judged only for connectivity. The flat timing of
the receive buffer's crossings under the top's clock-pair bounds was not
run, because no flat netlist exists yet. No shift simulation was run through
the new chains.
