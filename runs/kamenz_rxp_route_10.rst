==========================================
kamenz_rxp routing 10
==========================================

1. Run
======

The top's flow stages by hand (``make -f $FLOW_HOME/Makefile
DESIGN_CONFIG=flow/kamenz_rxp/config.mk ... floorplan``, then ``place``,
``cts`` and ``grt``, 8 threads, ``BUFFER_ASIDE=0`` on the command line),
first with the flow of commit 80bdb82, then of 717305d, ee64ba3 and
9dba079 from the clock tree on. The partitions were read by their views:

- ``flit_engine``: the routed views of flit_engine_route_6 after its ECO.
- ``rx_buffer``: views written from the clock-tree database of
  rx_buffer_route_13 (248.4 um wide), one corner a session
  (``make do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=...``).

It was the first top run in which the repairs after the tree timed the
receive buffer's arcs (``BUFFER_ASIDE=0``, commit 77c773d), since with
them set aside the configuration bound from the receive buffer to engine 3
had read -893.2 ps in kamenz_rxp_route_9 and was never repaired. It was
also the first with the band rails' new via-stack rule (one stack in two,
and each rail's first and last stack, ``flow/kamenz_rxp/post_pdn.tcl``).
The run ended, unfinished, when its machine was shut down during the
repair after the global route; its databases were lost with it.

2. Floorplan and supply grid
============================

With the receive buffer 248.4 um wide the east margin is 36.504 um
(specification section 14.1). The floorplan hook kept 15,929 via stacks of
the band rails and removed 13,666.

The drop was estimated with an own script (``analyze_power_grid`` with the
bump sites as sources, an activity of 0.2, placement without routing; not
sign-off's analysis) on the clock-tree databases of two runs:

======================================  ==================  ===================
Figure                                  kamenz_rxp_route_9  kamenz_rxp_route_10
======================================  ==================  ===================
Worst VDD drop, own estimate            138 mV              27.8 mV
Pins over 15.75 mV (2.5% of the         8,263               1,582
0.63 V supply at SS)
======================================  ==================  ===================

In kamenz_rxp_route_9, sign-off read 150.9 mV at the north band rail at
y 190.35 um, whose last via stack stood at x 677.4 um and whose end lay at
711.4 um. In this run the worst drop lies mid-span between the stacks at
x 677 and 701 um, at the leaf buffers of the gated merge clock (x 690 um).
The estimate improved fivefold and still misses; keeping every stack, or
spreading the merge clock's leaf buffers, are the next steps, not taken.

3. Repair after the tree with the receive buffer timed
======================================================

With the flow of 80bdb82, setup repair after the tree stopped:

.. code-block:: text

   [ERROR ODB-0373] connect to a dont_touch net u_return_merge/net5425

after 110 iterations. The net belongs to the reset tree from the link reset
synchronizer, which the hook keeps whole (``dont_touch``) through the
repairs since kamenz_rxp_route_8, where hold delay cells on it had cost
setup at the engines' reset pins. The net feeds the merge stages' AND
gates and the buffer ``wire5425``. Two settings were tried in turn, each
in a run from the tree:

- ``SKIP_GATE_CLONING = 1`` (717305d): the same stop.
- ``SKIP_BUFFER_REMOVAL = 1`` as well (ee64ba3): the same stop.

Neither helped, and both were reverted. The hook now runs setup repair
with the trunk free and hold repair with it kept whole (9dba079,
``[INFO FLW-0840]``): setup buffers on the trunk are wanted, and only hold
delay cells on it were not. With that the tree stage ended.

======================================  ========================================
Step                                    Result
======================================  ========================================
Tree report, before the hook            setup -893.9 ps
Setup repair after the tree (SS)        ends at -571.6 ps, 2,167 endpoints;
                                        every worst path under the
                                        configuration bound
                                        (``constraints/kamenz_rxp.sdc``, the
                                        1,000 ps fabric-to-link bound through
                                        ``u_rx_buffer/cfg_*``)
Hold repair (FF)                        6,730 hold buffers; -53.6 ps left at
                                        ``u_rx_buffer/xbar_credit_count[34]``
Partition clock pins against the top's  engines -8.7, -34.8, -18.7, -10.8 ps;
mean arrival (SS)                       receive buffer link -26.1 ps, fabric
                                        -50.3 ps
Global route, first pass                0 overflow, 2,012,305 um
======================================  ========================================

The configuration bound stays the top's worst family: the fields are
static while the link is held in reset, but a longer bound would need a
proof or a testbench assertion, and it was not changed.

4. Not done
===========

The repair after the global route, the detailed route, views and sign-off.
The top was run again from its floorplan in kamenz_rxp_route_11 on the
partitions' new clock-tree views.
