==========================================
rx_buffer routing 3
==========================================

1. Run
======

The placed database of rx_buffer_route_1 through the clock tree, 4 threads,
with the tree built without -repair_clock_nets and one buffer for each pair
of macros and clock, tapped one stage above the nearest leaf. Global
routing was started on the result and stopped during pin access, once the
macro clocks below were read.

2. Clock tree
=============

The tree drives 8,010 link-clock and 2,774 fabric-clock flops. The skew
script on the tree's database (placement parasitics) gave the figures
below.

============  ======  ==========  ==========  ==========  ==========
Clock         Corner  Min (ps)    Mean (ps)   Max (ps)    Skew (ps)
============  ======  ==========  ==========  ==========  ==========
link_clk      slow    346.5       376.3       436.0       89.5
link_clk      fast    212.4       236.1       292.1       79.7
fabric_clk    slow    368.2       385.6       492.7       124.5
fabric_clk    fast    244.2       260.2       351.3       107.2
============  ======  ==========  ==========  ==========  ==========

Repair after the tree ended at -12.6 ps of setup on five repack endpoints
and met hold with its 8 ps margin, at the cost of 2,725 delay cells:

.. code-block:: text

       final |       3 |     213 |       24 |      7 |    34 |    +0.0% |  -12.587 |   -42643.1 |      -27.6 |      5 | u_repack_crossbar/bank_arrival\[20\]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 2135 endpoints with hold violations.
       final |       3 |    2725 |            0 |    +1.5% |   8.016 |   0.000 | u_merge_register/beat_data[50]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 2725 hold buffers.

Of the delay cells, 811 stand in the merge register, 893 in the credit
write banks and 450 in the slot classifier, on the write data of the
window and credit macros. A macro was clocked after the registers rather
than before them. A pair's buffer stands in the band at the mouth of the
pin channel and drives two pins of 25 fF each, 27 to 33 um up the channel:

.. code-block:: text

     7   26.6   12.4   24.5  180.6 ^ clkbuf_3_5_0_link_clk_regs/Y (BUFx12_ASAP7_75t_L)
     2   55.4   12.8   53.6  234.2 ^ macro_clkbuf_link_clk_4/Y (BUFx12_ASAP7_75t_L)
               169.8   67.4  301.5 ^ g_bank[4].u_credit_write_bank/u_credit_ram/u_macro_low/wclk (fakeregfile_128x64)

These FF figures come from a session with the platform's clock wire
estimate (51 ohm/um), against a mean register arrival of 236 ps. The flow
plans clock wires at M5's 19 ohm/um, which shortens that wire, but the
macros still came later than the registers, and the hold repair shows it.
The slew at the pin (170 ps) is also far above the 60 ps that sign-off
allows at clock pins.

3. Fix
======

Each macro clock pin gets a buffer of its own, which halves the load on
the channel wire, and its tap is chosen by arrival. The hook follows the
nearest leaf's path up the tree and taps the stage whose slow-corner
arrival, with 67 ps for the buffer and channel wire, comes nearest 30 ps
before the registers' mean. On the tree of this run, in a scratch session
with the flow's clock wire model, the 64 pins were tapped from 9 tree nets
and clocked as follows:

.. code-block:: text

   [INFO FLW-0772] macro clocks: 64 macro clock pins on buffers of their own, tapped from 9 tree nets
   [INFO FLW-0773] macro clocks: slow, macros clocked -17.4 to 62.1 ps before the registers' mean
   [INFO FLW-0773] macro clocks: fast, macros clocked -31.7 to 31.9 ps before the registers' mean

One correction pass that moved each tap by a stage from the measured
arrival widened this spread to -48.2 to 90.6 ps at SS and was dropped.
Run rx_buffer_route_4 follows.

4. Not done
===========

The global route of this database was stopped in pin access, so it gives
no overflow or timing.
