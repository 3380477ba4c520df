==========================================
rx_buffer routing 1
==========================================

1. Run
======

Commit 1aa3c44 (main, whose receive buffer flow is that of e11313f), from
synthesis through the clock tree, 4 threads, in a fresh build folder. The
placement reproduced rx_buffer_place_10: synthesis gave 66,268 cells, the
resizer's setup repair ended as there, and ``make timing-rx_buffer`` read
the same slacks.

================  ===================  ===================
Group             rx_buffer_place_10   This run
================  ===================  ===================
link_clk WNS      +0.1 ps              +0.1 ps
link_clk TNS      0                    0
fabric_clk WNS    -4.4 ps              -4.4 ps
fabric_clk TNS    -8 ps                -7.8 ps
hold FF, link     -3.5 ps              -3.5 ps
hold FF, fabric   +15.1 ps             +15.1 ps
================  ===================  ===================

The placed checks passed in all three modes, and the floorplan check
passed with a utilization of 0.554, 12 link-clock chains of 667 to 668
flops and 4 fabric-clock chains of 693 to 694.

2. Clock tree
=============

The tree builder put the 64 macro clock pins and the 21 clock gates of the
link clock on a tree of their own, apart from the registers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "link_clk" for macros has 69 sinks.
   [INFO CTS-0011]  Clock net "link_clk_regs" for registers has 4394 sinks.
   [INFO CTS-0011]  Clock net "fabric_clk" for macros has 16 sinks.
   [INFO CTS-0011]  Clock net "fabric_clk_regs" for registers has 2774 sinks.

The clock pins of a register file lie at the end of its pin edge away from
the read and write data, so after the rows were turned they face the core
edge, 27 to 33 um from the band. The builder set the buffers of the macro
tree beside those pins, in the 1 um keep-out between the rows and the core
edge (y = 1.91 um and y = 150.35 um), where no row stands, and the
legalization inside the clock-tree step could not move them 35 um into the
band:

.. code-block:: text

   [INFO DPL-0035]  clkbuf_0_fabric_clk
   [INFO DPL-0035]  clkbuf_leaf_7_link_clk
   [INFO DPL-0035]  g_bank\[3\].u_credit_write_bank/u_credit_ram/delaybuf_25_link_clk
   [INFO DPL-0035]  u_replay_window/g_macro\[12\].u_window_ram/delaybuf_2_link_clk
   [ERROR DPL-0036] Detailed placement failed.
   Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

Seventeen buffers failed. The clock-tree step calls the legalizer without
the level's wider displacement, so that setting could not help.

3. Fix
======

The macro clock pins are taken off the clock nets before the tree is built
and given buffers of their own on the register tree afterwards, as the
specification's section 14.5 plans (hooks flow/rx_buffer/clock_tree.tcl and
flow/rx_buffer/post_cts.tcl). Runs rx_buffer_route_2 to rx_buffer_route_4
follow.

4. Not done
===========

No clock tree, timing after the tree or global route came from this run.
