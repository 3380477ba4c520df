==========================================
rx_buffer routing 11
==========================================

1. Run
======

``make signoff-rx_buffer FLOW_CORES=8`` with the flow of commit 831ad51
(its feed points of commit 168f677 copied in before sign-off), in a
worktree of that commit with an empty build folder, beside the engine's
and the top's flows. The level was built from synthesis with the grid of
commit 1e9eca1 (six extra M6 strap pairs over the window row, run
partition_grid_1) and the global-route stage of 6630739 (repair on the
first route's parasitics, then a second full route). Its detailed route
was held stopped while the engine's ECO routed, since the two routers
together would have needed more than the machine's 47 GB.

2. Results to the global route
==============================

- Synthesis to the clock tree took 24 minutes. Placed setup -0.3 ps (SS,
  ideal clocks). The tree stage inserted 12 delay buffers and 105 hold
  buffers; after it the flow's report read -338.1 ps setup, in the port
  paths of ``scan_en`` and of the ``merge_beat`` and ``scan_out`` ports,
  with propagated clocks.
- First global route: zero overflow in 1,494 s after 238 s of pin access.
- Repair on its parasitics: 461 buffers for 275 slew violations
  (144 s), then setup from 1,710 endpoints to -49.7 ps at 53 endpoints
  (``u_repack_crossbar/bank_arrival[4]``), 63 buffers, 582 cells resized
  (482 by threshold voltage) and 13 cloned, and 27 hold buffers, with
  -142.5 ps of hold left at a scan input of the write-count synchronizer
  (715 s). Legalization placed every cell.
- Second global route: zero overflow, 37.5 minutes; repair and second
  route took 52 minutes.

On the second route's parasitics the flow's report reads:

.. code-block:: text

   tns max -97131.73
   wns max -246.68
   max slew violations: 1144, worst 1173.6 ps against 320 ps
   fabric_clk period_min = 1022.57, link_clk period_min = 1246.68

The worst setup path (-246.7 ps, ``link_rwd_rows[6]`` to
``g_bank[0].u_credit_write_bank/row_pointer[7]``) crosses a placement
buffer's net to the four banks' pointers with 1,173.6 ps of slew at its
loads; the worst hold path (-178.4 ps at a scan input of the write-count
synchronizer) has a capture clock behind ``clknet_5_24_0_fabric_clk``,
whose wire reads 222 ps of delay and 665.6 ps of slew. The same database
with placement parasitics reads -44.1 ps setup, -66.2 ps hold and 2 slew
violations, and the clock net's global route is 222 guide boxes long
across 133 by 55 um, mostly on M4 and M5. The second route's wires are
thus much longer or more resistive than the placement estimate and the
first route on which the repair ran; their cause was not found in this
run.

3. Detailed route
=================

The detailed route started at 18:38 after pin access and was held
stopped until the engine's ECO had routed (resumed at 19:54). Its
iterations on 8 threads, at up to 30 GB:

============  ===========  ==========
Iteration     Violations   Minutes
============  ===========  ==========
0             121,022      about 40
1             76,177       about 50
2             74,642 at    stopped after
              60%          about 19
============  ===========  ==========

The engine's detailed route began at 20,742 violations and reached none
in eight iterations; at this rate the receive buffer's would not end
within the session, and it was stopped in its third iteration to free
the machine for the engine's sign-off run. The violations were not
read by layer or place, since the router writes its report only at the
end. The level has no routed database, views, GDS or sign-off run.

4. Next
=======

The routes of the second global route are far longer than their
estimate in places, and the detailed router meets six times the engine's
violations: the next run reads the second route's guides of the worst
nets and the congestion map over the macro rows before routing again in
detail, and judges the change at global route.
