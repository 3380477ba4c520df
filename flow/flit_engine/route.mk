# ============================================================================
# route.mk : flit engine clock tree, routing and view settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL  = flow/scripts/clock_tree.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Hold inside a block reads 4 to 6 ps worse in flat timing than alone, and
# the top sees the engine only through its views, so the engine keeps a
# hold margin from the tree on.
export HOLD_SLACK_MARGIN = 8

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = flow/flit_engine/global_route.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

export VIEWS_SDC = constraints/flit_engine.views.sdc
