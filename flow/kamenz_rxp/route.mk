# ============================================================================
# route.mk : receive port clock tree, routing and GDS settings
# ============================================================================

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The tree and the repairs read the engine's routed views, which give the
# tree builder its clock-pin insertion delay. They are written into the
# engine's results by its views stage, and ENGINE_VIEWS can name another
# folder that holds the same files.
ENGINE_VIEWS ?= $(engine_results)

# The receive buffer's arcs are set aside for the repairs while its views
# are the placed abstract, which has no clock tree (buffer_aside.tcl). Its
# views stage, once stamped, writes them from the routed database; views
# that a run takes from its clock-tree database are named by
# BUFFER_ASIDE=0 on the command line.
export BUFFER_ASIDE ?= $(if $(wildcard build/flow/rx_buffer/stamps/views),0,1)

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(macro_timing) \
                        $(wildcard $(ENGINE_VIEWS)/flit_engine_slow.lib $(buffer_results)/rx_buffer_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(macro_timing) \
                        $(wildcard $(ENGINE_VIEWS)/flit_engine_fast.lib $(buffer_results)/rx_buffer_fast.lib)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Without -repair_clock_nets, as in the receive buffer: the scan restitch
# removes hop buffers after the tree, and the driver list that the clock-net
# repair leaves then crashes repair_design.
export CTS_ARGS     = -sink_clustering_enable -buf_list BUFx12_ASAP7_75t_L
export PRE_CTS_TCL  = flow/kamenz_rxp/clock_tree.tcl
export POST_CTS_TCL = flow/kamenz_rxp/post_cts.tcl

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------

# The band nets run hundreds of microns, and routed wires came out longer
# than the global-route estimate in the engine (flit_engine_route_3), so
# slew and setup keep some room for that growth. Hold keeps 8 ps, because
# the engine's views come from a database that a new route will replace,
# and hold through a partition pin reads a few ps worse flat than from a view.
export SLEW_MARGIN        = 20
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 8


# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = flow/kamenz_rxp/buffer_aside.tcl
export POST_GLOBAL_ROUTE_TCL = flow/kamenz_rxp/buffer_restore.tcl

# ----------------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = flow/kamenz_rxp/final_report.tcl

# The partitions' GDS replace their abstracts in the merge. A partition
# without a GDS is left as an empty cell, which the DRC and LVS of the top
# then count against it.
engine_gds = $(wildcard $(ENGINE_VIEWS)/6_final.gds)
buffer_gds = $(wildcard $(buffer_results)/6_final.gds)
export ADDITIONAL_GDS = $(engine_gds) $(buffer_gds)
ifeq ($(buffer_gds),)
export GDS_ALLOW_EMPTY = fake.*|rx_buffer
endif
