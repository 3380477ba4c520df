# ============================================================================
# detail_route.mk : receive buffer detailed-route settings
# ============================================================================

# Read by flow/flow.mk and passed to the flow's route and finishing stages.
# The file is an input of the route stage only (flow/scripts/stage_stamps.py).

# On the outline of 192.24 um the detailed route did not converge (runs
# rx_buffer_route_11 and rx_buffer_route_12: 121,022, 76,177 and 73,415
# violations in three iterations), and it was bounded at three iterations
# to reach a routed database. The outline is now 248.4 um wide (config.mk).
# On it the full route needs more than eight hours on a 15-core 2.0 GHz
# machine (run rx_buffer_route_23 at 12 threads: 43 and about 60 minutes
# for iterations 0 and 1, 2.3 times those of rx_buffer_route_19 on a faster
# machine, which took over four hours for 15 iterations and had not ended),
# and a stopped router keeps nothing. The route stage therefore ends after
# iteration 3 (0 to 3, where rx_buffer_route_19 went from 81,585 to 10,700
# violations) and writes its database, and later rounds repair the
# violations left on that saved route. The antenna repair after the route
# would start the detailed route again from its first iteration; it stays
# out, and sign-off's antenna check reports what the repair during global
# routing leaves.
flow_rx_buffer_route = DETAILED_ROUTE_END_ITERATION=3 SKIP_ANTENNA_REPAIR_POST_DRT=1
