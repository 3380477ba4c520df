# ============================================================================
# detail_route.mk : receive buffer detailed-route settings
# ============================================================================

# Read by flow/flow.mk and passed to the flow's route and finishing stages.
# The file is an input of the route stage only (flow/scripts/stage_stamps.py).

# The detailed route of this level has not converged: in run
# rx_buffer_route_11 it went from 121,022 violations after the first
# iteration to 76,177 after the second, about 40 and 50 minutes each on
# 8 threads and 30 GB, and still 74,642 at 60% of the third. The route is
# bounded at three iterations (the router counts its iterations from 0 and
# runs the one that the bound names) so that the level reaches a routed database,
# its GDS, its views and a sign-off run; the violations left stand as the
# routing check's miss in signoff/pending. The antenna repair after the
# route would start the detailed route again from its first iteration, so
# it is left out while the route is bounded; sign-off's antenna check
# reports the antennas.
flow_rx_buffer_route = DETAILED_ROUTE_END_ITERATION=2 SKIP_ANTENNA_REPAIR_POST_DRT=1
