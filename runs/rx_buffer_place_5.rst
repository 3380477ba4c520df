==========================================
rx_buffer placement 5
==========================================

1. Run
======

Commit 74b3503, the first commit that holds both the timing changes of
rx_buffer_place_4 and the fix of review finding AR-8 (ce93b08), through
detailed placement and the placed timing report, 4 threads, in a working
tree checked out at that commit. Synthesis gave 67,044 cells, of which
5,381 are buffers, and 11,148 flops. Detailed placement reports a design
area of 18,327 um2 (64% by the placer, with the macros).

2. Timing
=========

Placed timing has ideal clocks and placement parasitics, with setup at SS
and hold at FF.

================  ===================  ===================
Group             rx_buffer_place_4    rx_buffer_place_5
================  ===================  ===================
link_clk WNS      -2.1 ps              -128.2 ps
link_clk TNS      --                   -26,809 ps
fabric_clk WNS    -78.4 ps             -136.0 ps
fabric_clk TNS    -2,454 ps            -11,434 ps
hold FF, link     -0.3 ps              +1.7 ps
hold FF, fabric   --                   +11.8 ps
================  ===================  ===================

The link clock's worst paths are new. They run from the merge register's
bypass flag through the repack crossbar's rank logic, which now takes the
owed data count of AR-8, into the bank selects:

.. code-block:: text

   Startpoint: u_merge_register/bypass_second$_SDFF_PN0_
   Endpoint: u_repack_crossbar/bank_select[13]$_SDFF_PN0_
                               -128.2   slack (VIOLATED)

The fabric clock's worst paths start, as in rx_buffer_place_4, at one queue
pointer's registered grant and end at the crossbar credit counters, the
registered grant and the bank read rows, now 58 ps worse with 3,300 more
cells in the same core:

.. code-block:: text

   Startpoint: u_credit_read_side/g_queue[0].u_pointer/read_sent$_SDFF_PN0_
   Endpoint: u_credit_read_side/u_crossbar_credits/sent[13]$_SDFF_PN0_
                               -136.0   slack (VIOLATED)

3. Not done
===========

The owed count's path into the rank logic needs a register stage or a
precomputed rank for each owed count, and the grant's fan-out needs sizing
or further copies. Neither was tried. No global route, picture or early
sign-off run was made on this database.
