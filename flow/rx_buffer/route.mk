# ============================================================================
# route.mk : receive buffer clock tree and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Without -repair_clock_nets. It inserts nothing here, because no clock
# wire comes near its 203 um limit, but it leaves the resizer a driver list
# that the scan restitch's removal of unloaded buffers makes stale, and
# repair_design then crashes on a removed pin (run rx_buffer_route_2).
export CTS_ARGS = -sink_clustering_enable -buf_list BUFx12_ASAP7_75t_L

# The macro clock pins are taken off the clock nets for the tree builder and
# hung on the register tree after it. These settings replace the shared
# hooks named in config.mk, and each hook sources its shared one.
export PRE_CTS_TCL  = flow/rx_buffer/clock_tree.tcl
export POST_CTS_TCL = flow/rx_buffer/post_cts.tcl

# The top sees the receive buffer only through its views, and hold inside
# a block reads a few ps worse in flat timing than alone, so the margin is
# kept from the tree on.
export HOLD_SLACK_MARGIN = 8

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = flow/rx_buffer/global_route.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
