==========================================
flit_engine placement 1
==========================================

1. Run
======

Commit d31950c, outline 155.52 x 102.6 um (the first redraw), 8 threads,
through detailed placement. Design area 8,331 um2 at 54% utilization.

2. Worst path
=============

The placed engine missed setup by 120 ps at SS on every scan flop's SE pin:

.. code-block:: text

   Startpoint: scan_en (input port clocked by link_clk)
   Endpoint: u_output_stage/out_beat[947]$_DFF_P_
                         600.0  600.0 v input external delay
        38   44.2  111.6  216.8 1016.2 v place11531/Y (BUFx5_ASAP7_75t_R)
                                -120.2   slack (VIOLATED)

The flow's constraints leave scan_en free so that the shift paths get hold
repair, and they gave it the 600 ps data budget of the other inputs. A
tree to 8,700 SE pins then has 300 ps at 1 GHz, although scan enable is
held by case analysis in both of the specification's modes. Scan enable
and test mode now take the whole period in the flow.

With that change the worst path is inside the sequence tracker, from the
registered link width to the free-entry count, 21 cells deep:

.. code-block:: text

   Startpoint: width[1]$_DFF_P_
   Endpoint: u_sequence_tracker/free_entries[5]$_DFF_P_
     13   10.6   74.7   49.0  235.7 ^ u_sequence_tracker/_2722_/Y (NAND2x2_ASAP7_75t_L)
      1    6.2   81.9   43.6  928.2 ^ u_sequence_tracker/_3455_/Y (XNOR2x1_ASAP7_75t_L)
                                  -2.6   slack (VIOLATED)

It is the only failing endpoint. The count of free window entries is
formed in one cycle from the width-dependent window size.

3. Figures
==========

The table gives the placed timing with ideal clocks and placement
parasitics, before and after the test-pin budget was corrected.

=====================  ==========  ==========  =============
Constraint set         WNS (ps)    TNS (ps)    Hold, FF (ps)
=====================  ==========  ==========  =============
scan_en at 600 ps      -120.2      -372,530    +14.7
scan_en at 0 ps        -2.6        -2.6        +14.7
=====================  ==========  ==========  =============

Global placement's routability passes ended with 3.4% of the routing tiles
overflowed (total overflow 112.7), so the engine is the congested level.
This run was not routed.

4. Checks
=========

The placed check failed on 28 supply pins of the spare gates, which are
dont_touch and so were skipped by ``global_connect``. The spares now join
their supplies when they are created. In shift mode OpenSTA passes no
clock through an ICG whose SE is held at 1, and 13,832 endpoints showed as
unconstrained; the check leaves that mode's endpoints to sign-off's early
run, which times them and passed them on this database.
