# ============================================================================
# detail_route.mk : top-level detailed-route settings
# ============================================================================

# Read by flow/flow.mk and passed to the flow's route and finishing stages.
# The file is an input of the route stage only (flow/scripts/stage_stamps.py).

# The top's detailed route has not converged in any run: in
# kamenz_rxp_route_6 its first iteration took 60 minutes at 24.2 GB and
# left 18,936 violations, and the second stood at 17,730 after 10% of its
# area. The route is bounded at one iteration (the router counts its
# iterations from 0 and runs the one that the bound names) so that the top reaches a
# routed database, its GDS and a sign-off run within the time that the
# receive buffer's bounded route leaves on this machine, where the two
# routers cannot run side by side; the violations left stand as the routing
# check's miss in signoff/pending. The antenna repair after the route would
# start the detailed route again, so it is left out while the route is
# bounded; sign-off's antenna check reports the antennas.
flow_kamenz_rxp_route = DETAILED_ROUTE_END_ITERATION=0 SKIP_ANTENNA_REPAIR_POST_DRT=1
