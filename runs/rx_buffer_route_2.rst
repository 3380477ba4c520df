==========================================
rx_buffer routing 2
==========================================

1. Run
======

The placed database of rx_buffer_route_1 through the clock tree, 4 threads,
with the macro clock pins taken off the clock nets before the tree and one
buffer for each pair of macros and clock hung on the register tree after
it (the working tree's first version of flow/rx_buffer/post_cts.tcl). A
first attempt stopped at once on a variable that the flow erases before
this stage (MACRO_ROWS_HALO_Y), and the hook now holds the 1 um keep-out
itself.

Without the macro pins the tree builder legalized every buffer, and the
hook hung the 64 pins on 24 buffers. The flow's post-tree script then
restitched the chains and crashed in its first repair:

.. code-block:: text

   [INFO FLW-0797] scan restitch: removed 322 buffers left without a load
   repair_design -verbose
   Signal 11 received
    2# odb::dbITerm::getInst() const in /usr/local/bin/openroad.bin
    3# sta::Network::isTopLevelPort(sta::Pin const*) const in /usr/local/bin/openroad.bin
    4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const in /usr/local/bin/openroad.bin
    5# rsz::RepairDesign::repairDriver(...) in /usr/local/bin/openroad.bin

2. Diagnosis
============

The restitch takes the flops of every chain in a new order and removes the
buffers that served the old hops, here 322 (none in the engine, where the
restitch was written). It removes them through the database. A database
saved right after the tree was loaded in scratch sessions, and the post-tree
hook was run on it with one command put in front:

=========================  ===================================
Command before the hook    Result
=========================  ===================================
none                       repair_design passes (106 s)
report_erc_metrics         repair_design passes
repair_clock_nets          Signal 11 in repair_design
=========================  ===================================

So the resizer keeps a driver list from repair_clock_nets, which the tree
builder runs when given -repair_clock_nets, and the removed buffers leave
that list with dead pins. In this design repair_clock_nets inserts nothing,
because its wire limit is 203 um and no clock wire comes near it.

3. Fix
======

The tree is built without -repair_clock_nets (CTS_ARGS in
flow/rx_buffer/route.mk). The shared scripts are unchanged. Run
rx_buffer_route_3 follows.

4. Not done
===========

No clock-tree database came from this run.
