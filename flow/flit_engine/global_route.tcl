# ============================================================================
# global_route.tcl : flit engine layer adjustments for global routing
# ============================================================================

# The platform derates M2 to M6 by 25% alike. The first route then left M2
# at 71% and M3 at 61% of their capacity against 28% on M5, and detailed
# routing spent its time on end-of-line and short violations on M2 and M3,
# where every cell pin is reached. M2 and M3 are held back for pin access,
# and M4 to M6 are offered more.
#
# At 0.50 on M2 the router kept one track of overflow in ten tiles beside
# the CRC trees after 28 iterations, because it had less horizontal room
# than the stock setting. The values below keep the horizontal total above
# the stock one.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10

# ----------------------------------------------------------------------------
# Repair passes
# ----------------------------------------------------------------------------

# With the tracker's free-entry count taken from the entry rule (8619e22),
# the first route still ended without overflow after 7 extra iterations,
# but the flow's incremental route of the 338 buffers that repair_design
# then added stopped on GRT-0116 (congestion), since it runs no extra
# iterations of its own. The repairs therefore run on the first route's
# parasitics and the database is routed again in full with the level's
# settings, as the receive buffer does (global_route_repair.tcl).
set ::env(SKIP_INCREMENTAL_REPAIR) 1
set ::env(POST_GLOBAL_ROUTE_TCL) flow/flit_engine/global_route_repair.tcl
