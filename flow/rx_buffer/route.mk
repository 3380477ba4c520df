# ============================================================================
# route.mk : receive buffer clock tree and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL  = flow/scripts/clock_tree.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# The top sees the receive buffer only through its views, and hold inside
# a block reads a few ps worse in flat timing than alone, so the margin is
# kept from the tree on.
export HOLD_SLACK_MARGIN = 8

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = flow/rx_buffer/global_route.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
