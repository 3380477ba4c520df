==========================================
rx_buffer routing 7
==========================================

1. Run
======

``make route-rx_buffer FLOW_CORES=8`` with the flow of commit 3f04386, in a
worktree of that commit, on a machine that was running other flows. The
stage stamps kept the tree of rx_buffer_route_6 (same floorplan, placement
and tree hooks), so the run started at global routing. It was stopped
once the global route was written, before detailed routing, and this
record judges that database.

2. Changes
==========

The global-route hook (``flow/rx_buffer/global_route.tcl``) gained three
steps ahead of the router:

* Nets that carry a port's name without the port are renamed. The engine's
  sign-off run of flit_engine_eco_2 found that the scan restitch leaves a
  moved scan_out port's name on the old chain-end net. None was found in
  this level's tree.
* Each scan port whose net reaches anything but a single buffer gets a
  BUFx2 inside the core edge, as the engine's ECO does:

  .. code-block:: text

     [INFO FLW-0812] grt: buffer on scan_in[0] at 1.08 9.468
     ...                    (9 ports: scan_in[0] to [2], scan_out[0] to [4] and [12])

* The repair passes after global routing were left out
  (SKIP_INCREMENTAL_REPAIR), because in rx_buffer_route_6 repair_design
  alone had covered 26,000 of 76,606 nets in 18 minutes, inserting 10
  buffers, and had not ended when that run was stopped.

3. Results
==========

The router reached zero overflow after 17 extra iterations in 26.5
minutes (rx_buffer_route_6: 19 iterations):

.. code-block:: text

   Total          3234656       1780371           55.04%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:26:32

Timing on the router's parasitics, from the flow's report of the stage,
fell far behind the tree's figures (link -13.3 ps, hold +5.1/+8.4 ps in
rx_buffer_route_6, placement parasitics):

============================  ====================================================
Figure                        Global route, no repair
============================  ====================================================
Setup WNS, SS                 -196.4 ps, merge_beat[780] to its merge register
Setup TNS, SS                 -92,580.0 ps
Worst scan_out path           -108.4 ps, scan_out[12] behind its new buffer
Hold WNS, FF                  -197.3 ps, scan_en to a read-side pointer register
Hold at a macro input, FF     -59.4 ps, g_bank[7] credit RAM
Slew violations               1,220 (worst input821/A, 814.8 ps against 320 ps)
============================  ====================================================

Diagnosis: on the worst setup path the merge_beat[780] pin drives 54.9 fF
to its input buffer input821 (slew 341 ps at the pin, 815 ps at the
buffer's input, 144 ps through the buffer), so the buffer stands far from
its pin. The slew list is led by
that pin and by long nets into the credit write banks and the repack
crossbar. These are the misses that repair_design mends on routed-layer
parasitics, and the hold misses are those that repair_timing's hold pass
mends once the macros' and registers' clock wires are estimated from the
routes. A database at -196 ps is not one to route in detail.

4. Fix
======

Commit 8433882 keeps the repair passes after global routing. That run is
rx_buffer_route_8.
