==========================================
Flat timing on the routed levels 1
==========================================

1. Run
======

``make flat-timing FLAT_STAGE=6_final`` with ``flow/scripts/flat_timing.tcl``
of commit 8bf7745, in the top's worktree of kamenz_rxp_route_9, with each
level's final netlist and SPEF of its own flow's extraction:

- ``kamenz_rxp``: kamenz_rxp_route_9 (f2e523a), after the net renaming
  described in that record;
- ``flit_engine``: flit_engine_route_6 after its ECO (831ad51), linked four
  times (``u_engine0`` to ``u_engine3``), its SPEF read per instance;
- ``rx_buffer``: rx_buffer_route_12 (f2e523a).

Four sessions (func and shift, setup at SS and hold at FF), propagated
clocks. The first start stopped in the annotation step:

.. code-block:: text

   ERROR: flat timing: 1 timed drivers lack parasitics, first
   u_rx_buffer/u_credit_read_side\/_2657_/L (partial)

That driver is a tie cell inside the receive buffer whose one net reaches
several output ports (the constant ``xbar_slot_link`` bits); the top's SPEF
holds each port's own net, so the loads beyond the pins count as left out.
A tie cell's output is a constant through which no path is timed, and
commit 8bf7745 accepts it as it accepts an output without loads; every
other driver still needs its parasitics. Two later starts were stopped by
a memory guard while the top's sign-off run grew beside them; the run
below ran beside the top's ``--only lvs`` run and CI.

2. Results
==========

=======  ======  =========  =================  ===============  ==========
Mode     Check   Corner     Worst slack (ps)   Total (ps)       Failing
=======  ======  =========  =================  ===============  ==========
func     setup   SS         -536.8             link -110,051.3  link 1,582
                                               fabric -4,183.5  fabric 84
func     hold    FF         -104.0             link -17,266.6   link 1,065
                                               fabric -512.4    fabric 8
shift    setup   SS         -536.8             (same worst) 
shift    hold    FF         -104.0             (same worst) 
=======  ======  =========  =================  ===============  ==========

The worst setup path is the configuration bound from the receive buffer's
``cfg_width[0]`` register to engine 3's merge slice owner (-536.8 ps), a
fabric-to-link crossing under the 1,000 ps bound: 1,941 of that
crossing's 2,385 endpoints miss (-244,474.2 ps in all); link to fabric
meets at +600.8 ps. The worst hold path (-104.0 ps) is the receive
buffer's own queue-pointer path of its sign-off run.

Partition pins, worst slack (ps):

===========  ===============  ===============  ==============  ==============
Instance     Input, setup     Output, setup    Input, hold     Output, hold
===========  ===============  ===============  ==============  ==============
u_engine0    +341.5           +10.4            +0.8            +50.6
u_engine1    +174.8           +64.9            -9.5            +71.0
u_engine2    -104.4           +43.3            +15.3           +61.3
u_engine3    -232.3           -8.2             +2.8            +74.7
u_rx_buffer  -126.3           -536.8           -73.2           +3.6
===========  ===============  ===============  ==============  ==============

The engines' input misses are the ``replay_threshold`` fields from the
receive buffer's ``cfg_replay_threshold`` registers, static by
specification section 12.3 and under the same bound; engine 3's output
miss is a merge hold register (``chain_out``); the receive buffer's input
misses are the status events (setup) and the merge beats (hold).

3. Reading
==========

Every level was routed with misses of its own (the receive buffer at
-385.4 ps with an unconverged route, the top at one detailed iteration),
so these figures judge a first pass and no fix was made from them. What
they add over the levels' own runs: the configuration fields that fan out
from the receive buffer at the east end to all four engines and the merge
chain miss their 1,000 ps bound by up to 536.8 ps, and hold at the
receive buffer's merge inputs misses by 73.2 ps, which the top's hold
repair did not see because it set the receive buffer's arcs aside.
