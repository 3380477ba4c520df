==========================================
kamenz_rxp routing 2
==========================================

1. Run
======

The top's flow of commit 0b11047, 3 threads, from the clock-tree database
of kamenz_rxp_route_1 through global routing and into detailed routing,
in a worktree of that commit on a machine that was running other flows. Global routing
was run with SKIP_INCREMENTAL_REPAIR=1 on the command line, because its
repair had not converged in routing 1, so that the route's own timing
report shows what the repair had faced. The ORFS steps were called by
their ``do-`` targets (``do-route``) with the arguments of
``flow/flow.mk`` and ENGINE_VIEWS set.

The partition views are those of routing 1: the engine's routed views
written in this build from the database of flit_engine_eco_1, and the
receive buffer's placed abstract of rx_buffer_place_10. Once the engine's
routed LEF and Liberty had been copied into the engine's results folder
of this build, where the sign-off configuration reads them, the ORFS
``grt`` target saw them as newer than the top's synthesis database and
began to redo the floorplan. It was stopped within a minute. It had
written 1_synth.odb again, and no later result. The ``do-`` targets
do not check those dates.

2. Global route
===============

The route is the same as in routing 1 (zero overflow, 2,066,101 um), and
took 8 minutes for pin access and 20 for the route. The antenna check
found no violation:

.. code-block:: text

   Total         16140093       3431051           21.26%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2066101 um
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The flow's report on the global-route parasitics, with the receive buffer
set aside, gives:

.. code-block:: text

   wns max -877.68
   tns max -264463.31
   max slew violation count 855
   max cap violation count 2
   setup violation count 1155
   hold violation count 1257

3. Cause
========

Most of the loss is in the clock tree's own wires. Each fourth-level
buffer of the register tree drives about ten leaf buffers over 89 to
97 fF, and with routed layers the wire to the far leaves takes 295 ps
and arrives at a slew near 900 ps, at SS and at FF alike. The worst setup
path launches from such a leaf and captures from a near one:

.. code-block:: text

    10   96.64   37.34   40.58  795.49 ^ clkbuf_4_12_0_link_clk_regs/Y (BUFx12_ASAP7_75t_L)
                881.89  294.74 1090.22 ^ clkbuf_leaf_25_link_clk_regs/A (BUFx12_ASAP7_75t_L)
                 94.54   24.84 1234.30 ^ u_link_reset_sync/stage2$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               2731.16   data arrival time
                106.26   29.58 1852.46 ^ u_return_merge/g_chain[3].g_slice[8].u_stage/engine_owner$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                               -877.68   slack (VIOLATED)

The worst hold path at FF is the same wire seen from the other side
(888.98 ps slew and 294.97 ps to clkbuf_leaf_36 on the capture clock,
-182.1 ps). Of the 855 pins over the 320 ps slew limit, 53 are leaf-buffer
inputs of the register tree (352 to 973 ps), and the scan enable of the
merged beat register reaches 972 ps. The worst two are the receive
buffer's own clock pins, which its placed view gives 3.3 pF.

The tree's database shows why. The link clock's ungated registers lie in
both bands, and the tree builder's sub-regions took in both. Its
fourth-level buffers were legalized at the south edge of the engine row
(y = 37 um) and each drives leaves in the north band (y = 190 um), over
150 um across the row and up to 100 um along it:

.. code-block:: text

   clkbuf_4_12_0_link_clk_regs at 414.342 36.72
      clkbuf_leaf_104_link_clk_regs 496.8 5.67
      clkbuf_leaf_25_link_clk_regs 485.838 190.35
      clkbuf_leaf_24_link_clk_regs 459.594 190.35
   clkbuf_4_15_0_link_clk_regs at 587.142 36.99
      clkbuf_leaf_44_link_clk_regs 705.996 190.08
      clkbuf_leaf_36_link_clk_regs 609.012 196.83

The tree builder's clock-net repair would not mend this, because it
buffers only the wire from the clock port to the tree's root. The fix,
run in kamenz_rxp_route_3, puts each band's registers behind a buffer of
their own at the port, so that each band gets a tree.

4. Detailed route
=================

Detailed routing started on this global route and was stopped in its
first iteration, once the cause above was known, because its tree had to
be built again and the iteration would not have ended in time:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 1024 violations.
       elapsed time = 00:08:45, memory = 17049.08 (MB).

5. Not done
===========

No routed database came from this run, so the skew report, the scan flush
on the routed netlist, the GDS merge and the sign-off run were not done.
