==========================================
kamenz_rxp routing 8
==========================================

1. Run
======

The top from synthesis with the flow of commit 831ad51 and the hooks
named below, in a worktree of that commit, on 4 threads, beside the
engine's and the receive buffer's rebuilds (flit_engine_route_6 and
rx_buffer_route_11). The ORFS stages were called by hand with the
arguments of ``flow/flow.mk``, because the top's make target would build
the partitions again in its own folder, and the global route ran with
``SKIP_INCREMENTAL_REPAIR=1`` as in kamenz_rxp_route_7. This is the first
run of the top in which the placement hook of 99479b3 and the clock-tree
hook of 4223d4b ran in the flow.

The partitions were read by views that ORFS's ``generate_abstract`` wrote
from the clock-tree databases (``4_cts``) of flit_engine_route_6 and
rx_buffer_route_11, with placement parasitics and propagated clocks, one
corner a session. Their clock-pin insertion delays (the engine's link_clk
290 to 384 ps at SS) are therefore estimates; no routed view of either
partition existed when the top was placed.

Floorplan and placement took about 5 minutes, the clock tree 4 minutes
and the global route 14 minutes (9.7 minutes of routing).

2. Changes during the run
=========================

- The first clock-tree stage stopped in the scan restitch
  (``ODB-0372: Attempt to disconnect iterm row_crossing_6_far/A of
  dont_touch net row_crossing_6``): on this placement a scan hop from
  ``u_link_outputs`` to one SI pin crossed the engine row and had been
  given a pair of mouth buffers, whose middle net is dont_touch. Commit
  68c612c leaves scan inputs off the row crossings, since the restitch
  rebuilds every hop after the tree. Placement was run again; it made the
  six crossings of kamenz_rxp_route_7 and no seventh.
- With the synchronizer clocked earlier (4223d4b: tapped at
  ``clknet_0_link_clk_north_regs``, 741.1 ps at SS instead of 878.9 ps),
  the hold repair after the tree put delay cells on the reset's trunk,
  which every far load shares. The change to the clock-tree hook keeps the
  synchronized reset's buffer tree whole through the repairs (section 3).

3. Results
==========

Global route, zero overflow in every case:

.. code-block:: text

   Total         16133913       3457235           21.43%             0 /  0 /  0

============================  ==================  ==================  ==================
Figure (global route, SS/FF)  trunk free          stage2's two nets   whole reset tree
                                                  kept whole          kept whole
============================  ==================  ==================  ==================
Setup WNS, SS                 -276.1 ps           -181.0 ps           -105.4 ps
Setup TNS, SS                 -3,236.8 ps         -1,149.7 ps         -3,012.4 ps
Hold WNS, FF                  -73.0 ps            -22.4 ps            -58.9 ps
Hold buffers after the tree   7,981               7,993               8,049
============================  ==================  ==================  ==================

In the first case three delay cells (HB4 128.6 ps, HB4 128.8 ps and a
BUFx2 of 84.6 ps at SS) stood between stage2 and the reset's tree, and the
worst path, from ``u_link_reset_sync/stage2`` to link 3's output register
``tx_ack_valid[3]``, missed by 276.1 ps. With stage2's output net and the
synchronized reset net kept whole, the repair put two cells (88.7 and
99.2 ps) one buffer further on, still ahead of the west branch, and the
same kind of path (``tx_rx_credit_valid[3]``) missed by 181.0 ps.

With the whole reset tree kept whole (commit b571d97, 34 nets), the
reset paths no longer lead the report. The route's worst setup path is in
the return merge chain, from engine 2's owner copy of slice 15 to the hold
register (``u_return_merge/g_hold[15].u_hold/chain_out[2]``, -105.4 ps),
and its worst hold path is inside the gather stage of link 0 (-58.9 ps at
FF, ``g_quarter[0].quarter_q[206]`` to ``g_quarter[1].quarter_q[217]``).
These figures come from the flow's report, which sets the receive buffer
aside (its view has no repaired timing).

A session of its own read the same database with placement parasitics
and every partition path timed (the probe is not part of the flow). Of
the top's own endpoints and the partitions' input pins, 49 miss setup at
SS, all but two at the receive buffer's pins:

.. code-block:: text

   count  worst (ps)  from -> to
      16    -133.4    ahb_hwdata[*] -> u_rx_buffer/ahb_hwdata[*]
       1    -122.4    ahb_hready -> u_rx_buffer/ahb_hready
       4    -114.8    u_link_outputs -> u_rx_buffer/status_event[*]
      10    -113.7    ahb_haddr[*] -> u_rx_buffer/ahb_haddr[*]
      16    (6 more groups of AHB-Lite and crossbar credit inputs of the receive buffer)
       1     -35.7    u_link_outputs -> tx_credit_valid[*]
       1     -13.3    u_link_reset_sync -> u_engineN/link_rst_n

Another 2,118 endpoints of the top miss by up to 735.9 ps from the receive
buffer's outputs; they depend on that view's clock-to-output delays, which
come from its tree before any repair and will change with its routed
view.

``signoff run signoff/kamenz_rxp.toml --early`` on the first placement of
this run (signoff 1.6d) again found that the two bounds at
``constraints/kamenz_rxp.sdc`` lines 182-183 match no path in any mode
(the tool row ``kamenz_rxp:exceptions:paths``); its placement, constrained
and sdc checks passed.

The placement of this run (cells grey, the partitions' outlines; engines 3
to 0 from west to east, the receive buffer at the east end):

.. image:: images/kamenz_rxp_route_8_placed.png

4. Next
=======

The top is not routed in detail in this run: its detailed router took
24.2 GB in kamenz_rxp_route_6, and the partitions' detailed routes (up to
32.8 GB for the engine in flit_engine_route_6) ran on the same machine.
The next run places the top again on the partitions' routed views, which
give the tree the routed insertion delays and the receive buffer's
outputs their repaired timing.
